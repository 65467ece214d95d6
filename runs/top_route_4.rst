Top on the bank of bank-route-4
===============================

Run ``top-route-4`` took ``hsf_top`` from synthesis through fill on 6
threads with the views of ``bank-route-4`` (copied to a folder of their own,
named by ``BANK_VIEWS``), and its GDS was merged with the bank's by the
flow's KLayout command, run by hand. The flow's ``top-gds`` target was not
used, since it names the bank's GDS as a target of the bank's chain, whose
stamps a first try of this run had rewritten (see *Flow* below).

Changes
-------

* RTL: the controller registers each bank's ``ctl_map_seen`` before it
  compares it with the map, and each sequencer registers ``pwr_ack`` before
  its state machine uses it (``top-signoff-3``: -138 ps from bank 3's map
  status, -43 ps setup and -34 ps hold on ``pwr_ack``). Each adds one cycle
  to the wait it serves; the interface says so.
* Constraints: ``scan_out`` is untimed in the functional modes, and the
  functional inputs are untimed into flops in the shift mode, where every
  flop takes its scan input.
* Grid: the north band over each bank had no M7, because pdngen keeps an M7
  strap only between two M6 straps of its net and that band holds one of
  each. Its cells reached M8 only along M5 and M6 from the channels. The
  grid stage now adds 140 band straps in line with the banks' straps:

  .. code-block:: text

     grid: 140 M7 straps added in the bands over the banks
     grid: 140 ground joints between the banks' straps and the bands'
     grid: 3598 V7 and 5644 V8 arrays

Flow
----

The first try of this run rebuilt the bank from its floorplan: make passed
the top's pattern settings (wire limit, pin access, gates at pins) on to the
bank targets that it checks for the top, so every bank stamp changed. It was
stopped at the bank's global route; the bank's routed database, GDS and
views were untouched, but its stage databases up to the tree were
overwritten. Those three settings are now private to the top's stage
targets, and ``make -n`` shows the bank's stamps with their own settings
when they are reached from the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS, two corners loaded)
     - top-route-3
     - top-route-4
   * - after the tree, setup / hold WNS
     - -168.0 / -261.0 ps
     - -135.0 / -254.3 ps
   * - global route, final setup WNS / TNS
     - -84.9 ps / -8.8 ns
     - -101.5 ps / -19.3 ns
   * - hold buffers
     - 351
     - 2,542
   * - detailed route
     - 0 markers, 27 passes, 25 min
     - 0 markers, 35 passes, 42 min
   * - cells, cell area
     - 27,338, 3,782 um2
     - 27,492, 3,827 um2

Sign-off (top-signoff-4)
------------------------

``signoff run signoff/hsf_top.toml -j 8 --record`` passed 25 groups, among
them routing, DRC, LVS, the grid, power, equivalence, RTL matching, gate-level
simulation, crossings, bench, coverage and mutants (27 of 30). Static IR drop
and the electrical limits now pass; they were marked failed only because
their pending rows had nothing left to hold, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-3
     - top-signoff-4
   * - setup, func SS
     - -137.8 ps (409 endpoints, -17.1 ns)
     - -131.7 ps (485 endpoints, -30.2 ns)
   * - output budget, func SS
     - -29.8 ps (``scan_out[3]``)
     - -19.1 ps (30 endpoints, bank 0's slice response after its clamp)
   * - hold, func SS / FF
     - -34.2 / -27.5 ps
     - -15.8 / -24.5 ps
   * - hold, shift SS
     - -127.0 ps
     - met
   * - static IR, VDD / VSS
     - 2.62% / 2.82%
     - 1.18% / 1.73% (limit 1.8%)
   * - pins over the 320 ps slew limit
     - 1 (481 ps)
     - 0 (worst 308 ps)
   * - clock pins over 60 ps at TT
     - 20 (96.6 ps)
     - 26 (103.7 ps)

The functional setup misses, by the kind of path (func, SS):

.. list-table::
   :header-rows: 1

   * - Paths
     - Timed
     - Missing
     - Worst (ps)
   * - bank to top register
     - 1,338
     - 474
     - -131.7
   * - bank to bank
     - 147
     - 11
     - -28.4
   * - top, to or from a port
     - 294
     - 30
     - -19.1
   * - top register to bank
     - 920
     - 0
     - +6.5
   * - top register to top register
     - 4,911
     - 0
     - +16.3

Two groups make up most of the misses. Bank 0's ``xb_bi_valid`` reaches the
controller's state machine through the BI queue's idle term (112 endpoints,
-132 ps): about 500 ps inside the bank to its pin, 270 ps of wire on M2 to
M4 through the south band, and 450 ps of the controller's logic. Bank 3's
``xb_slk_valid`` reaches the crossbar's source buffers 300 um away (288
endpoints, -101 ps). The map status paths and ``pwr_ack``'s setup are gone.
The first group needs the idle term taken from registered inputs, which
changes when a phase may end, so it is left for a change with its own proof.

