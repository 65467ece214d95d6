Hornbeam-SF specification
=========================

Hornbeam-SF is the snoop filter of the GPU L2. It records which of 16 coherent
agents (CPU clusters and I/O caches) hold each line homed in the L2, and when
an L2 slice is gated it moves that slice's lines to the surviving banks while
the other slices keep snooping. The block is built in ASAP7 at 1.125 GHz as
four identical hardened bank partitions and a top level, about 94,000 placed
instances and 18 SRAM macros, in one strip between the L2 slice row and the
coherent fabric.

What you see at the ports and registers, and every figure that a test needs,
is given in *Hornbeam-SF interface*.

Design
------

A slice request enters the bank under its slice, which looks up the set,
updates it and answers in request order. A victim of an allocation goes
through the BI queue in the top to the fabric. When a slice is gated, the
walker in the top reads the bank under that slice, sends each entry through the insert queue and
the crossbar to its new home, and the crossbar carries secondary lookups from
the new homes back to the old one until the move is complete.

Levels, names and macros
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Bank partition, hardened once and placed four times
     - ``hsf_bank``, instances ``u_bank0`` to ``u_bank3``
   * - Top level
     - ``hsf_top``
   * - Bank SRAM, four a bank, two ways each
     - ``fakeram_256x128``, 16.72 x 84.0 um, pins on one long edge on M4
   * - Insert queue, two-port
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
   * - Back-invalidation (BI) queue, single-port
     - ``fakeram7_128x64``, 16.72 x 21.6 um
   * - Wrappers
     - ``hsf_sram_*``, ``hsf_clock_gate``, ``hsf_clock_mux``, ``hsf_sync``
   * - Supplies
     - ``VDD`` (top, always on), ``VDD_B0`` to ``VDD_B3`` (bank rails),
       ``VSS`` (shared)

Every SRAM, clock gate, clock mux and synchroniser is instantiated through its
wrapper. The kit's simulation models of the 128x64 macros are wrong or empty,
so the project keeps its own model of each macro.

The bank identity ``ctl_bank_id`` is an input tied in the top, because a
hardened block cannot take a parameter override. The associativity is the
sizing parameter of the design. It is 8 ways (four macros a bank) at first,
and 6 or 10 ways (three or five macros) are accepted after trial synthesis.
The macro count and the rebuild limits scale with it, and the choice is
recorded in the run records in ``runs/``.

Lines, entries and homes
~~~~~~~~~~~~~~~~~~~~~~~~

A bank holds 256 sets of 8 ways. The set index is ``addr[7:0]`` and the tag is
``addr[37:8]``. An entry therefore holds the whole line address, and any line
can be recorded in any bank, which lets the walker move a line to a bank that
did not home it.

An entry has a 30-bit tag, a 16-bit presence vector and a 2-bit state
(invalid, shared, unique), 48 bits in all, and a (55,48) SEC-DED code adds 7
check bits. Ways 2j and 2j+1 share one 128-bit word of macro j. An all-zero
word decodes as two invalid entries with a correct code, and a bank is
cleared by writing zeros. The bit layout is given in the *Errors* section of
*Hornbeam-SF interface*.

With all four banks on, the home bank H4 is the 2-bit XOR fold of
``addr[37:8]``, which is the L2's own homing function. With bank g gated, a
line whose H4 is g is homed at survivor H3 = ``addr mod 3``, counted in
increasing bank order over the three other banks. Other lines keep their
home, and only a quarter of the lines move. The RTL computes H3 by summing the
base-4 digits of the address, because 4 is 1 modulo 3.

Bank pipeline
~~~~~~~~~~~~~

Each bank runs a six-stage pipeline on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - R0
     - handshake, request into the input register of the bank
   * - R1
     - slot arbitration, set-conflict check, migration check (H4 against the
       gated bank), write-buffer and victim-table reservation, SRAM address
   * - R2
     - SRAM read of all four macros (0.218 ns from the typical-only model,
       an estimate), syndromes of the eight entries, the set's poison mark
       for the line's H4 (for an EXPORT, for its class)
   * - R3
     - correction, forwarding from the write buffer, tag compare, victim-table
       search. The write buffer gives the H4 class of its words with them, so
       the forwarding select comes last.
   * - R4
     - way selection, merge, new word and its code into the write buffer,
       response register. Every way's entry is updated and encoded as if it
       hit, so the hit bits select a finished code word, and the own and
       scrub words are both built before the own write picks one.
   * - R5
     - response at the port, through the clamp in the top

A request without contention is answered in 5 cycles, against the limit of 6.
A LOOKUP reads its set and changes nothing. A request that changes its entry
costs a set read and a word write, because two entries share a word and the
macros have no write mask.

The requirement that a bank "serves one lookup or update per cycle" is read as
one lookup (a read of all ways of a set) or one update (a write of one word)
a cycle, which is the rate of the single-port macros themselves. A changing
request needs four macro reads and one write, five accesses against the four
that the macros give in a cycle, and no schedule can serve one changing
request a cycle. A stream of LOOKUPs is served at one a cycle and a stream of
changing requests at one every two cycles. The *Throughput* section of
*Hornbeam-SF interface* states this reading at the port.

Each cycle the macros do one read or one write, and R1 gives that slot by
fixed priority to the first of these that is eligible:

1. the clear after reset or BIST,
2. the write buffer, in the cycle after a read went ahead of it while it was
   full,
3. a walker command (insert, export or sweep) that has lost three slots to
   secondary lookups and slice requests since its last grant, unless the
   turn spares the secondary lookup or slice LOOKUP (see below),
4. secondary lookups,
5. the slice port,
6. walker commands,
7. the write buffer, in a slot that no read takes.

A request or command is eligible when no changing request to its set is one
cycle ahead of it (a LOOKUP or secondary lookup may follow an insert or
sweep), when it holds every reservation that it needs (see `Write buffer and
forwarding`_) and, for an export, when the export engine is free.
The write buffer is full when its words and the reservations of R2 to R4 take
all four entries. While a full buffer still has a word to write, no request
that needs an entry is eligible, but a LOOKUP or a secondary lookup is. It
may go ahead of the write, once. An export is not eligible then, since its
turn could take a lookup's slot and put the write-back into the next.

The walker's count goes up only in a cycle in which its command is eligible
and a secondary lookup or slice request takes the slot, and it is cleared
when the command is granted. A command that waits for its own set, a
reservation or the export engine therefore never takes a later request's
slot for those cycles. The count stops at 3.

