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
   * - 06
     - lane
     - placement / routed / ECO
     - +47.9 / +47.8 / +44.8
     - 0
     - +13.4
     - 0
     - 0
     - 2,247
     - 06-lane-datapath-gap
   * - 07
     - lane
     - whole sign-off (PASS)
     - +44.5
     - 0
     - +12.6
     - 0
     - 0
     - 2,247
     - 07-first-full-pass
   * - 07
     - top
     - ECO
     - +14.3
     - 0
     - +11.0
     - 0
     - 0
     - 4,284
     - 07-first-full-pass
   * - 07
     - top
     - whole sign-off (OPEN: IR drop)
     - +26.5
     - 0
     - +10.5
     - 0
     - 0
     - 4,284
     - 07-first-full-pass
   * - 08
     - lane
     - whole sign-off (PASS)
     - +41.5
     - 0
     - +12.5
     - 0
     - 0
     - 2,182
     - 08-sram-power
   * - 08
     - top
     - ECO
     - +23.3
     - 0
     - +10.7
     - 0
     - 0
     - 4,262
     - 08-sram-power
   * - 08
     - top
     - whole sign-off (IR drop passes)
     - +29.6
     - 0
     - +10.4
     - 0
     - 0
     - 4,262
     - 08-sram-power
   * - 08b
     - top
     - ECO, placement without its first repair
     - +15.4
     - 0
     - +9.6
     - 0
     - 0
     - 4,286
     - 08-sram-power
   * - 09a
     - top
     - whole sign-off (FAIL: one short in lvs)
     - –
     - 0
     - –
     - 0
     - 0
     - –
     - 09-release
   * - 09
     - lane
     - whole sign-off (PASS)
     - +39.9
     - 0
     - +12.7
     - 0
     - 0
     - 2,196
     - 09-release
   * - 09
     - top
     - ECO
     - +43.1
     - 0
     - +7.1
     - 0
     - 0
     - 4,247
     - 09-release
   * - 09
     - top
     - whole sign-off (PASS)
     - +40.7
     - 0
     - +6.3
     - 0
     - 0
     - 4,247
     - 09-release

   * - 10
     - lane
     - ECO
     - +47.0
     - 0
     - +10.6
     - 0
     - 0
     - 2,096
     - 10-release-1.1
   * - 10
     - lane
     - whole sign-off (PASS)
     - +51.2
     - 0
     - +11.7
     - 0
     - 0
     - 2,096
     - 10-release-1.1
   * - 10
     - top
     - ECO
     - +18.6
     - 0
     - +10.9
     - 0
     - 0
     - 3,913
     - 10-release-1.1
   * - 10
     - top
     - whole sign-off (PASS)
     - +73.1
     - 0
     - +10.5
     - 0
     - 0
     - 3,913
     - 10-release-1.1
   * - 11
     - top
     - release 1.2 ECO on run 10's routed top
     - +13.6
     - 0
     - +10.9
     - 0
     - 0
     - 3,920
     - 11-release-1.2
   * - 11
     - top (ECO)
     - whole sign-off (PASS)
     - +73.1
     - 0
     - +10.5
     - 0
     - 0
     - 3,920
     - 11-release-1.2
   * - 12
     - lane
     - ECO, flow's view
     - +47.0
     - 0
     - +10.6
     - 0
     - 0
     - 2,096
     - 12-release-1.3
   * - 12
     - top
     - ECO, flow's mode func / shift
     - +96.5 / +752.0
     - 0
     - +8.9
     - 0
     - 0
     - 3,962
     - 12-release-1.3
   * - 12
     - lane
     - whole sign-off (PASS)
     - +51.2
     - 0
     - +11.7
     - 0
     - 0
     - 2,096
     - 12-release-1.3
   * - 12
     - top
     - whole sign-off (PASS)
     - +114.6
     - 0
     - +7.7
     - 0
     - 0
     - 3,962
     - 12-release-1.3
   * - 13a
     - lane
     - release 1.3's routed lane timed at 909 ps
     - -44.0
     - -1,740
     - –
     - 0
     - 0
     - 2,096
     - 13-release-1.4
   * - 13a
     - flat
     - release 1.3's layout timed flat at 909 ps
     - -27.4
     - -186
     - +8.9
     - –
     - –
     - –
     - 13-release-1.4
   * - 13b
     - lane
     - ECO, flow's view at 909 ps
     - +10.2
     - 0
     - +8.5
     - 0
     - 0
     - 2,141
     - 13-release-1.4
   * - 13b
     - top
     - ECO, flow's mode func at 909 ps
     - +7.0
     - 0
     - +12.5
     - 0
     - 0
     - 4,189
     - 13-release-1.4
   * - 13b
     - top
     - sign-off slack and clocks at 909 ps (FAIL, clock slew)
     - +11.6
     - 0
     - +12.0
     - 0
     - 0
     - 4,189
     - 13-release-1.4
   * - 13c
     - top
     - ECO, flow's mode func at 909 ps
     - +19.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,935
     - 13-release-1.4
   * - 13c
     - top
     - sign-off slack and clocks at 909 ps
     - +23.7
     - 0
     - +9.5
     - 0
     - 0
     - 3,935
     - 13-release-1.4
   * - 13
     - lane
     - ECO, flow's view at 909 ps
     - +10.2
     - 0
     - +8.5
     - 0
     - 0
     - 2,141
     - 13-release-1.4
   * - 13
     - top
     - ECO, flow's mode func / shift at 909 ps
     - +28.0 / +664.0
     - 0
     - +12.2
     - 0
     - 0
     - 3,999
     - 13-release-1.4
   * - 13
     - lane
     - whole sign-off at 1.0 GHz (PASS)
     - +79.4
     - 0
     - +9.3
     - 0
     - 0
     - 2,141
     - 13-release-1.4
   * - 13
     - lane
     - whole sign-off at 1.1 GHz (PASS)
     - +16.2
     - 0
     - +9.3
     - 0
     - 0
     - 2,141
     - 13-release-1.4
   * - 13
     - top
     - whole sign-off at 1.0 GHz (PASS)
     - +71.3
     - 0
     - +11.9
     - 0
     - 0
     - 3,999
     - 13-release-1.4
   * - 13
     - top
     - whole sign-off at 1.1 GHz (PASS)
     - +30.3
     - 0
     - +11.9
     - 0
     - 0
     - 3,999
     - 13-release-1.4
   * - 14
     - lane
     - ECO, flow's view at 909 ps
     - +29.3
     - 0
     - +10.7
     - 0
     - 0
     - 2,177
     - 14-spares-apb-reset
   * - 14
     - top
     - ECO, flow's mode func / shift at 909 ps
     - +33.2 / +658.8
     - 0
     - +10.2
     - 0
     - 0
     - 4,175
     - 14-spares-apb-reset
   * - 14
     - lane
     - whole sign-off at 1.0 GHz (PASS)
     - +76.4
     - 0
     - +11.2
     - 0
     - 0
     - 2,177
     - 14-spares-apb-reset
   * - 14
     - lane
     - whole sign-off at 1.1 GHz (PASS)
     - +30.4
     - 0
     - +11.2
     - 0
     - 0
     - 2,177
     - 14-spares-apb-reset
   * - 14
     - top
     - whole sign-off at 1.0 GHz (PASS)
     - +77.9
     - 0
     - +10.5
     - 0
     - 0
     - 4,175
     - 14-spares-apb-reset
   * - 14
     - top
     - whole sign-off at 1.1 GHz (PASS)
     - +36.9
     - 0
     - +10.5
     - 0
     - 0
     - 4,175
     - 14-spares-apb-reset

The pictures ``vsu_lane.png`` and ``vsu_top.png`` beside this table are
written by ``make pictures`` (``scripts/picture.tcl``) from the routed lane
and the routed top of run 14, and ``vsu_top_eco.png`` by ``make
eco-pictures`` at commit ea85db4 from the ECO's top of run 11. Run 05 was
built by flow stages that were not yet in the repository; from run 06 on,
every figure rebuilds from the committed files. In run 07 the sign-off rows
give the command's own figures (setup at SS and hold over all corners).

``signoff.csv`` beside this table is written by the sign-off command with
``--record`` (``make signoff``), from the whole runs of the lane and the
top at both grades in run 14; the command's record check compares later
runs with it. The first ECO row of run 11 is the flow's own timing after
the ECO stage, in the flow's mode with ``scan_en`` free, as the ECO rows of
run 10. The top's ECO row of run 10 reads its slack with the lane budget
limits of the flow, which sign-off does not have. Builds 13a to 13c are the
development builds of release 1.4 (run 13 record, section 4); 13a's rows
time release 1.3's routed databases at 909 ps with their own extraction, and
its hold figure is flat timing at FF.
