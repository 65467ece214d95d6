Bank on the fixed core (bank-route-10)
======================================

The bank flow ran from an empty build folder at 8 threads on the bank RTL of
commit 9aa0342 (unchanged through 11b0007), with the bank's core fixed at the
outline of RTL freeze, its M5 straps every 2.7 um, the placement stage's
clock gates held at their outputs alone, and the late branches of its clock
tree split. It was made to answer the sign-off of 41f0848, where the bank
missed its die area (22,250 against 21,600 um\ :sup:`2`), the static drop
(0.74% on ``VDD`` and 0.78% on ``VSS`` at a clock buffer beside macro 3,
against 0.6%), the port skew (16 of 540 port registers over 44.4 ps, to
52.4 ps at ``u_rspq.rsp_state[0]``), hold in the shift mode (-17.7 ps from
``xb_sri_state[0]`` into that register), and setup at an output
(``xb_sro_presence[5]``, -12.6 ps) and an input (``bist_read``, -3.0 ps).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - This run
   * - synthesis
     - 35,545 cells, 10,627 um\ :sup:`2`
   * - floorplan
     - core 159.84 x 129.06 um, die 162.00 x 131.22 um
       (21,258 um\ :sup:`2`); 5,600 um\ :sup:`2` of cells counted at their
       scan twins' size and 5,618 um\ :sup:`2` of macros fill 54.4%
   * - grid
     - M5 pairs every 2.7 um; pdngen places no M4 to M5 via where a strap
       crosses a macro's edge (436 PDN-0110 warnings, 109 at each of four
       edges); every shape of ``VDD`` and ``VSS`` connected
   * - placement and repair
     - first try stopped on ODB-0370 (attempt to disconnect ``SE`` of the
       dont_touch gate ``u_victims.g_entry[25].u_gate.u_icg``) while the
       repairer buffered the scan-enable tree; with the gates held at their
       outputs alone, setup -0.6 ps at ``xb_sro_valid[2]``
   * - clock tree, before the split
     - setup 0.0 ps, hold -108.0 ps after the stage's repair
   * - clock tree
     - one branch split (6 leaves of ``clkbuf_3_5_0_clk_regs``); setup
       -7.3 ps (TNS -173.0 ps), hold -108.0 ps
   * - global route
     - setup -16.0 ps (TNS -223.0 ps), hold -18.2 ps after 3,218 hold
       buffers, 0 overflow, 42,424 cells
   * - detailed route
     - 19,764, 4,587, 3,806, 255, 130, 80, 24, 23 and 23 violations after
       the first nine passes, 2 after the tenth (a stubborn-tiles pass of
       36 min) and the eleventh, 0 markers and 0 antenna violations after
       2 h 53 min; the passes from the seventh on ran on one thread for
       about 15 min each, but for the stubborn-tiles passes
   * - first ECO round, on the route's extraction
     - setup -33.1 ps, hold -22.1 ps before its repairs; no branch over
       the 34.4 ps mark, one early port register delayed; after its
       repairs setup -18.1 ps at the output ``xb_sro_presence[3]`` (21
       endpoints) and hold -11.2 ps at ``lookup_in_addr[19]`` after 114 hold
       buffers; its route of 1,218 nets at 4,154 violations after its first
       pass when this record was written

Port registers' clock
---------------------

In OpenROAD on the clock tree stage's database, with the constraints' SDC
and the platform's clock wire figures (not the stage's M5 figure), SS and FF
loaded, the 540 port registers' clocks lay from 18.0 ps before to 44.2 ps
after the mean arrival of all registers before the split. All those over
30 ps hang on the register tree's leaves at the east edge, where the ports
are, in whole branches: the tree's level-3 buffers ``clkbuf_3_5_0`` and
``clkbuf_3_7_0`` drive 17 and 21 leaves up to about 80 um away, since the
stage moves each leaf buffer to the middle of its registers. In the same
session:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change to the tree
     - Port registers' clock against the mean
   * - none
     - -18.0 to +44.2 ps
   * - the late leaves' buffers BUFx8 to BUFx12
     - -18.3 to +48.9 ps
   * - their parents BUFx12 to BUFx16f
     - -17.6 to +37.4 ps
   * - the late leaves moved to a copy of their parent half way to them
     - -17.2 to +34.1 ps, setup and hold unchanged
   * - the register tree's delay chain shortened, buffer by buffer (in the
       stage's own session, before its repair)
     - from -33.4 to +31.8 ps, the spread widened to -88.1 to +72.3 ps
       after six buffers
   * - the earliest gated trees delayed to the register tree's median
     - -18.0 to +26.9 ps, but setup TNS from -1.6 to -16.5 ns

