Radio unit image
================

The image clips and predistorts the baseband of a massive-MIMO subarray and
drives four dual DACs on the LFE5U-85F (CABGA756, speed grade 8). One source
builds variant A (eight antennas, 5 MHz LTE) and variant B (four antennas,
10 MHz LTE) over one fixed interface shell. The chapters are listed in reading
order.

.. toctree::
   :maxdepth: 2

   specification
   formats
   interface
   clocks
   pins
   floorplan
   link
   core
   swap
   dpd
   obs
   model
   design_review
