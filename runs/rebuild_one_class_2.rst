Rebuild of a one-class bank, second probe (not merged)
======================================================

A full bank whose 2,048 lines all fall in one class modulo 3 sends every line
to one survivor, which takes each insert with a set read and a word write in
separate slots, so the rebuild takes 4,137 cycles idle and 6,187 loaded
(limits 2,500 and 4,000). The first probe (``runs/rebuild_one_class.rst``)
met the limits with groups of inserts applied one after another at R4, and
missed setup by about 450 ps. This probe places the members of a group side
by side instead. Its RTL is kept as ``runs/probes/group_inserts_2.patch``,
which applies with ``git apply`` at commit 0c4dbff. It is not merged.

Design probed
-------------

The bank gathers up to four inserts of one set from its command FIFO and
reads the set once for them. R3 compares every member's tag with the eight
ways, and R4 places every member in the order that single inserts would
find (free ways first, then the rotating pointer) from 8-bit way masks. The
group's whole set is held in one register and written to all four macros in
one reserved slot two cycles after R4, and reads in between take the set
from that register, after any newer word in the write buffer. Groups are at
least four cycles apart, so that a lone LOOKUP held behind one group never
meets the next group's write. The victim table is split into four parts
with a write port each, the bank's victim port offers a victim every cycle,
and the top's back-invalidation input stage holds two. Crossbar credits stay
at 4.

Figures
-------

Bench runs of ``design.json``, built with Verilator outside the repository,
seed 1 (cycles from the REBUILD write to the interrupt):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rebuild
     - 0c4dbff
     - probe (9fb1500)
     - limit
   * - one class, idle, empty survivors
     - 4,137
     - 2,093
     - 2,500
   * - one class, idle, full survivors
     - 4,137
     - 2,315
     - 2,500
   * - one class, loaded, full survivors
     - 6,187
     - 3,121
     - 4,000
   * - lines spread by H3, idle
     - 2,233
     - 2,277
     - 2,500
   * - lines spread by H3, loaded
     - 2,717
     - 2,279
     - 4,000

All 12 runs pass on the probe, with lookups at 6 cycles and dual lookups at
10. ``make -f flow/flow.mk bank-synth`` and OpenSTA at SS with the bank's
constraints and no wires, register to register:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - RTL
     - cells
     - worst setup slack
   * - 0c4dbff
     - 35,368
     - +61.4 ps, command FIFO count to the macro address
   * - probe, first step (67f9aa2)
     - 51,232
     - -412 ps, R4 pointer through the placement to the write buffer
   * - probe (9fb1500)
     - 51,989
     - -470.6 ps, R4 pointer through the placement to the victim table,
       TNS -697 ns

By module, in generic gates, R4 grew from 6,685 to 15,100, R3 from 3,850 to
6,971 (24 more tag compares) and the slot arbiter from 632 to 3,333 (a write
path for each macro). The placement of four members side by side at R4
feeds the write buffer, the set register and the victim table, and all
three miss by 340 to 470 ps. The bank would not fit its outline, and the
limits are met only in simulation.

Next design
-----------

A set register that caches the set being moved, with an insert engine beside
R4 that applies one insert a cycle to it with the single-insert logic, would
keep one tag compare and one victim a cycle. The set is read once when the
walk reaches it and written once when it leaves, with a second register
loaded ahead so that the walk does not stall at each new set. It has not
been built.

Not run
-------

Top synthesis, ``make model``, the formal proofs, seeds other than 1, and
any document change for the probe. The pipeline model still describes
inserts through the write buffer.
