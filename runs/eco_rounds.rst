Second and third routed ECO rounds
==================================

Runs ``bank-eco-6`` and ``bank-eco-7`` took the bank of ``bank-eco-5`` through
the new ECO stages ``13_eco2`` and ``13_eco3``, each on the round before's
routed database and its own extraction, and then through fill, the routed
reports, the abstract, the three timing views and the GDS. Run ``top-eco-10``
took the top of ``top-eco-9`` through ``13_eco2`` with the views of
``bank-eco-6``, then through fill and the routed reports; its GDS was merged
with the GDS of ``bank-eco-7``. Each stage was run by hand on 6 or 8 threads
with the flow's scripts and the settings that ``flow/flow.mk`` gives it
(shell scripts outside the repository that set the same variables), since the stage databases
before routing in these trees do not match their stamps. ``bank-signoff-7``,
``top-signoff-10`` and ``top-signoff-11`` are ``signoff run`` on the results,
the top with the views of ``bank-eco-7``.

Constraints read after the wires
--------------------------------

The port budgets take their reference register from the clock arrivals
(``at_mean_arrival``). The ECO stage read the constraints in ``setup.tcl``,
before the extracted wires, so its reference register was chosen on clock
nets without parasitics. On the database of ``bank-eco-5`` the first try of
the second round read hold at FF as -4.2 ps, where sign-off had read
-11.2 ps; with the constraints read after the SPEF it read -11.5 ps, and an
sta session on sign-off's own SPEF and netlist read -11.5 ps too (setup
-18.1 against sign-off's -14.8). The ECO and the routed reports now read the
constraints after the wires. That try, and a second one with the constraints
read after the wires but without the chain change below, were stopped before
their detailed routes ended.

The bank's input-port window
----------------------------

On the bank of ``bank-eco-5``, ``xb_cmd_addr[34]`` into ``command_in_addr[34]``
(three BUFx2, 85.5 ps at SS and 40.5 ps at FF) had 23.1 ps of setup slack at SS
and -11.5 ps of hold at FF, in sta on sign-off's wires:

.. code-block:: text

   SS setup: reference register (late) 405.6 ps, capture register (early) 363.3 ps: -42.3 ps
   FF hold:  reference register (early) 202.7 ps, capture register (late) 238.4 ps: +35.7 ps

The data path's delay at FF is 0.47 of that at SS once the derates are
counted, so the 12 ps that hold needs at FF cost about 25 ps at SS, more than
the setup slack: no buffer closes both. The capture register hangs on the
register tree, which leaves the clock port through a chain of six LVT delay
buffers that the tree builder put there to match the gated and SRAM
branches (138 ps at SS, 93 ps at FF); the reference register hangs behind a
clock gate. The register tree came about 4 ps before the mean at SS and
about 14 ps after it at FF, and the 5% derate on about 380 ps of clock path (SS) took the rest.

Variants of that chain, tried in sta on the database and SPEF of
``bank-eco-5`` with the constraints read after the change:

.. list-table::
   :header-rows: 1

   * - Chain ahead of the register tree's root
     - root at SS / FF (the others as the change from the first)
     - setup WNS / TNS
     - hold WNS, endpoints
   * - six LVT BUFx12 (as built)
     - 223.2 / 124.2 ps
     - -18.1 ps / -84.6 ps
     - -11.5 ps, 136 (input ports)
   * - four RVT BUFx12
     - -12.7 / -19.2 ps
     - -23.4 ps / -162.2 ps
     - -12.0 ps, 323 (SRAM addresses, scan inputs)
   * - three RVT BUFx12
     - -44.0 / -36.0 ps
     - -45.0 ps / -3,042 ps
     - -27.9 ps, 654
   * - four RVT BUFx12 and an LVT BUFx2
     - +7.1 / -8.1 ps
     - -10.0 ps / -129.2 ps
     - -11.3 ps, 27 (input ports)
   * - four RVT BUFx16f
     - -31.9 / -27.0 ps
     - -41.9 ps / -2,437 ps
     - -22.7 ps, 595
   * - four RVT BUFx12 and an RVT root
     - -6.6 / -17.3 ps
     - -18.5 ps / -88.4 ps
     - -10.2 ps, 241 (SRAM addresses, scan inputs)

