.. ============================================================================
.. 10-release-1.1.rst: area recovery, lane budgets and release 1.1
.. ============================================================================

=======================================================
Run 10: area recovery, lane budgets and release 1.1
=======================================================

Release 1.0 (run 09) added most of its cells after synthesis: the top grew
from 2,577 to 4,247 um2 and the lane from 1,616 to 2,196 um2. This run
gives area back at its causes, closes the lanes' command budget, and ends
with release 1.1. The testbench and the reference model stand in the lock
and were not edited. The development builds are named below by what they
tried; the figures of the release are from the closing run, ``make signoff
RUN=10`` in a clean clone of commit 45e1718.

1. Baseline
===========

``make cell-growth`` now writes a table for each level. On release 1.0's
routed databases (run 09) it gives the classes below at the ECO stage, with
the stage that added the repair cells.

=======================  ================  ================  ==============================
Class                    Lane (cells/um2)  Top (cells/um2)   Added by
=======================  ================  ================  ==============================
Logic from synthesis     5,191 / 622.8     11,313 / 1,109.0  synthesis, resized later
Registers                3,407 / 1,257.4   5,004 / 1,839.2   synthesis, scan swap
Ties                     256 / 11.2        669 / 29.3        placement
Port buffers             560 / 43.5        1,819 / 135.3     placement
Slew and length repair   0 / 0.0           193 / 23.9        placement
Clock tree               162 / 26.2        374 / 60.2        clock tree
Hold repair              2,177 / 183.9     4,247 / 350.4     lane: tree 1,416, route 299,
                                                             ECO 462; top: tree 2,398,
                                                             global route 1,849
Setup repair             613 / 50.8        7,269 / 699.6     placement (top 8,774 there)
Total                    12,366 / 2,195.8  30,888 / 4,246.9
=======================  ================  ================  ==============================

The sign-off power of run 09 on the sustained workload at TT, by cell group
(``scripts/power_groups.py`` on ``power/instances.tsv``), is given below.
Each SRAM adds 1.5 mW and the sensor 1.4 mW from the limits, and the top
counts each lane at its own run's figure.

==========  ========  ========  =========  =========
Level       Logic     Register  SRAM pins  Total
==========  ========  ========  =========  =========
vsu_lane    2.812     2.039     0.101      10.95 mW
vsu_top     11.406    6.325     0.133      78.1 mW
==========  ========  ========  =========  =========

2. Causes and fixes
===================

2.1 Setup repair
----------------

The top's setup-repair buffers were traced back through buffers and
inverters to the net they serve. On release 1.0's routed top the largest
roots were the crossbar's flight registers ``slot_data`` (1,105 buffers,
97 um2, each bit feeding four column selects across the block), the
rotator's shift amount ``line_offset`` (726, 78 um2, six bits of some 2,000
mux selects each), ``scan_en`` (591, 47 um2), ``column_data`` (526),
``line_data`` (430) and the lane commands ``cmd_mask`` and ``cmd_fields``
(544), beside 1,697 behind synthesized logic. Timed with the routed
parasitics, 5,222 of the 7,269 buffers lie on paths with more than 200 ps
of slack, 1,069 on paths with 100 to 200 ps and 702 on no timed path.
Removing the placed buffers with more than 150 ps of slack left 16,989
pins over the kit's 320 ps slew limit. The buffers serve the slew limit on
long and wide nets, not timing, and the first timing-driven placement's
repair (``repair_design delta area: 791.636 um^2``) is where those nets are
first seen spread.

The fixes that worked were at the nets' ends rather than in the repair's
price: the strip above each lane is kept from the global placer (2.3), and
the port nets are left as placement wired them. Three other attempts gave
nothing and were not kept:

- A lower price of area for speed and slack given back for area in the
  layout tool's repair. At global route of the release 1.0 flow the top fell
  from 4,246.8 to 4,177.7 um2. With the new trees and chain order the top
  ended at 4,023.9 um2 against 4,000.7, and the SLVT share rose from 1.5 to
  8.0%.
- One tie cell for 2 to 16 tied SRAM pins. The placement's setup repair
  split every shared tie again (RSZ-9912), so the lane kept 256 ties.
- Synthesis at high effort: 3,963.6 um2 at the top and 2,108.9 in the lane,
  within the spread of one run to the next, with 7.5% SLVT.

