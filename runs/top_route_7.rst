Top with the banks' clock gates on branches of their own and useful skew
=========================================================================

Run ``top-route-7`` took ``hsf_top`` from the netlist of ``top-route-6`` (the
same RTL, so synthesis was not run again) through fill on 8 threads, with
``BANK_VIEWS`` set to a copy of the views of ``bank-eco-5``. Two later runs
repeated only its routed ECO stage on its routed database: ``top-eco-8``
added a second round of useful skew on the extracted wires, and ``top-eco-9``
also kept the top's port registers off the skew chains. Their GDS were merged
with the GDS of ``bank-eco-5`` by the flow's KLayout command, run by hand.
``top-eco-9`` is the top of record. ``top-signoff-7`` and ``top-signoff-8``
were stopped once their timing, clock and IR results were in, so that
``top-signoff-9`` could run; their DRC was not run to the end.

Cause
-----

On ``top-signoff-6`` every path from a bank into the top's logic carried about
70 ps of the 5% OCV derate. The tree builder saw the banks' clock gates as
sinks, and setup repair at placement had cloned the clock multiplexer for the
two outer gates, so the outer banks' clocks left the tree 150 ps after the
root, through a clone each and nine delay buffers, while the top's registers
came through the multiplexer and 20 delay buffers. The levels shared 150 ps of
clock paths of about 850 ps.

Changes
-------

* The tree stage takes the banks' clock gates off the clock, builds the
  tree, and hangs each gate on a branch of its own from the register tree's
  root net, the multiplexer's output: BUFx12f (SLVT) every 75 um, up the
  top section, along the north band and down the channel for the outer
  banks. A first try with LVT BUFx12 every 50 um (not routed) put the outer
  pins at 416 ps; the SLVT branch put them at 327 ps.