The last was taken (``shorten_register_chain`` in ``flow/tcl/clock_skew.tcl``):
the input ports' hold misses are gone and the new ones have setup room. A
round 2 with four RVT buffers alone was started and stopped in its detailed
route, since it took 12.7 ps off at SS, which the inputs' setup and the top's
paths into the bank would have lost.

Rounds
------

``bank-eco-6`` (``13_eco2``): the chain as above, 7 registers that still
missed setup clocked later on 5 chains (4 left for want of room), 18 cells
resized, 296 hold buffers, 1,951 nets routed again. Its first try stopped in
the router on a scan enable pin without an access point (DRT-1231,
``u_victims.g_entry[16].stored_addr[2]``); the second routed to 0 markers
(3,282, 426, 344, 12, 3, 3, 0 in its passes, 53 minutes on 8 threads). Its
routed reports read setup -24.9 ps at SS (-72.6 ps in all), the worst from
the command FIFO's read pointer into SRAM 3's address behind a hold buffer,
and hold -5.4 ps at SS and -1.0 ps at FF: the hold buffers that the repair put
on the SRAM addresses, whose clocks the chain did not move, took setup from
those paths once routed.

``bank-eco-7`` (``13_eco3``): the same stage a third time, with the hold
buffers on paths that miss setup thinned as in the top (2 of 2 removed), no
register left with room to clock later, 31 cells resized, 9 hold buffers,
136 nets routed again; before routing it read setup -4.4 ps (3 endpoints,
``xb_sro_valid[3]``) and hold -5.4 ps (``done_slot[3]``).

``top-eco-10`` (``13_eco2`` on ``top-eco-9``, views of ``bank-eco-6``): the
crossings' useful skew again (2 registers), 2 of the 3 hold buffers on paths
that miss setup removed (``thin_hold_buffers``, ``flow/tcl/hold_thin.tcl``),
1 register clocked later, 35 cells resized, 15 hold buffers, 176 nets routed
again, 0 markers after four passes (740, 31, 23, 0; 13 minutes on 8
threads). Its routed reports read setup -12.9 ps at SS (-73.6 ps in all),
bank 0's outputs into bank 3 and into the crossbar's secondary lookup
registers, and hold +18.4 ps at SS and +4.2 ps at FF. The session reported an
error after writing its database: ``eco.tcl`` had been edited while it ran,
and OpenROAD reads its script as it goes, so it read a shifted tail. The
database was read back (33,537 instances, no signal net without wires) and
fill and the reports ran on it; the edit changed only comments and two
conditions that read the same in the second round.

Sign-off
--------

``bank-signoff-7`` judged ``bank-eco-7``: SIGNOFF OPEN, 26 checks passed, open
on slack alone.

.. code-block:: text

   setup  func SS   -1.9 ps  bist_addr[1] -> bist_addr_q[1]                      4 endpoints, -5.3 ps
   output func SS   -4.1 ps  u_update.sro_valid[3] -> xb_sro_valid[3]            1 endpoint
   hold   func SS   -5.1 ps  xb_bid_slot[3] -> done_slot[3]                      7 endpoints, -16.6 ps
   hold   func FF   -1.0 ps  xb_cmd_addr[34] -> command_in_addr[34]              1 endpoint
   hold   func TT   +0.8 ps  (the same path)
   port skew SS     43.8 ps against 44.4 ps (u_match.r4_code[346], 44 ps early)

The shift mode has the same hold misses. DRC (258 rules), LVS, routing, IR
drop (``VDD`` 0.497%, ``VSS`` 0.572% against 0.6%), power (49.1 mW), the
clock checks, equivalence, gate-level simulation, bench, coverage and mutants
(27 of 30) pass. On ``bank-signoff-5`` the bank had missed setup by 14.8 ps
(9 endpoints) and hold by 11.2 ps at FF (133 endpoints).

``top-signoff-10`` judged ``top-eco-10`` with the views of ``bank-eco-7`` while
``bank-signoff-7`` was still running, so no bank run stood under
``build/signoff`` when it started: its ``levels`` check found no run that had
judged the bank's GDS, and it counted no power for the banks (26.75 mW in
all, 0% drop on ``VDD_B0`` to ``VDD_B3``). Those figures are not used. It
also failed ``macros``: the bank's new abstract had obstructions on the RVTN
and RVTP implant layers, which the RVT buffers of its register tree bring in,
and the top had been routed with the abstract from before them. The
abstract stage now leaves out those two layers' obstructions
(``flow/tcl/bank_abstract.tcl``); run again on ``bank-eco-7``, it wrote an
abstract identical to that of ``bank-eco-5``. ``top-signoff-11`` is the same
run with that abstract and with ``bank-signoff-7`` in place.