A lookup has one cycle of its latency limit to spare during a walk, and a
dual lookup has one for both of its banks. The turn may take the cycle of a
slice LOOKUP or a secondary lookup, but it spares one that has already lost
a slot at R1 while it was eligible, and a late secondary lookup, whose
primary lost such a slot in its own bank. The requesting bank sends this as
``late`` with the secondary lookup. A request that waits for a credit, an
entry or its set has lost no slot, so it is not marked. Each walker command
spares at most two lookups, and its turn then takes the slot whatever
arrives. A late lookup also goes ahead of the write-back that a full buffer
was given after a read went ahead of it, once in a row, and the write-back
takes the next slot instead. ADD, OWN and REMOVE requests always yield to
the turn, since they can take the victim-table and write-buffer entries that
a waiting insert needs, and ADDs that arrive just as an entry is freed would
otherwise hold an insert back for as long as they come.

Each rule has a worst case, and the pipeline model checks them (see
`Protocol models`_):

- A full write buffer writes a word within three slots, however many reads
  arrive: a read may go ahead of it, then one late secondary lookup.
- An eligible walker command loses at most three slots to other reads
  before its turn, and its turn spares at most two lookups. The write-backs
  of a full buffer can take up to four of the slots in which it is
  eligible, so it is granted within ten such slots, whatever the lookups'
  rate. The cycles in which it is not eligible do not count.
- A LOOKUP or secondary lookup that waits for no other request waits at R1
  at most one cycle during a walk, also when it arrives right after another
  request was granted. That cycle is the walker's turn or a full buffer's
  write-back, never both, and a late secondary lookup waits for neither.
  Another request makes a lookup wait when it is a slice update of the
  lookup's set one cycle ahead, a request ahead of it in its port or in a
  full response queue, one of two other lookups that the same walker command
  has already spared, or a late lookup that went ahead of a full buffer's
  write-back in the slot before.

A LOOKUP therefore meets the limit of 6 cycles during a walk, and a dual
lookup the limit of 10 (see `Rebuild and dual lookup`_).

Write buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

New words wait in a 4-entry write buffer, where writes to the same word merge,
and are written in slots that no read uses. R3 takes the newest word of its
set from the write buffer in place of the data read from the macro. A
request therefore does not wait for an earlier write to its set to reach the
macro. The
one exception is a request one cycle behind a changing request to the same
set. Its R3 falls in the same cycle as the R4 of the earlier request, before
the new word is in the buffer, so R1 holds it for one cycle and it is answered
in 6. Without this
forwarding a LOOKUP behind an ADD to the same line took 9 cycles, and a
rebuild missed its limit.

A LOOKUP or secondary lookup one cycle behind a walker's insert or sweep to
its set is not held. It reads the set as it was before that write, which
never changes its answer. A line being inserted is still found in the bank
that exported it until the epoch closes, and a request for it there is a
dual lookup. A line that the insert evicts has the same presence in the
victim table. A sweep clears only lines whose home is bank g after a
rejoin's close, and these are no longer looked up in the survivor. Such a
lookup never writes back a corrected word, since that word may be the one
before the write.

R1 reserves the resources that R4 may need, because R4 cannot stall:

- a write-buffer entry for each request or command that may write its word
  (ADD, OWN, REMOVE, INSERT and SWEEP),
- a victim-table entry for each ADD, OWN and INSERT.

R4 releases whatever it did not use. A request that cannot reserve waits at R1,
and the slot order above gives a full write buffer its next write. A corrected word is
written back (a scrub) only into a free entry that no request has reserved,
and is otherwise dropped, since the next read of the set corrects it again.
Without the reservation for REMOVE and this rule for scrubs, their words could
fill the buffer under a reserved ADD, whose write would then be lost at R4.

An uncorrectable entry carries its flag from R3 to R4. A write of its word
keeps the stored 55 bits of that entry unchanged, and the entry is never
allocated over, chosen as a victim or read as invalid. Its effect at the port
is given in *Hornbeam-SF interface*.

Victims and back-invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Allocation takes the first invalid way, or else the way chosen by the rotating
pointer of the bank, and sends the old entry to the BI queue as a victim. The
victim also goes into the 32-entry victim table of its bank, which R3 searches
for each primary and secondary lookup and ORs into the result. Its entry is
freed when the top returns the completion for that victim. A victim thus
stays visible until the fabric has invalidated its holders.

The BI queue cannot overflow, because its 128 entries match the four tables
of 32. An allocation that cannot reserve a table entry waits at R1.
This wait cannot deadlock, because the fabric completes a back-invalidation
without waiting for any filter request.

The top records the origin (bank and victim-table entry) of each issued BI in
issue order, routes each ``fab_bi_done`` pulse back to that origin and counts
the BIs outstanding for each bank. The BI queue macro is single-port and
supplies at most one BI every two cycles. In any cycle in which the macro
supplies none and a fabric credit is free, a newly arrived victim goes
straight to the fabric port, even when the queue is not empty. This bypass
lets the port issue one BI a cycle while victims keep arriving, which a
rebuild into full survivors needs (see `Rebuild time`_). BIs are therefore not
issued in eviction order.

The fabric credits are counted apart from the origins. A 5-bit count of the
BIs that the fabric holds is kept across a core reset, which empties the
origin FIFO, and it is cleared only while both resets are in effect. While the
count exceeds the FIFO's, the oldest BI at the fabric was issued before the
core reset, so its completion is dropped without popping an origin, and until
then it holds a credit. A top that forgot those BIs would issue 16 more, and
each late completion would free the victim-table entry of the newest BI while
its holders still have the line. The count replaces the FIFO's in the credit
logic, so the path from ``fab_bi_done`` to ``fab_bi_valid`` is as deep as
before, and the compare of the two counts acts only on the registered
completion.

Rebuild and dual lookup
~~~~~~~~~~~~~~~~~~~~~~~

A rebuild starts with a register write. The top broadcasts the new map (bank g
gated, epoch open) to the banks and answers the write only when all four
report that they hold the map. The L2's lines are therefore rehomed only
after all four banks hold the new map.

The walker then sends EXPORT commands to bank g, one set at a time. Bank g
reads the set once, corrects it and streams its valid entries on its export
port, one a cycle. The walker computes each entry's new home from H3 and
writes the entry to the insert queue. The crossbar pops one entry a cycle into
the command FIFO of the survivor (4 entries, with credits). An INSERT merges
its presence into a hit entry or allocates, as a slice request would. Bank g is
only read, and its entries stay valid until the epoch closes. An uncorrectable
entry leaves bank g as its set index alone, and the walker then marks that
set as poisoned, for lines whose H4 is g, in all three survivors.

