Bank: first synthesis and the cell count
========================================

The first full bank RTL was synthesised with ``make -f flow/flow.mk bank-synth``
(ORFS synthesis at WC, LVT only, empty adder map, ``SYNTH_ARGS = -noabc``,
``DFFHQx4`` barred). A trial with the same RTL and ``WAYS = 6`` in a scratch
copy of the package, which gives three macros a bank, was run beside it to see
how far the associativity moves the size. Neither run was placed here.

.. code-block:: text

   8 ways:  27987 cells, 9512.59 um2 (of which 1624.50 um2 in 5571 DFFHQNx1), 4 fakeram_256x128
   6 ways:  25808 cells, 7822.00 um2, 3 fakeram_256x128

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 8 ways
     - 6 ways
   * - Cells after synthesis
     - 27,987
     - 25,808
   * - Standard-cell area
     - 3,895 um\ :sup:`2`
     - 3,609 um\ :sup:`2`
   * - Flops
     - 5,571
     - not counted
   * - Planned
     - 20,000
     - 20,000

The count is 40% over the planned 20,000 and inside the limit's ceiling of
40,000. Six ways remove only 8% of the cells, because most of the logic sits in
the parts that do not scale with the ways: the 32-entry victim table with its
search, the 16-entry response queue, the write buffer with its forwarding, the
poison map and the command and slice FIFOs. A fifth of the cells are flops. The
ways therefore stay at 8, the planned associativity, which keeps the rebuild
limits as they are, and the bank outline grows instead.

With scan flops counted at their scan size, the cell area at the floorplan is
4,415 um\ :sup:`2`, and at 52% with the four macros the core is 176.04 x
110.16 um against the planned 148 x 110 um. Later RTL revisions gave 28,881
and then 29,901 cells, and a core of 179.28 x 110.16 um. The outline of the
strip grows with it, as ``top_placement.rst`` records.
