Hornbeam-SF design review
=========================

The plan was reviewed against the block's targets before any design work, by
working concrete cases through it and recomputing its budgets. Every finding
below was fixed in the plan, and *Hornbeam-SF specification* describes the
design with the fix. Bench runs are named as ``+test=NAME`` of
``hsf_top_tb``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The eight entries of an exported set share one set index, and about
       2.7 of them land in one set of each survivor. With a set-conflict wait
       and no forwarding, each waited about 5 cycles for the previous write,
       and a full-bank rebuild took 3,000 to 3,270 cycles idle (limit 2,500)
       and 3,990 to 4,650 loaded (limit 4,000).
     - high
     - R3 forwards the newest word of its set from the write buffer. Only a
       request one cycle behind a changing request to its set waits, for one
       cycle. The slice port ranks above inserts, which keep one slot in
       four.
     - ``+test=rebuild_idle`` and ``+test=rebuild_loaded`` with all 8 ways of
       the departing bank valid, counting same-set waits
   * - 2
     - ADDs to a new set every cycle. A changing request needs four macro
       reads and one write, and four single-port macros without a write mask
       give four accesses a cycle. No schedule serves one such request a
       cycle.
     - high
     - No change to the design. "One lookup or update per cycle" is read as
       one set read or one word write a cycle, the macros' own rate, and the
       reading is stated in the specification and the interface.
     - ``+test=workload``, with runs of lookups, of changing requests and of
       a mix, printing accepted lookups and updates a cycle and the share of
       slots used
   * - 3
     - ADD of a line in cycle 0 and LOOKUP of it in cycle 1 on an idle bank.
       The LOOKUP waited for the write of the ADD and was answered after 9
       cycles (limit 6).
     - high
     - Forwarding as in 1. The LOOKUP waits one cycle and is answered in 6.
     - ``+test=collide`` (ADD then LOOKUP on one line and on one set), and
       the maximum lookup latency over ``+test=workload``
   * - 4
     - Just before a quiesce, an OWN at bank g evicts V and the fabric is slow
       to complete its BI. The epoch closed and bank g was reset with the BI
       outstanding, so a later snoop to V missed its holder. A late
       completion could also free a newer victim after power-up.
     - high
     - The epoch closes only when bank g has no BI outstanding, counted for
       each origin bank in the top.
     - ``+test=review``, holding the completions of bank g for 5,000 cycles
       and looking V up after the close and again after a power cycle
   * - 5
     - A double-bit error in way 1 of a word, then an ADD that writes way 0.
       R4 re-encoded the bad bits of way 1 with a valid code, and the error
       and a sharer vanished. An uncorrectable entry could also be evicted,
       read as invalid or exported with a wrong address.
     - high
     - The uncorrectable flag is carried to R4, and a write keeps the stored
       bits of that entry. The entry is never allocated over, chosen as a
       victim or read as invalid. Exporting it poisons its set index for the
       moving lines in all survivors. Corrected words are written back.
     - ``+test=ecc``, injecting two errors into way 1, then a partner ADD, an
       eviction attempt and a rebuild, each followed by a LOOKUP that must
       return ``rsp_error``
   * - 6
     - ``clk_reg`` was divided inside the top, so the SoC's AXI master could
       run in the other phase. An input 890 ps after its edge then arrived
       1,778 ps after the reference edge, past the capture edge at 1,776 ps.
     - high
     - ``clk_reg`` is an input from the SoC's clock controller, declared as a
       generated clock of ``clk`` on its port, and the AXI ports are timed
       against it at the boundary.
     - the signoff run (each ``axi_`` port against ``clk_reg`` in all
       functional modes), and ``+test=resets`` with a core reset alone in
       mid-traffic on the AXI port
   * - 7
     - In scan shift the flops of the sequencers carry pattern bits. A
       pattern that decodes to OFF_REQ raised ``pwr_req``, so the regulator
       could switch a bank rail off in mid-pattern. Raising ``test_mode``
       with a bank off released its clamps onto an unpowered bank.
     - high
     - ``pwr_req`` and the bank input forcing are held off while
       ``test_mode`` is high, and test mode is entered only with every bank
       on.
     - the project's scan shift simulation, which checks that ``pwr_req``
       stays low through every chain
   * - 8
     - In a rejoin, the dual lookups of bank g go to three different
       survivors. Two results left their banks in the same cycle and met on
       one unregistered return, or came back out of order and were merged
       into the wrong response. The copies in the survivors also stayed
       valid for ever.
     - high
     - Each bank has its own secondary-result bus to every other bank. A
       secondary lookup carries the requester's response-queue index, and
       the merge goes by that index. After the rejoin epoch closes, the
       walker sweeps the survivors.
     - ``make model`` (the pipeline model with two answering banks), and
       ``+test=rejoin`` with bursts of updates on the migrating sets
   * - 9
     - The victim table holds 31 entries. Two allocating misses pass R1 in
       consecutive cycles and both see a free entry. The second victim
       finds none at R4.
     - high
     - R1 reserves a victim-table entry and a write-buffer entry for each
       ADD, OWN and insert, and R4 releases what it did not use.
     - assertions on both structures in the bank, and ``+test=collide``
       with back-to-back allocating misses while BI completions are held
       back
   * - 10
     - The regions add up to 4 x 154 + 45 + 4 x 8 = 693 um against a 620 um
       die, and the bump map needed 26 sites where 24 fit.
     - medium
     - The outline is derived from the row of regions, about 675 x 135 um
       with banks of about 148 x 110 um, which holds 26 sites.
     - the project's floorplan check, comparing the die with the regions and
       the bumps with the sites
   * - 11
     - The crossbar bus of bank 0 is about 347 wires, but an 8 um south band
       holds about 291 horizontal tracks on M4 and M6 before power and pin
       access.
     - medium
     - The buses of banks 0 and 3 are split between the north and south
       bands, each at most 10 um high and sized at about 25 tracks a micron.
     - the project's floorplan check (band heights), and the routing of the
       signoff run with no overflow in the bands
   * - 12
     - At 1.25 times peak power, macro power alone puts 10 mW on each
       ``VDD_Bn`` bump and 15 mW on each ``VSS`` bump, against about 4 mW a
       bump in a kit design that measured 1.3 to 2.7%. Scaled, each rail
       missed 3%.
     - high
     - ``VDD`` is kept off the M8 and M9 over the banks, each bank region
       has three ``VDD_Bn`` and three ``VSS`` bumps, feed points cover each
       bump's pad, and the bump rows fill the strip's height. The limit is
       split 0.6% in the bank and 1.8% in the top at the peak workload.
     - the ``ir`` check of the signoff run on each rail, with the real bump
       map; the first run fails on every rail at the top (6.3 to 8.8% on the
       banks' rails, 8.8% on ``VSS`` and 17.9% on ``VDD``, against 1.8%),
       and the bank's own drop is 0.38% against 0.6% (``top-signoff-1``,
       ``bank-signoff-1``); every rail passed on ``top-signoff-4`` (1.18% on
       ``VDD``, 1.73% on ``VSS``, 1.25 to 1.44% on ``VDD_B0`` to ``VDD_B3``);
       on ``top-signoff-6``, with 1,680 more cells in the top's section,
       ``VSS`` misses at 1.90% and the other rails pass (1.22%, 1.25 to
       1.44%); with M5 straps at the ends of the top section's rows every
       rail passes on ``top-signoff-9`` (1.38% on ``VSS``, 0.98% on ``VDD``,
       1.25 to 1.44% on the banks' rails), and again on ``top-signoff-11``,
       ``top-signoff-13`` (1.385% on ``VSS``, 0.95% on ``VDD``, 1.25
       to 1.44% on the banks' rails) and ``top-signoff-16`` (1.39% on
       ``VSS``, 0.96% on ``VDD``, 1.25 to 1.44% on the banks' rails); the
       bank's own drop is 0.50% and
       0.57% (``bank-signoff-5``, ``bank-signoff-7``, ``bank-signoff-9``)

Lesser points were taken into the plan as well:

- The BI queue is single-port and supplies at most one BI every two cycles,
  and a bypass serves victims that it cannot supply.
- The register write that starts a rebuild is answered only when every bank
  holds the new map.
- The epoch close counts the entries received and the inserts acknowledged.
- A core reset while a bank is off keeps that bank's clamps on.
- The bank's grid stays on M1 to M6, to keep to the layer rule.
- The path from R1 to the macro pins leaves room for about 50 ps of hold
  buffering.

Cases from a second review
--------------------------

A second review of the plan gave five more cases. Each rule below is part of
the specification, and the status gives the result of its test on the design as it
stands, from the bench runs of ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 27 22 8

   * - No.
     - Failing case
     - Severity
     - Rule
     - Covered by
     - Status
   * - 1
     - In a rejoin the old home is a live survivor. An ADD that reaches it
       after its set was exported updates only the survivor, whose copy is
       then swept. Bank g misses the new sharer.
     - high
     - The rejoin starts in two phases. The walk begins only with a second
       register write, once the lines are rehomed and the survivors have
       answered all earlier requests.
     - ``+test=rejoin`` with an ADD to a migrating line between the two
       writes, and ``make model``
     - passes
   * - 2
     - Snoops to one migrating line every five cycles keep a secondary lookup
       outstanding at all times. The epoch bit was to drop only when that
       count was zero, and the rebuild never ended.
     - high
     - The epoch bit drops once all inserts are acknowledged, the queues
       are empty and the old home's BIs are complete. Outstanding secondary
       lookups are awaited after that.
     - ``+test=review``, with a LOOKUP of one migrating line every five
       cycles through the close, and ``make model``
     - passes
   * - 3
     - With full survivors every insert evicts a victim. Once the BI queue
       holds any, it passes one BI every two cycles, and the rebuild takes
       about 3,900 cycles (limit 2,500).
     - high
     - A new victim goes straight to the fabric in any cycle in which the
       queue macro supplies none. Both rebuild runs use full survivors.
     - ``+test=rebuild_idle`` and ``+test=rebuild_loaded`` with full
       survivors
     - passes
   * - 4
     - An uncorrectable entry in a survivor cannot be copied in a rejoin, and
       bank g returns without the survivors' poison marks. After the close a
       held line in that set reads as a clean miss.
     - high
     - Before the rejoin epoch closes, bank g marks the set of every
       uncorrectable entry exported, and receives the survivors' uncleared
       marks for its lines.
     - ``+test=rejoin`` with an uncorrectable entry and an earlier mark, and
       ``make model``
     - passes
   * - 5
     - Two REMOVE hits, three ADDs and two LOOKUPs to different sets on
       consecutive cycles. Only the ADDs reserved, and the last ADD found
       the write buffer full at R4, where its write was lost.
     - high
     - R1 reserves a write-buffer entry for REMOVE and SWEEP too. A scrub
       takes only a free, unreserved entry and is otherwise dropped.
     - ``+test=collide`` with that sequence, and the write-buffer assertion
     - passes

Cases from the review of the revised outline
--------------------------------------------

The outline was revised at RTL freeze, when the bank's height went from 408
to 478 rows, and the revision was reviewed in the same way. The status gives
the result on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - A strip of exactly 5:1 has a bank of 470 rows and is 741.15 x 148.86 um.
       The floorplan places as many bump rows as the height holds on the
       50 um pitch, which is two, 28 sites. Each bank region then has only
       three bumps of its rail and three of ``VSS``, and no site is left for
       ``VDD`` beside the outer channels.
     - medium
     - The bank is 478 rows, so the strip is 151.02 um high and holds three
       rows, 42 sites. Three rows need at least 475 rows.
     - the project's floorplan check (at least three bump rows, four bumps
       of each bank's rail and four of ``VSS`` over each bank)
     - passes on ``top-outline-1``, fails on the 408-row top of
       ``top-signoff-16``
   * - 2
     - The plan derived 675 x 135 um from 20,000 instances of 0.14 um\ :sup:`2`
       (2,800 um\ :sup:`2` of cells a bank). The synthesised bank has
       5,106 um\ :sup:`2`, so its core at 52% is 20,623 um\ :sup:`2`. At the
       plan's 408 rows the banks were 190.08 x 112.32 um and the strip
       840.51 x 132.12 um, 6.4:1 against about 5:1 (``top-signoff-16``).
     - high
     - The outline is derived from the synthesised area at 478 rows: banks
       of 162.00 x 131.22 um (21,258 um\ :sup:`2`), a strip of
       728.19 x 151.02 um (109,971 um\ :sup:`2`, 4.82:1). The locked goals
       hold the top's die area to 111,600 um\ :sup:`2`, its ratio to 4.5 to
       5.5 and the bank's die area to 21,600 um\ :sup:`2`.
     - the ``goals`` check of the sign-off run on both levels, and the
       project's floorplan check (die against the row of regions, channels,
       bands)
     - passes on the placed top and bank of ``top-outline-1`` (floorplan
       check, and the sign-off run's ``goals``: 109,970 um\ :sup:`2` at
       4.82:1, bank 21,258 um\ :sup:`2`)
   * - 3
     - With 14 columns only the two beside the top section lie off the banks,
       and a map that gives every column over a bank to that bank's rail and
       ``VSS`` leaves ``VDD`` three bumps, all beside the section. The clamps,
       repeaters and clock gate of bank 0 in the outer channel are then fed
       along the bands' M8 from about 170 um away, and the worst of them
       drops 7.7 mV on ``top-outline-1``.
     - medium
     - ``VDD`` takes the north site of the outer bank's column nearest each
       outer channel and the south site of the inner bank's, and the rail
       straps under those pads carry ``VDD`` on M9 to the band. ``VDD`` has
       seven bumps, and the worst drop in that channel is 4.5 mV on
       ``top-outline-1``.
     - the project's floorplan check (a north and a south ``VDD`` bump
       within a pitch of each outer channel), and the ``ir`` check of the
       sign-off run on every rail
     - floorplan check passes on ``top-outline-1``; drop estimated before
       routing on ``top-outline-1`` at 0.97 to 1.53% on the six rails
       (limit 1.8%); ``ir`` check open until the top is routed
   * - 4
     - The bank's constraints give the secondary result the whole period
       (155 ps in the sending bank, 405 ps of wire in the top, 303 ps in the
       receiving bank), with nothing left for the 5% OCV of the wire and the
       banks or for the skew between two banks' clocks (31.9 ps at SS on
       ``top-signoff-16``). Flat timing on ``bank-signoff-9`` and
       ``top-signoff-16`` misses setup by 33.1 ps on bank 0's result into
       bank 3's response register.
     - high
     - The budgets are derived again from the new distances (*Hornbeam-SF
       specification*, Secondary result): about 455 um of route, 32 ps of
       skew and 25 ps of wire derate out of the period leave 806 ps, of
       which the sending bank keeps 140 ps, the receiving bank 263 ps and
       the wire 403 ps. The result pins sit at the north end of each bank's
       crossbar edge with the boundary registers beside them, and the result
       inputs count their earliest arrival at 30 ps, which removes the
       bank's hold buffers there (238 on ``bank-signoff-9``, 97 ps of them
       on the worst flat crossing).
     - ``flat-timing`` on the rebuilt bank and top, with the bank's own
       sign-off on the new port budgets
     - open until the rebuild from a clean checkout reaches flat timing