While the epoch is open, a survivor that receives a request whose H4 is g also
sends a secondary lookup to bank g and merges the result into its own before
it answers. Every operation on a migrating line does this, and a line that
has been exported but not yet inserted is still found in bank g. Because
updates act on the new home only, a stale sharer can survive the merge of a
later insert.
The filter may report too many sharers and must never miss one.

The secondary lookup carries the index of the requester's response-queue
entry, and the result is merged by that index. Each bank has its own
secondary-result bus to each of the other three banks. Results from
different banks never meet on one wire and need no ordering between them.

.. list-table:: Dual lookup from bank 0 to bank 3
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 1
     - bank 0 R1 finds H4 = 3 and registers the secondary lookup at its
       boundary
   * - 2
     - wire to the top, crossbar arbitration register
   * - 3
     - wire to bank 3, its command input register
   * - 4 to 7
     - bank 3 R1 to R4, secondary result registered at its boundary
   * - 8
     - result over the point-to-point bus through the top, about 455 um of
       repeated wire without a register, into the merge and response register
       of bank 0
   * - 9
     - response at the port

This gives 9 cycles against the limit of 10. During a walk the request can
wait one cycle at R1 of bank 0 or at R1 of bank 3, never both (see `Bank
pipeline`_), and then takes 10. When the request lost a slot at R1 of bank 0,
bank 0 marks its secondary lookup late, and bank 3 takes it without a wait
for the walker or a write-back. Bank 0 holds its own result from
cycle 4 in its response queue, and later responses wait behind it to keep
request order. The single unregistered cycle is budgeted in
`Secondary result`_.

The epoch closes in two steps, in this order:

1. When the walker has received all exported sets, the insert queue and the
   command FIFOs are empty, all inserts are acknowledged and bank g has no BI
   outstanding, the top drops the epoch bit and waits until all banks report
   the new map. From then on no new secondary lookup starts.
2. The top then waits until no secondary lookup is outstanding. Only then does
   it isolate bank g (or, in a rejoin, sweep the survivors).

The bit must drop before the count of secondary lookups is awaited. With the
opposite order, snoops to one migrating line every few cycles keep a secondary
lookup outstanding at all times, so the count never reaches zero and the
rebuild never ends. The BIs of bank g, in contrast, must be completed before
the bit drops, because only a secondary lookup reaches bank g's victim table.
A victim that bank g evicted just before the quiesce then stays visible until
its holders are invalidated. Bank g makes no new victims once its slice is
quiesced, so this wait ends.
The rebuild time is counted from the register write to the close.

Rejoin
~~~~~~

A gated bank returns empty after its power-up and then takes its lines back
by the same walker in the other direction. The walker reads each survivor in
increasing bank order and copies each entry whose H4 is g into bank g. While
the rejoin epoch is open, bank g sends a secondary lookup for each request to
the survivor that homed the line (H3) and merges the result.

The rejoin starts in two phases, each with its own register write. The first
write broadcasts the map and is answered once all banks hold it. Software
then rehomes the lines whose H4 is g to slice g and waits until the survivors
have answered all earlier requests to them. Only the second write starts the
walk. In a rebuild the old home is a quiesced slice, but in a rejoin it is a
live survivor, and an update that reached the survivor after its set was
copied would never reach bank g and would be swept away with the survivor's
copy.

An uncorrectable entry cannot be copied, because its address is unknown. When
the rejoin walk exports one, bank g marks that set index as poisoned for lines
whose H4 is g. Each survivor's uncleared marks for H4 = g are also exported
and copied into bank g. Both happen before the rejoin epoch closes, so that a
line held in a damaged or marked set never reads as a clean miss in bank g.

The survivors keep their copies of the lines whose H4 is g until the sweep
after the close, and their slices keep allocating. A survivor that evicts such
a copy after its set was exported evicts a line that bank g already holds,
with the same presence, because no request for the line reaches the survivor
after the rehoming. The top completes that victim without a BI. A victim that
left its set before the set was exported was not copied, so it is
back-invalidated as usual. The fence in the top (``hsf_top_fence``) tells the
two apart and decides when a copy may be given up.

The top counts the exported sets in walk order, 256 for each survivor in
increasing bank order, from the walker's done beats. It sees a victim only
when the survivor's victim port offers it, which can be long after the
eviction. A victim port that offers nothing on two edges in a row has offered
every victim evicted before the first of them, so at each such idle moment the
top records, for that survivor, how many of its sets had been exported. A
victim offered later from one of those sets was evicted after its set was
read, and is a copy. A victim of class g from any other set is
back-invalidated and tracked for the close. Under steady allocating load a
survivor's port is seldom idle, so many copies are offered before such a
moment and are back-invalidated as well (49 to 67 lines of bank 2 in
``+test=rejoin``, seeds 1 to 3).

A copy is given up only once it is safe. Bank g may have read a set before the
insert of the line and sent a secondary lookup that has not yet reached the
survivor, and that lookup must still find the victim there. The fence
therefore runs in rounds. A round records the exported count and the inserts
not yet acknowledged by bank g, waits for that many acknowledgements (bank g
acknowledges inserts in order), then records the secondary lookups
outstanding from bank g to each survivor and waits for that many results from
each (results from one bank return in request order). The exported count of
the round's start is then safe. A lookup that bank g sends after the
acknowledgement reads the insert itself. A copy whose set is not yet safe
waits in its bank's input register of the BI queue, which holds that bank's
next victim at the port. When its set is safe it leaves through the
completion path, one a cycle, in a cycle with no completion from the fabric.

The rejoin epoch closes in the same two steps as a rebuild, with one
difference in step 1. Because the old homes are now the survivors, the top
waits, before it drops the bit, until every set is safe, each survivor's
victim port has been idle once after its last set was exported, and no
survivor holds a back-invalidation of a line whose H4 is g, in place of bank
g's BIs. A victim that left a survivor's set before the set was copied is
seen only in that survivor's victim table, and the idle port shows that every
such victim has been offered. Once a survivor's sets are all exported, its
slice port is held (``req_ready`` low) until its victim port has been idle, so
that this wait ends under any load. After the close the walker sweeps the
survivors, removing the entries whose H4 is g. Every victim of class g that a
survivor makes from the walk's start to the end of the sweep is then a copy or
is back-invalidated before the close, so none is back-invalidated after it.

