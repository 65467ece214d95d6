Bank with the walker's turn rule, routed (bank-route-7)
=======================================================

The bank flow ran from an empty build folder on the bank RTL of commit
36343ff (the walker's turn passes a lone lookup), with 8 threads, beside
bench, mutant and synthesis runs for most of the time. Synthesis gave 35,410
cells, 42 more than the RTL of ``bank-route-6``.

Detailed routing left 0 markers after its eighth pass, in 2 h 54 min, and
the antenna check found 0 net and 0 pin violations.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - ``bank-route-6``
     - This run
   * - synthesis
     - 35,368 cells
     - 35,410 cells
   * - clock tree
     - setup -6.1 ps, hold -93.3 ps
     - setup -7.3 ps, hold -71.0 ps
   * - global route
     - setup -19.2 ps, hold -45.6 ps, 0 overflow, 41,496 cells
     - setup -19.3 ps, hold -21.9 ps, 0 overflow, 41,251 cells
   * - detailed route, on its extraction
     - setup -11.5 ps, hold -36.3 ps, 0 markers
     - setup -28.8 ps, hold -21.3 ps, 0 markers
   * - first ECO round, before its route
     - 92 cells resized, 258 hold buffers, hold -13.8 ps left
     - 667 cells resized, 83 hold buffers, setup -6.6 ps and hold -0.1 ps
       left

The first ECO round repaired hold within its margin but for one input
register (``lookup_in_addr[24]``, -0.1 ps), and left setup at -6.6 ps
(``u_rspq.rsp_presence[13]``, 12 endpoints). It then routed 1,714 nets
again, 1,246 of them beside a changed cell. Its first detailed route ended
its first pass with 3,417 markers and then stopped on a pin without an
access point (``u_poison.marks[887]`` scan enable), whose net the stage notes
for its next try. The second try ended its first pass with 4,410 markers and
was still routing at landing, so whether this round converges, and what the
later rounds and sign-off give, is not known. The first round's reroute is
large for 83 buffers and 667 resized cells, and its scope (every net beside
a changed cell) is the first thing to read before the next run.

The stage databases stay on the machine only, and nothing of this run has
been signed off.
