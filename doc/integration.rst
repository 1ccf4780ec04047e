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
it must provide around the block. Figures name the run that measured them;
run 12 is the release run of release 1.3.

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
                        a session of its own from constraints without port drivers
Reference registers     Early and late clock arrival of the register that the port
                        budgets count from, at each corner
Netlists                Final netlists of the top (lanes as cells) and of the lane
SPEF                    Both levels at SS, TT and FF (one rule set, so equal)
SDC                     Modes ``func`` and ``shift`` as the timer reads them
Lane views              LEF and Liberty at SS, TT and FF
Sensor views            LEF, Liberty at SS, and at TT and FF as estimates, and the
                        behavioural model
SRAM views              The kit's LEF and the project's Liberty at SS, TT and FF
                        (the kit's typical timing, an estimate, and no power)
======================  ===========================================================

The sensor is the cell ``droop_temp_sensor``, instance ``u_sensor``, placed
at (192.240, 19.344) um in orientation N. The analog team's GDS of that cell
is merged into the block's GDS at chip assembly, under the same cell name,
and must match the LEF's outline (20.034 x 14.040 um) and pins.

``make model-check`` reads the Liberty view and the LEF in a session of their
own with the block's constraints, times every port against its budget (setup
at SS, hold at FF) and compares each port's slack with the flat run's, both
counted from the block's reference register. In run 12 every one of the 1,923
timed ports agreed within the allowed 5 ps of optimism and 50 ps of
pessimism (the flat run's clock reconvergence credit). The check rejects the
SS view given in place of the FF one.

The 66 ports that flat timing left untimed in runs 09 and 10, 64 of which also have
no arc in the views, are the two clocks, ``scan_en``, inputs with no cell
behind them and outputs tied to 0. The hand-off README lists them with what
the chip must do with each (Baghlan-VSU hand-off views, section 5).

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

Static drop on the sustained workload, from the sign-off analysis with these
feed points as ideal sources, is given below (run 12).

======  ==========  ==========  ===============================================
Net     Top         Lane        Worst point
======  ==========  ==========  ===============================================
VDD     1.73%       0.64%       top, port buffer in the north-east edge row at
                                (390.7, 80.7) um
VSS     1.89%       0.53%       sensor, whose column has no VSS bump below 65 um
VDDS    1.16%       n/a         sensor
======  ==========  ==========  ===============================================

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
table gives the clock arrival (insertion delay) from each clock pin of the
block, without the driving cell of the pin, from flat timing of run 12.

==========================  =========================  =========================
Where                       SS (min / mean / max ps)   FF (min / mean / max ps)
==========================  =========================  =========================
``clk``, all registers      287.6 / 310.9 / 341.6      178.9 / 200.0 / 219.9
``clk``, top registers      287.6 / 321.3 / 341.6      178.9 / 203.6 / 219.9
``clk``, lane clock pins    93.7 / 96.8 / 99.8         64.2 / 67.2 / 70.2
``clk``, lane registers     293.6 / 307.1 / 316.8      188.5 / 198.6 / 208.0
``clk``, top SRAM clocks    253.5 / 268.1 / 277.5      150.9 / 166.2 / 175.9
``clk``, lane SRAM clocks   241.7 / 257.1 / 268.6      152.3 / 164.4 / 171.5
``clk``, sensor clock       290.0                      190.2
``apb_clk``, registers      93.2 / 104.8 / 119.0       58.2 / 65.8 / 80.8
==========================  =========================  =========================

The block's port budgets count from the clock arrival at one register near
the mean (``u_lane3/u_temps.g_entry[6].stored[82]`` at SS, 321.0 ps late
with the port's driver, run 12), which the view's reference file gives at each
corner. A chip tree that balances the block's ``clk`` pin against its own
registers must allow for about 310 ps of insertion at SS. In release 1.0
(run 09) the mean was 378 ps, and in release 1.1 (run 10) 297.5 ps.

7. Resets
=========

``rst_n`` is synchronous to ``clk`` and may be low for a single edge. The
block stretches it and accepts issues and writebacks from the eighth edge
after the last low edge. ``rst_n`` must also reset the L1 data cache's line
receiver, so that the credit count restarts at 16. ``apb_rst_n`` resets the
APB domain alone and may be applied at any time. The two resets need no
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
are those of release 1.3 (run 12).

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
the reference register's clock arrival (section 6). The table gives them.

=====================================  ==============  ==============
Ports                                  Input delay     Output delay
=====================================  ==============  ==============
``wb_*``                               400 ps
``iss_*``, ``rst_n``, ``throttle``     550 ps          550 ps
``st_*``                               450 ps          450 ps
``apb_*``                              5 ns            5 ns
``scan_*``                             half the clock  half the clock
=====================================  ==============  ==============

The worst slacks in flat timing of run 12 are +63.6 ps setup at SS and
+8.9 ps hold at FF over both levels, the hold on a scan hop between two top
registers (``u_output.st_addr[37]`` into ``u_output.carry_data[316]``). In
mode ``shift`` they are +752.0 ps and +8.9 ps. The top's hold repair counts
inputs with a zero minimum delay from the block's reference register,
lanes included, as flat timing does, so those inputs are no longer the
worst hold paths.

9.2 Lane ports
--------------

Each lane is signed off with port budgets that count from the mean clock
arrival at the lane's own registers. They are derived from the top
floorplan at SS: a top register's clock-to-output (80 ps), the top port
buffer (35 ps), repeated wire on M5 to M7 at 60 ps per 100 um, and a fanout
of 25 ps to the four lanes. After the first routed top the budgets were
raised to the arrivals that flat timing showed, with 30 to 40 ps to spare.
In mode ``shift`` every lane port has 60% of the 10 ns period, since the
block's own ports take half of it and their wires reach the far lanes up to
200 ps later.

The top's flow limits every lane input path to 10 ps inside its budget once
the tree is built, and flat timing fails on any lane port that misses its
budget. The table compares the budgets with flat timing of run 12 at SS.
The margin is the budget less the arrival at the lane pin, both counted from
the lane's mean register clock (uncertainty left out), and the slack is that
of the flat path through the pin. Release 1.0 missed the command budget at
lane 0 by 12 ps.

=================  ===========  =======================  ===============  ==============
Lane ports         Budget       Derivation               Margin, lanes    Flat slack
                                                         0 / 1 / 2 / 3    (worst lane)
=================  ===========  =======================  ===============  ==============
``wb_*_data``      480 ps in    400 top + 35 + 10 um     +52 / +46 /      +338.0 ps
                                wire, measured 449        +47 / +53
``wb_*_valid``,    600 ps in    400 top + 35 + 130 um    +49 / +89 /      +174.8 ps
``wb_*_idx``                    + 25, measured 565        +102 / +59
``cmd_*``,         480 ps in    80 + 25 + 200 um wire,   +134 / +121 /    +184.5 ps
``rst_n``,                      measured 441             +143 / +129
``lane_id``
``chk_*``          200 ps out   200 um wire + 25 setup   +427 / +426 /    +333.4 ps
                                                         +425 / +415
``scan_*``         700 ps       from release 1.3 a top   +551 / +551 /    +111.2 ps
                                segment flop at the pin  +544 / +550
=================  ===========  =======================  ===============  ==============

At FF the least hold margin at a lane pin is +9.5 ps (``wb_*_data`` of
lane 3), with +11.9 ps of flat hold slack.

10. Power
=========

On the sustained 8-field workload at TT and 1.0 GHz the block draws
76.8 mW (run 12), of which each lane draws 10.85 mW. Each SRAM counts
1.5 mW and the sensor 1.4 mW (2 mA). The SRAMs have only a typical view in
the kit, so these figures are estimates.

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
``apb_clk``             100 MHz, asynchronous to ``clk``
``scan_en``             0 in functional mode
VDD, VSS and VDDS       The bump array of section 4, VDDS kept apart from VDD
Sensor                  Its GDS merged under the cell ``droop_temp_sensor``, and
                        no chip routing below M6 over it
======================  ==========================================================