Power sequencing and clamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank rail is switched by the package regulator through ``pwr_req`` and
``pwr_ack``. The top has one sequencer a bank. Going down, it passes through
MIGRATE (the walk and the first step of the epoch close), DRAIN (the second
step), ISOLATE
(clamps on), RESET, OFF_REQ and OFF. Coming up, it passes through ON_REQ, PRESET and INIT,
and the bank returns empty. The states, their codes and durations are listed
in the *Power sequencing* section of *Hornbeam-SF interface*.

Every bank output enters the top through a clamp, an AND gate beside the pin
whose other input is the inverted isolation enable. The enable is
``iso & ~test_mode``, so that scan chains through the banks stay connected in
test mode. A clamped output is low, which holds the valids, readies and
credits of an isolated bank low. The library has no isolation cell. The
clamps are therefore ordinary cells, and the UPF names them as the isolation strategy of each bank
domain. The top drives the inputs of a bank low while it is off.

The clamps are released a fixed number of cycles after the reset of the bank is
released, and the bank keeps its valids and readies low until its clear is
done. Nothing from the bank is seen before it is ready. A core reset while
a bank is off keeps the clamps of that bank on until its power-up has run.
A core reset alone keeps ``pwr_req``, because the regulator may be acting
on it, and the sequencer resumes from ``pwr_req`` and ``pwr_ack``: OFF when
both are high, PRESET when both are low, and OFF_REQ or ON_REQ when a
handshake is under way, which it then finishes.

While ``test_mode`` is high, ``pwr_req`` and the input forcing are held off.
Shifting a pattern through the sequencers' flops therefore cannot switch a
rail. Test mode is entered only with every bank on, because releasing the
clamps of an unpowered bank would let its unknown outputs into the top.

Other top-level units
~~~~~~~~~~~~~~~~~~~~~

The crossbar carries the commands of the walker to the banks, the exported entries
back to the walker, the secondary lookups between banks and the victims to the
BI queue. Every link is registered at both ends, except the secondary results,
which take the point-to-point buses described above.

The memory BIST controller runs March C- on all 18 macros from a register
command. It drives a shared bus (address, data background, operation and
compare strobe) to the SRAM wrappers of the four banks and to the two macros
of the top. Each wrapper compares its own read data and keeps a sticky fail
bit for each macro. BIST destroys the contents, and each bank clears itself
afterwards.

The AXI4-Lite slave runs on ``clk_reg`` and holds control, status, the
rebuild and power commands, the error counters and poison marks of each bank,
BIST control and results, the cycle count of the last rebuild and the
interrupt enables. The register map is given in *Hornbeam-SF interface*.

Test
~~~~

Every flop is a scan flop. No ASAP7 scan flop has an asynchronous reset, so
every reset in the design is synchronous. Clock gates are ICGx1 cells with
their SE pin on ``scan_en``. There are 20 scan chains, four in each bank and
four in the top. Each chain starts and ends at a top-level port, and no
chain crosses between partitions.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Port
     - Period
     - Definition
   * - ``clk``
     - ``clk``
     - 0.888 ns
     - core clock, 1.125 GHz
   * - ``clk_reg``
     - ``clk_reg``
     - 1.776 ns
     - generated clock of ``clk``, divided by two, defined on its own port
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - scan shift, asynchronous to both functional clocks, defined at the
       bank on its ``clk`` pin

The SoC's clock controller divides ``clk`` by two and delivers ``clk_reg`` at
its own port. The rising edges of ``clk_reg`` coincide with every second
rising edge of ``clk``. The constraints declare it as a generated clock of
``clk`` on that port, and paths between the two clocks are timed as
synchronous. The register clock is not divided inside the block because the
SoC's AXI master runs on the controller's divided clock. A divider in the top
could start in the other phase, and an AXI input arriving 890 ps after the
master's edge would then reach the block 888 + 890 = 1,778 ps after its own
reference edge, past the capture edge at 1,776 ps. With ``clk_reg`` taken at
the port, the AXI budgets count from the edge that the master uses.

A clock mux (``hsf_clock_mux``) at the root of the ``clk`` tree and another at
the root of the ``clk_reg`` tree select ``scan_clk`` while ``test_mode`` is
high. Because both trees shift on the same clock, a chain in the top can
hold flops of both domains. The register clock's flops stand together at the
end of one chain, so that the top's chains change clock only once. The banks
take their ``clk`` pin from the muxed core tree.

Each bank's clock gate hangs on a branch of its own from the root of the core
tree, right after the mux, so that a bank's registers and the top's share the
clock path up to there. Because sign-off derates every clock path by 5%, a
crossing between the levels loses about 5% of the clock paths that they do
not share, which are the bank's own tree (about 325 ps at SS), its branch and
the top's tree to its registers. The top's tree is delayed to meet the banks'
registers. Where a bank's output still reaches a top register late, that
register is clocked up to 100 ps later, if its own outputs have the slack.

Groups of flops that load together, such as an entry of the victim table, the
write buffer or the response queue, are clocked through ``hsf_clock_gate``.
Flops and the clock tree use LVT cells, and SLVT cells are used only where
timing repair needs them, for at most 25% of the instances.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are asynchronous inputs, each passed through a two-stage synchroniser
(``hsf_sync``) in its own domain, and the flops behind them have a synchronous
reset or none. Each bank takes its own reset from its sequencer in the top, so
a bank can be reset while the others run. The effect of each reset alone,
its minimum length and the behaviour of the ports around it are given in the
*Resets* section of *Hornbeam-SF interface*.

The fabric's count of BIs and the sequencers' ``pwr_req`` follow state
outside the block, which a core reset does not reach, so they are reset only
while both synchronised resets are low together. The block has no other sign
of power-up, and the register domain alone counts nothing. The core domain
reads the register domain's reset for this, which is timed as a synchronous
path because ``clk_reg`` is divided from ``clk``.

Floorplan
---------

The floorplan follows the data flow along the strip. Slice requests enter from
the north over their own bank, the crossbar and queues sit in the middle, and
the fabric and register ports leave to the south under the top section. The
outline was fixed at RTL freeze from the synthesised cell area of the bank, as
`Bank area`_ and `Outline`_ derive it.

