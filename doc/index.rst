Hornbeam-SF
===========

Hornbeam-SF is the snoop filter and slice-shutdown rebuild engine of the GPU
L2, built in ASAP7 at 1.125 GHz as four hardened bank partitions and a top
level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
