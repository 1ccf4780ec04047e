.. ============================================================================
.. table.rst: table of runs
.. ============================================================================

=======================================
Baghlan-VSU runs
=======================================

Each row is one run of the flow. Slack is setup at SS in mode ``func`` with
5% derates and 30 ps uncertainty, from the flow's own timing (placement or
global-route wires), not from sign-off, unless the stage says otherwise.
Hold is at FF and is given only from the clock tree on. Overflow is the
global router's. Area is the standard-cell area of the level. A dash is a
figure that the stage does not give. Records of the runs that decided
something are linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 10 10 8 10 8 12 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - lane
     - synthesis, TEMPS 4 / 8 / 12
     - met
     - 0
     - –
     - –
     - –
     - –
     - 01-first-synthesis
   * - 02
     - top
     - placement / global route
     - -138 / -113
     - -309 / -2,839
     - –
     - –
     - –
     - –
     - 02-scan-enable-constraint
   * - 02b
     - top
     - placement / global route
     - -36 / -20
     - -88 / -69
     - –
     - –
     - –
     - –
     - 02-scan-enable-constraint
   * - 03
     - top
     - floorplan
     - –
     - –
     - –
     - –
     - –
     - –
     - 03-sensor-rail-cut
   * - 04
     - lane
     - placement / global route
     - +53 / -106
     - 0 / -144
     - –
     - –
     - –
     - 2,426 (synthesis)
     - 04-lane-select-paths
   * - 04b
     - lane
     - placement / global route
     - +113 / +95
     - 0 / 0
     - –
     - –
     - –
     - 2,533 (synthesis)
     - 04-lane-select-paths
   * - 05
     - lane
     - routed, ECO, whole sign-off
     - +84
     - 0
     - -3.6
     - 0
     - 0
     - 2,184
     - 05-lane-first-signoff

The pictures ``vsu_lane.png`` and ``vsu_top.png`` beside this table are
written by ``make pictures`` (``scripts/picture.tcl``) from the placed lane of
run 04 and the placed top of run 03.
