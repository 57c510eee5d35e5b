Alabaster-FSR
=============

Alabaster-FSR is the tile-bin fragment sorter of the GPU, one top with four
hardened slices in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
   design_review
   integration
   spare_cells
   metal_eco
