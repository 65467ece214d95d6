Bank after the routed ECO stage
===============================

Run ``bank-eco-5`` took the routed database of ``bank-route-4`` through the
ECO stage (``13_eco``, ``flow/tcl/eco.tcl``) and then through the flow's later
stages: fill, the timing reports at SS and FF, the abstract, the three timing
views and the GDS. Each was run by hand on 6 threads with the flow's scripts
and the settings that ``flow/flow.mk`` gives the bank, since the stage
databases before routing in that build no longer match their stamps (see
``runs/top_route_4.rst``) and make would have rebuilt the bank from its
floorplan. The ECO stage read the extraction of ``12_route.odb`` that the
flow's ``12_extract`` stage had written for an earlier probe on the same
database. ``bank-signoff-5`` is ``signoff run signoff/hsf_bank.toml`` on the
result.

ECO stage
---------

The stage, on the extracted wires at SS and FF:

* gave the two registers that hung on a clock net more than 40 um from its
  buffer a buffer of their own (SRAM 0's compare register, 95.8 um from its
  branch buffer, and one R2 request register, 52.2 um from its gate's
  buffer);
* resized 179 cells (29 up, 150 threshold swaps) in setup repair, which
  stopped at -18.4 ps on the response queue's count (RSZ-0062);
* inserted 15 hold buffers, and stopped at -4.0 ps on
  ``command_in_addr[34]`` (RSZ-0064), whose setup slack there was 20.8 ps;
* removed the wires of 288 nets: those of every new, resized or moved cell
  and of the 202 nets on cells beside them.

Its first try stopped in the router's second pass on a victim-table scan
input without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_victims.g_entry\[14\].stored_addr\[2\]$_DFF_P_/SI does not have access point

Neither this register nor the one on ``net11996`` had a changed cell beside
it: in the routed database after the ECO, the nearest new or changed cell was
a hold buffer three and four rows away, so the neighbour rule above did not
cover them. Before the second try started, the net of a second victim-table scan input
(``net11996``), on which an earlier probe of this stage had stopped, was
added by hand to the list that the first try had written. With both nets'
wires removed the second try routed to 0 markers (2,262, 515, 475, 54 and 0
in its five passes). The tries took 35 and 52 minutes on 6 threads. The
stage now runs again by itself while its log asks for it; whether it needs
the hand-added net was not tried.

Timing, flow reports and sign-off
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-4
     - bank-eco-5 (flow)
     - bank-signoff-4
     - bank-signoff-5
   * - setup WNS / TNS at SS, func
     - -52.4 ps / -1.43 ns
     - -18.7 ps / -0.65 ns
     - -52.4 ps / -0.75 ns (76 endpoints)
     - -14.8 ps / -0.056 ns (9 endpoints)
   * - hold WNS, SS / FF
     - -22.6 ps / not recorded
     - -18.9 / -13.5 ps
     - -10.1 / -9.4 ps
     - -4.3 / -11.2 ps (6 and 133 endpoints)
   * - clock pins over 60 ps at TT
     - not measured
     - not measured
     - 1 (62.2 ps)
     - 0
   * - cells, cell area
     - 40,938, 5,871 um2
     - 40,955, 5,873 um2
     - 40,938, 5,871 um2
     - 40,955, 5,873 um2

The bank's own insertion, as the slow view's session writes it, is 323.4 ps,
the same as before the ECO.

``bank-signoff-5`` passed 25 groups, among them routing, DRC, LVS, IR (VDD
0.496%, VSS 0.571%), electrical, power (49.1 mW), equivalence, gate
simulation, bench, coverage and mutants (27 of 30). Its verdict line says
FAIL only because the clock pending row had nothing left to hold; that row is
removed. What is left is open under ``slack``:

.. code-block:: text

   fail setup/func/SS: -0.01475 ns (at least 0), xb_bi_ready to u_victims.out_taken$_SDFF_PN0_/D; 9 of 12129 endpoints miss, by 0.05622 ns in all
   fail output_setup/func/SS: -0.002178 ns (at least 0), u_update.sro_valid[3]$_SDFF_PN0_/QN to xb_sro_valid[3]; 4 of 236 endpoints miss, by 0.002925 ns in all
   fail hold/func/SS: -0.004299 ns (at least 0), xb_bid_slot[3] to done_slot[3]$_DFF_P_/D; 6 of 12129 endpoints miss, by 0.008828 ns in all
   fail hold/func/FF: -0.011199 ns (at least 0), xb_cmd_addr[34] to command_in_addr[34]$_DFF_P_/D; 133 of 12129 endpoints miss, by 0.5792 ns in all

The setup misses that the report lists start at the input ports
``xb_bi_ready`` and ``xb_sri_valid[2]``; every hold miss that it lists starts
at an input port. Sign-off reads hold at FF 7 ps worse than the stage's own
timing did (-11.2 against -4.0 ps on the same endpoint). This bank replaces
the bank of ``bank-route-4`` as the bank of record.
