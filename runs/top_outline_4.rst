The top on the routed bank's views (probe)
==========================================

``top-outline-4`` takes the top through its floorplan, grid, placement,
clock tree, balance and global route again, on the RTL of 11b0007 (the
sequencer's next state decodes the registered request and acknowledge),
with bank views written from the routed bank of ``bank-route-10``: its
detailed route's database (``12_route.odb``), before any ECO round, with
``bank_abstract.tcl`` and ``bank_timing.tcl`` in a session a corner, the
clocks built and the wires extracted in the session. It ran in a build
folder of its own at 8 threads, beside the bank's first ECO round. Neither
the views nor the top are the ones that sign-off will read; the figures
below are the flow's own, on global-route wires.

Outline
-------

The floorplan stage gives a die of 728.19 x 151.02 um (4.8:1) and a core of
108,011 um\ :sup:`2` (effective utilisation 0.817 with the banks), as in
``top-outline-3``.

Timing
------

Worst slack as each stage's log gives it (the flow's SDC, SS and FF loaded):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - ``7_place`` (timing-driven placement's estimate)
     - -890 ps
     -
   * - ``10_cts``
     - -33.2 ps (TNS -2,980.7 ps)
     - -93.5 ps
   * - ``10_balance``
     - -112.6 ps
     -
   * - ``11_grt``
     - -28.2 ps (TNS -2,065.9 ps)
     - +10.0 ps

Global route: 0 overflow, 27,003 nets, 449,436 um of wire; M2 32.3% used,
M3 20.7%, M4 22.8%, M5 10.2%, M6 13.1%, M7 2.6%.

In OpenROAD on the global route's database (estimated wires, SS and FF
loaded), 186 endpoints miss setup. The 40 worst are all the crossbar's: bank 3's
``xb_slk_dest[0]`` reaches its pin 487.6 ps after the bank's clock pin
through the view, then runs through ten repeaters (about 225 ps) across the
strip and the bank's clamp into ``u_xbar.g_source[0].u_buffer.head[1]``
(-28.2 ps); the credit counters and ``u_xbar.sli_addr[*]`` follow at -19
to -22 ps, the rest of the 40 down to -16.7 ps. The sequencers' isolation
registers, whose acknowledge path missed by 20.4 ps in ``top-outline-3``,
meet setup: +2.9 ps (``g_seq[0]``), +237.8, +259.8 and +62.0 ps. Hold after
the stage's repair is +10.0 ps.

The top's detailed route, ECO rounds and sign-off were not run in this
probe.
