.. ============================================================================
.. 13-release-1.4.rst: 1.1 GHz speed grade, release 1.4
.. ============================================================================

=======================================================
Run 13: 1.1 GHz speed grade and release 1.4
=======================================================

Release 1.4 builds one layout per level against the 1.1 GHz constraints
(909 ps, specification, section 15) and signs it off at both clocks. The
figures are from ``make signoff RUN=13`` in a clean clone of commit
36d6ad5, which ended with no failed step (make gave no error, and the
target names every failed step) and SIGNOFF PASS for ``vsu_lane`` (28
checks), ``vsu_top`` (29), ``vsu_lane_1100mhz`` (28) and
``vsu_top_1100mhz`` (29), followed by ``signoff run --release``
on all four configurations (section 7), each with its own output folder. No RTL, testbench or model file
changed.

1. Results
==========

The table compares release 1.4 with release 1.3 (run 12). Setup is the
worst at SS and hold the worst at FF over modes func and shift.

==================================  ======================  ======================  ======================
Figure                              Release 1.3, 1.0 GHz    Release 1.4, 1.0 GHz    Release 1.4, 1.1 GHz
==================================  ======================  ======================  ======================
Lane setup / hold                   +51.2 / +11.7 ps        +79.4 / +9.3 ps         +16.2 / +9.3 ps
Top setup / hold                    +114.6 / +7.7 ps        +71.3 / +11.9 ps        +30.3 / +11.9 ps
Flat setup / hold                   +63.6 / +8.9 ps         +98.2 / +12.2 ps        +42.6 / +12.2 ps
Least lane budget margin, flat SS   –                       +34.8 ps                +35.2 ps
Power, lane / top with lanes (TT)   10.85 / 76.8 mW         11.03 / 78.0 mW         12.13 / 85.6 mW
Top IR drop VDD / VSS / VDDS        1.73 / 1.89 / 1.16%     1.11 / 1.89 / 1.16%     1.22 / 1.92 / 1.16%
Lane IR drop VDD / VSS              0.64 / 0.53%            0.59 / 0.55%            0.65 / 0.60%
Cells, lane / top, synthesis        8,703 / 16,525          8,758 / 16,371          (same layout)
Cells, lane / top, routed           10,897 / 27,520         11,389 / 27,891         (same layout)
Utilization, lane / top own area    56.3 / 59.2%            57.2 / 59.5%            (same layout)
SLVT share, lane / top              0.4 / 2.5%              0.6 / 6.1%              (same layout)
Model check                         1,923 ports             1,923 ports             (views serve both)
==================================  ======================  ======================  ======================

Both grades meet the margins of the grade: setup at least +10 ps at each
level and flat, hold at least +5 ps at each level and +3 ps flat, and every
lane budget with a positive margin in flat timing at both clocks.

2. Worst paths at 909 ps before any change
==========================================

The routed layout of release 1.3 was timed at 909 ps before any change,
the lane alone with its extraction and the 1.1 GHz lane budgets, and the
block flat. The lane read -44.0 ps (TNS -1,740 ps) and flat timing -27.4 ps
(TNS -186 ps). The lane had 111 endpoints under +10 ps in these classes:

=========================================================  ===========  =========
Class, lane at 909 ps                                      Worst        Endpoints
=========================================================  ===========  =========
``cmd_eew`` to ``u_cmd_queue.head_enables``                -44.0 ps     11
``cmd_fields`` to ``u_cmd_queue.pair_odd_addr``            -32.6 ps     18
``cmd_nf`` to ``u_cmd_queue.pair_odd_addr``, ``even``      -29.3 ps     12
``cmd_vl`` to ``u_cmd_queue.head_enables``                 -28.8 ps     5
``u_read_seq.read_unit`` to ``chk_be``                     -27.4 ps     2
``cmd_fields`` to ``u_cmd_queue.pair_even_addr``           -24.5 ps     18
``cmd_nf``, ``cmd_fields`` to ``pair_split``, ``bank``     -21.7 ps     3
``cmd_eew``, ``cmd_vl`` to ``u_cmd_queue.g_entry.stored``  -14.2 ps     42
=========================================================  ===========  =========

Flat timing gave the same ``read_unit`` path in lane 0 as its worst,
through 13 levels of mostly RVT AO and OA cells behind an x4 RVT register
(99 ps clock-to-output). In run 13 the two worst paths of release 1.3 read:

