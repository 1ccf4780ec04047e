.. ============================================================================
.. integration.rst: notes for chip integration
.. ============================================================================

=======================================
Baghlan-VSU integration notes
=======================================

1. Block
========

Baghlan-VSU is one hard macro ``vsu_top`` for each core, placed between the
vector execution cluster to the north and the L1 data cache to the south. Its
ports, registers and ordering rules are given in the interface document
(Baghlan-VSU interface). This document lists what the chip must provide around
it.

2. Views
========

The block is delivered with the views below. ``make`` builds each of them
from the repository.

==================  ==============================================================
View                Content
==================  ==============================================================
GDS                 The block with the lanes and the kit's cells merged. The
                    sensor has no GDS of its own here and stays a black box.
LEF                 Outline, pins and obstructions of ``vsu_top``
Liberty             SS, TT and FF timing views, each written in a session of its
                    own from constraints without port driving cells
Netlist             The final gate-level netlist
SPEF                Extracted parasitics for each corner
SDC                 ``constraints/vsu_top.sdc`` in modes ``func`` and ``shift``
Sensor views        LEF, Liberty (SS, and TT and FF as estimates) and a model
==================  ==============================================================

3. Chip-level requirements
==========================

The block relies on the chip for the following.

======================  ==========================================================
Item                    Requirement
======================  ==========================================================
``clk``                 Enters at the north edge of the centre region
``rst_n``               Also resets the L1 data cache's line receiver, so that no
                        credit of an earlier line returns after a reset
L1 line receiver        Holds at least 16 lines, and returns each credit with
                        ``st_credit``. One line a cycle needs the credit back
                        within 14 cycles.
Core                    Writes back a store's field registers only from its
                        ``iss_read_done`` pulse on, and issues no store while
                        ``rst_n`` is low
``apb_clk``             100 MHz, asynchronous to ``clk``
``scan_en``             0 in functional mode
VDD and VSS             A bump array on a 25 um pitch, columns from x = 12.5 um,
                        rows at y = 15, 40 and 65 um, VDD and VSS in a
                        checkerboard, fed on M9 straps under each column (an
                        assumption stated for integration; specification, Power)
VDDS                    A separate supply at core voltage from two bumps of its
                        own, at x = 187.5 um and y = 15 and 40 um, 2 mA. It must
                        stay apart from VDD.
======================  ==========================================================

4. Timing budgets
=================

The port budgets follow the specification's limits and count from the mean
clock arrival at the block's registers.

=====================================  ==============  ==============
Ports                                  Input delay     Output delay
=====================================  ==============  ==============
``wb_*``                               400 ps
``iss_*``, ``rst_n``, ``throttle``     550 ps          550 ps
``st_*``                               450 ps          450 ps
``apb_*``                              5 ns            5 ns
``scan_*``                             half the clock  half the clock
=====================================  ==============  ==============

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L``, and every output
drives 10 fF.