Row of regions
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Region, west to east
     - Width (um)
     - Contents
   * - Bank 0, orientation R0
     - 162
     - ``u_bank0``
   * - Channel
     - 8
     - clamps and repeaters for the crossbar pins of bank 0
   * - Bank 1, R0
     - 162
     - ``u_bank1``
   * - Channel
     - 8
     - clamps and repeaters for bank 1
   * - Top section
     - 45
     - crossbar, walker, both queues, BIST, registers, sequencers, root
       clock muxes
   * - Channel
     - 8
     - clamps and repeaters for bank 2
   * - Bank 2, MY
     - 162
     - ``u_bank2``
   * - Channel
     - 8
     - clamps and repeaters for bank 3
   * - Bank 3, MY
     - 162
     - ``u_bank3``

A north band and a south band of the top, each at most 10 um high, run along
the whole strip above and below this row. The north band holds the slice port
buffers and clamps and half of the crossbar buses of banks 0 and 3. The south
band holds the other half of those buses with their repeaters. Banks 2 and 3
are mirrored so that the crossbar pins of each bank face the top section.

Bank
~~~~

Inside a bank the four macros stand upright in two facing pairs, with their
pins turned toward an ECC and compare column between them. From west to east
in R0 the row is macro 0 (MY), column A, macro 1 (R0), macro 2 (MY), column B
and macro 3 (R0). Each column corrects and compares the 256 read bits of its
pair, which keeps the 512 read bits a cycle on short wires. The control logic (request pipeline, write buffer, victim table,
response queue, command FIFO, export engine and poison map) sits on the
crossbar side, under the slice pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Interface
     - Level
     - Edge
   * - ``slcN_`` (67 pins each)
     - top
     - north, over bank N
   * - ``fab_``, ``axi_``, ``pwr_``
     - top
     - south, under the top section
   * - clocks, resets, ``scan_``, ``test_mode``
     - top
     - south, under the top section, beside the root clock muxes
   * - ``slc_``
     - bank
     - north, above the control logic
   * - ``xb_``, ``ctl_``, ``bist_``, ``scan_``, ``clk``, ``rst_n``
     - bank
     - the edge facing the top section (east in R0)

Bands and channels
~~~~~~~~~~~~~~~~~~

Because M7 is vertical and the banks use only M1 to M6, no top signal can
run east to west over a bank. The crossbar buses of banks 1 and 2 enter the top section
directly across their channel. The buses of banks 0 and 3 run along their
channel, split between the north and south bands, and cross the neighbouring
bank in the bands. The band heights and channel widths are derived
in `Bands and channels from wire counts`_.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Signals
     - Power
   * - ``hsf_bank``
     - M1 to M6
     - own grid on M1 to M6, supply pins on M6 straps
   * - ``hsf_top``
     - M1 to M7, M7 vertical
     - M7 straps over each bank to its M6 pins, M8 and M9 for each rail

Power grid
~~~~~~~~~~

Each bank builds its own grid on M1 to M6. The top adds M7 straps over each
bank to reach the M6 supply pins. M8 and M9 form one lattice of 2 um straps
1 um apart, the widest that the rules allow. Over each bank the straps carry
that bank's rail and ``VSS`` in turn, and the rail's straps end at the bank's
edge. In each band the M8 straps run along the whole strip, one ``VDD`` strap
and two ``VSS`` straps, and in the channels and the top section the M9 straps
are ``VDD`` and ``VSS``. ``VSS`` is shared by all five domains and joined in
metal.

``VDD`` is kept off the M8 and M9 over the banks except under its four bumps
beside the outer channels (see `Bumps`_). There the rail straps under the pad
carry ``VDD`` from the pad to the nearer band, and the bank's rail on those
straps stops 1 um short of the pad. The rest of the M8 and M9 over each bank
is left to the two nets that carry the current of that bank.

Bumps
~~~~~

Bumps lie on a 50 um grid centred on the die, in as many rows and columns as
the die holds, which is 3 rows of 14 columns on the outline of `Outline`_.
Every site carries a bump, and the map is assigned per rail:

- A column over a bank alternates that bank's rail and ``VSS`` from row to
  row. The two columns beside the top section, which fall in the channels on
  either side of it, alternate ``VDD`` and ``VSS``.
- ``VDD`` takes two sites beside each outer channel: the north site of the
  outer bank's column nearest the channel, just south of that bank's slice
  clamps in the north band, and the south site of the inner bank's column
  nearest it.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Region
     - Columns (x of the bump centres)
     - Own rail
     - ``VSS``
     - ``VDD``
   * - Bank 0
     - 39.09, 89.09, 139.09 um
     - 4
     - 4
     - 1
   * - Bank 1
     - 189.09, 239.09, 289.09 um
     - 4
     - 4
     - 1
   * - Beside the top section
     - 339.09, 389.09 um
     - none
     - 3
     - 3
   * - Bank 2
     - 439.09, 489.09, 539.10 um
     - 4
     - 4
     - 1
   * - Bank 3
     - 589.10, 639.10, 689.10 um
     - 4
     - 4
     - 1

This gives ``VDD`` 7 bumps, each bank rail 4 and ``VSS`` 19. Only the two
columns beside the top section lie off the banks, so without the outer sites
the clamps and repeaters of banks 0 and 3 in the outer channels and the bands
would be fed along the bands' M8 from about 170 um away.

The IR analysis feeds each net at its bumps, at five points along each strap
of the bump's net under its 16 um pad. ``scripts/power_sources.tcl`` writes
these points from the grid into the sign-off configuration. The project's
floorplan check compares the bumps with the sites, and it requires at least
three rows, at least four bumps of its own rail and four of ``VSS`` over each
bank, at least two ``VDD`` bumps beside the top section, and a north and a
south ``VDD`` bump within one pitch of each outer channel.

Sizes and margins
-----------------

The figures derived in this section are estimates, because they rest on the
planned cell counts, the typical-only SRAM models or the estimated power of
the macros. The limits they are compared with are the specification's.
Measured figures are in the run records in ``runs/``.

Bank area
~~~~~~~~~

Utilisation is standard-cell area plus macro area over the core area, as the
sign-off placement check measures it. The bank's core is sized at RTL freeze
for 52% of its synthesised area, at a height of 478 rows (see `Outline`_ for
the height). The figures are those of the bank's floorplan on
``top-outline-1``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells, as synthesised
     - 5,106 um\ :sup:`2`
   * - Macros, 4 x 16.72 x 84.0 um
     - 5,618 um\ :sup:`2`
   * - Core at 52%, (5,106 + 5,618) / 0.52
     - 20,623 um\ :sup:`2`
   * - Core height, 478 rows of 0.27 um
     - 129.06 um
   * - Core width, 20,623 / 129.06 = 159.79 um, rounded up to 1.08 um
       (20 sites)
     - 159.84 um
   * - Bank die, with 1.08 um round the core
     - 162.00 x 131.22 um, 21,258 um\ :sup:`2` (limit 21,600)

