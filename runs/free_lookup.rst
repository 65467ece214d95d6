A LOOKUP one or two cycles behind another during a walk
=======================================================

With the walker's first insert into a survivor waiting for a victim-table
entry, and three ADDs at that survivor having brought the walker's count to
three, a LOOKUP accepted one or two cycles after a LOOKUP that was granted as
it arrived was answered in 7 cycles (limit 6), and in 11 (limit 10) when its
line was migrating. The slot arbiter counted a request as alone only when
its port had been empty for the two cycles before it arrived, so the turn
took the second LOOKUP's slot, and the LOOKUP then waited a second cycle
behind the insert's write to its set.

Cause and fix
-------------

A lookup has one cycle of its limit to spare during a walk, and a dual
lookup one cycle for both of its banks. ``hsf_bank_slot.sv`` now keeps every
walker cost to that cycle:

- A LOOKUP or secondary lookup one cycle behind an insert or sweep to its
  set is no longer held. It reads the set as it was before that write, which
  never changes its answer, and it drops any scrub write.
- The turn spares a lookup that has already lost a slot at R1, and a late
  secondary lookup.
- A secondary lookup is late when its primary lost a slot at R1 of its own
  bank. The bit goes from ``xb_slk_late`` through the crossbar to
  ``xb_sli_late`` of the answering bank, and a late lookup also goes ahead of
  a full buffer's write-back.
- An export waits while a full buffer has a word to write, since its turn
  could otherwise take a lookup's slot and put the write-back into the next.

Two earlier steps failed in the bench and are not in the tree. The first
spared only lookups to the set of the walker's command. In
``tests/cases/rejoin_export_buffered.txt`` (``+test=cases`` and
``+test=review``), slice 3 snoops one set in every cycle through a rejoin,
the sweep of that set never went, and the rejoin-done interrupt never came
(``interrupt 1 not raised in 40000 cycles``). The second let lookups go on
behind inserts and marked a secondary lookup late only when the turn had
taken its primary's slot. The busy survivor part of ``+test=dual`` then
found dual lookups at 11 cycles: the primary lost its slot to the turn in
the returning bank, and the secondary waited for a write-back at a survivor
whose slice had sent a read ahead of its full buffer.

Figures
-------

``+test=free_lookup`` runs the walker's turn part with the second LOOKUP 1
and 2 cycles behind a lone one, one completion at every offset from 8 edges
before to 3 after its acceptance, for a line of the survivor and a migrating
line, and then the busy survivor part with a second dual lookup 1 or 2
cycles behind the first. Verilator builds outside the repository, the
error stop lifted for the runs on f6cf18d:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - RTL of f6cf18d
     - mended RTL (ece08db)
   * - ``+test=free_lookup``, seed 1
     - 37 errors: 12 own lines at 7, 12 dual lookups at 11, 13 second dual
       lookups at 11
     - pass, 6 and 10
   * - ``+test=free_lookup``, seeds 2 and 3
     - 37 and 41 errors
     - pass, 6 and 10
   * - ``+test=dual``, seed 1
     - 37 errors
     - pass, 6 and 10
   * - ``+test=dual``, seed 2
     - not run
     - pass, 6 and 10
   * - ``+test=busy``, seeds 8 and 9
     - fails on the second dual lookups at 11 cycles; without them it
       passed seeds 8 to 12
     - pass, 10

On the mended RTL, seed 1 gives in the walker's turn part, for each rebuilt
bank, own lines at 5 and 6 cycles and migrating lines at 9 and 10 with the
LOOKUP 1 or 2 cycles behind a lone one, and second dual lookups at 9 and 10
at every busy survivor. ``cases``, ``review``, ``walker_turn``, ``walk``,
``rejoin``, ``random``, ``collide`` and ``ecc`` pass with seed 1;
``rebuild_idle`` gives 4,137 cycles and ``rebuild_loaded`` 6,185 (6,187
before).

``make model``'s pipeline model on the mended rules: 9,089,388 states, no
error, in 183 s on four threads. Its check of a LOOKUP now covers every
LOOKUP that waits for no other request in every traffic, with no excuse for
a write-back, and a late lookup may not wait at all. Each new switch set
false gives its counterexample: ``RULE_LOOKUPS_PASS_INSERTS`` and
``RULE_EXPORT_WAITS_DRAIN`` "a free LOOKUP waited two cycles at R1",
``RULE_SPARE_LOOKUPS`` and ``RULE_LATE_PASSES_DRAIN`` "a late secondary
lookup waited at R1". With lookups going on behind inserts,
``RULE_ONE_COMMAND_KIND`` no longer gave a counterexample (15,139,561 states,
no error), so that switch was removed. ``READS_PASS_FULL``, ``DRAIN_FIRST``
and ``SET_CONFLICT_WAIT`` still report theirs.

Not checked
-----------

That a lookup behind an insert or sweep answers as the specification says
rests on the epoch rules and the bench's reference model, not on a model:
the pipeline model knows only whether a word is current, and the protocol
model has no sweep and no slot timing. A stream of late secondary lookups
in every cycle holds an export and a full buffer's write-back back for as
long as it lasts. Such a stream needs dual lookups from other banks at full
rate whose primaries all lost a slot, and no run has made one.
No layout of this RTL has been signed off.
