Surviving mutants of the RTL bench
==================================

The mutant check of the top, ``signoff run signoff/hsf_top.toml --only
mutants -j 2``, run on the RTL and bench of ``6d5e630``, passed its bars but
left five survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1391 s
   note: survivor 3 (all): rtl/hsf_bank_rspq.sv:198: 'write_index == following_ptr' stuck at 0, in the logic of u_bank0.u_rspq.expect_move
   note: survivor 13 (all): rtl/hsf_top_ctrl.sv:623: '~seq_iso[inj_bank_q]' stuck at 1 in 'bank_ready[inj_bank_q] & ~seq_iso[inj_bank_q]', in the logic of u_ctrl.inj_target_ready
   note: survivor 21 (all): rtl/hsf_bank_read.sv:65: u_bank0.u_match.r3_request[5] inverted (Yosys's $dff, pin Q, bit 1 of 2)
   note: survivor 92 (control): rtl/hsf_bank_rspq.sv:163: 'head_busy & head_primary & head_need' stuck at 1 in 'head_busy & head_primary & head_need & ~head_second', in the logic of u_bank0.u_rspq.head_waiting
   note: survivor 96 (control): rtl/hsf_bank.sv:794: 'ctl_idle <= run' stuck at 1 in 'ctl_idle <= run', in the logic of u_bank1.ctl_idle

Reading each against *Hornbeam-SF interface* found no legal input that shows
four of them, so no directed case was added for any of the five. Three are
proved instead, with SBY, in ``tests/formal/`` (``make formal``), and each
proof has a task on a bad input that must fail and does:

- Survivor 13 only matters with ``test_mode`` high, because the clamp already
  holds ``bank_ready`` low while the bank is isolated. ``inject_clamp.sby``
  proves the target test equal to the mutant's with ``test_mode`` low (abc
  pdr), and its ``test_mode_free`` task fails in step 0.
- Survivor 3 lowers a new head's expectation for one cycle when its primary
  result is written in the cycle of the pop. That only matters if the head's
  secondary result arrives in the next cycle, one cycle after its primary
  result, while the dual lookup of the specification takes 4 more. Survivor
  92 only matters if a held result meets a head that is not waiting, which
  needs a secondary result before the primary one. ``rspq.sby`` proves the
  queue's invariants by k-induction with its inputs held to what the bank and
  the other banks send (a secondary result at least 2 cycles after the
  primary one), and a one-step check from any state for each mutant. The
  tasks that allow a result 1 cycle after the primary one, or before it, fail
  in steps 6 and 4, and the one-step checks without their condition fail in
  step 1.

Survivor 21 is not equivalent. Bit 5 of the request is bit 1 of a sweep's
pass, so the mutant sweeps the words of a set in the order 2, 3, 0, 1. By
reading of the RTL (not simulated), a slice ADD to the same survivor set that
lands between the passes then takes another free way than it would take
before or after the whole sweep, which a later eviction would show. The
specification does not state how a slice request meets a sweep on one set,
so a case would rest on the RTL and was not written. A row for that case in
the table of requests that meet would make it testable.

Survivor 96 drops the first five terms of ``ctl_idle`` (running, the slice
input register and FIFO, the secondary-lookup register and FIFO). The top
reads ``ctl_idle`` in the rebuild's drain, where slice g is quiesced and
``sec_idle`` already covers the lookups, and before BIST, where the slice
ports have been held for at least 4 cycles and the bank runs. By that
reading it is equivalent, but no proof was written, because it needs the
whole top with a working bank.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Before (``6d5e630``)
     - After
     - Bar
   * - top, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 26 of 30
   * - top, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 14 of 20
   * - bank, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 26 of 30
   * - bank, control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 14 of 20

The after runs, with ``-j 4 -v``, printed:

.. code-block:: text

   hsf_top:  PASS  mutants      2 of 2 items passed, 1030 s
             pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
             pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   hsf_bank: PASS  mutants      2 of 2 items passed, 572 s
             pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
             pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The bench and the RTL did not change, so the draw and the verdicts did not