The core keeps this size as the RTL changes. On the RTL of commit 9aa0342
the synthesised cells, counted at their scan twins' size, and the macros
fill 54.4% of it (5,600 and 5,618 um\ :sup:`2`, the floorplan of
``bank-signoff-10``).

The 84 um macros stand upright on the south edge, with about 45 um of rows
above them for the control logic under the slice pins, and the control
region beside them is 56.24 um wide. Each change of two ways adds or
removes one macro of 1,404 um\ :sup:`2` and its share of the ECC logic.

Outline
~~~~~~~

The outline follows from the row of regions and the bank die:

- length, 4 x 162.00 + 4 x 8 + 45 = 725.00 um, with 1 um more because
  ``place_macro`` moves each bank onto the tracks, rounded up to the
  0.054 um site, a core of 726.03 um and a die of 726.03 + 2 x 1.08 =
  728.19 um,
- height, 131.22 + 2 x 9.9 = 151.02 um, the bands kept 0.1 um under the
  10 um limit for the same move onto the tracks.

This gives 728.19 x 151.02 um, 109,971 um\ :sup:`2` (limit 111,600), and a
ratio of 4.82:1 (limit 4.5 to 5.5). The channels stay within the limit of
10 um at 8 um each.

The bank's height is set by the bump rows. The floorplan places as many rows
on the 50 um pitch as the die's height holds, so three rows need a die at
least 150 um high, a bank core of at least 150 - 2 x 9.9 - 2 x 1.08 =
128.04 um, which is 475 rows. A strip of exactly 5:1 has a bank of 470 rows
and is 741.15 x 148.86 um (4.98:1). It holds only two rows, 28 sites, which
leave each bank region its three rail bumps and three ``VSS`` bumps and no site
for ``VDD`` beside the outer channels. At 478 rows the strip is 1.02 um taller
than three rows need and holds 42 sites.

The layout of record (``top-signoff-16``) was built on the first outline,
before the bank took 478 rows, and its figures are in the run records.

Bands and channels from wire counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A band routes east to west on M4 (48 nm pitch) and M6 (64 nm pitch), which
give 1/0.048 + 1/0.064 = 36.5 tracks a micron. At 70% use, after power and
pin access, that is about 25 tracks a micron. A channel routes north to south
on M5 and M7, which have the same pitches.

The crossbar bus of one bank (commands, exported entries, secondary lookups
and results, victims, completions, map and BIST) is about 350 wires. Half of
the bus of bank 0 goes to each band, and each band carries about 175 wires
over bank 1, which need 175 / 25 = 7 um. The 10 um band leaves about 3 um for
the rows of clamps, buffers and repeaters. The buses of banks 0 and 3 lie in
different halves of the strip, and a band never carries both.

In the channel beside bank 0, the wires bound north leave from the northern
half of the pin edge and those bound south from the southern half. At any
height at most about 175 wires then run side by side, which need 7 um of the 8 um
channel.

Port budgets
~~~~~~~~~~~~

The period is 888 ps, and 25 ps of setup uncertainty leave 863 ps for each
register-to-register path. The slice port is split between the outside, the
top and the bank:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Share of the slice port path
     - Budget
   * - outside the strip, to or from the pin of the top
     - 310 ps
   * - top, pin buffer, north band wire and clamp
     - about 100 ps
   * - bank, to its first register or from its last one
     - 888 - 25 - 310 - 100 = 453 ps

The bank's constraints therefore use 410 ps of input and output delay on its
``slc_`` ports. The clamp and the input-forcing gate sit on this path, so the
bank drives its slice outputs from registers and takes its slice inputs
straight into the R0 register. The other crossbar links, registered at both
ends, give the bank 888 - 25 - 688 = 175 ps between its register and its pin
at each end and leave 863 - 2 x 175 = 513 ps for the wire in the top.

Secondary result
~~~~~~~~~~~~~~~~

The return of a secondary result is the only crossbar link without a register
in the top. Its path runs from the answering bank's boundary register along the
north band into the merge and response register of the requesting bank, from
bank 0 to bank 3 in the longest case. Each bank puts its result pins at the
north end of its crossbar edge and its boundary registers beside them, so the
route runs about 403 um along the band between the pin edges of bank 0 and
bank 3 and about 25 um along the channel at each end, about 455 um in all.

Of the 888 ps, 25 ps go to setup uncertainty, up to about 32 ps to the skew
between the clocks of two banks (31.9 ps on top-signoff-16), and about 25 ps
to the 5% derate on the wire and its repeaters, which leaves about 806 ps
from register to register.

At the partition boundary the sending bank keeps 888 - 25 - 723 = 140 ps from
its register to its pin, and the receiving bank keeps 888 - 25 - 600 = 263 ps
from its pin to the merge register. The wire in the top has the remaining
806 - 140 - 263 = 403 ps, about 0.89 ps a micron over 455 um. The receiving
side takes the larger share because the merge selects the response queue's
next state from the arriving valid bits, a select that fans out to about 35
registers.

A result always comes from another bank. The crossbar edges of banks 0 and
1, and of banks 2 and 3, stand 170 um apart, and those of banks 1 and 2 face
each other across the top section about 62 um apart (x = 333.08 and
394.61 um on the floorplan). The receiving bank counts its earliest arrival
at 30 ps after the clock rather than at the clock edge. With an earliest
arrival of 0 ps the bank of bank-signoff-9 carried 238 hold buffers on its
100 result inputs, and three of them cost 97 ps of setup on the worst
crossing in flat timing of top-signoff-16. The top's hold checks through the
bank's views see the real arrival of every result, the shorter route between
banks 1 and 2 included.

SRAM timing and hold
~~~~~~~~~~~~~~~~~~~~

The macro model gives 50 ps of setup and 50 ps of hold on each input at all
corners and a read of 218 ps. Because it is a typical-only model, the
constraints double its derate to 0.90 early and 1.10 late, and the figures
below are estimates.

- Hold. An input must change no earlier than 50 + 10 = 60 ps after the
  clock at the macro pin. A register close to the macro gives less at the
  fast corner, and hold buffers are expected on the address, data and enable
  pins.
