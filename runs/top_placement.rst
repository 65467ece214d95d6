Top: first placement with bank abstracts
========================================

``make -f flow/flow.mk floorplan-check-top`` synthesised the first full top RTL
with the four banks as black boxes, built the floorplan from the row of regions
with the abstract of the placed bank, and took it through global placement,
scan stitching, repair and legal placement. Timing was read at SS in the
functional mode, with each bank timed by its SS view from
``write_timing_model`` and ideal clocks. No clock tree was built and nothing was
routed.

.. code-block:: text

   hsf_top: 19016 cells after synthesis, 2937 DFFHQNx1, 1 fakeregfile_128x64, 1 fakeram7_128x64, 4 hsf_bank
   floorplan: banks 182.52 x 112.32 um, die 810.27 x 132.12 um (6.1:1)
   scan: chains on scan_in and scan_out 16, 17, 18, 19
   grid: VSS is not joined in metal across the regions (PSM-0069)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Measured
   * - Bank outline
     - 148 x 110 um
     - 182.52 x 112.32 um
   * - Strip outline
     - 675 x 135 um, 5:1
     - 810.27 x 132.12 um, 6.1:1
   * - Channels, bands
     - 8 um, at most 10 um
     - 8 um, under 10 um
   * - Bump sites
     - 13 x 2 = 26
     - 16 x 2 = 32
   * - Top cells after placement
     - 14,000
     - 22,377 and 22,322
   * - Worst setup slack, runs 2 and 3
     - at least -44 ps
     - -127.8 ps and -2.3 ps
   * - Total negative slack, runs 2 and 3
     -
     - -20.4 ns and -2.3 ps

An earlier run (``top-place-1`` in ``runs.csv``, -26.9 ps) is not comparable.
Its stitcher took all 20 scan ports and cut the 16 bank chains from their
outputs, and the report read the flow's constraints with ``test_mode`` free.
The stitcher now takes only the chains whose output the RTL ties low, and the
report reads the functional mode.

The outline is longer than planned because each bank is 182.52 um wide at
52%, from its cell count (see ``bank_first_synthesis.rst``). The extra length
gives three more bump columns, so every bank region has at least 3 ``VDD_Bn``
and 3 ``VSS`` bumps and the top section its 2 ``VDD`` bumps.

Run 3 differs from run 2 only in the bands, lowered from 10.0 to 9.9 um because
``place_macro`` had moved the banks 32 nm up onto the tracks and the south band
read 10.03 um. Its one failing path is ``pwr_ack[3]`` into its sequencer
(-2.3 ps). In run 2 the worst paths ran from bank 0's isolation register through the fanout tree
of its clamp enable and the clamp of its secondary result, about 600 um along
the strip into bank 3's merge:

.. code-block:: text

    68.9  g_seq[0].u_seq.iso$_SDFF_PN1_/QN (SDFHx1_ASAP7_75t_L)
   482.1  fanout8196/Y (BUFx2_ASAP7_75t_SL)
   543.9  u_clamp_b0_sro.g_bit[8].u_and/Y (AND2x2_ASAP7_75t_SL)
   768.2  u_bank3/xb_sri_presence[5] (hsf_bank), slew 417.6 ps
  -127.8  slack, with 222.6 ps of setup at the bank pin for that slew

Two causes are visible. The clamp enable of a bank is one net from one
register to every clamp of that bank, and the last stretch of wire into bank 3
was left unbuffered, so the bank's view charges a long setup for the slew.
The first is for the RTL (an enable register replicated beside each group of
clamps), the second for the flow (a maximum wire length in ``resize.tcl``
for the strip's long buses). Neither was tried here. Run 3 placed these paths
well enough to pass, so they stand as a risk that a small change of the
floorplan brings back.

Not done: the ``VSS`` join between the top's grid and the banks' M7 to M9 grids,
``VDD`` on M7 to M9 over the top section and bands, and IR analysis with the bump
map as sources.