.. code-block:: text

   fail setup/func/SS: -0.13168 ns (at least 0), u_bank0/xb_bi_valid to u_ctrl.bist_result[16]$_SDFFE_PN0P_/D; 485 of 7421 endpoints miss, by 30.22 ns in all
   fail hold/func/FF: -0.024469 ns (at least 0), slc3_req_agent[0] to u_bank3/slc_req_agent[0]; 98 of 7417 endpoints miss, by 0.924 ns in all
   fail slew/func/TT: 103.67 ps (at most 60), u_xbar.g_source[0].u_buffer.entry[0][41]$_DFFE_PP_/CLK; 26 of 3093 pins over
   pass drop: 1.7347 % (at most 1.8), 12.1 mV at clkbuf_1_0_1_clk (390.906, 86.4)

Skew between the levels
-----------------------

``measure-skew`` on ``top-signoff-4`` fails. The outer banks' registers are
clocked late against the top's, which the setup misses from banks 0 and 3
into the top section reflect:

.. code-block:: text

   skew: top at SS, 2960 registers, clk to register 817.0 ps mean, 802.6 to 844.7 ps
   skew: bank's own insertion 377.9 ps mean, 317.9 to 409.9 ps
   skew: over u_bank0 pin 536.1 ps, bank registers 914.0 ps mean (854.0 to 946.0), skew to the top +97.0 ps
   skew: ok   u_bank1 pin 463.7 ps, bank registers 841.6 ps mean (781.6 to 873.6), skew to the top +24.7 ps
   skew: over u_bank3 pin 529.7 ps, bank registers 907.6 ps mean (847.6 to 939.6), skew to the top +90.6 ps
   skew: over bank to bank 72.4 ps

Two causes add up. The balancing step took the bank's insertion as 310 ps,
the middle of its view's shortest and longest clock paths, where the bank's
own registers average 378 ps. And the routed tree brings the outer banks'
pins about 70 ps after the inner ones', which the tree stage's estimate
(524 to 543 ps at the four pins) did not show. The next top run should
balance to the bank's mean register insertion and check the pins on the
routed tree.

Wire-limit probe
----------------

The long nets from the banks into the top section run on M2 to M4 through
the bands, about 100 ps for each 100 um segment between repeaters. A second
run (``top-route-5``, 4 threads, in a folder of its own) repeated this one
with the placement's wire limit at 60 um in place of 100 um, given on make's
command line (``HSF_MAX_WIRE_UM=60``). The flow's routed reports compare:

.. list-table::
   :header-rows: 1

   * - Figure (flow's routed report, func)
     - top-route-4 (100 um)
     - top-route-5 (60 um)
   * - global route, final setup WNS / TNS
     - -101.5 ps / -19.3 ns
     - -91.3 ps / -10.3 ns
   * - routed SS setup WNS / TNS
     - -131.7 ps / -30.7 ns
     - -105.1 ps / -15.6 ns
   * - routed SS / FF hold WNS
     - -22.3 / -28.5 ps
     - -20.9 / -19.1 ps
   * - cells, cell area
     - 27,492, 3,827 um2
     - 29,732, 3,920 um2
   * - detailed route
     - 0 markers, 42 min on 6 threads
     - 0 markers, 54 min on 4 threads

The router's own warning (RSZ-0065) puts the best buffered length at 134 um
on its estimate of M2 and M3, but on the routed wires the shorter limit
halves the TNS. Its worst paths start at bank 3. ``top-route-5`` was not
judged by ``signoff``, and the committed flow keeps 100 um, so that
``top-route-4`` rebuilds from it.

Not run on this result: ``make signoff`` as a whole, flat timing, and the
routed ECO stage.