- Setup. R1's path to the macro has 888 - 25 - 50 = 813 ps at SS. If the
  hold buffers cost about twice their fast-corner delay at SS (about 120 ps),
  R1's own logic must finish in about 690 ps, less its clock-to-output.
- Read. The read costs 218 x 1.10 = 240 ps at SS, which leaves about
  888 - 25 - 240 = 623 ps in R2 for the syndromes of the eight entries and
  the setup of their registers.

Rebuild time
~~~~~~~~~~~~

A full bank of 8 ways holds 2,048 valid entries. The rate of a rebuild is the
lowest of these:

- the export, one entry a cycle,
- the survivors, where each insert costs a read and a write, 3 / 2 = 1.5
  inserts a cycle for three idle survivors,
- the fabric, with 16 BIs outstanding and completion 16 cycles after issue,
  16 / 16 to 16 / 17 BIs a cycle (depending on whether a returned credit can
  be used in the cycle of its completion), since every insert into a full
  survivor evicts a victim.

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - Case
     - Derivation
     - Estimate (cycles)
     - Limit (cycles)
   * - idle
     - 2,048 entries at 0.94 to 1 a cycle, and about 50 cycles of map
       broadcast, pipeline and close
     - 2,100 to 2,230
     - 2,500
   * - loaded
     - LOOKUPs take half of each survivor's slots, leaving 0.5 / 2 = 0.25
       inserts a cycle for each survivor and 0.75 for the three, so
       2,048 / 0.75 = 2,730 cycles, plus the same overhead and uneven H3
       traffic
     - 2,800 to 3,100
     - 4,000

In the idle case the survivors use 0.63 to 0.67 of their slots, and the
fabric sets the rate. The BI bypass is what keeps the figure below the
limit.
Without it the queue passes one BI every two cycles and a rebuild into full
survivors takes about 3,900 cycles. In the loaded case the BI rate needed is
0.75 a cycle, which the fabric can take.

The LOOKUPs may all be of lines that the rebuild moves. Each is then a dual
lookup, and the three survivors send bank g about 1.5 secondary lookups a
cycle at half rate. Bank g's walker loses at most ten eligible slots for each
command (see `Bank pipeline`_), so its exports go on at their own rate. The
bench measured ``REBUILD_CYCLES`` of 2,865 to 2,869 for each bank under such
LOOKUPs at half rate, and 2,862 to 2,869 at full rate (``+test=rebuild_loaded``,
seed 1, RTL of commit 9aa0342).

The estimates assume that H3 spreads the departing bank's lines about evenly
over the three survivors, as it does for addresses that fall evenly modulo 3.
The busiest survivor sets the rate of a walk. Each insert there takes one slot
for its set read and, unless it merges in the write buffer, one for its word
write, and the survivor offers a victim to the BI queue at most every second
cycle, because the queue's ready is registered. A survivor therefore takes at
most one insert every two cycles, and fewer when LOOKUPs take half of its
slots. A full bank whose lines all fall in one class modulo 3 sends all 2,048
to one survivor, and its rebuild takes at least 4,096 cycles idle. The bench
measured 4,137 cycles idle, into empty and into
full survivors, and 6,185 loaded (``+test=rebuild_idle`` and
``+test=rebuild_loaded``, seed 1). The limits are met only while the
busiest survivor receives fewer than about 1,200 of the lines idle and about
1,000 loaded. Meeting them for every bank needs a survivor that inserts several
entries of one set with one read and one slot, takes several victims a cycle
into its victim table and offers a victim every cycle. The bank does none of
these, so the rebuild-time limits are missed for such banks.

These estimates hold only with forwarding from the write buffer. The eight
entries of an exported set all have the same set index, and about 2.7 of
them land in one set of each survivor one after another. Without forwarding each
would wait about 5 cycles for the previous write.

IR drop
~~~~~~~

The limit is 3% of the supply on every rail at 1.25 times peak power. Static
drop scales with current, which makes the limit 3 / 1.25 = 2.4% at the peak
workload itself. The drops of the two levels add, and the limit is shared
between them:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Level
     - Share
     - At 0.63 V
     - Path
   * - ``hsf_bank``
     - 0.6%
     - 3.8 mV
     - M6 pins to cells
   * - ``hsf_top``
     - 1.8%
     - 11.3 mV
     - bumps to bank pins, and the top's own rail
   * - total at peak
     - 2.4%
     - 15.1 mV
     -

The peak workload is a rebuild with all survivors at full snoop load, which
reads each bank macro in each cycle. The macros alone then draw
4 x 6 = 24 mW a bank and 2 x 3.5 = 7 mW in the top. At 1.25 times that
figure, each of the four ``VDD_Bn`` bumps of a bank carries
30 / 4 = 7.5 mW, and so does each of its four ``VSS`` bumps. The logic adds to
this, and the ``power`` and ``ir`` checks of the sign-off run measure the
whole.

The sign-off ``ir`` check needs a routed top, because its power check
extracts the wires. The bump map was therefore judged before routing, on the
placed top of ``top-outline-1``, with OpenROAD's static analysis of each net
fed at its feed points. The power of each instance is that of the power check
of ``top-signoff-16``, with the top's own cells scaled by 2.0 to that run's
10.55 mW because the placed top has no clock tree yet, and each bank draws the
49.12 mW of its own run (``bank-signoff-9``). The sheet resistances are the
platform's figures at minimum width, with M8 and M9 taken as M7. On the routed
top of ``top-signoff-16`` the same analysis gives the drops of the sign-off
check within 0.01% of the supply, so the figures below are estimates of the sign-off check
on the new outline:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - ``top-outline-1``, placed (estimate)
     - ``top-signoff-16``, first outline
   * - ``VDD``
     - 1.08%, at the BI queue
     - 0.96%
   * - ``VDD_B0``
     - 1.28%
     - 1.25%
   * - ``VDD_B1``
     - 1.21%
     - 1.44%
   * - ``VDD_B2``
     - 1.50%
     - 1.32%
   * - ``VDD_B3``
     - 0.97%
     - 1.31%
   * - ``VSS``
     - 1.53%, at the middle of bank 1
     - 1.39%