After the release build, three more attempts were judged at the top's
global route, each built from release 1.1's files with one change. The
release build stands at 3,912.6 um2 there, as at sign-off. None was kept.
A change to synthesis reached both levels' synthesis, and the outline
follows synthesis, so those builds' outlines were not the release's (the
fanout-bound build's block was 404.136 x 81.000 um).

- Eight copies of each ``line_offset`` bit, made by synthesis (42 more
  flops, no RTL change): 3,964.9 um2. The first placement's repair stayed
  at 777.6 um2 (779.3 without copies). Each bit selects 576 muxes of one
  rotator stage, so a copy still drives 72 selects and only the upper
  levels of each tree go. Copies of ``slot_data`` were not built: its 512
  bits each feed one mux in each of four columns, so a copy per column
  would add 1,536 scan flops (some 460 um2, by cell area) to save part of
  97 um2 of buffers.
- The signal wire estimate of placement and tree set to the routed top's
  mean, 22.5 ohm/um and 0.173 fF/um from run 10's wires by layer (the
  kit's estimate is 32.3 ohm/um; the top routes a third of its signal wire
  on M6): 3,979.7 um2. Placement's slew repair fell from
  362 to 116 cells, but its setup repair rose from 7,969 to 8,261 cells,
  and the tree step kept 7,145 of them against 5,840.
- A fanout bound of 32 in synthesis: 16,815 cells at synthesis (16,570
  without) and 3,957.3 um2.

2.2 Hold repair
---------------

``scripts/hold_classes.tcl`` (``make hold-classes``) classes every hold
cell by the pin its chain ends on and by the clock leaves of launch and
capture. In release 1.0, 931 of the lane's hold cells and 2,066 of the
top's ended on scan inputs, every one on a hop between two clock leaves.
The chains are stitched by place before the tree. They are now reordered
after the tree (``flow/common/scan_reorder.tcl``): each chain keeps its
ends, flops and ports, and goes leaf by leaf in bands of 5 ps of clock
arrival, latest first, nearest leaf next. Leaf crossings fell from 525 to
567 a lane chain to 39 to 68, and from 443 to 632 a top chain to 32 to 50.
Taken in tree order the leaves had doubled the lane's scan wire (5,381 to
11,084 um). The bands hold it to 7,962 um in the lane, and the top's falls
from 15,562 to 10,599 um.

The lane's ECO now repairs hold only where a path is short of its 5 ps
margin, as the top's does. It had added 462 cells to a lane where one
endpoint was short. The remaining classes were read and left: lane inputs
behind the top's writeback ports (their budgets give a zero minimum), lane
outputs into top registers and register paths through one or two gates. On
the release build (``make hold-classes`` at the ECO stage), 686 of the
lane's 734 hold cells (67.5 of 70.3 um2) end on paths from the lane's
inputs. Each lane takes its own 128 bits of each writeback bus, so delay
moved to the top would add there what it saves in the lanes.

2.3 Clock trees and the strip above the lanes
---------------------------------------------

``scripts/clock_tree.tcl`` (``make clock-tree``) reads each tree by level.
The lane's tree took about 250 ps from its pin in 6 to 7 levels of RVT
buffers, and the top's registers sat 6 to 9 levels down, held back to
match the lanes. Both trees are now built of LVT buffers, x24 at the root,
x16 in the trunk and x12 at the leaves. The mean insertion at SS over all
registers fell from 378 to 298 ps, and the top's and the lanes' register
means are 16 ps apart (29 in run 09).

The first build with these trees failed sign-off IR at 2.103% on VDD
(14.7 mV at ``input9408``, at the north-east corner). The global placer
had pulled 47 of the crossbar's flight registers and their x12 clock leaf
into the 4 um strip above lane 3, whose rails are fed from the channels
alone. Soft placement blockages now keep the strip above each lane for its
port buffers. With them, with the port nets held after placement and with
the lane budget limits of 2.4, the top ended at 3,912.6 um2 (from 4,025.8)
and its VDD drop at 1.05%.

2.4 Lane command budget
-----------------------

The commands reached lane 0 up to 12 ps after the lane's 480 ps budget in
release 1.0 (launch 428 ps, 443 ps of register and wire), because the
lane's view gives the top only the lane's own setup, which the top met with
+140 ps to spare. The lane's views step now writes the mean clock of the
lane's registers, and the top's flow, once its tree is built and in its
ECO, limits every lane input path to 10 ps inside its budget. The global
route stage leaves the limits out: repaired against them on its wire
estimates, the top took 8,042 more buffers there. No pipeline stage was
added, so the architecture and the review record are unchanged.

Flat timing now fails on a negative lane budget margin
(``flat-timing-fails`` rejects command budgets of 300 ps). In mode
``shift`` it showed every port-fed lane input up to 192 ps past a budget of
half the period, behind the block's own half-period ports, so the lane's
shift-mode budgets are now 60% of the period.

2.5 Scan chain lengths
----------------------