Cases found at the ports
------------------------

These cases were found at the ports of the laid-out design, and each changed
a rule or a structure of the plan. The status gives the result on the design
as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The fabric completes each back-invalidation 3,000 cycles after issue
       and keeps what it holds across a core reset. A core reset with 16
       outstanding emptied the origin FIFO and its count, so the top issued
       a 17th while the fabric still held 16, and each late completion
       freed the victim-table entry of the newest back-invalidation. A
       LOOKUP of that victim's line then missed its holder.
     - high
     - A count of the back-invalidations at the fabric is kept across a core
       reset and gives the credits. While it exceeds the origin FIFO's
       count, a completion is dropped. Only a reset of both resets clears
       it, because that is the block's only sign of power-up.
     - ``make model`` (``RULE_KEEP_FABRIC_COUNT``), the credit and origin
       assertions of the BI queue, and a bench case of a core reset with a
       fabric slower than the reset and the clear
     - model passes; ``core_reset_bi_credits.txt``,
       ``core_reset_bi_victims.txt`` and ``keep_fabric_count.txt`` fail on
       the RTL before the fix and pass after it
   * - 2
     - A core reset in OFF_REQ, while the regulator may already be switching
       the rail off, made ``pwr_req`` follow ``pwr_ack`` and so withdrew the
       request, and the sequencer went through PRESET and INIT and released
       the clamps onto a rail that could be falling. A core reset in ON_REQ
       raised the request again during the power-up.
     - high
     - A core reset alone keeps ``pwr_req``, and the sequencer resumes from
       ``pwr_req`` and ``pwr_ack``, finishing a handshake under way.
       ``pwr_req`` follows ``pwr_ack`` only in a reset of both.
     - a bench case of a core reset in OFF_REQ and in ON_REQ with a slow
       regulator
     - ``core_reset_off_req.txt`` and ``core_reset_on_req.txt`` fail on the
       RTL before the fix and pass after it
   * - 3
     - A rebuild of bank g with an uncorrectable entry in set S, then its
       rejoin, leaves bank g with a mark of S for lines whose H4 is g. A
       rebuild of bank g2 then sends bank g a POISON of class g2 for another
       set. Each bank kept one class for all of its 256 marks and took the
       class of the latest POISON, so the mark of S moved to class g2, and a
       LOOKUP at slice g of a line still held in S read as a clean miss.
     - high
     - Each bank keeps one mark for every set and class, 1,024 flops. A
       POISON sets the mark of its own class and leaves the others. R2 reads
       the four marks of the set and then takes the one of the line's H4, or
       of the class that an EXPORT asks for, into the R3 register.
     - a bench run of that sequence, with a LOOKUP of the held line before
       and after ``POISON[g]`` is cleared
     - ``poison_class_per_mark.txt`` and ``poison_classes_one_set.txt`` fail
       on the RTL before the fix and pass after it
   * - 4
     - Bank g full, survivors with about one line a set, and one LOOKUP at a
       time at one slice during a rebuild walk and then a rejoin walk. A
       walker command counted every cycle in which it waited, also behind
       its own set or a missing reservation, and then took the slot of a
       lone LOOKUP. A write buffer kept full by inserts also held back every
       read. LOOKUPs took up to 7 cycles (limit 6) and dual lookups up to 12
       (limit 10).
     - medium
     - The walker counts only the slots that its eligible command loses to
       other reads. A LOOKUP or secondary lookup goes ahead of a full write
       buffer once, and the buffer writes in the next slot, while an export
       waits for that write. A lookup is not held behind the walker's
       write to its set, the turn spares a lookup that already lost a slot
       and a secondary lookup whose primary lost one (at most two for each
       walker command, see case 7), and such a late lookup goes ahead of a
       write-back, so a lookup that waits for no other request waits at most
       one cycle, and a dual lookup one cycle in
       its two banks together (*Hornbeam-SF specification*, Bank pipeline).
     - ``make model`` (the pipeline model's check of every LOOKUP that waits
       for no other request, the write-back and the walker's share), and the
       latency figures of the bench with LOOKUPs during both walks, alone and
       one or two cycles behind another
     - ``make model`` passes; ``+test=dual`` failed before the fix (7 and 12
       cycles) and passes after it; ``+test=free_lookup`` (a LOOKUP 1 or 2
       cycles behind another) failed on f6cf18d (7 and 11 cycles) and passes
       on ece08db
   * - 5
     - A full bank whose 2,048 lines all fall in one class modulo 3, so that
       H3 sends every line to one survivor. Each insert takes that survivor
       a set read and a word write, and it offers a victim every second
       cycle, so the rebuild took 4,137 cycles idle (limit 2,500) and 6,185
       with LOOKUPs at half rate (limit 4,000).
     - high
     - None yet. Meeting the limits for every bank needs a survivor that
       inserts several entries of one set with one read and one slot, takes
       several victims a cycle into its victim table and offers a victim
       every cycle (*Hornbeam-SF specification*, Rebuild time). A probe of
       that design met both limits in the bench (2,275 and 2,337 cycles),
       but its bank has 62,586 cells at synthesis against 35,368, more than
       the outline holds, and misses setup by about 450 ps before wires
       (``runs/rebuild_one_class.rst``), so it is not merged. A second probe
       that places a group's members side by side met the limits too, with
       51,989 cells and -470.6 ps (``runs/rebuild_one_class_2.rst``), and a
       third that caches the set being filled and applies one insert a
       cycle to it met them with 49,003 cells and -298.5 ps
       (``runs/rebuild_one_class_3.rst``).
     - ``+test=rebuild_idle`` and ``+test=rebuild_loaded``, one-class parts,
       and the goals on their figures
     - open: both goals missed after three probes
   * - 6
     - A rejoin with every bank full while each survivor's slice keeps
       adding lines of its own. The survivors keep their copies of the
       returning lines until the sweep after the close, so each eviction of
       one makes a back-invalidation of a line that bank g already holds,
       and the close waits for them, about 16,000 cycles after the walk
       write against about 3,150 without such load.
     - medium
     - A survivor's victim of a line that the walk copied before the eviction
       is completed without a back-invalidation once the copy is safe, and
       the close no longer waits for such victims (*Hornbeam-SF
       specification*, Rejoin). The epoch now closes 3,630 to 3,812 cycles after
       the walk write, but the sweep after the close still takes about 5,500
       cycles under this load, and copies offered while a survivor's victim
       port is busy are still back-invalidated.
     - ``+test=rejoin``
     - closed: the epoch closes with the walk. The 49 to 67 copied lines
       that are still back-invalidated (seeds 1 to 3) are those that step 4
       of *Hornbeam-SF interface*, Rebuild and rejoin, names, and no
       requirement is missed. The run prints them against a bound of 0 of
       its own, and ``+strict_copies`` fails on them.
   * - 7
     - Every bank full, bank g rebuilt, and each survivor's slice sending a
       LOOKUP of a line of g every second cycle whenever fewer than two of
       its requests wait. A slice request that waited for a secondary-lookup
       credit was marked as having lost a slot, so nearly every secondary
       lookup reached bank g late. There the walker's turn spared every late
       lookup and let it go ahead of a full buffer's write-back without
       bound, and the rebuild stood still while the LOOKUPs came: 32,175 to
       32,211 cycles (limit 4,000), and still open after 30,000 cycles at
       full rate.
     - high
     - A head is marked only in a cycle in which it could go and lost the
       slot, and keeps the mark until granted. Each walker command spares at
       most two lookups, and a late lookup goes ahead of a write-back once
       in a row. An eligible walker command is then granted within ten
       slots in which it is eligible, however the lookups come
       (*Hornbeam-SF specification*, Bank pipeline).
     - ``make model`` (``RULE_WAIT_WHEN_ELIGIBLE``, ``RULE_SPARE_LIMIT``,
       ``RULE_PASS_DRAIN_ONCE`` and the walker's bound of ten slots), the
       migrating part of ``+test=rebuild_loaded``, the walker loss part
       of ``+test=dual``, and ``pass_drain_once.txt``
     - both parts fail on the RTL of 9a8002f and pass on 9aa0342 (2,865 to
       2,869 cycles at half rate, 2,862 to 2,869 at full rate).
       ``pass_drain_once.txt`` holds the latencies that the once-in-a-row
       rule gives two late lookups in a row at a full survivor. Without the
       rule the second is answered one cycle earlier, so the case checks
       the rule and not a bound at the ports.
