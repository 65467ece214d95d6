Bank with bounded spares, routed (bank-route-9)
===============================================

The bank flow ran from an empty build folder on the bank RTL of commit
9aa0342, in which each walker command spares at most two lookups, a head is
marked late only when it lost a slot while eligible, and the bank FIFOs
compare every stored entry with the set in R2 before the head's result is
selected. It ran with 8 threads, beside bench, model and CI runs.

The first try stopped in the tree stage's setup repair on the enable of the
R2 clock gate (``ODB-0370``, attempt to disconnect ``ENA`` of a dont_touch
instance). The tree stage now holds the clock gates at their outputs alone,
as global route already did, and the second try went through.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - ``bank-route-7`` (RTL of 36343ff)
     - This run
   * - synthesis
     - 35,410 cells
     - 35,545 cells
   * - placement and resizing
     -
     - setup -14.4 ps (write-buffer word, 70 endpoints)
   * - clock tree
     - setup -7.3 ps, hold -71.0 ps
     - setup -19.1 ps, hold -106.5 ps (macro 0 address, 25 endpoints)
   * - global route
     - setup -19.3 ps, hold -21.9 ps, 0 overflow, 41,251 cells
     - setup -22.7 ps, hold -23.1 ps, 0 overflow, 42,752 cells
   * - detailed route, on its extraction
     - setup -28.8 ps, hold -21.3 ps, 0 markers
     - setup -20.5 ps, hold -19.6 ps, 0 markers, 0 antenna violations,
       2 h 9 min

Before its repair, the tree stage's worst paths ran into the address of
macro 0 and into the enables of clock gates, which the tree clocks early:
its report gives 258 ps of setup skew from the R2 valid register (397 ps of
latency) to the read stage's gate (164 ps). The repair took setup from
-161.8 ps to -19.1 ps.

The first ECO round resized 278 cells and left setup at -10.1 ps
(``xb_sro_tag[3]``, 38 endpoints). Its hold repair added 26 buffers and
left -13.5 ps at the input register ``command_in_state[1]``. Its detailed
route was at 80% of its first pass with 1,302 violations when this record
was written. Its build folder was lost before the round finished, and the run went no
further; ``bank-route-10`` follows on the fixed core. Its route, the later rounds, the GDS, the
views and sign-off have not run, and the top has not been laid out on this
RTL. Nothing of this run is signed off.
