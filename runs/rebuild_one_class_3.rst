Rebuild of a one-class bank, third probe (not merged)
=====================================================

A full bank whose 2,048 lines all fall in one class modulo 3 sends every line
to one survivor. On the design of record each insert costs that survivor a
set read and a word write in separate slots of its single-port macros, so
the rebuild takes 4,137 cycles idle and 6,187 loaded, against limits of under
2,500 and under 4,000. The two earlier probes (``runs/rebuild_one_class.rst``
and ``runs/rebuild_one_class_2.rst``) met the limits in the bench with groups
of inserts at R4 and missed setup by more than 400 ps. This probe caches the
set being filled instead. Its RTL (1a74c30, an unmerged commit built on
f6cf18d) is kept as ``runs/probes/set_cache_3.patch``, which applies with
``git apply`` at commit f6cf18d. It meets every rebuild limit in the
bench but misses both synthesis budgets, so it is not merged.

Inserts come grouped by set
---------------------------

The gain of a set cache rests on the inserts into one survivor arriving set
by set, and they do. The set index is ``addr[7:0]`` in every bank, and H3
changes only the bank, so the eight lines of set S of bank g all go to set S
of their survivors. The walker exports the sets of bank g in increasing
order, and the insert queue, the crossbar and the command FIFO keep that
order for each survivor. A one-class bank therefore gives its survivor 256
runs of eight inserts, set after set. A bank spread by H3 gives each
survivor runs of about 2.7 inserts, and a survivor misses a set only in
about 4% of the sets ((2/3)^8).

Design probed
-------------

Each bank holds two set registers (``rtl/hsf_bank_cache.sv``), each with the
eight code words and uncorrectable flags of one set. An insert engine beside
R4 takes the head of the command FIFO when its set is live in a register and
applies it there in one cycle with the single-insert rules (one tag compare,
free way or rotating pointer, one victim into the victim table). The engine
keeps the bank's one rotating pointer and waits while R4 holds a request that
may allocate, so that the pointer and the victim table see one victim a
cycle.

A set is read into a register by a fill, a read of all four macros that R1
grants ahead of walker commands. When the engine starts on set S, the other
register is written back if it holds changes and then filled with set S+1,
so that the walk does not stop at each new set. A write-back writes all four
macros in one slot that no read takes, after every write-buffer word of its
set has drained. The register keeps forwarding for one cycle after it,
because a read granted in the cycle before reaches R3 after the write. An
insert whose set is not live in a register goes down the pipeline as before.

Reads of a held set take the register's words at R3 in place of the macros
and the write buffer. A word that R4 writes into a held set, from a slice
request, a pipelined insert, a sweep or a scrub, is also written into the
register, and the engine leaves that set alone while such a request is at
R3 or R4. Slice requests are therefore never held for the cache. After seven
cycles without an insert the registers are written back or dropped. The
victim port offers a victim every cycle and the top's input stage of the
back-invalidation queue holds two, as in the second probe.

Figures
-------

Bench runs of ``design.json``, built with Verilator outside the repository,
seed 1, cycles from the REBUILD write to the interrupt. The step 50880dd sent
every insert to the engine and stalled a spread walk at each new set:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Rebuild
     - f6cf18d
     - 50880dd
     - probe (1a74c30)
     - limit
   * - lines spread by H3, idle, full survivors
     - 2,233
     - 2,489
     - 2,223
     - 2,500
   * - one class, idle, empty survivors
     - 4,137
     - 2,091
     - 2,093
     - 2,500
   * - one class, idle, full survivors
     - 4,137
     - 2,211
     - 2,211
     - 2,500
   * - lines spread by H3, loaded, full survivors
     - 2,717
     - 3,029
     - 2,663
     - 4,000
   * - one class, loaded, full survivors
     - 6,187
     - 2,605
     - 2,603
     - 4,000