.. code-block:: text

   release 1.3 layout at 909 ps            release 1.4 (run 13) at 909 ps
   u_cmd_queue.head_enables[4]  -44.0 ps   u_cmd_queue.head_enables[4]  +39.4 ps
   chk_be[7] from read_unit     -27.4 ps   chk_be[7] from read_unit     +70.2 ps

   877 ps data path, 15 cells              767 ps data path, 18 cells
   read_unit SDFHx4 RVT, 99 ps to QN       read_unit SDFHx4 LVT, 65 ps to QN

3. Causes and fixes
===================

3.1 Lane paths at 909 ps
------------------------

The command and chunk classes were not deeper than 909 ps allows. They met
1,000 ps with 40 to 50 ps to spare, so neither synthesis nor repair had
worked on them. With the lane synthesized and built against 909 ps (the
lane budgets of section 15.6) synthesis estimates the lane met with 1 ps
to spare, repair takes LVT registers and drivers onto those paths, and the
lane's own sign-off at 909 ps reads +16.2 ps, least on ``cmd_eew[0]`` to
``u_cmd_queue.g_entry[4].stored[56]``. In the flow's view at 909 ps no lane
endpoint lies under +11.5 ps, and the worst classes are ``cmd_eew`` and
``cmd_vl`` into ``u_cmd_queue.g_entry.stored`` (+11.5 and +16.2 ps). No RTL
change was needed, so no pipeline or unit was changed or reviewed. The lane
grew from 2,096 to 2,141 um2 of cells and from 0.4 to 0.6% SLVT.

3.2 Full adder in the lane
--------------------------

Both levels are now synthesized without ``FAx1``, whose ``CON`` to ``SN``
arc the view writer leaves out, so the top's sign-off, which reads the lanes
through their views, takes no optimistic arc. The model check passes on all
1,923 ports of the top's views at SS and FF.

3.3 Clock slew at the top
-------------------------

The first 909 ps build (13b) failed sign-off's ``clocks`` check at the top,
one register pin over the kit's 60 ps at TT:

.. code-block:: text

   fail slew/func/TT: 67.511 ps (at most 60), u_assembly.gen_entry[2].row[1]$_DFF_P_/CLK

The placer had put that register 31 um east of the other 15 registers of
its gated clock, and the tree took it into their leaf (BUFx12f at 160.5 um,
the register at 191.8 um). The top's tree now has a 60 ps slew limit at
each register pin at SS (``clock_max_sink_slew``). The same build then
needed far fewer hold cells after global route, and the top fell from
29,779 to 27,151 cells (4,189 to 3,935 um2).

3.4 Scan outputs in flat timing
-------------------------------

In 13b flat timing read -31.3 ps on ``scan_out[11]`` in mode func, a lane
chain end wired to the west edge through seven buffers, where the top's
flow with the lanes' views read +9.5 ps. Flat timing counts the port budget
from the mean over the lanes' registers as well, which lies earlier. The
top's repair now works on ``scan_out[0]`` to ``[19]`` against their
required times less 50 ps, as on ``throttle``, and flat timing at 909 ps
reads +42.6 ps in run 13.

3.5 VDD drop at the north edge
------------------------------

Release 1.3's VDD drop of 1.73% stood at a port buffer in the north-east
edge row. Above each lane the top has only short M5 pieces in the 4 um
north strip. Under the writeback pins the VDD pieces end at 80.213 um,
one row below the edge rail at 80.73 um, so that rail ran up to 37 um
without a via, and the edge row held 113 port buffers (35 over lane 3).
The keep-out of the edge rows counted only straps that run most of the
block's height. Pieces over the lanes that end one row below the edge now
count too, and the edge row under the writeback pins stays free of cells.
The top's VDD drop is 1.11% at 1.0 GHz and 1.22% at 1.1 GHz, its
worst point now at a tree buffer between the SRAM columns. VSS stays at
1.89% at 1.0 GHz and 1.92% at 1.1 GHz, at the sensor, whose column
has no VSS bump below 65 um. That is inside the 2% share, with little room
at 1.1 GHz.

3.6 Power at 909 ps
-------------------

The first sign-off of ``vsu_lane_1100mhz`` failed ``power``: the workload
ran ``clk`` at 1 ns against the grade's 909 ps. The 1.1 GHz configurations
pass the bench ``+period_ns=0.909``, which its 10 ps time step runs at
0.91 ns. Power at 1.1 GHz is therefore read 0.1% low.

4. Development builds
=====================