The chains can't be of equal length. The 21 scan ports are fixed by the
interface and by the locked testbench, the lanes take 16 for their 844-flop
chains, the top's 4,937 ``clk`` flops share four (1,234 or 1,235), and the
``apb_clk`` chain holds its own 42 flops. This stands open in
``signoff/pending``.

2.6 Fractional-drive cells and the adders' timing arcs
------------------------------------------------------

The platform's list of cells left out of synthesis and layout holds every
cell of fractional drive (``*xp*``): the smallest gates and the hold delay
cells ``HB1xp67`` to ``HB4xp67``. After the release build, development
builds from release 1.1's files freed them, each judged through flat timing
and the model check. None was kept, and release 1.1 leaves them out.

- Freed at both levels: the lane ended at 1,982.6 um2 (ECO stage), with
  110 um2 less from synthesis, and the top at 3,715.8 um2 at global
  route. The outline follows synthesis, so the first such build shrank the
  block to 396.792 x 79.110 um; the builds below held release 1.0's
  outline, where the lane stands at 54.2%. A clean-clone build of this
  change passed flat timing (setup +55.2 ps, hold +11.6 ps at FF) and the
  lane's whole sign-off (``SIGNOFF PASS vsu_lane: 28 passed``), and failed
  the model check: the block's view read ``st_credit`` with 11.5 ps more
  setup slack than flat timing, against the 5 ps allowed. Its path runs
  from the port into a full adder's carry input, out of ``CON`` and through
  the cell's ``CON``-to-``SN`` arc. With that arc disabled, the block's own
  timing of the port gained 11.4 ps, so the view leaves the arc out of its
  paths. ``FAx1`` and ``HAxp5`` are the kit's only cells with an arc
  between two outputs. The top's sign-off of that build was stopped.
- Freed in the lane alone, but for ``HAxp5``: the top's view read
  ``st_credit`` 21.3 ps optimistic.
- Freed in the lane, with ``FAx1`` and ``HAxp5`` left out at both levels:
  the model check passed, the lane ended at 2,009.7 um2 (54.7%) and the
  top at 4,024.4 um2, with 3,200 hold cells (271.9 um2), 810 of them on
  register-to-register paths, nearly all between clock leaves more than
  20 ps apart; flat hold was +3.2 ps at FF.
- The adders left out of the top alone, the lane as released: the top
  ended at 4,089.4 um2 and flat hold at -1.9 ps.

In both builds without the adders, the top's registers were clocked 30 to
50 ps later than in the release build, and in the first of them the skew
between them rose; why the tree came out so was not found.

Release 1.1's views do not carry the adders' fault: with every ``CON``-to-``SN`` arc disabled on the release
build's routed databases, no port's worst setup path at SS nor hold path
at FF changed at either level (a probe script run once, not part of the
flow; on the first build above it flagged ``st_credit``, +11.4 ps).

3. Verdicts
===========

