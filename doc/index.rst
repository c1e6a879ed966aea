Antwren-FRE
===========

The Antwren-FRE is the reconstruction engine of an image-scanning confocal
head, built in ASAP7 at 1.125 GHz from four hardened lanes, one hardened
combine partition and the top that joins them.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   clocking
   timing_flat
   verification
   integration
   release_notes
   design_review
