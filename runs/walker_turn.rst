The walker's turn and a lone LOOKUP
===================================

With a survivor's victim table full during a rebuild walk, a lone LOOKUP of
that survivor's own line was answered in 7 cycles (limit 6) and a dual
lookup in 11 (limit 10). The survivor was full, five sets of the rebuilt bank
held lines for it, and the fabric held 16 back-invalidations, so the
walker's first insert waited for a victim-table entry. Three lone ADDs each
took the entry that a completion freed, in the cycle in which the insert
could go, so the walker's count reached three. The next freed entry then gave
the insert the slot of a lone LOOKUP to its set, which waited one cycle for
the turn and one more behind the insert.

Cause and fix
-------------

The walker's turn (``hsf_bank_slot.sv``) took the slot of any read once its
command had lost three. A request is now alone when it reaches a port that
was empty for the two cycles before, and the turn never takes the slot of a
lone secondary lookup or slice LOOKUP. A lone lookup reserves nothing, so the
command is still eligible in the next cycle. Lone ADD, OWN and REMOVE
requests still yield to the turn, since lone ADDs that arrive as an entry is
freed could otherwise hold an insert back for as long as they come. The
count now stops at 3.

A first version also passed lone changing requests. The pipeline model then
reported that an eligible walker command waited eight slots: lone ADDs to
the insert's set, each arriving as the victim-table entry was freed, took
every slot in which the insert could go.

Figures
-------

``+test=dual`` of the bench (Verilator, outside the repository), whose
walker's turn part puts one completion at every edge from 8 before to 3 after
the LOOKUP's acceptance, for each rebuilt bank:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``+test=dual``
     - RTL of 0c4dbff
     - mended RTL
   * - seed 1
     - 8 errors, 7 and 11 cycles at offset -3
     - pass, 6 and 10 at offset -4
   * - seed 2
     - 8 errors, 7 and 11 cycles at offset -3
     - pass, 6 and 10 at offset -4
   * - ``FIGURE lookup_latency_cycles``
     - 7
     - 6
   * - ``FIGURE dual_lookup_latency_cycles``
     - 11
     - 10

The first failing lines on 0c4dbff, seed 1::

   ERROR cycle 34707: walker's turn, rebuild of bank 0: slice 1 LOOKUP of own line 2714c6c819 answered in 7 cycles (limit 6), completion 3 edges before its acceptance
   ERROR cycle 34790: walker's turn, rebuild of bank 0: slice 1 dual lookup of migrating line 1e6df0f419 answered in 11 cycles (limit 10), completion 3 edges before its acceptance

``make model`` on the mended models: pipeline 6,392,054 states, no error, in
99 s on four threads; protocol unchanged, 4,934,193 states, no error. With
``RULE_LONE_FIRST`` false the pipeline model reports "a lone LOOKUP waited
two cycles at R1". Counting every cycle in which a command waits, the rule
that ``RULE_WALKER_LOSSES`` switched, no longer breaks any check, so that
switch was removed. ``make model-rules`` was run for the pipeline model's
switches only, all of which report their errors.

``make -f flow/flow.mk bank-synth`` on the mended RTL gives 35,410 cells,
against 35,368 before. The bench was not run at gate level, and no layout
of this RTL has been signed off.
