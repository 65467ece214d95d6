The bank's fix round
====================

Run ``bank-eco-8`` took the bank of ``bank-eco-7`` through the new last ECO
round (``13_extract3``, ``13_eco4``, ``flow/tcl/eco_fix.tcl``), then through
fill, the abstract, the three timing views and the GDS. As for the earlier
rounds (see ``eco_rounds.rst``), each stage ran by hand with the flow's
scripts and the settings that ``flow/flow.mk`` gives it, on 8 threads, since
the stage databases before routing in this tree do not match their stamps.
``bank-signoff-8`` is ``signoff run`` on the result.

Why a round of its own
----------------------

``bank-signoff-7`` missed setup by 4.1 ps (the output ``xb_sro_valid[3]``)
and 1.9 ps (``bist_addr[1]`` into its register), and hold by 5.1 ps at SS
and 1.0 ps at FF, all on ports. The third round's hold repair stopped on
``done_slot[3]`` (RSZ-0064) though that pin had 30.2 ps of setup slack, and
each round's thinning of hold buffers was undone by the round's own hold
repair. In sta on sign-off's netlist and SPEF of ``bank-signoff-7``, a
BUFx2 put in front of ``done_slot[3]``'s pin took its hold at SS from -5.1 to
+7.7 ps and its setup from +30.2 to +19.7 ps, so the misses had room; the
repairer did not take it.

The round leaves the repairer out, and mends each endpoint that misses its
target at any of SS, TT and FF (hold 3 ps, setup 2 ps) by the one cell swap
on its worst path that gains it most, each swap timed on the extracted wires
before it is kept (see ``flow/README.rst``). TT is loaded as well, since
``bank-signoff-7`` read TT hold at +0.8 ps on the inputs, which the earlier
rounds (SS and FF) did not see.

What the round did
------------------

From ``reports/13_eco4_fixes.txt`` (19 lines, 13 for hold and 6 for setup;
the slacks are the round's own, worst over SS, TT and FF, before routing):

.. code-block:: text

   hold done_slot[3]$_DFF_P_/D: -5.1 to 10.9 ps, setup 30.2 to 17.1 ps, hold8867 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_R
   hold command_in_addr[3]$_DFF_P_/D: 1.6 to 10.6 ps, setup 19.2 to 8.3 ps, command_in_addr[3]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_R
   hold bist_write_q$_SDFF_PN0_/D: -1.9 to 12.2 ps, setup 18.6 to 6.9 ps, input7036 BUFx6f_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   setup xb_sro_valid[3]: -4.1 to 33.8 ps, u_update.sro_valid[3]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL
   setup bist_addr_q[1]$_DFF_P_/D: -1.9 to 3.9 ps, hold14064 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   setup poison_clear$_SDFF_PN0_/D: -1.7 to 5.2 ps, poison_clear$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   worst setup 2.3 ps, worst hold 3.2 ps at the loaded corners

Eleven of the hold fixes made a BUFx2 hold buffer on the input an RVT
BUFx4 or BUFx5; no buffer was added. The round's count line in this run read
"13 hold buffers, 6 swaps", a wording for the swaps that the script has
since corrected. The changed cells' nets and their neighbours' (178 nets)
were routed again to 0 markers in six passes (55 minutes). The session
wrote the round's database and then stopped with an error
(``invalid command name "o.tcl"``), since ``eco_fix.tcl`` had been edited in
that one message line while the session ran and OpenROAD reads its script as
it goes; the database was complete (written as the last command of
``eco.tcl``), and the fill and the later stages took it.

Sign-off
--------

``bank-signoff-8`` (``signoff run signoff/hsf_bank.toml``, 6 jobs), from its
``report.json``:

.. code-block:: text

   setup_slack_func_SS_ns 0.000177   hold_slack_func_SS_ns 0.002967
   setup_slack_func_TT_ns 0.036142   hold_slack_func_TT_ns 0.003357
   setup_slack_func_FF_ns 0.053861   hold_slack_func_FF_ns 0.00277
   setup_slack_shift_SS_ns 4.676309
   drc_violations 0   router_violations 0   ir_drop_pct 0.57
   placed_cells 41262   cell_area_um2 5896.3   power_mw 49.1

Every check passed except ``slack``, which failed only because the pending
row ``hsf_bank:slack`` had nothing left under it ("remove the row"). The row
is removed, and the full run is made again (``bank-signoff-9``).

The worst setup path (+0.2 ps) is ``bist_write`` into ``bist_write_q``,
the register whose input buffer the round made slower for hold (+6.9 ps of
setup in the round's own timing): the routing of the changed nets cost it
6.7 ps. The worst hold (+2.8 ps at FF, +3.0 ps at SS) is an input register
of the command port.

``bank-signoff-9`` is the same full run again on the same files, with that
row gone: ``SIGNOFF PASS hsf_bank: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``, with the figures of
``bank-signoff-8`` (setup +0.177 ps, hold +2.77 ps).

What this leaves
----------------

- The margins are thin: +0.2 ps of setup and +2.8 ps of hold. Flat timing
  across the hierarchy has read hold inside a block 4 to 6 ps worse than the
  block's own run on this kit (see the flow notes on flat timing), so the
  bank's hold at its inputs may miss there; flat timing on this bank is not
  yet run.
- The bank's timing views changed at the ports that the round mended (for
  example the output ``xb_sro_valid[3]``, now from an SLVT SDFHx4), so the
  top is timed again on them.
- The stage databases before routing in this tree still do not match their
  stamps, so ``make`` would build this bank again from the floorplan; the
  rebuild from a clean checkout (``clean_rebuild.rst``) is the test of the
  flow as committed, and it has not yet reached this round.