either, and the same five survivors were listed. The command's own proof does
not take up the proofs in ``tests/formal/``. The bank's draw is a different
one, and its six survivors were not looked at here, among them
``hsf_bank_rspq.sv:330`` (``match`` of entry 0 stuck at 0) and
``hsf_bank.sv:794`` (``u_wbuf.empty`` stuck at 1 in ``ctl_idle``).

The bench and coverage passed on both levels after the proofs were added:

.. code-block:: text

   hsf_top:  PASS  bench        17 of 17 items passed, 309 s
             PASS  coverage     3 of 3 items passed, 318 s
   hsf_bank: PASS  bench        15 of 15 items passed, 337 s
             PASS  coverage     3 of 3 items passed, 339 s
   figures: bench_lookup_latency_cycles=6 bench_rebuild_idle_cycles=2233 bench_rebuild_loaded_cycles=2741
            bench_dual_lookup_latency_cycles=10 bench_lookups_per_cycle=1 bench_updates_per_cycle=0.5

At ``6d5e630`` and ``ff8ba53`` the row ``hsf_top:die_aspect_ratio`` in
``signoff/pending`` made every run of the top stop with ``SIGNOFF ERROR:
signoff/pending: hsf_top:die_aspect_ratio must name one check of this
configuration``. The top's runs above were therefore made in copies of the
checkout without that row, which no check of these runs reads. ``7f4d4f4``
renamed the row, and the top's bench and coverage then passed in the
checkout as well (bench 17 of 17 items, 332 s, coverage 3 of 3, 346 s) with
the same figures. The bank ran in the checkout throughout. ``make formal``
passed in 4 min 20 s. Gate-level simulation and the other checks were not
run.

Second round
------------

Three survivors were taken up again: survivor 97 of the bank's draw
(``hsf_bank_rspq.sv:330``) and survivors 96 and 21 of the top's. The RTL and
the bench did not change after ``4653fcc``, and only a case file was added.

Entry 0 of the response queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 97 ties to 0 the compare that stores a held secondary result from
bank 2 into entry 0 (``match[2]`` of ``g_entry[0]``, as the mutant's netlist
shows). It only matters when that result arrives while an earlier entry is
still waiting for its own, so that the result must be kept in the entry
until entry 0 reaches the head. ``merge_by_index.txt`` answers out of order
at entries 0 and 1, from banks 0 and 1, and never reaches that compare.

The new case ``merge_after_wrap.txt`` opens bank 3's rejoin epoch, fills
entries 0 to 14 of bank 3's queue with dual lookups of a line that no agent
holds, and then sends X1 (survivor bank 0, entry 15) and X2 (survivor bank 2,
entry 0) behind a burst of 16 ADDs at bank 0. The expected presences follow
from the ADDs of agents 4 and 6 while bank 3 is gated. Whether bank 2's
result overtakes depends on where X1's lookup meets bank 0's write-buffer
drains. With a single pair the mutant was caught with slice 3 held back 1,
5 or 9 cycles and missed with the other values from 0 to 9, so the case
holds slice 3 back 1, 2, 3 and 4 cycles in four rounds.