The flow takes the copy (``split_late_branches``), after the tree's repair
with 15 ps to spare and in each routed ECO round with 10 ps. The stage's
own measure, on its M5 clock wires, found only the 6 leaves above over its
29.4 ps mark; on the stage's database, measured as above, the register
tree's port registers lie 0.8 ps before to 39.9 ps after the mean at SS.

On the routed database with its extraction, measured as above, the port
registers lie from 40.8 ps before the mean (``u_read.r3_request[31]``,
alone on a branch of the read stage's gated tree) to 30.3 ps after it
(``u_rspq.rsp_error``) at SS, and the output registers of the secondary
result, on their own gate, 23.3 to 23.7 ps after it. The ECO rounds now also
clock such early port registers later (``delay_early_port_registers``): in
the same session one BUFx4 ahead of ``u_read.r3_request[31]`` gave -16.7 to
+30.3 ps. The first ECO round was started again with it.

The secondary result's outputs were the setup misses that the first
round's sizing left (-18.1 ps at ``xb_sro_presence[3]``), as on 41f0848
(-12.6 ps at ``xb_sro_presence[5]``): their registers stand beside the pins
on a gate of their own, ``u_update.u_sro_gate``, whose clock came through a
delay buffer of the tree (``delaybuf_10_clk``, 36.3 ps at SS), and the
output budget counts from the mean.

ECO rounds
----------

Each ECO round now hangs such a gate on the net ahead of the buffer that
drives its clock (``pull_output_gates``). In OpenROAD on the routed
database with its extraction (SS and FF loaded), this moved the sro gate
36.3 ps earlier: ``xb_sro_presence[7]`` went from -9.5 to +30.7 ps,
``xb_sro_tag[3]`` from -11.5 to +28.7 ps, every sro output kept 21 ps or
more of hold, and the worst setup and hold elsewhere stayed as they were.
A first form of the check, which counted every hold path from the
registers' outputs (12 to 34 ps of hold), refused it; the check now leaves
out paths that end on a register under the same gate, which moves with
them, and paths into inputs with 50 ps of setup, where the round's hold
repair has room.

In that first round the worst setup after the repairs was -4.0 ps
(``xb_exp_addr[28]``, 7 endpoints) and the worst hold -11.2 ps
(``lookup_in_addr[19]``), on the extraction plus the flow's estimate of the
new wires.

Sign-off's shift mode gives the secondary result inputs (``xb_sri_*``)
their earliest arrival at the clock's mean, where the functional mode
allows 30 ps. On the routed database's extraction, timed with that earliest
arrival, 93 of them missed hold, to -15.4 ps at FF (-14.0 ps in the shift
mode's own constraints). A form of the first round that repaired hold
against it (a flow-only SDC with the result inputs' earliest arrival at 0)
added 366 hold buffers. On that round's own extraction the result inputs
into ``u_rspq`` missed setup by up to 72.3 ps, and the sro outputs, beside
the same edge, lost about 80 ps to detoured wires (``xb_sro_presence[12]``:
its register's QN now drove 11.5 fF, in 120 ps; -36.5 ps). The flow-only
SDC was dropped, and the first round run again without it; the result
inputs' hold in the shift mode stays unrepaired.

On that same extraction the second round's shortening of the register
tree's delay chain (six LVT buffers to four RVT) took the worst setup from
-72.3 to -79.7 ps and the worst hold from -12.1 to -14.9 ps, and thinning
the hold buffers took setup to -36.5 ps with hold unchanged. The bank's
second round now neither shortens the chain nor thins, and its fix round
reads the second round's database (the third round is gone).

Sign-off's IR drop check alone (``signoff run --only ir``, on a copy of the
bank's configuration that names that round's database) read 0.219% on VDD
(1.54 mV at ``delaybuf_33_clk``) and 0.188% on VSS, against 0.6%, on the
M5 straps at 2.7 um; the bank of 41f0848 read 0.74% and 0.78% at 5.4 um.

The first round without the flow-only SDC added 124 hold buffers, ended
its repairs at -4.0 ps of setup and -11.2 ps of hold as before, and routed
to 0 markers in nine passes (about 50 minutes at 8 threads). On its
extraction the second round read -14.2 ps of setup and -12.3 ps of hold
before its repairs. Its first try stopped on an assertion in OpenSTA's
graph while ``pull_output_gates`` looked at the sro gate that the first
round had moved, after the port skew check had refused it (-45.9 ps at
SS); the checks now stop at the first refusal, and the second try went on.
That reorder leaves the outcome for a gate that passes every check, as the
sro gate did in the first round, unchanged, so the first round's database
was kept and its stamp renewed rather than routed again.

The second round (``13_eco2``) left -9.9 ps of setup at ``xb_exp_addr[30]``
and -12.3 ps of hold at ``lookup_in_addr[30]`` after its repairs, and routed
285 nets again to 0 markers. The fix round (``13_eco4``, all three corners)
made 256 fixes for hold and 6 for setup: the output registers of
``xb_exp_addr[30]``, ``xb_exp_addr[28]``, ``xb_exp_presence[9]`` and
``xb_sro_valid[0,1,3]`` went from SDFHx1 to SDFHx4 SLVT, +43 to +52 ps
each; the input registers' hold misses came to -3.5 to +2.8 ps, each
stopped by the fix's 6 ps setup floor. It ended at 2.8 ps of setup and
-5.9 ps of hold on its own timing, and routed to 0 markers in about
80 minutes. The fill stage's reports (functional mode, on the stage's own
extraction): setup -7.2 ps at SS (``xb_bi_valid``, TNS -16.1 ps), hold
-6.4 ps at SS and -7.8 ps at FF, 42,570 cells, 6,544 flops, 2.4% SLVT.

Sign-off (``bank-signoff-10``)
------------------------------

.. image:: hsf_bank_route_10.png
   :width: 60%

The bank's GDS after fill (``scripts/gds_picture.py``): the four SRAMs (dark)
in the south-west, the logic above and east of them.

``signoff run signoff/hsf_bank.toml -j 10`` on this run's fill database
and GDS ended in ``SIGNOFF FAIL``, on the slack check (28 of 36 items) and
the record (16 of 22: cell area 6,383 um\ :sup:`2`, 35,541 cells at
synthesis, 27,856 timed endpoints, 384,730 um of wire and 50.85 mW against
the layout of record's, and the hold slack). The other 27 checks passed:
DRC (258 rules), LVS, routing, equivalence, the SDC checks, the bench,
gate-level simulation, mutants, coverage, power, IR drop (VDD 0.218% at
``delaybuf_33_clk``, VSS 0.174%, against 0.6%) and the clocks, whose port
skew was 29.0 ps at SS (``u_update.sro_valid[1]``, against 44.4 ps) and
whose clock slew was 49.2 ps at TT (against 60). The slack check's
misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Endpoints
   * - ``output_setup/func/SS``
     - -7.2 ps, ``u_victims.bi_valid`` to ``xb_bi_valid``
     - 2 of 237
   * - ``setup/func/SS``
     - -5.6 ps, ``xb_cmd_presence[2]`` to ``command_in_presence[2]``
     - 2
   * - ``hold/func/SS``
     - -6.4 ps, ``u_export.exp_presence[9]`` (QN) to the scan input of
       ``u_lookup_fifo.g_entry[1].data[40]``
     - 1
   * - ``hold/func/TT``
     - -5.8 ps, ``xb_cmd_addr[33]`` to ``command_in_addr[33]``
     - 34
   * - ``hold/func/FF``
     - -7.8 ps, ``xb_sli_addr[19]`` to ``lookup_in_addr[19]``
     - 95
   * - ``hold/shift/SS``, ``TT``, ``FF``
     - -10.4, -16.8 and -17.8 ps, ``xb_sri_valid[2]`` to
       ``u_rspq.late_valid[2]``
     - 26, 118 and 199

The functional hold misses are the input registers of the link ports,
whose budget leaves 200 ps between the earliest and latest arrival; the
register tree and the tree that clocks the reference register part at the
clock port, so the 5% derates on both, about 40 ps at SS and 22 ps at FF,
come off that window, and every hold buffer costs these paths about twice
its FF delay at SS. On 41f0848 the second round's shortening of the
register tree's delay chain (RVT, whose delay falls more from SS to FF) had
cleared exactly these; this run took it out on the strength of a worst
hold that moved from -12.1 to -14.9 ps before the round's repairs, on a
database spoilt by the flow-only SDC, without looking at which endpoints
missed. Whether it helps on this tree is open: in OpenROAD on this run's
fill database with its extraction (SS and FF loaded, ``scan_en`` at 0,
before any repair), shortening the chain took the hold misses from input
ports from 105 to 68 but their worst from -8.4 to -12.3 ps, all hold misses
from 107 to 269 (worst -22.2 ps, scan and data inputs of the FIFOs, which
have setup room) and setup misses from 4 to 6. It has to be judged after a
round's repairs. The one ``hold/func/SS`` miss comes from
the fix round's own upsizing of ``u_export.exp_presence[9]``, which had
0.1 ps of setup: its faster output took a scan neighbour's hold to
-6.4 ps at SS, which the fix's checks let through (why was not looked
into). The shift-mode misses are the result inputs, as above.
