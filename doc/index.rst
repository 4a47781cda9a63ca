Morlaix-SIL
===========

Morlaix-SIL takes the requests of the eight L2 ports of a GPU memory
partition, orders them by bank and DRAM row, and passes them as same-row
batches to the eight channel controllers of an HBM stack.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
