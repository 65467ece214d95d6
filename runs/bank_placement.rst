Bank: placed timing at SS
=========================

Each run is ``make -f flow/flow.mk bank-place`` on the RTL of that moment,
through global placement, scan stitching, port buffers, electrical repair, one
setup repair with SLVT free and legal placement, read at SS with the 5% derate
(10% on the SRAM), 25 ps of setup uncertainty and ideal clocks. Runs 1 to 4
were read with ``scan_en`` free, run 5 in the functional mode, with
``scan_en`` held low. No clock tree was built and nothing was routed, so
overflow and DRC were not run.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 45

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Change before the run
   * - 1
     - -190.1
     - -335.0
     - 29,379
     - first RTL
   * - 2
     - -188.2
     - -62.7
     - 29,714
     - ``scan_en`` budget 400 to 100 ps, secondary result output 818 to 768 ps, new RTL
   * - 3
     - -130.9
     - -83.2
     - 38,124
     - ``repair_design -buffer_gain 4``, rejected
   * - 4
     - -86.9
     - -6.5
     - 30,893
     - fanout capped at 32 for repair in place of the gain, new RTL
   * - 5
     - -89.6
     - -13.7
     - 30,902
     - secondary result output 768 to 738 ps, report in the functional mode
   * - 6
     - -100.1
     - -5.5
     - 30,384
     - new RTL (29,695 cells after synthesis), core 180.36 x 110.16 um

Cause and fix
-------------

In run 1 the worst endpoints had two causes outside the RTL's own logic. The
enable ``scan_en`` reaches 5,571 ``SE`` pins, and ``repair_design`` had buffered
it for slew as one chain of 25 buffers, 924 ps from the port:

.. code-block:: text

   100.0  scan_en
   132.8  input4457/Y (BUFx2_ASAP7_75t_SL)
   157.5  load_slew453/Y (BUFx12f_ASAP7_75t_SL)
   ...
   924.1  load_slew394/Y (BUFx12_ASAP7_75t_L)
   -116.6 slack at u_rspq.entry_presence[56]$_DFFE_PP_/SE

The enable settles a shift period before any capture edge, so its budget in the
core clock's modes became a pin buffer (100 ps), and ``resize.tcl`` now caps the
fanout at 32 before repair, which builds a tree. Gain buffering also built a
tree but added 8,400 cells (run 3). The secondary result output first gave the
answering bank 45 ps from its register to its pin, less than the clock-to-output
of ``SDFHx1`` (65 to 86 ps at SS). The bank now keeps 150 ps there (output
delay 738 ps), which leaves 480 ps of the 630 ps arrival to the top's wire and
clamp.

The other paths of run 1 were in the RTL, and the RTL changed before run 4:
R1's SRAM address came from the slice FIFO's count through arbitration
(-145 ps), and the secondary lookup's destination computed H4 in R1 (-144 ps).

What is left
------------

Run 5 missed the goal of -44 ps by 46 ps, and run 6 on newer RTL by 56 ps. The paths of run 5 by start and end:

.. code-block:: text

    -86.9     5  xb_sri_valid[]          -> u_rspq.read_count[]
    -79.9    16  xb_sri_valid[]          -> u_rspq.busy[]
    -55.7     4  u_update.sro_valid[]    -> xb_sro_valid[]
    -37.9     2  xb_sri_state[]          -> u_rspq.rsp_state[]
    -37.4    16  u_update.sro_presence[] -> xb_sro_presence[]
    -35.6     8  u_victims.bi_presence[] -> xb_bi_presence[]
    -34.0     1  map_epoch               -> ctl_map_seen[]
    -28.0   344  u_match.r4_hit[]        -> u_wbuf.g_entry[]

The incoming secondary result still reaches the response queue's counters
through about ten gates, where 233 ps allow about four. The boundary registers
of the outputs are placed 35 to 40 um from their pins, and each drives its pin
through an inverter, since ``SDFH`` has only ``QN``. R4's way select, merge
and encode into the write buffer miss by 28 ps on 344 endpoints. These are
passed to the RTL. The SLVT share is 1.9%, and hold at SS is positive.

Run 7: the secondary-result merge
---------------------------------

Run 6 read -100.1 ps, and all of its 44 worst endpoints started at
``xb_sri_valid``, which arrives at 630 ps, and ended at the response queue's
read count and busy flags, eleven cells behind the late valid. The response
queue now registers the expectation of its next head for both outcomes of the
pop, so the late valid passes only an AND, an OR across the banks and a
select into each register. The victim table keeps its first queued entry as a
registered one-hot, and the poison map is read through two decoded halves of
the set index. The run was made with ``FLOW_BUILD=build/flow_timing`` on the
same flow.

.. code-block:: text

   run 6:  setup_wns_ps -100.1  setup_tns_ps -5462.8  hold_wns_ps 10.3  cells 30384
   run 7:  setup_wns_ps -33.7   setup_tns_ps -3646.0  hold_wns_ps 10.7  cells 28576

Run 7 meets the placement goal of -44 ps. What is left: 31 endpoints from
``xb_sri_*`` (worst -33.7 ps, an OR4 of the four banks' take bits driving
five loads), 357 register-to-register endpoints in the R4 merge and encode
into the write buffer (worst -16.8 ps), 26 register-to-output endpoints
(worst -21.0 ps, registers that drive their port directly) and 3 into the
macros (worst -4.0 ps). The bench passed its twelve runs on this RTL with the
figures unchanged.
