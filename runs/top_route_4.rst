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

Not run on this result: ``make signoff`` as a whole, and the routed ECO
stage.
