Hornbeam-SF interface
=====================

Hornbeam-SF records which of 16 coherent agents hold each line homed in the
L2, and moves a gated slice's lines to the surviving banks. This page gives
what you see at every port and register of ``hsf_top``, and at the ports of the
hardened bank ``hsf_bank``, in enough detail to verify the block from it. Each
number that a test needs is stated here once.

All times are in cycles of ``clk`` (0.888 ns) unless a port is on ``clk_reg``.
A signal is sampled on the rising edge of its clock. A transfer on a
valid/ready pair takes place on an edge where both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``clk_reg``
     - in
     - 1
     - register clock, ``clk`` divided by two by the SoC's clock controller;
       its rising edges coincide with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to the block
   * - ``reg_rst_n``
     - in
     - 1
     - register-domain reset, active low, asynchronous to the block
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, asynchronous to both functional clocks
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` at the root of both clock trees
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - chains 0 to 15 run through the banks (four a bank, bank b holds chains
       4b to 4b+3), chains 16 to 19 through the top; ``scan_out`` is valid
       only while ``test_mode`` is high and must not be sampled in
       functional operation
   * - ``slcN_req_*``, ``slcN_rsp_*``
     - 
     - 
     - slice port N, N = 0 to 3, served by bank N (see below)
   * - ``fab_bi_valid``
     - out
     - 1
     - a back-invalidation is issued in this cycle
   * - ``fab_bi_addr``
     - out
     - 38
     - line address of the back-invalidation
   * - ``fab_bi_presence``
     - out
     - 16
     - agents that may hold the line
   * - ``fab_bi_done``
     - in
     - 1
     - one pulse for each completed back-invalidation, in issue order
   * - ``axi_*``
     - 
     - 
     - AXI4-Lite slave on ``clk_reg``, 12-bit address, 32-bit data, and the
       interrupt ``axi_irq``
   * - ``pwr_req``
     - out
     - 4
     - bit g high asks the package regulator to switch rail ``VDD_Bg`` off
   * - ``pwr_ack``
     - in
     - 4
     - bit g high reports that rail ``VDD_Bg`` is off; synchronous to ``clk``

Slice port
----------

Each slice port carries one request stream with valid/ready and returns one
response for every request, in request order, with no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - Signal
     - Dir.
     - Width
     - Meaning
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - handshake
   * - ``req_addr``
     - in
     - 38
     - line address; set index ``addr[7:0]``, tag ``addr[37:8]``
   * - ``req_agent``
     - in
     - 4
     - requesting agent
   * - ``req_op``
     - in
     - 2
     - 0 LOOKUP, 1 ADD, 2 OWN, 3 REMOVE
   * - ``rsp_valid``
     - out
     - 1
     - response, one cycle for each request
   * - ``rsp_hit``
     - out
     - 1
     - the line was recorded before the update
   * - ``rsp_presence``
     - out
     - 16
     - agents recorded before the update
   * - ``rsp_state``
     - out
     - 2
     - 0 invalid, 1 shared, 2 unique, before the update
   * - ``rsp_error``
     - out
     - 1
     - the set holds an uncorrectable entry or a poison mark that applies

The response describes the line as it stood before the request's own update.
A miss returns hit 0, presence 0, state invalid and error 0.

Latency is counted from the edge on which the request is accepted to the edge
on which ``rsp_valid`` is sampled high. Without contention it is 5 cycles. A
request waits one cycle when the slot just before its own went to an ADD, OWN
or REMOVE to its set (or to an insert or sweep of the walker), whether or not
that request turns out to change its entry, because the wait is decided before
the set is read. The waits add up along a chain, so OWN, ADD and LOOKUP to one
set on consecutive edges are answered in 5, 6 and 7 cycles: the ADD is held,
and the LOOKUP's slot follows the ADD's. A request whose line is migrating (see
`Rebuild and rejoin`_) is answered in 9. The port can accept a request on
every cycle. ``req_ready`` falls when the bank's response queue (16 entries)
or its pipeline cannot take one more, and it is low while the bank is in
reset, clearing, running BIST or switched off. At most 19 requests can be
outstanding on one port: 16 in the response queue, 2 waiting in front of it
and 1 in the response register.

During a rebuild or rejoin walk the walker's commands share the bank's cycles
but are not contention. A LOOKUP that waits for no other request, also one
accepted on the edge right after another request, waits at most one cycle
more, for the walker's own cycle or for a write that the bank's write buffer
could put off no longer. It is then answered in at most 6 cycles, or at most
10 when its line is migrating. A LOOKUP waits for another request when that
request is ahead of it at the port or in a full response queue, or is an
ADD, OWN or REMOVE to its set on the edge before. The walker takes a cycle of
its own once other requests have gone ahead of one of its commands three
times while the command could go. It gives that cycle up to at most two
lookups that have already waited, so that LOOKUPs at any rate slow a walk
but never stop it. A LOOKUP behind two such lookups, or behind one that
went ahead of a pending write-back, can wait one cycle more. A LOOKUP never waits behind the walker's
write to its set, and a dual lookup waits one such cycle in only one of its
two banks. An ADD, OWN or REMOVE whose cycle the
walker takes is answered one cycle later. A changing request during a walk
can also wait for a write-buffer entry that the walker's inserts hold, and
an allocating one for a victim-table entry.

Operations
~~~~~~~~~~

A bank holds 256 sets of 8 ways. An entry holds the tag, a 16-bit presence
vector and a state.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Operation
     - On a hit
     - On a miss
   * - LOOKUP
     - no change
     - no change
   * - ADD
     - sets the agent's bit, state shared
     - allocates with the agent's bit alone, state shared
   * - OWN
     - leaves only the agent's bit, state unique
     - allocates with the agent's bit alone, state unique
   * - REMOVE
     - clears the agent's bit; the entry becomes invalid when no bit is left,
       otherwise its state is unchanged
     - no change

Allocation takes the lowest-numbered invalid way. When every way is valid, the
victim is the first way, counting upward from the bank's rotating pointer and
wrapping from 7 to 0, that does not hold an uncorrectable entry; the pointer
then moves to the way after the victim. The pointer is 0 after reset and is
shared by all sets of the bank. When all eight ways are uncorrectable, nothing
is allocated and the response carries ``rsp_error``.

A victim goes to the bank's 32-entry victim table and to the back-invalidation
queue. Until the fabric completes its back-invalidation, every request and
every secondary lookup that reaches the bank for that line sees it: the table
entry adds hit 1 and its presence to the result, with state shared when the
set itself misses. A request that must allocate waits in the bank while no
victim-table entry is free, so ``req_ready`` can stay low while the fabric is
slow.

Throughput
~~~~~~~~~~

A bank serves one lookup (a read of all 8 ways) or one update (a write of one
128-bit word) every cycle, which is the single-port macros' own rate. A
request that changes its entry costs one lookup and one update, because two
entries share a word and the macros have no write mask. A request that
changes nothing costs one lookup only. So a stream of LOOKUPs is served at one
request a cycle and a stream of changing requests to different sets at one
request every two cycles. This is how the requirement that a bank "serves one
lookup or update per cycle" is to be read.

Home function
-------------

The home bank of a line with all four banks on is H4, the XOR of the fifteen
2-bit fields of ``addr[37:8]``::

   H4 = addr[9:8] ^ addr[11:10] ^ ... ^ addr[37:36]

With bank g gated, a line whose H4 is g is homed at survivor number
H3 = ``addr mod 3``, where survivors 0, 1 and 2 are the three other banks in
increasing order. Other lines keep their home. The L2 sends each request to
the slice that homes its line. The filter does not check this, and a bank
records whatever its slice sends.

Errors
------

Each entry is stored with a (55,48) SEC-DED code. Ways 2j and 2j+1 share word
j of macro j, in bits 54:0 and 109:55. Bits 127:110 are written as zero and
are not read. An all-zero word decodes as two invalid entries.

Every read of a set (for a request, a secondary lookup or an export) corrects
single-bit errors. A set read that corrects at least one entry adds one to the
bank's corrected-error count and writes the corrected word back when a
write-buffer entry is free; otherwise the write-back is dropped and a later
read corrects the word again. Under load the count can therefore exceed the
number of faults. A read of the set that comes before the corrected word is in
the write buffer (the read right behind the correcting one) counts the same
fault again.

An uncorrectable entry (two bit errors) is counted once for each set read that
finds it, and raises the interrupt. While it is in the set, every request and
secondary lookup to that set returns hit 1, presence all ones, state shared
and ``rsp_error`` 1, whatever its tag, and the request's own update still
acts on the other ways. The entry is never allocated over, chosen as a
victim, read as invalid or rewritten: a write of its word keeps its stored 55
bits. It stays until the bank is cleared, or until an injected fault in its
half of the word changes it (see `Error injection`_).

When the walker exports an uncorrectable entry, its address is unknown. The set
index is then marked as poisoned for class g, the departing bank, in every bank
that will serve the lines whose H4 is g (the survivors in a rebuild, bank g in
a rejoin). In a rebuild, each mark that bank g holds for class g is exported as
a poison beat and marks its set in the three survivors in the same way. Each
bank keeps one mark for every set and class, so a set can hold marks of several
classes, and a new mark leaves the others as they are. A request or secondary
lookup whose set holds a mark of the class equal to the line's H4 returns hit
1, presence all ones, state shared and ``rsp_error`` 1. Marks are kept until
software clears them through ``POISON[b]``, which clears every class of bank b.
A rejoin also copies the survivors' marks of class g into bank g, so that no
held line reads as a clean miss after the rejoin.

Error injection
~~~~~~~~~~~~~~~

``ECC_INJECT`` arms a fault for one bank. The next update word written by that
bank (a request's write, an insert, a sweep or a corrected write-back, never
the clear after reset or a BIST write) is stored with bit ``bit0`` inverted,
and with bit ``bit1`` inverted too when ``double`` is set. The bit numbers
count in the 128-bit word, so bits 0 to 54 hit the entry of way 2j and bits
55 to 109 the entry of way 2j+1. The arm bit clears itself once the fault is
written. A fault aimed at the half of a word that holds an uncorrectable entry
is applied to the kept 55 bits, and that entry, now with a third bit error,
may then read as correctable or as clean.

Victims and back-invalidation
-----------------------------

The fabric port issues at most one back-invalidation a cycle and keeps at most
16 outstanding. The fabric answers each one with a pulse of ``fab_bi_done``,
in issue order. The fabric must complete a back-invalidation without waiting
for any request to the filter. A ``fab_bi_done`` pulse with nothing
outstanding is a protocol error of the fabric, and the block ignores it.

The top remembers the origin of every issued back-invalidation (bank and
victim-table entry) and returns the completion to that bank, which then frees
the entry. Victims wait in the back-invalidation queue, a 128-entry SRAM that
never overflows because the four victim tables hold 128 entries in all. The
SRAM is single-port, so it supplies at most one back-invalidation every two
cycles. In any cycle in which the SRAM supplies none and a credit is free, a
new victim goes straight to the fabric, so the port reaches one
back-invalidation a cycle while victims keep arriving. Back-invalidations are
therefore not issued in the order in which they were evicted.

The fabric may keep what it holds across a core reset and complete it at any
time afterwards. A core reset alone forgets the origins but keeps the count
of back-invalidations at the fabric, and completions during the reset are
counted too. Each completion of a back-invalidation issued before the reset
is discarded, so it frees no victim-table entry, and until it arrives the
back-invalidation counts against the 16. Only a reset of both ``rst_n`` and
``reg_rst_n`` clears the count (see `Resets`_).

Rebuild and rejoin
------------------

Software switches a slice off in three steps, each a write of ``COMMAND``.

1. Software quiesces slice g, then writes REBUILD for bank g. The top sends the
   map (bank g gated, epoch open) to every bank and gives the write response
   once every bank holds it. Software then rehomes the L2's lines.
2. The walker reads bank g one set at a time, in increasing set order. Each
   valid entry goes to its
   survivor H3 as an insert, which merges its presence into a hit entry or
   allocates. Bank g stays readable until the epoch closes.
3. The epoch closes, and bank g is isolated, reset and switched off without
   further software action (see `Power sequencing`_).

While the rebuild epoch is open, a survivor that receives a request whose H4 is
g also looks the line up in bank g (a secondary lookup) and merges both results
into its response. The response then has hit and error as the OR of both,
presence as the OR of both, and the state of the hitting entry (shared when
both hit with different states). The request's own update acts on the survivor
alone. A line that is exported but not yet inserted is still found in bank g,
so the filter may report a sharer that has since left, and never misses one.

The epoch closes in two steps. First the walker has received every exported
set, the insert queue and the banks' command FIFOs are empty, every insert is
acknowledged, and bank g has no back-invalidation
outstanding. Bank g makes no new victims once slice g is quiesced, so this
wait ends. Its victims must be completed while the epoch is open, because
only a secondary lookup reaches bank g's victim table. The top then drops the
epoch bit, so that no new secondary lookup starts, waits until every bank
holds the new map, and waits until no secondary lookup is outstanding. The close then sets ``REBUILD_CYCLES``
to the number of cycles from the acceptance of the REBUILD write and raises
the rebuild-done interrupt.

A gated bank comes back in four steps.

1. POWER_ON for bank g: the rail is switched on and the bank comes back empty,
   still outside the homing (see `Power sequencing`_).
2. REJOIN for bank g: the top sends the map (all banks homed by H4, rejoin
   epoch open) and gives the write response once every bank holds it.
   Software then rehomes the lines whose H4 is g to slice g, and waits until
   the survivors have answered every earlier request.
3. REJOIN_WALK: the walker reads each survivor in turn, in increasing bank
   order and each in increasing set order, and copies every entry whose H4 is
   g into bank g. While the epoch is open, bank g sends a secondary lookup for
   each request to the survivor that homed its line (H3) and merges the
   result. The survivors answer their own requests alone, with no secondary
   lookup. The walk must not start
   before step 2 is complete, because a survivor's entry that is updated
   after it was copied would not reach bank g.
4. The epoch closes under the same conditions as for a rebuild, except that
   the first step waits for the survivors' victims instead of bank g's: no
   survivor may still hold an outstanding back-invalidation of a line whose
   H4 is g, or such a victim not yet offered to the back-invalidation queue,
   because after the close no lookup of such a line reaches a survivor's
   victim table. The walker then sweeps the survivors, removing every entry
   whose H4 is g, and raises the rejoin-done interrupt.

   A survivor's victim whose H4 is g and whose set the walk had copied into
   bank g before the eviction is completed without a back-invalidation,
   because bank g holds the line with the same presence. The block tells so
   from the survivor's victim port: the victim must be offered after a moment
   in which that port offered nothing on two edges in a row, and that moment
   must come after the set's export. Any other victim whose H4 is g (one that
   left its set before the set was copied, or one offered before such a
   moment) is back-invalidated, and the close waits for it. From the close to
   the rejoin-done interrupt every such victim is completed without a
   back-invalidation. Once the walk has exported all sets of a survivor, that
   survivor's ``req_ready`` is held low until its victim port has offered
   nothing on two edges in a row, which takes a few cycles more than the
   victims already evicted need to leave.

The rebuild of a full bank (2,048 valid entries) takes less than 2,500 cycles
with no other traffic and less than 4,000 with LOOKUPs at half of each
survivor's rate, with the fabric completing each back-invalidation 16 cycles
after issue. These hold with the survivors full, when every insert evicts a
victim.

They hold only when H3 spreads the bank's lines about evenly over the
survivors. A survivor takes at most one insert every two cycles, so a bank whose
lines all fall in one class modulo 3, which sends all 2,048 to one survivor,
takes about 4,140 cycles with no other traffic and about 6,200 with LOOKUPs at
half of that survivor's rate.

Power sequencing
----------------

Each bank has a sequencer in the top. Its state is readable in ``SEQ_STATE``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - State
     - What happens
   * - 0
     - ON
     - bank powered and serving
   * - 1
     - MIGRATE
     - rebuild walk in progress, then the wait for bank g's
       back-invalidations
   * - 2
     - DRAIN
     - epoch bit dropped, waiting until every bank holds the map, no
       secondary lookup is outstanding and bank g is idle (``ctl_idle``)
   * - 3
     - ISOLATE
     - clamps on; the bank's inputs are driven low (1 cycle)
   * - 4
     - RESET
     - bank reset asserted (16 cycles)
   * - 5
     - OFF_REQ
     - ``pwr_req[g]`` high, waiting for ``pwr_ack[g]`` high (registered, so
       one cycle after it rises)
   * - 6
     - OFF
     - rail off, clamps on, reset held
   * - 7
     - ON_REQ
     - ``pwr_req[g]`` low, waiting for ``pwr_ack[g]`` low (registered, so
       one cycle after it falls)
   * - 8
     - PRESET
     - rail on, bank reset held (16 cycles)
   * - 9
     - INIT
     - reset released; clamps released 4 cycles later; waiting for the
       bank's clear (256 cycles)

Every bank output enters the top through a clamp, which holds it low while the
bank is isolated. Valids, readies and credits from an isolated bank are
therefore low, and its slice port shows ``req_ready`` and ``rsp_valid`` low.
In test mode the clamps are transparent, ``pwr_req`` is held low and the
inputs are not forced, so that shifting the sequencers' flops cannot switch
a rail. Test mode must be entered only with every bank on.

At most one bank is gated at a time.

Resets
------

Every flop has a synchronous reset or none. Each asynchronous reset input
passes a two-stage synchroniser in its own clock domain.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 cycles of ``clk``
     - resets the core domain: walker, queues, crossbar, sequencers, counters
       and every bank. Each bank then clears its 256 sets (256 cycles) with
       ``req_ready`` low. ``pwr_req`` keeps its value. A sequencer whose
       ``pwr_req`` and ``pwr_ack`` are both high goes to OFF and keeps its
       clamps on until a POWER_ON, and one whose ``pwr_req`` and ``pwr_ack``
       are both low goes through PRESET and INIT. A sequencer whose handshake
       is under way returns to OFF_REQ or ON_REQ and finishes it. The count
       of back-invalidations at the fabric is kept. Requests accepted before
       the reset get no response. The register domain keeps running; COMMAND
       writes get SLVERR until the core domain is out of reset and every
       sequencer has reached ON or OFF, so every powered bank has finished
       its clear.
   * - ``reg_rst_n``
     - 4 cycles of ``clk_reg``
     - resets the AXI4-Lite slave and the registers on ``clk_reg``
       (``IRQ_STATUS``, ``IRQ_ENABLE``, ``ECC_INJECT``). The AXI ready and
       valid outputs are low during the reset, and a transfer in progress is
       dropped without a response. The core domain keeps running, and a
       command already passed to it completes.
   * - bank reset
     - 16 cycles of ``clk``
     - comes from the bank's sequencer (RESET, OFF, PRESET) and clears that
       bank alone; the top's credits and counts for that bank are cleared
       with it
   * - ``rst_n`` and ``reg_rst_n`` together
     - 8 cycles of ``clk`` with both pins low
     - does what each does alone. In addition the count of
       back-invalidations at the fabric is cleared, and ``pwr_req`` follows
       ``pwr_ack``, so every sequencer goes to OFF or through PRESET and
       INIT. This is the reset for power-up.

The minimum lengths cover the two synchroniser stages, the registered
distribution of the core reset to the banks and the bank's own input register,
and the phase of ``clk_reg``. No port accepts a transfer while the logic
behind it is in reset. A request offered in the first cycle after a reset
ends waits, because ``req_ready`` stays low until the clear is done.

The count of back-invalidations at the fabric and ``pwr_req`` follow state
outside the block, which a core reset does not reach, so only a reset of
both sets them. A reset of ``reg_rst_n`` alone never changes them. What a
reset of both asks of the fabric and the regulator is given in the *Resets*
section of *Hornbeam-SF integration*.

Control rules
~~~~~~~~~~~~~

A synchronised reset takes effect on the third rising edge of its clock after
the port falls, and ends on the third after it rises. In test mode the
``rst_n`` and ``reg_rst_n`` ports drive the resets directly, bypassing the
synchronisers and the sequencers. A bank's clock is stopped in OFF_REQ, OFF
and ON_REQ, and always runs in test mode. While a bank's clamps are on, every
input of the bank but its reset and identity is driven low, including the
first 4 cycles of INIT. After a core reset, a bank whose rail is off is
entered in the map as the gated bank, so POWER_ON and REJOIN still work, and
no power interrupt is raised. A switch-off that the core reset finds in
OFF_REQ is entered in the map in the same way once it reaches OFF, and it
raises the bank-switched-off interrupt. A power-up found in ON_REQ raises
the bank-back-on interrupt once it reaches ON, and the bank is then in the
map like the others. Each phase condition of a rebuild or rejoin must
hold on 4 consecutive edges before the phase ends, and the rebuild's drain
also waits for bank g's ``ctl_idle``. The rejoin's close drops the rejoin bit
with the epoch bit.

Registers
---------

The registers are reached through the AXI4-Lite slave on ``clk_reg``. Byte
strobes are ignored: every write is a whole word. Reads of an unmapped address
return zero with DECERR, and writes to one are ignored with DECERR. Write and
read channels are served independently, one transfer at a time each.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48534631
   * - 0x004
     - ``CONFIG``
     - RO
     - [3:0] ways, [7:4] macros per bank, [11:8] banks
   * - 0x008
     - ``STATUS``
     - RO
     - [3:0] bank in ON, [7:4] bank in OFF, [8] rebuild in progress (from
       the acceptance of REBUILD to the close), [9] epoch open, [11:10] gated
       bank (valid only while [12] is set), [12] a bank is gated in the map
       (from the REBUILD's map to the REJOIN's map, and after a core reset
       with a rail off), [13] rejoin in progress (from the acceptance of
       REJOIN to the end of the sweep), [14] BIST in progress, [15] core
       domain in reset or clearing
   * - 0x010
     - ``COMMAND``
     - WO
     - [3:0] code, [5:4] bank, [8] BIST compare inverted. Codes: 1 REBUILD,
       2 POWER_ON, 3 REJOIN, 4 REJOIN_WALK, 5 BIST_START
   * - 0x014
     - ``REBUILD_CYCLES``
     - RO
     - cycles of ``clk`` of the last rebuild or rejoin walk, from the
       command's acceptance to the epoch's close
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - [0] rebuild done, [1] rejoin done, [2] uncorrectable error, [3] BIST
       done, [4] bank switched off, [5] bank back on
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - same bits; ``axi_irq`` is high while any enabled bit is set
   * - 0x020
     - ``BIST_RESULT``
     - RO
     - [15:0] fail bit of macro j of bank b at bit 4b+j, [16] insert queue,
       [17] back-invalidation queue, [31] a result is present
   * - 0x024
     - ``ECC_INJECT``
     - RW
     - [6:0] bit0, [14:8] bit1, [16] double, [21:20] bank, [24] armed
   * - 0x030 + 4b
     - ``ERR_CORRECTED[b]``
     - RO, write clears
     - corrected-error count of bank b, 16 bits, saturating
   * - 0x040 + 4b
     - ``ERR_UNCORRECTABLE[b]``
     - RO, write clears
     - uncorrectable-error count of bank b, 16 bits, saturating
   * - 0x050 + 4b
     - ``POISON[b]``
     - RO, write clears
     - number of POISON commands applied to bank b since its last clear, one
       for each exported set with an uncorrectable entry or a mark, also where
       the set is already marked (a rejoin in which three survivors export a
       mark for one set adds 3); 16 bits, saturating; a write also clears
       bank b's marks
   * - 0x060
     - ``SEQ_STATE``
     - RO
     - [4b+3:4b] sequencer state of bank b

A ``COMMAND`` write is checked against the state when it reaches the core
domain. It is refused with SLVERR, and has no effect, when its conditions do
not hold:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Command
     - Accepted when
     - Write response
   * - REBUILD
     - all four banks ON, no rebuild, rejoin or BIST in progress
     - once every bank holds the new map
   * - POWER_ON
     - bank g in OFF
     - at once; the bank-back-on interrupt follows
   * - REJOIN
     - bank g ON and gated in the map, no walk in progress
     - once every bank holds the new map
   * - REJOIN_WALK
     - a REJOIN is held and its walk has not started
     - at once
   * - BIST_START
     - all four banks ON, no rebuild, rejoin or BIST in progress
     - at once; the BIST-done interrupt follows

So a register write during a rebuild or rejoin is answered as usual, except
for a command, which is refused. REBUILD is also refused while a bank is gated
in the map, and REJOIN during BIST or while a REJOIN is held. REJOIN_WALK
ignores its bank field, and codes 0 and 6 to 15 get SLVERR. A write pending
when ``rst_n`` arrives gets SLVERR. Reads of ``COMMAND`` return zero, writes
to read-only registers are ignored with OKAY, and address bits [1:0] are
ignored. An event in the cycle of its counter's clear, or of its interrupt's
write-one-to-clear, is kept. ``POISON[b]`` is also cleared by bank b's reset;
the error counters are not. ``REBUILD_CYCLES`` is 32 bits wide and saturates.
``BIST_RESULT`` is cleared only by ``rst_n``, and each BIST run's result
replaces the last (a normal run after an inverted one reads 0x80000000). ``REBUILD_CYCLES`` and the counters are
kept in the core domain and cleared by ``rst_n``; ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``ECC_INJECT`` are cleared by ``reg_rst_n``.

Memory BIST
-----------

BIST_START holds every slice port not ready, waits until every bank is idle
and every back-invalidation issued since the last core reset has completed,
and then runs March C- on all 18 macros at once: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0), with an all-zero background and its inverse.
The top's two macros take part for addresses 0 to 127 only. Each macro's
wrapper compares its own read data and keeps a sticky fail bit. With the
compare inverted (``COMMAND[8]``), every read mismatches, so every fail bit
must be set. BIST destroys the contents, so every bank clears itself
afterwards, and only then are the results and the interrupt given.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - a slice request and an insert on one set
     - both are served, in slot order (the slice port ranks above inserts,
       which go first once other reads have taken three slots from them).
       Their order is free. The slice
       response reflects the set before or after the insert, and both
       updates take effect
   * - a dual lookup and the insert of the same line
     - the secondary lookup finds the line in bank g, which keeps its entries
       until the epoch closes, so the merged response holds the line's
       presence whether or not the insert has been done
   * - two inserts to one set
     - served in the order the walker sent them; the second sees the first's
       write. Two inserts of one line merge their presence
   * - a lookup and a victim in the victim table
     - a victim is visible in the victim table from the cycle its eviction
       is written until its completion arrives; a lookup sees the line either
       in its set or in the table, never in neither
   * - an update to a poisoned set
     - the update acts on the set's valid entries as usual, and the response
       is hit 1, presence all ones, state shared with ``rsp_error``
   * - a transfer in the cycle a reset starts or ends
     - a request accepted before the reset takes effect inside the bank is
       dropped without a response. During the reset and the clear after it
       ``req_ready`` is low, so nothing is accepted in the first cycle after
       the reset ends. On the AXI port, ready outputs are low during
       ``reg_rst_n`` and rise on the third ``clk_reg`` edge after it, once the
       synchroniser has passed the release
   * - a register write during a rebuild
     - every register but ``COMMAND`` behaves as usual. A ``COMMAND`` write
       is refused with SLVERR
   * - a secondary lookup and a request on the same line in bank g
     - served in slot order (secondary lookups rank above the slice port);
       the secondary lookup sees bank g's entry before or after the request
   * - two victims in one cycle from different banks
     - both enter the back-invalidation queue; the order between banks is
       free

Bank partition ports
--------------------

These are the ports of ``hsf_bank``, for integration. The prefix ``slc_`` is
the slice port above, ``xb_`` the crossbar, ``ctl_`` the map and status,
``bist_`` the BIST bus. The bank's identity ``ctl_bank_id`` is tied in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Ports
     - Dir.
     - Meaning
   * - ``ctl_map_off``, ``ctl_map_bank``, ``ctl_map_epoch``,
       ``ctl_map_rejoin``
     - in
     - the map: a bank is gated, which one, epoch open, rejoin direction
   * - ``ctl_map_seen``
     - out
     - the map that the bank holds, in the same order; the top registers
       it before comparing it with the map, so it learns that a bank holds
       a new map one cycle after the bank shows it
   * - ``ctl_ready``
     - out
     - out of reset and clear done
   * - ``ctl_idle``
     - out
     - no request, command, write or victim held in the bank
   * - ``ctl_err_corrected``, ``ctl_err_uncorrectable``
     - out
     - one pulse for each counted error
   * - ``ctl_insert_ack``
     - out
     - one pulse for each insert or sweep completed; a poison command is
       applied when it leaves the command FIFO, so its returned credit
       stands for its completion
   * - ``ctl_poison_clear``
     - in
     - clears the bank's poison marks
   * - ``ctl_inject_*``
     - in, out
     - arms an ECC fault for the next update write; ``ctl_inject_done``
       pulses when it is written
   * - ``xb_slk_*``
     - out
     - secondary lookup from this bank: address, destination bank, the
       response-queue index and ``late`` (the request lost a slot at R1
       here while it could go, and not only waited for a credit, an entry or
       its set); one credit returned by the top for each lookup it takes
   * - ``xb_sli_*``
     - in
     - secondary lookup to be served here, with its source bank, index and
       ``late``; a 4-entry FIFO, one credit returned for each lookup popped
   * - ``xb_sro_*``
     - out
     - secondary result, registered at the boundary, with one valid for each
       destination bank
   * - ``xb_sri_*``
     - in
     - the other banks' secondary results, indexed by source bank,
       merged by response-queue index
   * - ``xb_cmd_*``
     - in
     - walker command (0 INSERT, 1 EXPORT, 2 SWEEP, 3 POISON) with address,
       presence, state and the class bank; a 4-entry FIFO with credits
   * - ``xb_exp_*``
     - out
     - exported beats: an entry, an uncorrectable entry (``error``, set
       index only) or a poison mark (``poison``, set index only);
       ``done`` marks the end of one EXPORT, with or without a beat
   * - ``xb_bi_*``
     - out
     - a victim for the back-invalidation queue, valid/ready, with its
       victim-table entry
   * - ``xb_bid_*``
     - in
     - completion for a victim-table entry
   * - ``bist_*``
     - in, out
     - BIST bus and one sticky fail bit for each macro

Bank details
~~~~~~~~~~~~

``ctl_map_seen`` is ``{off, bank[1:0], epoch, rejoin}`` with ``off`` in bit 4.
Export beats carry the set index in ``addr[7:0]`` and zeros above it when
they are error or poison beats, and ``done`` alone comes with
``xb_exp_valid`` low. ``xb_bi_ready`` is registered, so a bank offers a victim
at most every second cycle, in victim-table order. Error pulses count set
reads of every kind (requests, secondary lookups, inserts, exports and
sweeps), one for each read that corrects or finds an uncorrectable entry. A
corrected write-back rewrites at most the lowest-numbered corrected word of a
read, and only when the read writes nothing itself. An armed fault goes into
the next word drained from the write buffer to a macro, and
``ctl_inject_done`` pulses in the cycle after that write. The rotating victim
pointer returns to 0 at every clear, after BIST too. Poison marks survive
BIST and are cleared by the bank's reset and by ``ctl_poison_clear``.
``req_ready`` first rises 258 cycles after the bank's reset is released.
Secondary results from one bank arrive in the order in which that bank
received the lookups.

Walker commands
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Command
     - Effect in the bank
   * - INSERT
     - on a hit, ORs the presence into the entry, whose state stays the same
       when the presence is unchanged and becomes shared otherwise; on a
       miss, allocates with the given presence and state, as a slice request
       would. Counts as a changing request, and is acknowledged at R4
   * - EXPORT
     - reads set ``addr[7:0]`` once and sends a beat for each valid,
       correctable entry whose H4 equals the class, in way order, then an
       error beat for each uncorrectable entry, then a poison beat when the
       set holds a mark of the class. The last beat carries ``done``; a
       set with nothing to send gives ``done`` alone. Nothing is changed
   * - SWEEP
     - invalidates every valid, correctable entry of set ``addr[7:0]`` whose
       H4 equals the class, and is acknowledged at R4. It reads its set once
       for each of the four words, and each read counts the errors that it
       finds (an uncorrectable entry in the set adds 4 to
       ``ERR_UNCORRECTABLE``)
   * - POISON
     - sets the mark of set ``addr[7:0]`` for the class, which poisons the
       lines of that set whose H4 equals the class. The set's marks of other
       classes are kept. It takes no pipeline slot, and the mark is set when
       the command leaves the FIFO