=====  =======  ==========================================================  ===================================
Build  Commit   Change                                                      Result
=====  =======  ==========================================================  ===================================
13a    b6271c1  release 1.3's routed layout timed at 909 ps                 lane -44.0 ps, flat -27.4 ps
13b    03a15e3  both levels built against 909 ps, no full adder             flat -31.3 ps (scan_out), top
                                                                            clock slew 67.5 ps at TT
13c    2b87298  tree slew limit at register pins, scan_out guards           flat +37.6 ps, top sign-off at
                                                                            909 ps +23.7 / +9.5 ps
13     36d6ad5  edge rows under the writeback pins kept free                release 1.4
=====  =======  ==========================================================  ===================================

A whole ``make signoff`` on 13c passed ``vsu_lane`` and ``vsu_top`` and
failed ``vsu_lane_1100mhz`` on the power workload's period (section 3.6).
Build 13 was also signed off at 1.1 GHz in a development checkout before
the clean clone (SIGNOFF FAIL only on ``levels`` and ``record``, which
needed the lane's own run and the recorded figures). The clean clone's
``final.def`` of the top equalled that build's.

5. Power groups
===============

The sign-off power by cell group at 1.0 GHz (``scripts/power_groups.py``)
is compared with release 1.0 (run 09), which the open power rows refer to.

=======================  ===============  ===============  ===============
Group                    Run 09           Run 12           Run 13
=======================  ===============  ===============  ===============
Top registers            6.325 mW         6.424 mW         6.386 mW
Top SRAM pins            0.133 mW         0.150 mW         0.162 mW
Lane SRAM pins           0.101 mW         0.102 mW         0.106 mW
Lane registers           2.039 mW         2.037 mW         2.035 mW
=======================  ===============  ===============  ===============

All three groups of the open rows still draw more than in release 1.0, so
the rows stay open with these figures.

6. Not done or not checked
==========================

- The utilization rows of release 1.1 were not retried: the top is at 59.5%
  and the lane at 57.2% routed, both inside the floorplan check's bounds.
- The top's ``levels`` check at 1.1 GHz reads the lane's run at 1.0 GHz
  (``vsu_lane``), the run that the command finds under the macro's name. The
  lane's own run at 1.1 GHz passed on the same GDS.
- The testbench and the model were not changed for the grade. A bench run
  with the clock at 909 ps and the sensor's 280 ps valid time, rather than
  the zero-delay runs at the bench's own period, was not written.
- Hold on the scan hops rests on static timing. The shift simulation runs
  without delays.
- The top's VSS drop at 1.1 GHz leaves 0.6 mV (13.4 of 14 mV) of its 2% share.

7. Sign-off
===========

The lines below are from the sign-off command in ``make signoff RUN=13``.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vsu_lane_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsu_top_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   vsu_lane_1100mhz  setup/func/SS  0.016223 ns, cmd_eew[0] to u_cmd_queue.g_entry[4].stored[56]$_DFF_P_/D
   vsu_lane_1100mhz  hold/func/FF   0.009251 ns, wb_even_idx[3] to u_wb_even.write_addr[3]$_DFF_P_/D
   vsu_lane_1100mhz  power total    12.13 mW on the run test=seg8_workload +period_ns=0.909, mode func, corner TT
   vsu_top_1100mhz   setup/func/SS  0.030345 ns, iss_mask[23] to u_issue.issue_mask[23]$_DFF_P_/D
   vsu_top_1100mhz   hold/func/FF   0.011876 ns, u_issue.cmd_mask[46]$_DFF_P_/QN to u_issue.cmd_mask[37]$_DFF_P_/SI
   vsu_top_1100mhz   drop/VDD 1.2236 %, 8.56 mV at clkbuf_4_0__f_clk (162.324, 40.77)
   vsu_top_1100mhz   drop/VSS 1.9191 %, 13.4 mV at u_sensor (192.456, 26.364)
   vsu_top_1100mhz   drop/VDDS 1.1586 %, 8.11 mV at u_sensor (192.456, 26.364)
   vsu_top_1100mhz   power total 85.59 mW on the run test=seg8_workload +period_ns=0.909, mode func, corner TT
   vsu_top           setup/func/SS  0.071345 ns, iss_mask[23] to u_issue.issue_mask[23]$_DFF_P_/D
   vsu_top           drop/VDD 1.1113 %, 7.78 mV at clkbuf_4_0__f_clk (162.324, 40.77)
   vsu_top           power total 78.02 mW on the run test=seg8_workload, mode func, corner TT

``signoff run --release`` in the same clone then gave:

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsu_lane_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vsu_top_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
