.. ============================================================================
.. 03-sensor-rail-cut.rst: a tap without supply beside the sensor
.. ============================================================================

=======================================
Run 03: rails cut beside the sensor
=======================================

With the lane at ``TEMPS`` = 12 the outline grew to 397.656 x 79.650 um, and
the top floorplan stopped in the power-grid check::

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_129_5_4836/VDD at location (207.252um, 34.830um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The sensor sat at (188.784, 18.768) um with its bottom and top edges in the
middle of a row, so its 2 um keep-out ended at 34.808 um, 13 nm below the
rail at the next row boundary. The router's blockage on M1 to M5 over the
keep-out trimmed that rail, and the tap above it lost its supply.

The blockage's north and south edges now lie in the middle of a row, and the
keep-out reaches the row boundaries beyond them, so every rail is either under
the keep-out or clear of the blockage. The keep-out is then 2.0 um on the
sides and a little more above and below. The floorplan passed the grid check
after the change.
