Top with the controller's transitions split and the tree balanced on routes
==========================================================================

Run ``top-route-6`` took ``hsf_top`` from synthesis through the routed ECO
stage and fill on 8 threads, with ``BANK_VIEWS`` set to a copy of the views of
``bank-route-4`` (the same files, with the slow session's mean register
latency added by running the bank's slow view stage once more on that bank).
Its GDS was merged with the GDS of ``bank-eco-5`` by the flow's KLayout
command, run by hand, and ``top-signoff-6`` judged it with the views of
``bank-eco-5``, the bank of record. ``top-route-5`` was the wire-limit probe
recorded in ``runs/top_route_4.rst``.

Changes
-------

* RTL: the controller writes each of its transitions from its own phase's
  condition. The BI queue's idle term, which only the rebuild walk and the
  BIST idle phase wait for, had reached every register decoded from the
  shared next state (``bist_result`` among them: 112 endpoints of
  ``top-signoff-4``). The function is unchanged: a Yosys equivalence run of
  the old module against the new (``equiv_make``, ``equiv_simple -seq 5``,
  ``equiv_induct``) proved all 483 equivalence cells, and failed on a copy
  with one transition term removed.
* Tree: the banks' registers are taken as each bank's pin plus the bank's
  mean register latency from its slow view's session (323.4 ps), not the
  middle of the view's shortest and longest clock paths (310.3 ps); a new
  stage, ``10_balance``, balances the banks' pins and the register trees
  again on global routes; each SRAM's clock pins hang on a twin of the
  nearest register's leaf buffer instead of on the leaf.
* Placement and repair cap unbuffered wire at 60 um (100 before).
* The routed ECO stage is in the top's chain and also routes again the nets
  that the detailed route's markers name.

Clock tree
----------

The tree stage balanced on placement estimates, and ``10_balance`` on global
routes added one buffer ahead of bank 1's gate:

.. code-block:: text

   10_cts      balance: u_bank0 clock pin at 555.6 ps, its registers at 879.0 ps   (bank 1 870.0, bank 2 889.7, bank 3 872.8)
   10_cts      balance: clk registers at 873.5 ps, 4.4 ps short of the banks
   10_balance  balance: u_bank0 clock pin at 544.5 ps, its registers at 867.9 ps   (bank 1 872.2, bank 2 879.0, bank 3 877.4)
   10_balance  balance: clk registers at 886.2 ps, -12.1 ps short of the banks

On the routed database before the ECO (flow extraction, SS), the top's 2,960
core-clock registers lie between 835.5 and 858.6 ps (mean 843.9 ps) and the
banks' pins between 515.3 and 537.4 ps, so the banks' registers, at 323.4 ps
past their pins, sit 5 ps before to 17 ps after the top's mean. On
``top-signoff-4`` the pins had spread over 72 ps.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-6
   * - global route, setup WNS / TNS
     - -101.5 ps / -19.3 ns
     - -79.2 ps / -8.7 ns
   * - detailed route
     - 0 markers, 42 min on 6 threads
     - 6 markers after 57 passes, 50 min on 8 threads
   * - routed, flow extraction, SS setup WNS / TNS
     - -131.7 ps / -30.7 ns
     - -98.7 ps / -13.7 ns
   * - routed, hold at SS / FF
     - -22.3 ps / not recorded
     - -15.2 / -15.8 ps (``pwr_ack`` inputs)
   * - cells, cell area
     - 27,492, 3,827 um2
     - 29,024, 3,872 um2

The global route stage's hold repair, on the flow's constraints with the scan
enable free, started from -291.5 ps on scan inputs of the register block
(-247 ps on ``top-route-4``) and stopped at -58.1 ps on
``u_regs.raddr[6]``'s scan input (RSZ-0064). The router's 6 markers were
shorts and spacing on M6 beside the supply straps, all within 5 um at
(434 to 439, 23.5 to 24.5) um.

The worst path before the ECO runs from bank 0's ``xb_bi_valid`` through
seven wire repeaters (250 ps from bank 0 to the middle of the strip) and the
clamp into the controller's settle counter, which still sees the BI queue's
idle term, as it must:

.. code-block:: text

   567.1  567.1   clock network delay (propagated)
   502.9 1070.1 v u_bank0/xb_bi_valid (hsf_bank)
    26.9 1096.9 v wire15229/Y (BUFx6f_ASAP7_75t_SL)
   ...
    36.3 1320.4 v place7454/Y (BUFx6f_ASAP7_75t_SL)
    32.3 1352.7 v u_clamp_b0_bi.g_bit[59].u_and/Y (AND2x2_ASAP7_75t_SL)
   ...
         1743.9 ^ u_ctrl.settle_q[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   791.1 1679.1   clock network delay (propagated)
  -98.7   slack (VIOLATED)

Its capture clock, 843 ps on average, is taken 52 ps early by the 5% OCV
derate, and the launch side about as late: the banks' and the top's
registers share only the first 150 ps of a tree of about 850 ps, so each
path between them carries about 70 ps of derate. The next group is bank 3's
secondary lookups into the crossbar (-86 ps).

Routed ECO
----------

The ECO stage ran in the top's chain for the first time. Each try resized
388 cells in setup repair (153 up, 235 threshold swaps; -98.7 to -77.8 ps in
its own timing), inserted 145 hold buffers, and removed the wires of 1,256
nets: those of the changed cells, 699 on cells beside them and the 6 of the
detailed route's markers. The first two tries stopped on a pin without an
access point, and make ran the stage again each time with the noted net's
wires removed; the third routed to 0 markers in 17 passes:

.. code-block:: text

   try 1  [ERROR DRT-1231] Pin u_iq.u_prefetch.entry\[0\]\[11\]$_DFFE_PP_/SI does not have access point
   try 2  [ERROR DRT-1231] Pin u_victims.marked\[0\]\[16\]$_DFFE_PP_/D does not have access point
   try 3  eco: 0 markers left

The tries took 35, 38 and 44 minutes on 8 threads. Two probes beside them,
which routed only the 6 marker nets again on the routed database (by hand,
once with a fresh pin access first), both stopped on the first try's pin.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - routed
     - after the ECO
   * - setup WNS / TNS at SS
     - -98.7 ps / -13.7 ns
     - -78.2 ps / -11.0 ns
   * - hold WNS at SS / FF
     - -15.2 / -15.8 ps
     - +24.6 / +1.1 ps
   * - router markers
     - 6
     - 0
   * - cells, cell area
     - 29,024, 3,872 um2
     - 29,172, 3,892 um2

Sign-off (top-signoff-6)
------------------------

``signoff run signoff/hsf_top.toml`` on this top, with the GDS and views of
``bank-eco-5``, passed 26 groups: routing, DRC, LVS, the grid, the electrical
limits, the clock slew (the SRAMs' twin leaf buffers took the crossbar leaf
that reached 103.7 ps on ``top-signoff-4`` under the limit), hold in every
mode and corner (+3.6 ps at FF, ``slc0_req_addr[17]`` into bank 0), power
(222.7 mW at TT on the workload), equivalence, RTL matching, gate-level
simulation, crossings, bench, coverage (99.5% of lines, 98.5% of branches)
and mutants (27 of 30). Its verdict line says FAIL because of the static
drop on ``VSS`` and because the clock pending row had nothing left to hold;
that row is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4
     - top-signoff-6
   * - setup WNS / TNS at SS, func
     - -131.7 ps / -30.2 ns (485 endpoints)
     - -78.2 ps / -11.1 ns (294 endpoints)
   * - hold WNS, func SS / FF
     - -16 / -24.5 ps
     - +24.6 / +3.6 ps
   * - clock pins over 60 ps at TT
     - 26 (103.7 ps)
     - 0
   * - static IR, VDD / VSS
     - 1.18% / 1.73%
     - 1.22% / 1.90% (limit 1.8%)
   * - static IR, VDD_B0 to VDD_B3
     - 1.25% to 1.44%
     - 1.25% to 1.44%

.. code-block:: text

   fail setup/func/SS: -0.078249 ns (at least 0), u_bank0/xb_slk_valid to u_xbar.g_lookup_dest[0].u_credit.count[2]$_SDFFE_PP1P_/D; 294 of 7421 endpoints miss, by 11.13 ns in all
   fail drop/VSS: 1.896 % (at most 1.8), 13.3 mV at clkbuf_1_0_1_clk (390.906, 86.4)

The worst setup paths now start in the outer banks: bank 0's secondary
lookups into the crossbar (-78.2 ps, bank 3's close behind) and bank 0's
``xb_bi_valid`` into the controller's settle counter (-74.6 ps). Both run
about 300 um from the end of the strip to its middle, and both carry the
derate of a clock tree that the two levels share only near its root. The
drop on ``VSS`` peaks at a first-level clock buffer in the top's section,
which now holds 1,680 more cells than on ``top-signoff-4``.

Own measurements
----------------

Run by ``make -k measure-all sim-all`` on ``bank-signoff-5`` and
``top-signoff-6``:

* ``measure-skew`` passes at both corners. The bank's own insertion, now
  counted from the cells on its clock port's net, is 336.1 ps at SS (377.9 ps
  before, with the mode's driving cell on ``clk`` counted in):

  .. code-block:: text

     skew: top at SS, 2960 registers, clk to register 844.6 ps mean, 836.3 to 859.6 ps
     skew: ok   u_bank0 pin 536.2 ps, bank registers 872.3 ps mean (812.2 to 911.5), skew to the top +27.7 ps
     skew: ok   u_bank1 pin 515.7 ps, bank registers 851.8 ps mean (791.7 to 891.0), skew to the top +7.2 ps
     skew: ok   bank to bank 20.5 ps
     PASS  skew at FF: within 60 ps

* ``flat-timing`` misses setup at SS in every functional mode, at -148.0 ps
  on paths from the ``scan_in`` ports into the banks' scan inputs, which the
  top's own run does not list; the worst functional crossing is bank 0's
  secondary lookups into the crossbar at -86.9 ps, and bank to bank
  -58.9 ps (bank 3's secondary results into bank 0). Hold is met at SS
  (+7.5 ps) and FF (+2.1 ps) in every functional mode. In the shift mode
  the script finds no path across a bank boundary and fails, as before.
* ``measure-util`` 55.9%, ``measure-channels`` (widest 9.94 um),
  ``measure-slvt`` (bank 1.9%, top 10.8%, all 3.3%), ``upf-check``,
  ``xprop-sim`` (385 cycles), ``iso-sim`` (2,149 cycles) and ``scan-sim``
  (16 bank chains of 1,440 or 1,441 flops and 4 top chains of 773 or 774,
  26,145 scan flops in all) pass.
