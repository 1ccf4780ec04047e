.. ============================================================================
.. handoff.rst: contents of the vsu_top hand-off folder
.. ============================================================================

=======================================
Baghlan-VSU hand-off views
=======================================

1. Block
========

``vsu_top`` is one hard macro in ASAP7, 404.568 x 80.730 um, timed with
``clk`` at 1.0 GHz or 1.1 GHz, by speed grade, and ``apb_clk`` at 100 MHz. It
holds four hardened lanes (``vsu_lane``), the top's own SRAMs
(``fakeregfile_64x64``) and the droop and thermal sensor
(``droop_temp_sensor``, instance ``u_sensor``), which is a black box. Ports
and budgets are given in the interface document and the integration notes
(Baghlan-VSU interface; Baghlan-VSU integration notes).

Every file here is built from the routed databases of one run. Each level
has one layout for both grades, built against the 1.1 GHz constraints and
signed off at both clocks (specification, section 15). From run 14 both
levels carry spare cells for metal-only fixes (specification, section 16),
and a spare map of each level lists them. ``manifest.tsv`` names that run
and the commit of the repository, and gives the size and SHA-256 checksum
of every other file. It lists 36 files for run 14.

2. Files
========

The folder holds the files below.

============================================  ===========================================================
File                                          Content
============================================  ===========================================================
``vsu_top/vsu_top.gds``                       Layout with the lanes and the kit's cells merged
``vsu_top/vsu_top.lef``                       Outline, pins and obstructions
``vsu_top/vsu_top_{ss,tt,ff}.lib``            Timing views, one a corner, for both grades
``vsu_top/vsu_top_{ss,tt,ff}_clocks.tsv``     Reference register of each clock and its arrival
``vsu_top/vsu_top.v``                         Final netlist, lanes as cells
``vsu_top/vsu_top_{ss,tt,ff}.spef``           Parasitics of the top's own nets
``vsu_top/vsu_top_{func,shift}.sdc``          Constraints of each mode at 1.0 GHz as the timer reads them
``vsu_top/vsu_top_1100mhz_{func,shift}.sdc``  Constraints of each mode at 1.1 GHz as the timer reads them
``vsu_top/vsu_top_spares.tsv``                Spare map of the top: group, instance, cell, place, orientation
``vsu_lane/vsu_lane.v``                       Final netlist of the lane
``vsu_lane/vsu_lane.lef``                     Lane outline, pins and obstructions
``vsu_lane/vsu_lane_{ss,tt,ff}.lib``          Lane timing views
``vsu_lane/vsu_lane_{ss,tt,ff}.spef``         Parasitics of the lane's nets
``vsu_lane/vsu_lane_spares.tsv``              Spare map of the lane, in the lane's coordinates
``droop_temp_sensor/``                        Sensor LEF, Liberty at SS, TT and FF, and model
``fakeregfile_64x64/``                        SRAM LEF and Liberty
============================================  ===========================================================

3. Layout
=========

The GDS holds the four lanes and every kit cell with its layout. The sensor
and the SRAMs are empty cells in it: the sensor is delivered as a black box,
and the kit's SRAM has no layout. Rails reach 0.023 um past the north and
south edges of the outline.

The LEF gives the signal pins on M4 (west edge) and M5 (north and south
edges). VDD, VSS and VDDS are pins on M9 only, on the straps under the
assumed bump array (specification, Power): three VDD and three VSS straps of
1.6 um under each bump column, and three VDDS straps in place of VDD under
the column at x = 187.5 um. The grid's stubs at the die edge on lower layers
are no pins. M1 to M9 are obstructed over the whole block, with openings
0.3 um deep along the edges at the signal pins, so that a wire can land on a
pin without touching the obstruction.

4. Timing views
===============

Each Liberty view is written in a session of its own, with one corner loaded,
from the routed top with its lanes' views of the same corner, and from
constraints without port driving cells, which would otherwise be counted into
every arc. The views are of mode ``func``. Their arcs count from the cell's
clock pins and hold the block's own clock trees. The views are written with
the 1.0 GHz constraints and serve both grades, because the clock period
enters no arc. Where a view is used, the SDC file of the grade supplies the
period and the port budgets (``vsu_top_func.sdc`` at 1.0 GHz,
``vsu_top_1100mhz_func.sdc`` at 1.1 GHz), and the 5% derates of the
constraints are applied.

The port budgets count from the clock arrival at the block's register nearest
the mean arrival. That register and its early and late arrival at each
corner, with port drivers, stand in ``vsu_top_*_clocks.tsv``, so that the
view's slack at a port can be set against its budget: an input's setup loses
the late arrival, an output's setup gains the early one.

