.. ============================================================================
.. 08-sram-power.rst: SRAM power at its specified figure, top IR closed
.. ============================================================================

===========================================================
Run 08: SRAM power at its specified figure, top cell growth
===========================================================

Run 07 left the top open on static IR drop (VDD 2.65%, VSS 2.74% against
2%) and 0.1 point over the routed utilization that the floorplan check
allows. Both levels were rebuilt from the RTL of commit 05cddeb with the
project's SRAM views (commit 583802d), the lane was signed off with
``--record`` and the top was signed off without it. Flat timing, the
floorplan check and the cell-growth table ran on the routed databases.

1. Cause
========

The sign-off power analysis adds ``power.macro_mw`` to each instance of a
macro, on top of what its Liberty view gives. The kit's only view of
``fakeregfile_64x64`` carries internal power and leakage, so each SRAM
counted about 5.5 mW from Liberty and 1.5 mW from the limits, 7.0 mW in all,
where the specification (Power) gives 1.5 mW, whole. The lane's 33.26 mW of
run 07 held 28.1 mW of SRAM, each lane instance loaded the top's analysis at
that figure, and the ten queue SRAMs added 55.2 mW.

Sign-off power of run 07 by cell group, from ``power/instances.tsv``
(``scripts/power_groups.py``), without the limits' macro figures::

   level     group      cells  internal  switching  leakage   total mW
   vsu_lane  sram           4    21.532      0.099   0.5156     22.147
   vsu_lane  logic       9550     1.269      1.823   0.0010      3.093
   vsu_lane  register    3407     1.768      0.245   0.0033      2.016
   vsu_top   sram          10    53.801      0.133   1.2890     55.223
   vsu_top   logic      26398     3.961      7.736   0.0308     11.728
   vsu_top   register    5004     5.767      0.511   0.0038      6.282

2. Fix
======

``scripts/sram_views.tcl`` writes SS, TT and FF views of the SRAM with the
kit's typical timing figures typed in (218 ps clock to data, 50 ps setup and
hold, 5 and 25 fF pin loads), each at its corner's operating conditions, and
no power groups and no leakage. Every flow step, the lane's views, flat
timing and both sign-off configurations read them. Timing through the SRAM
is unchanged: the constraints keep the 10% late and early derate on the
SRAM at every corner, in place of a scaling in the views. The figures at SS
and FF rest on the typical-only view and are estimates.

3. Result
=========

The table compares run 07 with this run. Sign-off figures are from the
sign-off command, flat timing from ``make flat-timing``.

==============================  =================  =================
Figure                          Run 07             Run 08
==============================  =================  =================
Lane power                      33.26 mW           11.14 mW
Lane IR drop VDD / VSS          0.56 / 0.58%       0.56 / 0.59%
Lane setup / hold               +44.5 / +12.6 ps   +41.5 / +12.5 ps
Lane cells, area                12,957, 2,247 um2  12,173, 2,182 um2
Top power, lanes included       222.7 mW           79.2 mW
Top IR drop VDD                 2.65%              1.53%
Top IR drop VSS                 2.74%              1.89%
Top IR drop VDDS                1.16%              1.16%
Top setup / hold                +26.5 / +10.5 ps   +29.6 / +10.4 ps
Top cells, area                 31,402, 4,284 um2  30,880, 4,262 um2
Top routed utilization          62.1%              61.9%
Flat setup (SS) / hold (FF)     +14.3 / +11.0 ps   +45.6 / +10.7 ps
Boundary clock arrival, SS      393 to 460 ps      459 to 528 ps
==============================  =================  =================

The worst VDD drop now sits at the north-east corner of the top
(``rebuffer12988`` at 394.3, 80.7 um, in the edge rows under the port pins),
and the worst VSS drop at the sensor (192.5, 26.4 um), whose bump column
carries VDDS in its two lower rows, so its VSS comes from the neighbouring
columns. The lane's drop is still set by its own rails beside the SRAM clock
buffer. The sign-off reports::

   PASS  ir      drop/VDD 1.5306 % (at most 2), 10.7 mV at rebuffer12988 (394.281, 80.73)
   PASS  ir      drop/VDDS 1.1586 % (at most 2), 8.11 mV at u_sensor (192.456, 26.364)
   PASS  ir      drop/VSS 1.8883 % (at most 2), 13.2 mV at u_sensor (192.456, 26.364)
   PASS  power   total 79.24 mW on the run test=seg8_workload, mode func, corner TT
   FAIL  ir      pending/* nothing fails under the pending row vsu_top:ir: remove the row
   SIGNOFF PASS vsu_lane: 28 passed

The top's run failed only on the pending row that no longer had a miss
under it, and on ``record``, since it ran without ``--record``. Both rows of
``signoff/pending`` were removed. Flat setup gained 31 ps on a new placement
of the top; flat hold moved by 0.3 ps, within the flow's 10 ps hold margin.
The boundary clock arrival grew by about 65 ps at SS with the top's new
tree, and flat timing, which counts it, passes.

4. Cell growth of the top
=========================

``make cell-growth`` counts the top's cells and area at each stage by class,
from the names that each step gives its cells and from the masters of
registers. Synthesis gave 16,570 cells and 2,577 um2 (run 08, unchanged from
run 07). The table gives the routed top of this run by class and the stage
that added it.

======================  ======  ==========  ======================================
Class                    Cells  Area (um2)  Added by
======================  ======  ==========  ======================================
Logic from synthesis    11,330     1,112.8  synthesis, resized later
Registers                5,004     1,840.1  synthesis, scan swap +363
Ties                       670        29.3  placement
Port buffers             1,831       137.7  placement
Slew and length repair     131        15.5  placement
Clock tree                 432        65.7  clock tree
Hold repair              4,713       388.2  tree 2,112, global route 1,883, ECO 718
Setup repair             6,769       672.7  placement 8,883, 6,768 after the tree
Total                   30,880     4,262.0
======================  ======  ==========  ======================================

Setup repair is the largest class. Nearly all of it comes from the first
timing-driven global placement, which reported ``repair_design delta area:
786.431 um^2 (+26.75%)`` at 35% overflow in run 07. Of the placed
top's buffers in run 07, 3,360 sit on nets of one to four loads within 25 um
of their driver, and the largest trees fan out from single inverters of the
synthesized logic (300 to 430 loads each).

Hold repair is the second class. By the load that each hold chain ends on
(run 08): 1,198 scan inputs of top registers (shift paths between chain
neighbours), 278 register inputs behind lane outputs, and the rest
register-to-register paths through one or two gates. No hold buffer ends on
a lane input, so the lane boundary's clock arrival costs no hold repair at
the top. The flow's scan inputs, timed at 1 GHz with ``scan_en`` free, took
69 setup buffers in run 07.

One attempt was made on the largest class: the first timing-driven
placement was left without repair (``-keep_resize_below_overflow 0``), so
that the repairs after placement size and buffer on spread cells. The top
then ended at 4,285.8 um2 and +15.4 ps in the flow, against 4,262.1 um2 and
+23.3 ps with the repair. The later repairs put the area back, so this
setting avoids none of it, and it was not kept.

With the SRAM views of this run the top's routed utilization is 61.9%,
within the check's allowance, so no further attempt was made. The scan
chains' hold buffers (about 100 um2) are the next source to test: the chains
are stitched by place before the tree, so neighbours on different clock
leaves need hold cells.

5. Not checked here
===================

The top's sign-off of this run was not recorded; the closing run records
both levels. The SRAM's power and timing at SS and FF rest on its typical
view and are estimates, as is the sensor's TT and FF timing.
