The top on the bank's fixed core (probe)
========================================

``top-outline-3`` takes the top through its floorplan, grid, placement,
clock tree and global route on the bank whose core is fixed at the outline
of RTL freeze (159.84 x 129.06 um), to check the top's outline and bump feed
points and to read the top's worst paths before the bank is routed. It ran
in a build folder of its own at 8 threads, beside the bank's run
(``bank-route-10``), on the top netlist of the RTL of commit 41f0848, before
the sequencer's next state stopped reading the ``pwr_ack`` port. The bank
views came from the bank's clock tree stage of that run's first try (before
the branch split): ``bank_abstract.tcl`` and ``bank_timing.tcl`` at each
corner on that database, with the clocks built, in a folder that
``BANK_VIEWS`` names, so that make did not reach the bank's routing. The
views hold the bank's paths on estimated wires, so the timing figures below
are estimates.

Outline and feed points
-----------------------

The floorplan stage gives banks of 162.00 x 131.22 um and a die of
728.19 x 151.02 um (109,971 um\ :sup:`2`, 4.82:1), the outline that the
specification derives. The bump feed points that
``scripts/power_sources.tcl`` writes from the grid stage's database are the
same, byte for byte, as ``signoff/hsf_top_power.toml``. On 41f0848 the bank's
core followed each synthesis at 52%; the bank of the RTL of 9aa0342 then came
out 169.56 um wide and the strip 758.4 um, 114,540 um\ :sup:`2` against
111,600, and sign-off found the committed feed points off every rail's straps.

Timing
------

Worst slack as each stage's log gives it (the flow's SDC, SS and FF loaded):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - ``9_report`` (functional mode, SS)
     - -4.2 ps (TNS -34.8 ps)
     - +31.3 ps
   * - ``10_cts``
     - -66.2 ps
     - -151.5 ps
   * - ``11_grt``
     - -20.4 ps (TNS -350.5 ps)
     - -27.6 ps

In OpenROAD on the global route's database, functional mode at SS, the worst
setup path runs from ``pwr_ack[2]`` through nine gates into
``g_seq[2].u_seq.iso`` (-20.4 ps); ``g_seq[3]`` and ``g_seq[0]`` follow at
-5.6 and -4.6 ps. The same endpoint missed by 11.6 ps in ``func``,
``func_off0`` and ``func_off1`` at sign-off on 41f0848. The path enters the
next state through the branch for encodings outside the sequencer's states,
which read ``state_after_reset`` and so the port. On the synthesised
netlists, with ideal clocks and no wires, the longest path from
``pwr_ack[2]`` takes 285.7 ps after the port's 490 ps budget into ``iso`` on
the RTL of 41f0848 and 88.2 ps into ``state[0]`` on the RTL of 11b0007,
where that branch decodes the registered request and acknowledge.

The top's 131 port registers lie 11.8 ps before to 4.6 ps after the mean
clock arrival at SS on this database. The top's detailed route, ECO rounds
and sign-off were not run in this probe.