``top-signoff-11`` judged ``top-eco-10`` with the views, abstract and GDS of
``bank-eco-7``: SIGNOFF OPEN, 28 checks passed, open on slack and levels.

.. code-block:: text

   setup func, func_off1, func_off2 SS  -12.9 ps  u_bank0/xb_sro_presence[6] -> u_bank3/xb_sri_presence[6]   17 endpoints, -73.1 ps
   setup func_off3 SS                   -11.2 ps  u_bank0/xb_slk_valid -> u_xbar.sli_addr[75]               14 endpoints, -48.0 ps
   setup func_off0 SS                    -3.5 ps  pwr_ack[0] -> g_seq[0].u_seq.pwr_req                      1 endpoint
   hold  every mode and corner           +4.2 ps at FF (a scan input), +18.4 ps at SS
   port skew SS                          24.2 ps against 44.4 ps

The worst crossings now run from bank 0's outputs, through the top, into
bank 3's secondary result inputs and into the crossbar's registers; the
acknowledge into sequencer 0, -26.1 ps on ``top-signoff-9``, misses only where
bank 0 is isolated. ``levels`` is open since ``bank-signoff-7`` says OPEN. The
static drop passes on every rail (``VSS`` 1.385%, ``VDD`` 0.98%, ``VDD_B0`` to
``VDD_B3`` 1.25% to 1.44%, against 1.8%), and power is 223.2 mW. DRC (258
rules, 2,139 s), LVS, routing, macros, equivalence, gate-level simulation,
bench, coverage and mutants (27 of 30) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-5
     - bank-signoff-7
     - top-signoff-9
     - top-signoff-11
   * - setup at SS (worst, endpoints)
     - -14.8 ps, 9
     - -4.1 ps (output budget), 5
     - -26.1 ps, 22
     - -12.9 ps, 17
   * - hold at SS / FF
     - -4.3 / -11.2 ps
     - -5.1 / -1.0 ps
     - met / +3.2 ps
     - +18.4 / +4.2 ps
   * - cells, cell area
     - 40,955, 5,873 um2
     - 41,262, 5,896 um2
     - 29,100, 3,865 um2
     - 29,115, 3,867 um2

Own measurements
----------------

``measure-all`` ran on ``bank-signoff-7`` and ``top-signoff-10``, whose
netlists and SPEF are those that ``top-signoff-11`` read: utilisation 56.0%,
channels and bands at most 9.94 um, SLVT 2.0% in the bank and 8.1% in the
top, skew between the levels within 60 ps (the outer banks +49.7 ps at SS and
+56.5 ps at FF after the top's registers, was +59.4 ps at FF). Flat timing
misses setup at SS in every functional mode, by 120.7 ps on paths from the
``scan_in`` ports into the banks' scan inputs and by 80.8 ps on the worst
functional crossing listed (bank 3's secondary result into bank 0's response
register), where the top's own run reads -12.9 ps on the views; hold is met
in every functional mode (+8.2 ps at SS, +1.2 ps at FF), and the shift mode
finds no path across a bank boundary, which the script counts as a failure.

The scan shift simulation (4 bank chains of 1,440 or 1,441 flops; the top's
20 chains, 26,145 flops, with ``pwr_req`` low in test mode), the four-state
reset simulation (385 cycles) and the isolation simulation (bank 1, 2,149
cycles) pass on the same netlists, as does the UPF read into OpenROAD.

Open
----

* The bank's last misses, by up to 5.1 ps, are input and output ports whose
  hold at one corner and setup at another leave no room for a buffer; the
  hold repair stopped on their setup (RSZ-0064). The SRAMs' clock branches
  were not moved with the register tree, so the SRAM addresses took hold
  buffers in the second round.
* The top's crossings between banks carry the derate of both levels' clock
  paths; flat timing reads the worst of them at -80.8 ps, where the top's own
  run on the views reads -12.9 ps at worst.
* ``make signoff`` was not run whole from a clean checkout.
