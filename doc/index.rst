Culiacan-MF
===========

Culiacan-MF is a repeat-offset-aware Zstandard match finder in ASAP7 that
turns 4 KB storage blocks into literals and sequence records at 4 bytes per
cycle and 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   timing
   integration
   verification
   design_review
   eco