``make signoff RUN=10`` ran in 30 minutes and ended with status 0. Every
own check passed: flat timing in four sessions and its three bad inputs,
the floorplan check (0 misses on both levels), scan shift through all 21
chains, the four-state reset check, the hand-off views and their GDS check,
the model check (1,922 ports at SS and FF) and its bad view, and the port
coverage (64 ports without an arc, 66 without a check, each with its cause)
and its bad input. The sign-off command then gave::

   SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` then ran on each level in the same clone (9 and
16 minutes, 8 jobs) and gave::

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the top's recorded run (its console, and ``ir/VDD.log`` in its
sign-off folder)::

   PASS  slack        36 of 36 items passed, 88 s
   PASS  power        4 of 4 items passed, 690 s
           note: each vsu_lane counts with the 10.85 mW of its own run
   PASS  ir           3 of 3 items passed, 749 s
   PASS  drc          3 of 3 items passed, 894 s
           note: the deck ran on 74 of the die's 369 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 969 s
           note: survivor 102 (control): rtl/top/vsu_crossbar.sv:127: bit 0 of a constant inverted in 'column_write[c] <= 1'b0;', in the logic of u_crossbar.column_write

   Worstcase IR drop: 7.36e-03 V
   Percentage drop  : 1.05 %

4. Growth after
===============

The table gives the classes of the closing run at the ECO stage beside
release 1.0's (cells / um2).

=======================  ================  ================  ================  ================
Class                    Lane, run 09      Lane, run 10      Top, run 09       Top, run 10
=======================  ================  ================  ================  ================
Logic from synthesis     5,191 / 622.8     5,235 / 627.6     11,313 / 1,109.0  11,298 / 1,106.2
Registers                3,407 / 1,257.4   3,407 / 1,256.9   5,004 / 1,839.2   5,004 / 1,838.5
Ties                     256 / 11.2        256 / 11.2        669 / 29.3        669 / 29.3
Port buffers             560 / 43.5        560 / 45.8        1,819 / 135.3     1,864 / 137.8
Slew and length repair   0 / 0.0           2 / 0.1           193 / 23.9        223 / 26.6
Clock tree               162 / 26.2        140 / 38.0        374 / 60.2        172 / 48.8
Hold repair              2,177 / 183.9     734 / 70.3        4,247 / 350.4     1,522 / 134.7
Setup repair             613 / 50.8        563 / 45.6        7,269 / 699.6     5,840 / 590.9
Total                    12,366 / 2,195.8  10,897 / 2,095.5  30,888 / 4,246.9  26,592 / 3,912.8
=======================  ================  ================  ================  ================

The hold cells fell by 66% in the lane and 64% at the top. The top's setup
repair still adds 7,969 cells at placement, of which 5,840 remain.

5. Figures before and after
===========================

Sign-off figures are from the sign-off command, flat figures from
``make flat-timing``, utilization from the floorplan check.

==================================  ====================  ====================
Figure                              Run 09 (release 1.0)  Run 10 (release 1.1)
==================================  ====================  ====================
Lane setup / hold (sign-off)        +39.9 / +12.7 ps      +51.2 / +11.7 ps
Top setup / hold (sign-off)         +40.7 / +6.3 ps       +73.1 / +10.5 ps
Flat setup at SS, func              +62.9 ps              +58.5 ps
Flat hold at FF, func               +3.1 ps               +9.1 ps
Flat setup / hold, shift            +651.0 / +3.1 ps      +761.6 / +9.1 ps
Least lane budget margin, SS        -11.6 ps (commands)   +26.2 ps (scan, lane 3)
Command budget margin, lanes 0-3    -12 / +5 / +29 / -0   +133 / +122 / +125 / +108 ps
Clock insertion at SS, mean         378.3 ps              297.5 ps
Lane cells, area (routed)           12,366, 2,195.8 um2   10,897, 2,095.5 um2
Lane routed utilization             58.2%                 56.3% (target 55%)
Top cells, area (routed)            30,888, 4,246.9 um2   26,592, 3,912.6 um2
Top routed utilization              61.7%                 58.7% (target 56%)
Lane power                          10.95 mW              10.85 mW
Top power, lanes included           78.1 mW               76.6 mW
Lane IR drop VDD / VSS              0.64 / 0.59%          0.64 / 0.53%
Top IR drop VDD / VSS / VDDS        1.29 / 1.89 / 1.16%   1.05 / 1.89 / 1.16%
==================================  ====================  ====================

Power on the sustained workload at TT by cell group, without the limits'
macro figures, is given below in mW.

==========  ===========  ===========  ===========  ===========
Group       Lane, run 09 Lane, run 10 Top, run 09  Top, run 10
==========  ===========  ===========  ===========  ===========
Logic       2.8124       2.7157       11.4056      10.1113
Register    2.0393       2.0366       6.3249       6.5215
SRAM        0.1009       0.1018       0.1326       0.1475
==========  ===========  ===========  ===========  ===========

Both levels draw less in total, and the logic group falls by 3% in the lane
and 11% at the top. Three groups rise: the top's registers by 0.197 mW
(their switching from 0.518 to 0.697 mW), the top's SRAM group by
0.015 mW and the lane's by 0.0009 mW. These groups hold the switching of
the nets that the registers and SRAMs drive. With 1,429 fewer setup-repair
buffers and the chains reordered, these cells drive more of their wire
themselves. That reading was not checked net by net.

The flat hold path at FF is ``wb_even_data[81]`` into lane 0
(``u_wb_even.write_data[81]``), a port with a zero minimum delay. The flat
setup path at SS runs from lane 3's ``chk_data[38]`` register to
``scan_out[15]``.

6. Open and unchecked
=====================

The items below stand in ``signoff/pending`` under keys of the project's
own, each with its best figure and cause.

- Utilization of the top, 58.7% against 56%, after the attempts of section
  2. Registers and synthesized logic alone take 2,945 um2 of the 3,610
  allowed. The check's allowance stays at 12 points over the floorplan
  figures.
- Utilization of the lane, 56.3% against 55%. Registers and synthesized
  logic take 1,885 um2 of the 2,025 allowed.
- Equal scan chains (section 2.5).
- The top's register and SRAM groups and the lane's SRAM group draw more
  than in release 1.0 (section 5).

Not run or not checked here: copies of ``slot_data`` (section 2.1), the
three attempts of section 2.1 past global route, the cause of the later
top clock in the builds without adders (section 2.6), and a net-by-net
account of the power groups that rose. The project has no check of the
lane's views against flat timing like the top's model check; the probe of
section 2.6 stands for it on the adders' arcs alone.
