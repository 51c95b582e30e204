Negombo-MCG
===========

Negombo-MCG is a four-lane Monte Carlo Greeks engine in ASAP7 at 800 MHz.
The plan describes its structure, floorplan and clocking. The Interface,
Numerics and Partitions documents specify what is seen at its ports, to the
bit, and the testbench and the model are written from them.

.. toctree::
   :maxdepth: 2

   plan
   floorplan
   interface
   numerics
   partitions
   design_review
   integration
   dft
   signoff