Mode ``shift`` has no view of its own. Written at SS, it equalled the func
view to 0.001 ps: the view keeps the scan paths whatever ``scan_en`` holds,
and the clock period enters no arc. In shift mode the SS view serves with
the shift SDC file of the grade (``vsu_top_shift.sdc`` or
``vsu_top_1100mhz_shift.sdc``): ``clk`` at 10 ns, ``scan_en`` held high, and
every port of ``clk`` budgeted at half the period (5 ns), inputs and outputs
alike. The APB ports, ``scan_in[20]`` and ``scan_out[20]`` keep their
budgets of 5 ns on ``apb_clk``. The two shift files differ only in the
bound on the crossings between ``clk`` and ``apb_clk``, which is one ``clk``
period of the grade (1,000 ps or 909 ps). Note that the func view also
carries the scan arcs.

The tool that writes the views leaves a cell's arc between two outputs out
of its paths. In the kit only the adder cells ``FAx1`` and ``HAxp5`` have
one (``CON`` to ``SN``). ``HAxp5`` is not used at either level. In the first
release 1.3 build ``st_credit``'s path crossed that arc of an ``FAx1`` in
the credit counter, and the top's SS view read its slack 6.2 ps high, which
the model check rejected. Release 1.3 therefore synthesized the top without
``FAx1``, and from release 1.4 the lane is synthesized without it too,
because the top's layout and sign-off read the lanes through their views.
Neither netlist of run 13 contains an ``FAx1``, so no view leaves out an
arc that the netlist uses.

5. Ports without an arc or a check
==================================

Of the block's 1,988 signal ports, 63 have no arc in any of the three timing
views, and 65 have no slack in flat timing at SS and FF in either mode, which
therefore times 1,923. The table lists these ports with the cause of each, as
``make port-coverage`` found it in the final netlist and the written
constraints of the release 1.4 build (run 13), and what the chip must do with
them. The counts are those of release 1.3, and flat timing times the same
1,923 ports at both grades. Releases 1.0 and 1.1 had one port more in each
count, ``apb_pwdata[1]``, which DROOP's clear bit now reads. The model writer
warns only of the 21 outputs among them.

==================================  ====  =======  =====================================  ================================
Ports                               Dir   Missing  Cause                                  Chip
==================================  ====  =======  =====================================  ================================
``clk``, ``apb_clk``                in    check    Clock, the reference of the arcs       Treat as a clock (integration
                                                                                          notes, Clocks)
``scan_en``                         in    both     Held by case analysis, 0 in mode       0 in functional mode, changed
                                                   ``func`` and 1 in mode ``shift``       only while ``clk`` runs at the
                                                                                          shift period
``apb_prdata[30:10]``               out   both     Constant 0, tied in the RTL. Each      May be left unconnected, no
                                                   bit is a port buffer on a tie cell.    timing needed
``apb_paddr[1:0]``                  in    both     No cell connected. The registers       Tie or drive with the bus, no
                                                   decode ``apb_paddr[11:2]`` only.       timing needed
``apb_pwdata[31:8]``, ``[3:2]``     in    both     No cell connected. Only bits 0 and     Tie or drive with the bus, no
                                                   7:4 of CTRL and bit 1 of DROOP are     timing needed
                                                   written.
``iss_desc[127:120]``, ``[63:59]``  in    both     No cell connected. The bits are        Tie or drive with the bus, no
                                                   reserved.                              timing needed
==================================  ====  =======  =====================================  ================================

``st_addr[5:0]`` are always 0 as well, but each comes from a register whose
input is tied low, so these ports have arcs and checks. The views mark
``st_addr[4:0]`` as the same signal as ``st_addr[5]``, and ``st_addr[34]``,
``st_data[131]``, ``st_data[293]`` and ``st_data[501]`` as the inverse of
``scan_out[16]`` to ``scan_out[19]``, because each top chain ends on one of
these output registers. ``make signoff`` repeats the check on every build and
fails on a port without an arc or a check whose cause it cannot find.

6. Parasitics and constraints
=============================

The project extracts with one set of rules (``rcx_patterns.rules`` of the
ASAP7 kit) at every corner, so the three SPEF files of a level are equal.
Extraction runs in several threads and may split a wire at other points from
one session to the next, so a few nets can differ in their RC network while
their total capacitance agrees. A lane's SPEF names its nets from the lane,
and is read once for each instance (``read_spef -path u_lane0`` and so on).

The SDC files are written by the timer from the project's constraints, one
session for each grade and mode, on the routed top at SS with propagated
clocks and the port drivers of sign-off. The port delays name their reference
register by pin, as picked at SS, and the derates on the sensor and the SRAM
name their SS libraries. Where the file is read at another corner, those
names must be changed to that corner's.
