Rebuild of a one-class bank (probe, not merged)
===============================================

A full bank whose 2,048 lines all fall in one class modulo 3 sends every line
to one survivor. On the RTL of commit e5bf99e that rebuild took 4,137 cycles
with no other traffic and about 6,190 with LOOKUPs at half of each
survivor's rate, against limits of under 2,500 and under 4,000. Each insert
took the survivor a set read and a word write in separate slots, and its
victim port offered a victim every second cycle, so one survivor took at
most one insert every two cycles.

This record is of a probe. Its RTL is commit 4cc4524 on the branch
``fix-one-class``, which is not merged, because the bank it gives fills more
than its outline holds and misses setup by about 450 ps at synthesis (see
below). The design of record keeps the one-insert path and the two missed
goals.

Cause and probed fix
--------------------

The probe's survivor inserts up to four entries of one set with one set read. The
write buffer holds a set in each entry and drains all its pending words in
one slot, the victim table takes up to four victims a cycle, the port and the
top's input stage pass one victim a cycle, and the command FIFO holds 8
commands against the crossbar's 8 credits. The probe's specification
(section Rebuild time and the insert path) gives the design and its budget. The rate
is then set by the export (one entry a cycle) into empty survivors and by the
fabric (16 back-invalidations in 17 cycles) into full ones.

On the probe, the bench's ``rebuild_idle`` and ``rebuild_loaded`` runs fail on a
rebuild of a full bank at or over its limit, and ``rebuild_loaded`` also
moves a one-class bank into empty survivors. Both runs were built with
Verilator outside the repository, once on the RTL of e5bf99e with the new
bench and once on the changed RTL:

.. code-block:: text

   e5bf99e:  ERROR cycle 31450: rebuild of a full bank took 4137 cycles with no other traffic (limit under 2500)
             ERROR cycle 33640: rebuild of a full bank took 6187 cycles under load (limit under 4000)
             BENCH FAIL: 2 errors in test rebuild_loaded
   changed:  rebuild_loaded: rebuild of bank 1 closed: 2337 cycles to the interrupt, REBUILD_CYCLES 2329
             FIGURE rebuild_loaded_cycles 2337
             BENCH PASS

Cycles from the REBUILD write to the interrupt (the bank and class of each
one-class rebuild are drawn from the seed):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Rebuild
     - e5bf99e, seed 1
     - e5bf99e, seed 2
     - changed, seed 1
     - changed, seed 2
     - limit
     -
   * - idle, lines spread by H3, full survivors
     - 2,233
     - 2,213
     - 2,243
     - 2,227
     - 2,500
     -
   * - idle, one class, empty survivors
     - 4,137
     - 4,137
     - 2,091
     - 2,091
     - 2,500
     -
   * - idle, one class, full survivors
     - 4,137
     - 4,137
     - 2,275
     - 2,275
     - 2,500
     -
   * - loaded, lines spread by H3, full survivors
     - 2,717
     - 2,777
     - 2,207
     - 2,215
     - 4,000
     -
   * - loaded, one class, empty survivors
     - 6,187
     - 6,189
     - 2,107
     - 2,109
     - 4,000
     -
   * - loaded, one class, full survivors
     - 6,183
     - 6,181
     - 2,337
     - 2,333
     - 4,000
     -

``signoff run signoff/hsf_top.toml --only lock,design,bench -j 2`` on the
changed RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        17 of 17 items passed, 323 s
   figures: bench_lookup_latency_cycles=6 bench_rebuild_idle_cycles=2275 bench_rebuild_loaded_cycles=2337
            bench_dual_lookup_latency_cycles=9 bench_lookups_per_cycle=1 bench_updates_per_cycle=0.5

On the probe the two rebuild goals are met.

Model and synthesis
-------------------

``make -f flow/flow.mk bank-synth`` was run on both RTLs, each into a build
folder of its own outside the repository. The change costs the bank about
27,000 cells, 2,112 of them flops:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``hsf_bank`` at synthesis
     - e5bf99e
     - changed
     - difference
   * - cells
     - 35,368
     - 62,586
     - +27,218
   * - flops (``DFFHQNx1``)
     - 6,530
     - 8,642
     - +2,112
   * - clock gates
     - 51
     - 55
     - +4
   * - buffers (``BUFx2``)
     - 3,683
     - 6,938
     - +3,255
   * - standard-cell area, without the four macros
     - 5,109 um\ :sup:`2`
     - 8,226 um\ :sup:`2`
     - +61%

The flops come mostly from the write buffer, whose four entries now hold a
set each (about 1,340 flops more), the three extra inserts that a group
carries from R2 to R4 (about 450) and the four extra entries of the command
FIFO (240). The logic grows with the per-entry select of four victims in the
victim table, the chain of R4 and the codes of its ways, the set-wide
forwarding and drain selects of the write buffer, and the window of the
command FIFO. The cell count of e5bf99e differs from the 35,631 of its earlier
synthesis by 263 cells, which is the spread between runs of the flow.

At 52% utilisation the changed bank needs a core of about
(8,226 + 5,618) / 0.52 = 26,620 um\ :sup:`2`, against a die of at most
21,600 um\ :sup:`2` for the outline of record, so the outline cannot hold this
RTL. The rebuild limits are met, and the outline is missed.

The pipeline model now sends the walker's inserts as groups of two, which
R1 splits when the victim table lacks room for both, with R4 evicting none,
one or two victims, and a write buffer that merges by set. ``make model
MODEL_THREADS=2`` passes both models (protocol 5,001,676 states in 206 s,
pipeline 6,531,843 states in 215 s, against 5,584,746 before the groups).
With ``RULE_GROUP_ROOM`` false the pipeline model reports "R4 found the
victim table full". The other rules of ``make model-rules`` were not run
again on the changed pipeline model. A first version that also sent single
inserts from the walker ran past the five-minute limit and was cut down;
single inserts still come through the shared port.

Timing at synthesis
-------------------

OpenSTA on the two synthesised netlists, with the SS LVT libraries, the
core clock, its 25 ps of setup uncertainty and the late derates of the
bank's constraints, and no wires, from register to register:

.. code-block:: text

   e5bf99e:  g_sram[0].u_sram.u_ram/addr_in[2] (fakeram_256x128)   813.00  751.62   61.38 (MET)
   changed:  Startpoint: u_match.r4_uncorrectable[1]$_DFF_P_
             u_wbuf.entry_word[1412]$_DFFE_PP_/D                    846.05 1295.64 -449.59 (VIOLATED)
             u_victims.g_entry[22].stored_presence[2]$_DFF_P_/D     846.95 1256.37 -409.42 (VIOLATED)
             u_match.r4_member_hit[14]$_DFF_P_/D                    846.59  634.12  212.47 (MET)

The compare of a group's other tags at R3 fits. The chain of R4, which
applies four inserts one after another from the free and uncorrectable ways
and then selects the words and the victims, misses by about 450 ps before
any wire, so this RTL cannot close at 1.125 GHz as it stands. It needs the
chain split over a further stage, or the free and victim ways of all four
inserts found in parallel from R3's registers, before it is laid out.

What was not checked
--------------------

Beyond the check above, neither the bank's victim port with its new offer
rule nor the top's two-place input stage has been timed. No layout, gate-level simulation, equivalence, mutant or
coverage run was made on the changed RTL. The change of the write buffer's
entry from a word to a set and of the command FIFO's depth alters the plan
and has had no review of its own.
