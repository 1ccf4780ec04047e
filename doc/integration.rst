.. ============================================================================
.. integration.rst: notes for chip integration
.. ============================================================================

=============================
Baghlan-VSU integration notes
=============================

1. Block
========

Baghlan-VSU is one hard macro ``vsu_top`` for each core, 404.568 x 80.730 um
in ASAP7, placed between the vector execution cluster to the north and the L1
data cache to the south. It holds four hardened lanes (``vsu_lane``), ten
SRAMs of its own and the droop and thermal sensor ``u_sensor``. Its ports,
registers and ordering rules are given in the interface document
(Baghlan-VSU interface). This document gives what the chip receives and what
it must provide around the block.

The block is sold in two speed grades, with ``clk`` at 1.0 GHz or 1.1 GHz.
Both grades use one layout, which is built against the constraints of the
1.1 GHz grade and signed off at both clocks (Baghlan-VSU specification,
section 15). Figures name the run that measured them. Run 13 is the release
run of release 1.4.

2. Views
========

``make handoff`` builds every view into ``build/handoff/`` from the routed
databases of one run, and ``make signoff`` builds them too. The folder holds
a manifest with the size and SHA-256 checksum of each file, the commit and
the run. The views are listed below.

======================  ===========================================================
View                    Content
======================  ===========================================================
GDS                     ``vsu_top`` with the four lanes and the kit's cells merged.
                        The sensor and the SRAMs are empty cells in it.
LEF                     Outline, signal pins on M4 and M5, VDD, VSS and VDDS pins
                        on M9, obstructions on M1 to M9
Liberty                 ``vsu_top`` at SS, TT and FF, mode ``func``, each written in
                        a session of its own from the 1.0 GHz constraints without
                        port drivers. One set serves both grades, because the
                        period enters no arc.
Reference registers     Early and late clock arrival of the register that the port
                        budgets count from, at each corner
Netlists                Final netlists of the top (lanes as cells) and of the lane
SPEF                    Both levels at SS, TT and FF (one rule set, so equal)
SDC                     Modes ``func`` and ``shift`` of each grade as the timer
                        reads them
Lane views              LEF and Liberty at SS, TT and FF
Sensor views            LEF, Liberty at SS, and at TT and FF as estimates, and the
                        behavioural model