Every rail is within the top's share of 1.8%. A bank rail's worst point is the
bank's middle, where the block model draws its current, and the nearest column
of bumps stands 13 um from the middle of banks 1 and 2 against 7 um in banks 0
and 3. Of the three sites in that column, two carry the rail in banks 1 and 3
and ``VSS`` in banks 0 and 2, which sets the order of the drops above. With the
bank's own 0.57% (``bank-signoff-9``), the worst rail comes to
(1.53 + 0.57) x 1.25 = 2.6% at 1.25 times peak power, against 3%. The
``VDD`` sites beside the outer channels bring the worst drop in the channel
between banks 0 and 1 (at bank 0's clock gate) from 7.7 mV, with the three
bumps beside the top section alone, to 4.5 mV, in the channel between banks 2
and 3 from 7.5 to 2.3 mV, and at the strip's ends from 3.9 and 6.0 mV to under
1 mV.

Bump sites
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Rows, 151.02 um / 50 um
     - 3
   * - Columns, 728.19 um / 50 um
     - 14
   * - Sites
     - 42
   * - Bank regions, 3 columns each
     - 4 x (4 ``VDD_Bn`` + 4 ``VSS`` + 1 ``VDD``) = 36
   * - Beside the top section, 2 columns
     - 3 ``VDD`` + 3 ``VSS``
   * - Spare
     - none

With the columns centred on the die, the outer ones stand 39.09 um from each
end. Each 162 um bank region holds three columns, and the two middle columns
fall in the channels beside the 45 um top section (x = 339.09 and 389.09 um,
with the section from 341.08 to 386.61 um on ``top-outline-1``), so no column
stands over the section itself. The map has no spare site.

Queue widths
~~~~~~~~~~~~

An insert queue entry holds the address (38 bits), presence (16), state (2) and
survivor number (2), 58 of the 64 bits. A BI queue entry holds the address,
presence and origin (2 bits of bank and 5 of victim-table entry), 61 of 64.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

The rebuild protocol and the bank pipeline are model-checked in Murphi before
their RTL is written, and ``make model`` runs both models with Rumur outside
CI. A message that a state does not expect is an error in both.

The protocol model holds two agents, three banks with one way in the colliding
set, the walker with a one-entry insert queue, the BI queue with the fabric,
the epoch and the rejoin, and a core reset before the rebuild across which
the fabric keeps its BIs. It checks that no agent holds a line that the
filter's merged view lacks, that no entry is lost when the epoch closes, that
responses keep request order and that nothing deadlocks. The rejoin's
two-phase start, the epoch close order, the poison copy, the count kept
across a core reset and the completion of a survivor's copy without a BI are
constants of the model, so that setting one false shows its failing case. The
rejoin's wait for the survivors' victims and the fence that a copy waits for
were settled in this model (see `Rejoin`_).

The pipeline model holds R1 to R4 of one bank cycle by cycle, with the write
buffer and its forwarding, a two-entry victim table with its reservation, the
secondary port with two answering banks, the epoch close, and the slot order
with the walker's count. It holds only the stalls and bypasses described on
this page. The worst cases of the slot rules in `Bank pipeline`_ are its
findings, and so are the rule that a lookup goes on behind an insert to its
set, the rule that the turn spares a lookup that waited or is late, the rule
that a late lookup goes ahead of a write-back, and the rule that an export
waits for a full buffer's write-back. Without the first or last a LOOKUP
that waits for no other request can wait two cycles, and without the second
or third a late secondary lookup can wait one. The rules that only a lookup
that lost a slot while eligible is marked, that each walker command spares
at most two lookups and that a late lookup passes a write-back once in a row
are findings too. Without the second, late lookups in every cycle hold the
walker back for good, and without the third they hold the write-back. The
model holds no secondary-lookup credits, so it shows the first rule only
through its own check of the ``late`` bit, and not the wait for a credit
that the rule is about.

Neither model holds the ECC datapath, BIST, the timing of the power
sequencer or a fourth bank. Counterexamples of the protocol become tests in
``tests/cases/``, and the slot rules' cases are timed by the walker's turn,
busy survivor and walker loss parts of ``+test=dual``. Their results are in the run records in
``runs/``.

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reference model of the filter (operations, home functions, rebuild and
rejoin, victims and errors) comes before the RTL. The self-checking testbench
``hsf_top_tb`` drives the top level in Verilator and checks every response and
register read against it. It has a watchdog and prints ``BENCH PASS`` as its
last line. You select a run with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``ops``
     - every operation on hit and miss, allocation, victims
   * - ``rebuild_idle``
     - rebuild of a full bank into full survivors with no other traffic
   * - ``rebuild_loaded``
     - the same with LOOKUPs at half of each survivor's rate
   * - ``dual``
     - a dual lookup from every bank to every other
   * - ``rejoin``
     - power-up, the two-phase rejoin start, the poison copy and the sweep
   * - ``ecc``
     - single and double errors by injection, scrubs, poison marks
   * - ``bist``
     - March C- on all 18 macros, with and without the inverted compare
   * - ``resets``
     - each reset alone and together, in mid-traffic, at its minimum length
       from a random start, and an access in the first cycle after each
   * - ``workload``
     - sustained lookups, changing requests and a mix, with accepted lookups
       and updates a cycle and the activity for power
   * - ``review``
     - the directed cases of the design review that no other run covers
   * - ``collide``
     - requests that meet on one address or resource, as listed in
       *Hornbeam-SF interface*

The runs print ``FIGURE lookup_latency_cycles``,
``FIGURE dual_lookup_latency_cycles``, ``FIGURE rebuild_idle_cycles`` and
``FIGURE rebuild_loaded_cycles``, whose maxima the sign-off goals check. Once
the testbench passes, mutants run in CI, and a surviving mutant gets a better
test. *Hornbeam-SF design review* names the run that covers each finding.

Other checks
~~~~~~~~~~~~

The ``signoff`` command checks both levels. The bank level is checked with the
testbench of the top where the bank stands, and its power comes from
``u_bank1`` in the peak workload. Short scripts of the project cover what the command
does not measure:

- a scan shift simulation through every chain, which also checks that
  ``pwr_req`` stays low,
- a short four-state simulation in Icarus in which no control output is
  unknown after reset,
- a four-state simulation of the final netlist in which one bank rebuilds,
  is isolated and goes unknown while the other three keep answering with no
  unknown past the clamps, and then powers back up empty,
- flat timing across the hierarchy,
- the floorplan check, which holds the placed design to the utilisation,
  keep-outs, pin sides, macro orientation, chains and routing layers, and
  compares the die with the row of regions and the bumps with the sites.

What has been run, and with what result, is in the run records in ``runs/``.