* The clock multiplexers and gates are dont_touch around every timing
  repair. Electrical repair cannot buffer a net with a dont_touch load
  (RSZ-3006 on the multiplexer's select), so it runs with them free.
* The balance on global routes then clocks later, through a chain of up to
  four BUFx4 from the leaf net, each top register that a bank's output
  reaches with negative setup slack, where its own outputs keep 30 ps
  (263 registers on 66 chains). ``top-eco-8`` and ``top-eco-9`` repeat this
  in the routed ECO on the extracted wires, with at most four buffers in all
  for a register.
* ``top-eco-9`` leaves out the port registers, which sign-off holds to its
  port skew bound, and takes those that an earlier round had delayed back
  onto their leaf net (5 registers of the sequencers).
* The top section's rows get M5 rail and ground straps at both ends, beside
  the inner banks, with vias to every rail. pdngen had dropped the pattern's
  straps there within the banks' halo, so the rows ran 6.3 um to their first
  strap.

Clock tree
----------

.. code-block:: text

   10_cts      balance: u_bank0 clock pin at 326.6 ps, 0.0 ps before the latest bank   (bank 1 196.3, bank 2 197.9, bank 3 326.4)
   10_cts      balance: u_bank0 clock pin at 326.6 ps, its registers at 650.0 ps        (after delaying the inner banks' gates)
   10_cts      balance: clk registers at 637.1 ps, 9.9 ps short of the banks
   10_balance  balance: u_bank3 clock pin at 363.6 ps, its registers at 687.0 ps        (banks 0 to 2 at 671.3 to 681.4)
   10_balance  balance: clk registers at 672.2 ps, 5.6 ps short of the banks
   10_balance  balance: 263 registers that bank outputs reach late clocked later on 66 chains, 2 left for want of room

The banks' registers now sit about 680 ps after the clock port, where they sat
about 880 ps after it on ``top-route-6``. The clock path that a bank's
registers and the top's do not share is still about 650 ps at SS, most of it
the bank's own tree (323 ps) and the outer banks' branches (about 130 ps
before the gate), so a crossing still carries about 30 ps of derate on each
side; the useful skew takes that up where the capturing register's outputs
have room. In the ECO rounds it delayed 233 (``top-eco-8``) and 228
(``top-eco-9``) registers more, with 36 and 34 left for want of room.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - global route, setup WNS / TNS
     - -79.2 ps / -8.7 ns
     - -35.3 ps / -1.9 ns
   * - global route, hold (flow constraints, scan enable free)
     - -58.2 ps
     - -4.7 ps
   * - detailed route
     - 6 markers, 50 min on 8 threads
     - 0 markers, 18 min on 8 threads
   * - routed, flow extraction, before the ECO, setup / hold
     - -98.7 / -15.8 ps
     - -43.5 / -13.1 ps
   * - routed ECO
     - 0 markers on the third try
     - 0 markers on the first try (``top-eco-8`` too); ``top-eco-9`` stopped
       once on DRT-1231 (a scan input of an input-stage register of the BI
       queue) and routed to 0 markers on its second try
   * - after the ECO, flow extraction, SS setup WNS / TNS, SS and FF hold
     - -78.2 ps / -11.0 ns, +1.1 ps
     - -36.4 ps / -2.27 ns, +25.6 / +3.2 ps (``top-eco-8``: -17.4 ps /
       -0.10 ns; ``top-eco-9``: -19.6 ps / -0.13 ns, +21.2 / +3.2 ps)
   * - cells, cell area (after the ECO)
     - 29,172, 3,892 um2
     - 28,931, 3,849 um2 (``top-eco-9``: 29,100, 3,865 um2)

.. list-table::
   :header-rows: 1

   * - Sign-off
     - top-signoff-6
     - top-signoff-7
     - top-signoff-8
     - top-signoff-9
   * - setup at SS, func
     - -78.2 ps, 294 endpoints, -11.1 ns
     - -36.4 ps, 169 endpoints, -2.28 ns
     - -25.7 ps, 17 endpoints, -0.11 ns
     - -26.1 ps, 22 endpoints, -0.15 ns
   * - worst path
     - ``u_bank0/xb_slk_valid`` into the crossbar
     - ``u_bank0/xb_slk_valid`` to ``u_xbar.sli_addr[18]``
     - ``pwr_ack[0]`` to ``g_seq[0].u_seq.iso``
     - ``pwr_ack[0]`` to ``g_seq[0].u_seq.pwr_req``
   * - port skew at SS
     - met
     - 46.9 ps against 44.4 (4 of 111 port registers)
     - 47.6 ps against 44.4
     - met (45 of 45 clock items)
   * - static drop, ``VSS`` / ``VDD``
     - 1.90% / 1.22%
     - 1.38% / 0.98%
     - 1.38% / 0.98%
     - 1.38% / 0.98%; ``VDD_B0`` to ``VDD_B3`` 1.25% to 1.44%

Sign-off
--------

``top-signoff-9`` judged ``top-eco-9`` with the views of ``bank-eco-5``.
Setup misses by 26.1 ps at SS in every functional mode, on 22 endpoints
(-0.15 ns in func):

.. code-block:: text

   -26.1 ps  pwr_ack[0]            -> g_seq[0].u_seq.pwr_req
   -18.5 ps  pwr_ack[0]            -> g_seq[0].u_seq.iso
   -18.4 ps  u_bank0/xb_slk_valid  -> crossbar secondary lookup registers
   -10.4 ps  u_bank0/ctl_ready     -> u_ctrl.slice_hold
    -8.2 ps  u_bank0/ctl_ready     -> g_seq[0].u_seq.count_q[3]
    -5.5 ps  u_bank3/xb_slk_valid  -> u_xbar.sli_addr[94]

The acknowledge's path is short, but it carries two hold buffers (86 ps) that
the input's hold budget calls for, and its input delay is taken from a
register whose late clock arrival is 0.68 ns. The
sequencers' registers are port registers, so the useful skew leaves them
alone. Hold is met in every mode and corner (+3.2 ps at FF on a scan input),
the clock checks pass (the port skew that ``top-signoff-7`` and
``top-signoff-8`` missed at 46.9 and 47.6 ps against 44.4 ps is met), and the
static drop passes on every rail, so the ``hsf_top:ir`` row is gone.
DRC (1,625 s on 238 windows), LVS, routing, mutants, bench and coverage pass.
The run ended ``SIGNOFF FAIL hsf_top: 27 passed; failed: ir; open: slack,
levels``: the IR failure is only the stale pending row, and ``levels`` stays
open while the bank is not signed off.

``measure-skew`` passes, but the outer banks' registers come later than the
inner ones': at SS +49.3 and +37.3 ps after the top's mean against +15 ps for
banks 1 and 2, and at FF +59.4 ps for bank 0, against a bound of 60 ps. The
outer branches are SLVT and the inner banks' delay is LVT, so the two scale
differently between the corners, and the balance on global routes left the
outer pins 34 ps late once the wires were extracted.

Open
----

* The sequencers' ``pwr_ack`` paths and the remaining crossings, by up to
  26 ps. The sequencers and their acknowledge inputs could stand nearer
  each other, or the bank's clock tree (323 ps of the unshared clock path)
  could be made shallower; neither was tried.
* Flat timing across the hierarchy (``flat-timing-func-SS`` and
  ``-FF`` only, on ``bank-signoff-5`` and ``top-signoff-9``) misses setup at
  SS by 117.1 ps (-3.36 ns), the worst from ``scan_in`` ports into bank
  registers' scan inputs, and -75.7 ps on the worst functional crossing
  listed (bank 3's secondary result into bank 0); hold is met (+7.5 ps at
  SS, +2.1 ps at FF). The other modes were not run.
* The scan shift, four-state and isolation simulations were not run again on
  the new netlist; their figures in the README are from ``top-signoff-6``.
* ``make signoff`` was not run whole from a clean checkout. The runs above
  were made stage by stage with the flow's make targets, and the ECO runs
  with ``make -o`` on the routed database of ``top-route-7``.
