Bank, second routed run
=======================

Run ``bank-route-2`` took ``hsf_bank`` from its RTL at commit ``bfd9292``
through synthesis, the tree, global and detailed routing, fill, GDS and the
three timing views, on 8 threads in a clean clone of the repository. Run
``bank-signoff-2`` is ``signoff run signoff/hsf_bank.toml`` on the result.
Its verdict is SIGNOFF OPEN with 23 checks passed: against
``bank-signoff-1`` it passes ``rtl`` and ``gatesim`` now, and still misses
setup, hold, clock slew and slew, and newly static IR at VSS, each on the
pending list. The run was made with ``--record``, so ``runs/signoff.csv``
holds its figures.

Changes since the first run
---------------------------

* The flow's routed report read no wires: ``extract_parasitics`` does not
  annotate the timer, so the report timed every net as a bare pin load
  (-20 ps where sign-off read -155 ps). Extraction now writes the SPEF and
  reads it back, with the cut resistances that the technology LEF leaves
  out, and on the old bank the flow's report then read -154.9 ps, the same
  path and figure as sign-off's.
* Signal wires are estimated at M2 and M3 before routing, where the
  platform's average had hidden 170 ps until global routing.
* R4 now updates and encodes every way's entry before the hit select, and
  builds the own and scrub words before the own write picks one; R3 takes
  the forwarded words' H4 classes from the write buffer. The R4 path into
  the write buffer had been 22 cells deep.
* The write buffer's clock gates open on an early flag, with the target
  selecting each entry's new word at its registers, and ``xb_bi_valid`` is
  registered (it was -207 ps at global route in an intermediate run).
* Every register is kept through synthesis (13 more flops, 5,761), since
  merged duplicates had no partner for the ``rtl`` check.
* The secondary-result budgets moved from 630/738 to 560/708 ps in, out.
* Clock leaf buffers that drive registers alone are moved to their
  registers' median after the tree (222 moved).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Notes
   * - after the tree, M2/M3 estimates
     - -29.0
     - -0.17
     - -56.8
     - 33,171 cells at synthesis, die 190.08 x 112.32 um
   * - after global-route repair, placement estimates
     - -102.0
     - -11.9
     - -52.3
     - 1,454 hold buffers (+3.6% area)
   * - routed, extracted SPEF, SS
     - -112.7
     - -22.8
     - -116.2
     - 0 router markers after 9 passes (93 minutes)
   * - routed, extracted SPEF, FF
     - -2.5
     - -0.003
     - -108.5
     - 41,415 cells
   * - sign-off, func, SS
     - -112.8
     - -21.3
     - -116.2
     - 674 of 12,129 endpoints

The flow's routed report and sign-off now agree to 0.1 ps on setup.

Sign-off
--------

.. code-block:: text

   fail setup/func/SS: -0.11275 ns, u_match.r4_request[77]$_DFF_P_/QN to u_wbuf.g_entry[2].stored_word[19]$_DFFE_PP_/D; 674 of 12129 endpoints miss
   fail hold/func/FF: -0.10851 ns, u_match.r4_code[434]$_DFF_P_/QN to u_wbuf.g_entry[0].stored_word[105]$_DFFE_PP_/SI; 500 of 12129 endpoints miss
   fail slew/func/TT: 357.13 ps (at most 60), u_wbuf.g_entry[0].stored_word[92]$_DFFE_PP_/CLK; 75 of 5763 pins over
   fail drop/VSS: 0.68043 % (at most 0.6), 4.76 mV at clkbuf_leaf_12_clk (117.018, 43.74)

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-1
     - bank-signoff-2
   * - cells at synthesis
     - 28,055
     - 33,171
   * - placed cells
     - 34,738
     - 41,415
   * - utilisation
     - 55.8%
     - 56.4%
   * - die
     - 180.36 x 112.32 um
     - 190.08 x 112.32 um (21,350 um2)
   * - setup, SS
     - -155 ps, 690 endpoints
     - -113 ps, 674 endpoints
   * - hold, FF
     - -21 ps, 47 endpoints
     - -109 ps, 500 endpoints
   * - clock pins over 60 ps at TT
     - 134 (worst 189 ps)
     - 75 (worst 357 ps)
   * - static IR, VSS
     - 0.377%
     - 0.680%
   * - power at the peak workload
     - 48.3 mW
     - 49.5 mW
   * - rtl, gatesim
     - fail
     - pass

Causes and next steps
---------------------

* Setup: the worst paths still end in the write buffer's entry registers.
  The early clock-gate flag took the gate enables off the list, but the
  target select now fans out to 460 entry bits, and global-route hold repair
  put up to six buffers on the same D pins. The write decision needs a
  pipeline register of its own (a write stage behind R4, with the
  forwarding widened by one cycle).
* Hold: the misses are scan inputs of write-buffer entries whose clock
  leaf is slow, 150 ps after the R3 registers that feed them in the chain.
  The leaf buffer sat 40 um from its registers because its net also holds
  a dummy load of the tree builder, which the move step skipped; commit
  ``4d4f037`` moves those too (not yet run).
* The routed ECO stage was tried on the old bank: after 8 slew buffers and
  15 rerouted nets its detailed route restarted from 652,415 markers, so it
  stands outside the chain, and no routed repair ran here.
* Static IR on VSS rose with the extra 6,700 cells, most of them hold
  buffers.