On 1a74c30, ``rebuild_idle``, ``rebuild_loaded``, ``walk``, ``collide``,
``random``, ``ecc``, ``rejoin``, ``cases``, ``review``, ``resets``,
``regs``, ``bist`` and ``workload`` pass. ``walk`` gives lookups at 6
cycles and dual lookups at 10. ``dual`` fails with 23 errors, all in its
walker's turn section:

.. code-block:: text

   [35235] dual: the third ADD found a free victim-table entry, so that LOOKUP is not judged
   [35255] dual: walker's turn at bank 1: lookups of own lines answered 12 in 5 cycles, dual lookups 12 in 9 cycles
   ERROR cycle 35255: walker's turn: no lone LOOKUP of an own line had its completion 8 edges before its acceptance

That section builds a walk in which an insert waits at R1 for a
victim-table entry while lone ADDs compete for it. With the engine the
inserts no longer wait there, every round finds a free entry, and no
lookup is placed where the section must judge it. All 24 lookups that it
timed were answered in 5 and 9 cycles. On f6cf18d the same run passes.

``make -f flow/flow.mk bank-synth`` into a build folder outside the
repository, and OpenSTA at SS with the LVT libraries, the bank's constraints
and no wires, register to register:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``hsf_bank`` at synthesis
     - f6cf18d
     - 50880dd
     - probe (1a74c30)
   * - cells (budget 41,000)
     - 35,410
     - 49,299
     - 49,003
   * - flops (``DFFHQNx1``)
     - 6,534
     - 7,492
     - 7,492
   * - buffers (``BUFx2``)
     - 3,666
     - 5,466
     - 5,433
   * - area with the four macros
     - 10,610 um\ :sup:`2`
     - not taken
     - 12,130 um\ :sup:`2`
   * - worst setup slack (budget +53.7 ps)
     - +53.7 ps
     - -248.9 ps
     - -298.5 ps

.. code-block:: text

   f6cf18d:  g_sram[0].u_sram.u_ram/addr_in[6] (fakeram_256x128)      813.00  759.32   53.68 (MET)
   1a74c30:  g_sram[0].u_sram.u_ram/addr_in[4] (fakeram_256x128)      813.00 1111.48 -298.48 (VIOLATED)
             u_victims.g_entry[0].stored_addr[11]$_DFF_P_/D           831.40 1060.83 -229.42 (VIOLATED)
             u_cache.code[713]$_DFFE_PP_/D                            854.52 1070.48 -215.96 (VIOLATED)
             u_wbuf.pending[0]$_SDFFE_PN0P_/D                         847.13  947.45 -100.32 (VIOLATED)
             u_update.pointer_now[1]$_SDFFE_PP0P_/D                   854.38  945.13  -90.75 (VIOLATED)

The worst path is the one of record, from the command FIFO's count through
its head select and the set compare to the macro address, now with three
more buffer levels around the head select, because the engine loads the
head's address and presence. The engine's own loop (register, tag compare, way
choice, encode, register) misses by 216 ps, and its victim into the victim
table by 229 ps. The cells come from the two registers (958 flops) with
their load, merge and engine write selects, the forwarding select at R3,
the engine and the write-back data of each macro.

Both budgets are missed, the cells by 8,003 and the slack by 352 ps, so the
probe fails. It was stopped here rather than reduced step by step. A
further attempt would need the head registered into the engine, the
engine's victim written a cycle later, and one register's worth of storage
less, and each of these costs cycles that the idle one-class figure (2,211
against 2,500) has little room for.

Not run
-------

The pipeline model still describes inserts through the write buffer and has
no set cache. ``make model MODEL_THREADS=4`` on the probe's tree passes
(protocol 4,934,193 states in 144 s, pipeline 6,392,054 states in 92 s, the
counts of f6cf18d), but it checks none of the rules above. In particular the one-cycle linger after a
write-back, the merge of R4's words into a held set and the engine's wait
behind R3 and R4 rest on reasoning and the bench alone. An injected fault in
a word of a held set is overwritten by the register's write-back, which a
bank without the cache would keep. Seeds other than 1, the formal proofs,
top synthesis, layout, gate-level simulation, mutants and any document
change were not run or made.