The case was run on a scratch build of the bench (Verilator, as the
command's bench builds it) against the RTL and against a scratch copy of the
RTL with the mutation written into ``hsf_bank_rspq.sv``. The RTL's own
assertions in that file stop the mutant's simulation first (line 404), so
the copy runs without them, to see the bench's own verdict:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bench
     - ``+case=tests/cases/merge_after_wrap.txt``
     - ``+test=review``
   * - RTL
     - ``BENCH PASS``
     - ``BENCH PASS``, 4.2 s
   * - mutant
     - ``requests not drained in 20000 cycles``, ``BENCH FAIL``
     - the same, ``BENCH FAIL: test review stopped``

The mutant check then listed survivor 97 as ``caught,test=review``.

The idle mutant
~~~~~~~~~~~~~~~

Survivor 96 forces to 1 the AND of the first five terms of ``u_bank1``'s
``ctl_idle`` (``run``, the slice input register and FIFO count, the
secondary-lookup input register and FIFO count), as the mutant's netlist
shows. No legal input was found that shows it. ``bank_idle.sby`` in
``tests/formal/`` now proves the bank's part from any state of a bank that
serves: the mutant is never less idle than the design, a difference lasts one
edge, and a difference after an idle edge of the mutant needs a slice request
or a secondary lookup at the bank's ports two edges before. The top's part is
read, not proved: both phases that read ``ctl_idle`` need it on four
consecutive edges, no slice request reaches the bank in either, and a lookup
two edges before keeps ``sec_idle`` low. The tasks that drop the ``run``
assumption and leave lookups out of the arrivals fail in step 3:

.. code-block:: text

   [build/formal/bank_idle_prove] DONE (PASS, rc=0)
   [build/formal/bank_idle_run_free] summary:   failed assertion hsf_bank._witness_.check_9941 at bank_idle_check.sv:109.28-109.64 step 3
   [build/formal/bank_idle_run_free] DONE (FAIL, rc=0)
   [build/formal/bank_idle_lookup_uncounted] summary:   failed assertion hsf_bank._witness_.check_9948 at bank_idle_check.sv:113.28-113.79 step 3
   [build/formal/bank_idle_lookup_uncounted] DONE (FAIL, rc=0)
   formal: PASS bank_idle

``make formal`` passed in 3 min 54 s with all three proofs, in a work
folder outside the checkout (shown above as ``build/formal``).

The sweep order
~~~~~~~~~~~~~~~

Survivor 21 writes a sweep's four words in the order 2, 3, 0, 1. Between the
passes it can change three things: the free way that a slice ADD or OWN to the
same survivor set takes (and, through it, a later victim), the number of
corrected-error pulses that the sweep's reads give, and the word that an armed
ECC fault goes into. *Hornbeam-SF interface* defines none of them for a sweep.
Its table of requests that meet on one set has no row for a slice request
against a sweep, the SWEEP command is given only as its effect on the set,
the number of set reads that a sweep makes is not stated, so neither is its
count of corrected-error pulses, and an armed fault goes into the next word
written, in an order that is not stated. The reference
model sweeps every set of the survivors at the close as one step. A test
would therefore check behaviour that the specification leaves open, so none
was written and survivor 21 stays listed.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Before (``4653fcc``)
     - After
     - Bar
   * - top, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 26 of 30
   * - top, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 14 of 20
   * - bank, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 26 of 30
   * - bank, control logic
     - 17 of 20 (85%)
     - 19 of 20 (95%)
     - 14 of 20

The runs, with ``-j 2 -v`` in the checkout, printed:

.. code-block:: text

   hsf_bank: PASS  mutants      2 of 2 items passed, 694 s
             pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
             pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   hsf_top:  PASS  mutants      2 of 2 items passed, 1408 s
             pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
             pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The draws did not change. In the bank's control draw, survivor 97 is caught
by ``review``, and the command's own proof now gives survivor 98
(``'|r4_corrected'`` stuck at 1 in ``wb_write_early``) as equivalent, which
its run on ``4653fcc`` did not. The top lists the same five survivors as
before. Three of them are proved in ``tests/formal/`` (3, 13 and 92), 96 has
its bank part proved and its top part read, and 21 rests on the open sweep
order. The bank still lists survivors 15 (``hsf_bank_inject.sv:34``), 23
(``hsf_sram_256x128.sv:44``), 26 (``hsf_bank_update.sv:292``) and 106
(``u_wbuf.empty`` stuck at 1 in ``ctl_idle``), which were not looked at.

The mutant checks' own runs of the unmutated bench passed ``review`` with the
new case on both levels (``BENCH PASS``, 7.1 s and 6.3 s). The bench and
coverage checks of the command were not rerun, and gate-level simulation and
the other checks were not run.

Draws on the changed RTL
------------------------

The RTL of commit c7176d2 (per-class poison marks, the kept count of the
fabric's back-invalidations, the sequencer's handshake across a core reset
and the new slot arbitration) changes both draws. ``make ci`` on a clean clone
of that commit passed the mutant check on both levels. The survivors it
listed:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Survivors
   * - bank
     - 15 (``hsf_bank_inject.sv:34``), 24 (``hsf_sram_256x128.sv:44``), 28
       (``hsf_bank_update.sv:292``), and in control logic 97
       (``hsf_bank_rspq.sv:330``, the entry-0 merge that ``merge_after_wrap.txt``
       caught on the RTL of record), 98 (``'|r4_corrected'`` in
       ``wb_write_early``) and 106 (``u_wbuf.empty`` in ``ctl_idle``)
   * - top
     - 3, 92 and 96 (proved or in part proved in ``tests/formal/``), 12
       (``hsf_top_ctrl.sv:623``, ``~seq_iso`` stuck at 1 in
       ``inj_target_ready``), 20 (``hsf_bank_read.sv:64``, bit 1 of the R3
       request's sweep pass inverted, the survivor that rests on the open
       sweep order) and 104 (``hsf_bank_fifo.sv:82``, the
       write-pointer compare of an entry's clock gate inverted)

The percentages were not printed by that run. The top's check, run again on
the same RTL (``-j 2 -v``, 1910 s, 27 of 30 and 17 of 20 caught), listed
survivors 3, 12, 20, 92, 96 and 104, with 104 at ``u_bank2.u_lookup_fifo``
entry 2. The bank's check was then run
again on the same RTL, ``signoff run signoff/hsf_bank.toml --only mutants -j 2
-v``, and listed the same six survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1129 s
           pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
           note: survivor 15 (all): rtl/hsf_bank_inject.sv:34: u_inject.drain stuck at 1 in 'armed & drain', in the logic of u_inject.done
           note: survivor 24 (all): rtl/hsf_sram_256x128.sv:44: g_sram[2].u_sram.bist_en_seen stuck at 1
           note: survivor 28 (all): rtl/hsf_bank_update.sv:292: bit 29 of the value after 'if (victim_way[w]) begin' stuck at 0 in 'victim_entry | r4_code[w][ENTRY_W-1:0]', in the logic of u_update.victim_addr (Yosys's $or, pin A, bit 29 of 46)
           note: survivor 97 (control): rtl/hsf_bank_rspq.sv:330: 'late_tag[b * RSPQ_W +: RSPQ_W] == RSPQ_W'(i)' stuck at 0, in the logic of u_rspq.g_entry[0].match
           note: survivor 98 (control): rtl/hsf_bank_update.sv:399: '|r4_corrected' stuck at 1, in the logic of u_update.wb_write_early
           note: survivor 106 (control): rtl/hsf_bank.sv:791: u_wbuf.empty stuck at 1 in 'ctl_idle <= run', in the logic of ctl_idle

Each new case was run on the bench that this check built, with and without
``+signoff_mutant=N``, from the checkout (Verilator, ``+test=cases
+case=FILE``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Survivor
     - Outcome
   * - bank 15
     - Killed by ``inject_armed.txt``. The mutant reports the fault as
       written in the cycle after the arm, so ``ECC_INJECT`` reads
       ``00100303`` 200 cycles after it was armed in an idle bank, against
       the interface's rule that the arm bit clears once the fault is
       written.
   * - bank 24
     - Killed by ``bist_after_inverted.txt``. The fail bit of macro 2 is no
       longer cleared when a BIST run starts, so a normal run after an
       inverted one reads ``80004444`` in place of ``80000000``.
   * - bank 28
     - Equivalent, by reading, not proved. Pin A of that OR is what the
       loop has gathered from the ways before way w, and its result is used
       only when ``victim_way[w]`` is set. ``victim_way`` comes from
       ``first_way`` and has one bit set, so pin A is zero whenever the
       result is used, and no bit of it can change a victim's address.
   * - bank 97
     - Not killed, and still open. ``merge_after_wrap.txt`` no longer
       catches it: with the new slot order a secondary lookup goes ahead of
       the busy survivor's write-backs, so the first lookup is no longer
       held long enough for the second one's result to overtake it. Scratch
       copies of the case's first round with slice 3 held back 0 to 20
       cycles, with the idle survivor at bank 0 or bank 1 in place of bank
       2, with the same pair sent from bank 0's slice during bank 0's rejoin
       (idle survivor bank 3), and with the busy survivor's ADDs aimed at
       the first lookup's own set, all passed with the mutant.
   * - bank 98
     - Equivalent. ``wb_write_early`` only opens the clock gates of the
       write buffer's entries, and an entry loads only when ``write_valid``
       selects it, so opening the gates at every R4 request changes no
       stored word. The command proved it equivalent on ``4653fcc``.
   * - bank 106
     - Equivalent at the ports, by reading, not proved. With nothing in
       R1 to R4 no read takes the slot, so the buffer writes its last word
       in the cycle after R4 and is empty one cycle later. The top acts on
       ``ctl_idle`` only after four idle edges in a row, so the mutant's
       earlier idle edges never move a decision past a buffered word.
   * - top 12
     - Equivalent with ``test_mode`` low, as in every functional mode. The
       clamp already holds ``bank_ready`` low while the bank is isolated.
       ``tests/formal/inject_clamp.sby`` proves it, and was not rerun here.
   * - top 104
     - Killed by ``lookup_fifo_stored.txt``. The mutant inverts the compare
       of entry 2 of bank 2's secondary-lookup FIFO, which then loads on
       every arrival but its own, so a lookup kept there is replaced by the
       one that arrived before it. The case makes secondary lookups wait in
       each survivor's FIFO behind ADDs to their set, and on the top's
       mutant bench with ``+signoff_mutant=104`` a dual lookup of a line
       held by agent 11 reports agent 10 (``holders 0800 not all
       reported``, ``BENCH FAIL``). The draw's own run of ``review``, with
       the other new cases, had passed.

The slot rules at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four slot rules that the pipeline model gained with the new arbitration
were each broken in a scratch copy of ``hsf_bank_slot.sv``, and the bench
was built there (Verilator, the cell models written out by hand):

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 16 16

   * - Rule broken
     - Case
     - Case, broken
     - ``+test=walk``, broken
     - Case, RTL
   * - ``RULE_DRAIN_FIRST`` (``drain_first`` held at 0)
     - ``drain_first.txt``
     - fails, no rebuild interrupt in 30,000 cycles
     - passes
     - passes, 1,687 cycles
   * - ``RULE_READS_PASS_FULL`` (every read held while the buffer is full)
     - ``reads_pass_full.txt``
     - fails, 5 dual lookups in 11 cycles
     - fails, own lines in 7, dual in 11 and 12
     - passes
   * - ``RULE_WALKER_LOSSES`` (count in every waiting cycle)
     - none
     - ``reads_pass_full.txt`` passes
     - passes
     -
   * - both of the last two (the slot arbiter before ``9187555``)
     - ``reads_pass_full.txt``
     - fails, 5 errors
     - fails
     - passes

``drain_first.txt`` passes on the arbiter before ``9187555``, which held every
read while the buffer was full and so always gave it its write.
``RULE_ONE_COMMAND_KIND`` cannot be broken from the ports, because in one walk
the walker exports from some banks and inserts into others. The counterexample
of ``RULE_WALKER_LOSSES`` needs a lone LOOKUP at R1 in the cycle in which an
insert to its set becomes eligible after waiting for an entry, and no case
was found that meets that cycle, so that rule stays without a test at the
ports.

The bench with all five new cases, ``signoff run signoff/hsf_top.toml --only
lock,design,bench -j 3`` from the checkout, passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        17 of 17 items passed, 271 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow

The ``review`` run took 18.5 s. Coverage, gate-level simulation, ``make
formal`` and the model checks were not run. Neither level's mutant check was
run again after ``lookup_fifo_stored.txt`` was added, so the bars' figures
above do not yet count the kills of 15, 24 and 104.

Draws with the rejoin's copy fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copy fence (``hsf_top_fence.sv``) changes the top's draw again. ``.ci/run``
on a clean clone of commit 1ce4169, with an empty ``HOME``, passed both
mutant checks with these cases in (bank 1056 s, top 1285 s). Its survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Survivors
   * - bank
     - 28, 97, 98 and 106, as above. 15 and 24 are caught.
   * - top
     - 3 (``hsf_bank_rspq.sv:198``), 12 (``hsf_top_ctrl.sv:630``), 21
       (``hsf_bank_read.sv:64``, the R3 request's sweep pass, numbered 20
       in the draw before), 92 (``hsf_bank_rspq.sv:163``) and 96
       (``hsf_bank.sv:791``). 104 is caught.

The run printed no percentages. The new file draws no survivor. The
bench's runs took 79 s in all, ``rejoin`` with its loaded part among them.

Draws with the walker's turn rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone of commit 36343ff, with an empty ``HOME``,
passed both mutant checks (bank 975 s, top 1222 s). Its survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Survivors
   * - bank
     - 28, 97, 98 and 107 (``hsf_bank.sv:791``, numbered 106 in the draw
       before), as above, and 100 (``hsf_bank_slot.sv:243``,
       ``lookup_alone`` stuck at 0)
   * - top
     - 3, 12, 21, 92 and 96, as above, and 8 (``hsf_bank_slot.sv:244``,
       ``lookup_alone`` held at 0 in bank 2)

The two new survivors take the lone flag from the secondary-lookup port, so
that the walker's turn may take the slot of a lone secondary lookup. The
bench's walker's turn part tests a lone slice LOOKUP at a survivor whose
insert waits, and a bank receives secondary lookups only while its walker
commands are exports (bank g in a rebuild, the survivors in a rejoin).
An export changes nothing, so the turn there adds one slot and no hold
behind it, and a dual lookup stays within 10 cycles unless the export also
goes ahead of a full write buffer. No port-level case that shows either
mutant had been found at landing, so both stand as survivors without a
test.

Draws with lookups that go on behind the walker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone of commit ece08db, with an empty ``HOME``,
passed both mutant checks (bank 838 s, top 1196 s). Its survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Survivors
   * - bank
     - 28, 97, 98 and 106 (``hsf_bank.sv:797``, numbered 107 in the draw
       before), as above
   * - top
     - 3, 11 (``hsf_top_ctrl.sv:630``, numbered 12 before), 21, 92 and 96,
       as above, and 6 (``hsf_bank.sv:329``, ``lookup_in_late`` of bank 1
       stuck at 1)

The lone flags are gone from the RTL, and with them survivors 100 and 8 of
the draw before. The restored busy survivor part of ``+test=dual`` failed on
both (10 and 9 errors, dual lookups in 11 and 12 cycles) before the flags
were removed. The new survivor marks every secondary lookup that reaches
bank 1 late, so the turn there spares them all and they go ahead of a full
buffer's write-back. Both only make such a lookup earlier. What they delay
is an export or a write-back at bank 1, neither of which has a limit that
the bench times, so the mutant stands as a survivor without a test.

Draws with bounded spares
~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone of commit f96c7e6 (RTL of 9aa0342), with an
empty ``HOME``, passed both mutant checks: bank 27 of 30 and 18 of 20 in
control logic (1340 s), top 27 of 30 and 18 of 20 (1470 s). Its survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Survivors
   * - bank
     - 14 (``hsf_bank_fifo.sv:53``, the lookup FIFO's stored-entry match
       held at 0), 28, 29 (``hsf_bank_slot.sv:217``, a late lookup passes
       the write-back every time), 97 and 106; 98 set aside by rule
   * - top
     - 3, 11, 21, 92 and 96, as above; 29 set aside by rule

The bank-1 late survivor of the draw before (top 6) is no longer drawn. A
scratch build with ``xb_sli_late`` of bank 1 tied to 1 fails the walker
loss part of ``+test=dual`` (bank 1 still open at its bound of 1,881
cycles, closed at 2,107), so that mutant now has a test.

Survivor 29 is the mutant that the case ``pass_drain_once.txt`` was written
for. A scratch build of it fails the case on seeds 1 to 5 (a dual lookup
answered in 11 cycles where the rule gives 12). The case was added after
this CI run, so the draw's verdict on it has not been seen. Survivor 14 has
neither a test nor a proof.
