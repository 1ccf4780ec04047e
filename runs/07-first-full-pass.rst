.. ============================================================================
.. 07-first-full-pass.rst: both levels to GDS and a whole sign-off of each
.. ============================================================================

=======================================
Run 07: first full pass of both levels
=======================================

Both levels were built from the RTL of commit 05cddeb to GDS by ``make
final-top`` (the lane of run 06, then the top on the lane's views, each view
written in a session of its own corner), and the sign-off command ran in
full on each, the lane first, both with ``--record``. The project's own
scripts ran on the routed databases. The figures below are from the last
build of this run; the top was built eight times, each time for its power
grid or its ECO, and the earlier attempts are described after the tables.
Each own check was also run on its bad input and rejected it.

Flow figures (setup at SS in mode ``func``, hold at FF, from the flow's own
timing on extracted wires after routing):

========  =============  =============  ========  =====  ===========  ==========
Level     Setup (ps)     Hold (ps)      Overflow  DRC    Cells        Area (um2)
========  =============  =============  ========  =====  ===========  ==========
Lane      +44.8          +13.4          0         0      12,957       2,247
Top       +14.3          +11.0          0         0      31,402       4,284
========  =============  =============  ========  =====  ===========  ==========

Sign-off of the lane (``SIGNOFF PASS vsu_lane``, 27 checks passed)::

   PASS  slack   setup/func/SS 0.044528 ns, scan_in[2] to u_temps.g_entry[7].stored[21]$_DFF_P_/SI
   PASS  ir      drop/VDD 0.558 % (at most 1), drop/VSS 0.576 % (at most 1)
   PASS  power   total 33.26 mW on the run test=seg8_workload, mode func, corner TT
   PASS  coverage lines 100 % (375 of 375), branches 100 % (147 of 147)
   PASS  lvs, drc, routing, equiv, rtl, gatesim, structure, crossings, mutants
   figures: setup_slack_ns=0.044528 hold_slack_ns=0.012553 cell_area_um2=2247.3

Sign-off of the top: see the last section.

The project's own scripts on the routed databases:

==============================  ===============================================
Script                          Result
==============================  ===============================================
Flat timing, SS                 worst setup +14.3 ps over both levels
Flat timing, FF                 worst hold +11.0 ps over both levels
Boundary clock arrival          393.3 to 459.6 ps at SS, 221.9 to 255.5 ps at FF,
                                10,912 registers at 2,240 lane pins
Scan shift                      lane: 4 chains; top: 21 chains, every lane chain
                                as a segment; 0 failed
Four-state reset check          1,673 samples, 0 errors
Floorplan check, lane           0 misses; utilization 59.1%, SLVT 0.2%
Floorplan check, top            1 miss: utilization 62.1% against 62%;
                                SLVT 5.3%, channels 2.808 um, sensor 14.0 um
                                from centre
==============================  ===============================================

Earlier attempts of the top
===========================

1. The first top run found: VDD 15.2% and VDDS 5.6% IR drop; a VSS feed
   point east of the block; M9 straps 8 um wide against the deck's 2 um
   (M9.W.5); 21 constant and 42 unread ports of unused register and
   descriptor bits; a crossing of the core's stale flag with no entry; and
   ``levels`` failed, because the lane's run lay in another folder. In that
   run the IR analysis listed the four lanes at 0 W.
2. Bump columns 25 um apart, three M9 straps under each pad and a denser M8
   mesh: pdngen left out the middle M9 strap of each column and the VDDS
   straps on M8 and M9, so the feed points lay on no wire. The ECO also ended
   2.7 ps short on an input port behind seven hold cells; a last setup pass
   with the placement margin in the ECO gave +8.3 ps.
3. M8 and M9 straps of 1.6 um, which pdngen keeps, and a 10.8 um M8 pitch:
   VDDS passed; VDD dropped 5.8% at ``u_lane3`` and VSS 6.8% at a queue
   SRAM, with each lane loaded at 33.26 mW from its own run.
4. The checkerboard bump array of the specification's Power section, a VDD
   M6 strap at the lanes' mid height on a 5.0 um pitch, and M5 straps twice
   as dense over the queue SRAMs: VDD 3.01% at a queue SRAM, VSS 3.39% at a
   store-port register on the south edge, VDDS 2.20%. The largest segment
   drops were then on M8 and M9 beside the centre bumps (8 to 9 mV).
5. M8 in groups of four straps every 16 um, six M9 straps under each column,
   M6 on a 5.6 um pitch with VDDS straps across the sensor's VDDS pins
   (``--only ir``): VDD 2.66%, VDDS passed, VSS 6.45%, of which 45 mV lay in
   the bottom row under the store-port pins, where the M5 straps stop short
   of the south edge and the rail has no via.
6. The top's edge rows kept free of cells along those spans: the last run,
   below.

Last top run
============

``SIGNOFF OPEN vsu_top``: 28 checks passed, levels among them on the lane's
run; IR drop is open and stands in signoff/pending::

   PASS  slack   setup/func/SS 0.02653 ns, u_store_fifo.head_data[54]$_DFF_P_/QN to u_assembly.gen_entry[0].enables[47]$_DFF_P_/D
   PASS  slack   hold/func/SS 0.026163 ns; hold over all corners 0.010457 ns
   OPEN  ir      drop/VDD 2.6464 % (at most 2), 18.5 mV at u_queue.u_data0_hi.u_macro (181.354, 33.408)
   OPEN  ir      drop/VSS 2.7443 % (at most 2), 19.2 mV at u_lane3 (349.531, 38.337)
   PASS  ir      drop/VDDS 1.1586 % (at most 2), 8.11 mV at u_sensor
   PASS  power   total 222.7 mW on the run test=seg8_workload, mode func, corner TT,
                 each lane counted at 33.26 mW from its own run
   PASS  coverage lines 100 % (674 of 674), branches 100 % (268 of 268)
   PASS  drc, lvs, routing, equiv, rtl, gatesim, structure, crossings, clocks, sdc, mutants, levels
   figures: setup_slack_ns=0.02653 hold_slack_ns=0.010457 cell_area_um2=4284.3
            placed_cells=31402 die_area_um2=32660.8 clock_skew_ns=0.0277

From 15.2% to 2.65% the top's VDD drop fell with each grid step. The ten
queue SRAMs in the centre region count 7.0 mW each in the analysis, from
their typical view, so the centre figure is an estimate. The lanes' figure
holds the drop along their thin M5 pin straps to the point where the
analysis takes each lane's current in; the lane's own run, which spreads
that current over its rails, measured 0.58% on VSS.