SRAM views              The kit's LEF and the project's Liberty at SS, TT and FF
                        (the kit's typical timing, an estimate, and no power)
======================  ===========================================================

The sensor is the cell ``droop_temp_sensor``, instance ``u_sensor``, placed
at (192.240, 19.344) um in orientation N. The analog team's GDS of that cell
is merged into the block's GDS at chip assembly, under the same cell name,
and must match the LEF's outline (20.034 x 14.040 um) and pins. Its FF view,
on which hold is signed off, gives the outputs no hold after the clock edge
(0 ps), as the requirements give only their 280 ps valid time, so the block
needs no output hold from the macro.

``make model-check`` reads the Liberty view and the LEF in a session of their
own with the block's 1.0 GHz constraints, times every port against its
budget (setup at SS, hold at FF) and compares each port's slack with that of
flat timing at 1.0 GHz, both counted from the block's reference register.
The check allows 0.5% of the port's clock period of optimism and 5% of
pessimism (the flat run's clock reconvergence credit), which on ``clk`` are
5 ps and 50 ps. In run 13 every one of the 1,923 timed ports agreed within
these limits at both corners. The check rejects the SS view given in place
of the FF one.

The 65 ports that flat timing leaves untimed in run 13, 63 of which also
have no arc in the views, are the two clocks, ``scan_en``, inputs with no
cell behind them and outputs tied to 0. The hand-off README lists them with
what the chip must do with each (Baghlan-VSU hand-off views, section 5).

3. Pins
=======

The table gives the block's signal pins by edge and layer, as the LEF has
them. The east edge has no pins.

======  =====  =====  ===========================================================
Edge    Layer  Pins   Ports
======  =====  =====  ===========================================================
North   M5     1,236  ``wb_*`` (1,036), ``iss_*`` (195), ``clk``, ``rst_n``,
                      ``throttle``
South   M5     626    ``st_data``, ``st_addr``, ``st_be``, ``st_valid``,
                      ``st_credit``
West    M4     126    ``apb_*`` (83), ``scan_en``, ``scan_in`` (21),
                      ``scan_out`` (21)
======  =====  =====  ===========================================================

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L``, and every output
drives 10 fF.

4. Supplies
===========

VDD, VSS and VDDS are pins on M9 only, straps of 1.6 um over the full block
height. The block assumes a bump array on a 25 um pitch, with columns at
x = 12.5 + 25k um and rows at y = 15, 40 and 65 um, VDD and VSS in a
checkerboard. Each bump lands on the three straps of its net under its
column: VDD at x - 9.5, x - 1.9 and x + 5.7 um, VSS at x - 5.7, x + 1.9 and
x + 9.5 um. The column at x = 187.5 um, beside the sensor, carries VDDS on
three straps in place of VDD, fed by bumps at y = 15 and 40 um only, which
are VDDS's only feed points.

VDDS is a separate supply at core voltage for the sensor, 2 mA. It must stay
apart from VDD in the chip's grid. The sign-off LVS extracts it as a net of
its own from the sensor's pins to its straps (release record).

The table gives the static drop on the sustained workload at both clocks,
from the sign-off analysis of run 14 with these feed points as ideal
sources, each lane's current taken from the lane's own run.

======  ========  ========  ========  ========  ==========================================
Net     Top       Top       Lane      Lane      Worst point of the top
        1.0 GHz   1.1 GHz   1.0 GHz   1.1 GHz
======  ========  ========  ========  ========  ==========================================
VDD     1.15%     1.26%     0.67%     0.74%     clock buffer of the SRAMs west of the
                                                sensor, at (173.8, 45.1) um
VSS     1.16%     1.19%     0.63%     0.69%     sensor
VDDS    1.16%     1.16%     n/a       n/a       sensor
======  ========  ========  ========  ========  ==========================================

In release 1.3 the top's VDD drop was 1.73% (run 12), set by port buffers in
the north edge row under the writeback pins. The edge rail there ran for up
to 37 um without a via. From release 1.4 the top's grid keeps that row free
of cells. The sensor's column has no VSS bump below 65 um, and in release
1.4 the top's VSS drop was 1.89% and 1.92% there. From run 14, M6 VSS
straps cross the sensor's VSS pins, as the VDDS straps do.

5. Sensor keep-outs
===================

The sensor has its pins on M4 along its west edge, toward the block's logic.
A 2 um keep-out holds cells away from it, and a routing blockage on M1 to M5
covers the sensor and its keep-out except at the pin edge. Only M6 and M7
cross it, with M8 and M9 of the supply mesh above. The chip must add no
routing below M6 over the sensor.

6. Clocks
=========

``clk`` enters at the north edge of the centre region and ``apb_clk`` on the
west edge. The block carries its own clock trees, built of LVT buffers. The
top's tree is built with a slew limit of 60 ps at each register pin. Both
grades share the trees, so the insertion does not depend on the grade. The
table gives the clock arrival (insertion delay) from each clock pin of the
block, without the driving cell of the pin, from flat timing of run 13.

==========================  =========================  =========================
Where                       SS (min / mean / max ps)   FF (min / mean / max ps)
==========================  =========================  =========================
``clk``, all registers      274.5 / 302.8 / 354.5      172.9 / 194.7 / 232.2
``clk``, top registers      303.0 / 333.9 / 354.5      190.3 / 216.9 / 232.2
``clk``, lane clock pins    82.4 / 86.4 / 90.5         54.3 / 58.2 / 62.1
``clk``, lane registers     274.5 / 291.5 / 331.6      172.9 / 186.6 / 221.5
``clk``, top SRAM clocks    270.5 / 280.0 / 305.8      165.4 / 174.2 / 199.3
``clk``, lane SRAM clocks   229.9 / 244.5 / 258.4      142.8 / 154.2 / 166.8
``clk``, sensor clock       270.8                      175.5
``apb_clk``, registers      87.5 / 98.7 / 115.2        54.3 / 61.9 / 78.1
==========================  =========================  =========================

The block's port budgets count from the clock arrival at one register near
the mean (``u_lane0/u_cmd_queue.g_entry[3].stored[4]`` at SS, 313.7 ps late
with the port's driver, run 13), which the view's reference file gives at
each corner. A chip tree that balances the block's ``clk`` pin against its
own registers must allow for about 303 ps of insertion at SS. The mean was
378 ps in release 1.0 (run 09), 297.5 ps in release 1.1 (run 10) and
310.9 ps in release 1.3 (run 12).

7. Resets
=========

``rst_n`` is synchronous to ``clk`` and may be low for a single edge. The
block stretches it and accepts issues and writebacks from the eighth edge
after the last low edge. ``rst_n`` must also reset the L1 data cache's line
receiver, so that the credit count restarts at 16. ``apb_rst_n`` resets the
APB domain alone and may be applied at any time. The APB master need not
share it: a transfer in flight when it begins or ends completes as the
interface document states (section 6). The two resets need no
order between them, but from release 1.2 on the first APB reset after
power-up must last at least 4 ``apb_clk`` cycles while ``clk`` runs, since it
defines DROOP.STICKY. The throttle register is never reset, so ``throttle``
follows the droop flag from the first edges after power-up.

8. Scan
=======

The block has 21 scan chains, selected by ``scan_en``. Each starts at
``scan_in[n]`` and ends at ``scan_out[n]`` on the west edge. Every stage
inverts, since the scan flops give only QN, so a chain of odd length
returns its input inverted. Chains 0 to 15 start with a segment of top
flops and go on through a chain of lane ``L`` = n div 4. The lengths below
are those of release 1.4 (run 13), which are the lengths of release 1.3.

============  ===============================  ===========  ===========  ===========  ===========
Chains        Flops                            Top flops    Lane flops   Length       Polarity
============  ===============================  ===========  ===========  ===========  ===========
0 to 4        Top segment, then lane chain     79           844          923          inverted
5 to 15       Top segment, then lane chain     78           844          922          true
16 to 19      Top flops                        922                       922          true
20            ``apb_clk`` flops                48                        48           true
============  ===============================  ===========  ===========  ===========  ===========

A pattern takes 923 shift cycles, where release 1.2 took 1,235 (its four
top chains held 1,235 flops and the lane chains 844). Chain 20 takes 875
leading don't-care bits when both clocks shift together. Shift runs at up
to 100 MHz (mode ``shift``, both clocks at 10 ns), with every scan port
budgeted at half the period of its clock. ``scan_en`` must be 0 in
functional mode, the reset ports are don't-care during shift, and the
outputs carry chain data while ``scan_en`` is 1. No chain ends on a
synchronizer's first stage.

9. Timing budgets
=================

9.1 Block ports
---------------

The block's port budgets follow the specification's limits and count from
the reference register's clock arrival (section 6). The table gives the
maximum delays of mode ``func`` at both grades. Every minimum delay is
0 ps, and in mode ``shift`` every port of ``clk`` has 5 ns.

=================================================  =====  ==========  ==========
Ports                                              Dir    1.0 GHz     1.1 GHz
=================================================  =====  ==========  ==========
``wb_*``                                           in     400 ps      363.6 ps
``iss_*``, ``rst_n``, ``throttle``                 both   550 ps      500.0 ps
``st_*``                                           both   450 ps      409.1 ps
``scan_in[19:0]``, ``scan_out[19:0]``              both   500 ps      454.5 ps
``apb_*``, ``scan_in[20]``, ``scan_out[20]``       both   5 ns        5 ns
=================================================  =====  ==========  ==========

The table gives the worst setup slacks of flat timing in run 13 over both
levels.

===========================  ==========  ==========
Check                        1.0 GHz     1.1 GHz
===========================  ==========  ==========
Setup at SS, mode ``func``   +98.2 ps    +42.6 ps
Setup at SS, mode ``shift``  +755.0 ps   +664.0 ps
===========================  ==========  ==========

At 1.0 GHz the worst setup path ends at ``iss_ready``, and at 1.1 GHz it
runs inside the store output stage (``u_output.line_index[0]`` into
``u_output.st_addr[41]``). In mode ``shift`` the crossing from ``apb_clk``
to ``clk`` sets the setup slack, because one ``clk`` period of the grade
bounds it. The worst hold slack is +12.2 ps at FF in both modes, on a path
inside each lane (``u_read_seq.read_unit`` into ``u_zip1.hold_load``). The
grades share the layout and the hold check, so hold is the same at both. The top's hold repair counts inputs
with a zero minimum delay from the block's reference register, lanes
included, as flat timing does.

Sign-off reads the top with the lanes' views, and each lane alone, in
modes ``func`` and ``shift``. The table gives the worst slacks of run 13
over both modes. Setup at 1.0 GHz comes from ``vsu_top`` and ``vsu_lane``,
and at 1.1 GHz from ``vsu_top_1100mhz`` and ``vsu_lane_1100mhz``.

==========  ==============  ==============  ==============
Level       Setup at SS     Setup at SS     Hold at FF
            1.0 GHz         1.1 GHz
==========  ==============  ==============  ==============
Top         +71.3 ps        +30.3 ps        +11.9 ps
Lane        +79.4 ps        +16.2 ps        +9.3 ps
==========  ==============  ==============  ==============

The top's flow repairs ``scan_out[0]`` to ``scan_out[19]`` to 50 ps inside
their budgets, because flat timing reads these ports later than the top's
own timing with the lanes' views. In run 13 the least slack of a top scan
port in flat timing at SS is +68.9 ps at 1.1 GHz and +113.9 ps at 1.0 GHz
(``scan_out[19]``).

9.2 Lane ports
--------------

Each lane is signed off with port budgets that count from the mean clock
arrival at the lane's own registers. At 1.0 GHz they are derived from the
top floorplan at SS: a top register's clock-to-output (80 ps), the top port
buffer (35 ps), repeated wire on M5 to M7 at 60 ps per 100 um, and a fanout
of 25 ps to the four lanes. After the first routed top the budgets were
raised to the arrivals that flat timing showed, with 30 to 40 ps to spare.
At 1.1 GHz the writeback and scan budgets shrink by what the top's ports
lose of the shorter period (36.4 ps and 45.5 ps), rounded up to whole
picoseconds. The other ports run between registers of the two levels, so
their budgets stay. In mode ``shift`` every lane port has 60% of the 10 ns
period at both grades, since the block's own ports take half of it and
their wires reach the far lanes up to 200 ps later. The table gives the
maximum delays of mode ``func``.

=====================================  =====  ========  ========  ===============================
Lane ports                             Dir    1.0 GHz   1.1 GHz   Derivation at 1.0 GHz
=====================================  =====  ========  ========  ===============================
``wb_*_data``                          in     480 ps    444 ps    400 top + 35 + 10 um wire,
                                                                  measured 449
``wb_*_valid``, ``wb_*_idx``           in     600 ps    564 ps    400 top + 35 + 130 um + 25,
                                                                  measured 565
``cmd_*``, ``rst_n``, ``lane_id``      in     480 ps    480 ps    80 + 25 + 200 um wire,
                                                                  measured 441
``chk_*``                              out    200 ps    200 ps    200 um wire + 25 setup
``scan_*``                             both   700 ps    655 ps    from release 1.3 a top
                                                                  segment flop at the pin
=====================================  =====  ========  ========  ===============================

The top's flow limits every lane input path to 10 ps inside its budget once
the tree is built. Because the layout is built at 909 ps, those limits come
from the 1.1 GHz budgets. Flat timing runs at each grade with that grade's
lane budgets, and fails on any lane port that misses its budget. Release 1.0
missed the command budget at lane 0 by 12 ps.

The two tables below compare the budgets with flat timing of run 13 at SS.
The margin is the budget less the arrival at the lane pin, both counted from
the lane's mean register clock (uncertainty left out), and the slack is that
of the flat path through the pin. The first table gives the 1.0 GHz grade.

=================================  ========  ===================  ===============
Lane ports                         Budget    Margin, lanes        Flat slack
                                             0 / 1 / 2 / 3        (worst lane)
=================================  ========  ===================  ===============
``wb_*_data``                      480 ps    +46.6 / +44.7 /      +311.7 ps
                                             +44.2 / +48.8
``wb_*_valid``, ``wb_*_idx``       600 ps    +34.8 / +78.5 /      +189.1 ps
                                             +90.8 / +52.9
``cmd_*``, ``rst_n``, ``lane_id``  480 ps    +92.7 / +95.7 /      +214.9 ps
                                             +93.3 / +92.2
``chk_*``                          200 ps    +430.2 / +421.3 /    +359.5 ps
                                             +431.4 / +430.5
``scan_*``                         700 ps    +508.9 / +527.5 /    +125.6 ps
                                             +520.5 / +557.5
=================================  ========  ===================  ===============

The second table gives the 1.1 GHz grade.

=================================  ========  ===================  ===============
Lane ports                         Budget    Margin, lanes        Flat slack
                                             0 / 1 / 2 / 3        (worst lane)
=================================  ========  ===================  ===============
``wb_*_data``                      444 ps    +47.0 / +45.1 /      +257.1 ps
                                             +44.6 / +49.2
``wb_*_valid``, ``wb_*_idx``       564 ps    +35.2 / +78.9 /      +134.5 ps
                                             +91.2 / +53.3
``cmd_*``, ``rst_n``, ``lane_id``  480 ps    +92.7 / +95.7 /      +123.9 ps
                                             +93.3 / +92.2
``chk_*``                          200 ps    +339.2 / +330.3 /    +268.5 ps
                                             +340.4 / +339.5
``scan_*``                         655 ps    +463.9 / +482.5 /    +80.6 ps
                                             +475.5 / +512.5
=================================  ========  ===================  ===============

At FF the least hold margin at a lane pin is +12.1 ps (``wb_*_data`` of
lane 0), with +17.2 ps of flat hold slack, at both grades.

10. Power
=========

The table gives the power on the sustained 8-field workload at TT in
run 13. At 1.1 GHz the workload runs at the grade's period of 0.909 ns,
which the testbench's time step makes 0.91 ns.

=====================  ==========  ==========
Part                   1.0 GHz     1.1 GHz
=====================  ==========  ==========
Block                  78.0 mW     85.6 mW
Each lane              11.03 mW    12.13 mW
Each SRAM              1.5 mW      1.65 mW
Sensor                 1.4 mW      1.4 mW
=====================  ==========  ==========

The SRAMs have only a typical view in the kit and are counted at the fixed
figures above, so the totals are estimates.

11. Chip-level requirements
===========================

The block relies on the chip for the following.

======================  ==========================================================
Item                    Requirement
======================  ==========================================================
L1 line receiver        Holds at least 16 lines, and returns each credit with
                        ``st_credit``. One line a cycle needs the credit back
                        within 14 cycles. It is reset by ``rst_n``.
Core                    Writes back a store's field registers only from its
                        ``iss_read_done`` pulse on, and issues no store while
                        ``rst_n`` is low
``clk``                 1.0 GHz or 1.1 GHz. The chip is timed with the SDC
                        files of its grade.
``apb_clk``             100 MHz, asynchronous to ``clk``
``scan_en``             0 in functional mode
VDD, VSS and VDDS       The bump array of section 4, VDDS kept apart from VDD
Sensor                  Its GDS merged under the cell ``droop_temp_sensor``, and
                        no chip routing below M6 over it
======================  ==========================================================
