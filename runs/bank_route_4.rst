Bank with its upper layers' own capacity
========================================

Run ``bank-route-4`` took ``hsf_bank`` from its floorplan through global
routing on 8 threads with the flow of this checkout: the tree stage's leaf
splitting and dummy moves (``runs/bank_grt_3.rst``) and the global-route
stage's own adjustment for M5 (0.1) and M6 (0.0), the only layers free over
the macros. The floorplan, placement and tree are those of ``bank-grt-3``.
Detailed routing was restarted on 14 threads.

Global route
------------

.. code-block:: text

   final |  12 | 100 | 68 | 0 | 0 | +0.0% | -13.802 | -55.8 | -69.6 | 12 | u_rspq.count_moved\[0\]$_DFFE_PP_/D
   final |   0 | 3245 |  0 | +3.7% | -6.363 | -290.502 | command_in_presence[6]$_DFF_P_/D
   worst slack max -19.4
   worst slack min -5.8
   tns max -169.1

.. list-table::
   :header-rows: 1

   * - Figure, global route (SS, two corners loaded)
     - bank-route-2
     - bank-grt-3
     - bank-route-4
   * - first setup repair
     - -110.9 ps
     - -84.8 ps
     - -13.8 ps
   * - hold buffers
     - 1,454
     - 1,227
     - 3,245
   * - final setup WNS / TNS
     - -110.9 ps / -3.4 ns
     - -167.6 ps / -46.8 ns
     - -19.4 ps / -0.17 ns
   * - final hold WNS
     - -124.7 ps
     - -40.7 ps
     - -5.8 ps
   * - overflow
     - 0
     - 0
     - 0
   * - cells, cell area
     - 41,415, 5,982 um2 (routed)
     - 41,201, 5,940 um2
     - 40,938, 5,871 um2

The worst setup path is no longer R4 into the write buffer but the response
queue's count (-14 ps after repair). Hold repair needed more than twice the
buffers of ``bank-route-2`` and left -6 ps.

Detailed route
--------------

The router cleared its last 13 markers in the eighth pass, after 1 h 31 min
on 14 threads, and the antenna check found nothing:

.. code-block:: text

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
       Completing 100% with 0 violations.
   route: 0 markers left
   [INFO ANT-0002] Found 0 net violations.

Sign-off (bank-signoff-4)
-------------------------

``signoff run signoff/hsf_bank.toml`` on this bank passed 23 groups. Routing,
DRC, LVS, IR drop and the electrical limits now pass; IR and electrical were
marked failed only because their pending rows had nothing left to hold, and
the rows are removed. The figures below are from its reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-2
     - bank-signoff-4
   * - setup WNS at SS, func
     - -112.8 ps (674 endpoints)
     - -52.4 ps (76 endpoints, -0.75 ns)
   * - hold WNS, func SS / FF
     - -116.2 / -109 ps
     - -10.1 / -9.4 ps
   * - clock pins over 60 ps at TT
     - 75 (worst 357 ps)
     - 1 (62.2 ps)
   * - pins over the 320 ps slew limit
     - 26
     - 0
   * - static IR, VDD / VSS
     - VSS 0.680%
     - 0.496% / 0.572% (limit 0.6%)
   * - wire, vias
     - not recorded
     - 367,298 um, 500,267

.. code-block:: text

   fail setup/func/SS: -0.052441 ns (at least 0), u_read.r3_request[46]$_DFF_P_/QN to u_match.r4_vt_presence[10]$_DFF_P_/D; 76 of 12129 endpoints miss, by 0.7453 ns in all
   fail output_setup/func/SS: -0.019157 ns (at least 0), u_update.sro_valid[3]$_SDFF_PN0_/QN to xb_sro_valid[3]; 4 of 236 endpoints miss
   fail hold/func/FF: -0.009434 ns (at least 0), xb_cmd_addr[34] to command_in_addr[34]$_DFF_P_/D; 112 of 12129 endpoints miss
   pass drop/VSS: 0.57157 % (at most 0.6), 4 mV at clkbuf_leaf_12_clk (117.018, 43.74)

What is left is R3's request into the victim-table compare (39 endpoints),
the write-buffer entries into R4 and the secondary-result inputs (-16 to
-20 ps), one output against its budget, and hold of up to 10 ps on input
ports, which the flow repaired to 10 ps on its own estimates. These are the
last violations for a routed ECO, which is not in the chain yet. This bank
is the bank of record, and its views are the ones the top reads.
