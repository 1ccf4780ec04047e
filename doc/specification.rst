.. ============================================================================
.. specification.rst: Baghlan-VSU datasheet and implementation plan
.. ============================================================================

=======================================
Baghlan-VSU specification
=======================================

1. Design
=========

Baghlan-VSU is the vector segment-store unit of one core of a 96-core server
CPU. It keeps a store-side copy of the 128-entry vector register file (VLEN
512 bits), interleaves the 2, 4 or 8 field registers of a segmented store into
memory order, and writes the result to the L1 data cache as masked 64-byte
lines. A unit-stride store is the case of one field. The droop and thermal
sensor sits inside the block. Its temperature code is read over APB, and its
droop flag drives the ``throttle`` output.

The block is built in ASAP7 for two speed grades of ``clk``, 1.0 GHz and
1.1 GHz, which share one layout (section 15). It has two levels. The lane
partition ``vsu_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``). The top level ``vsu_top`` holds the issue logic, the crossbar,
the store queue, the byte rotator, the sensor interface and the APB registers.
Everything seen at the ports and registers is specified in the interface
document (Baghlan-VSU interface), which this specification does not repeat.

The main figures are given below. Measured figures name the run that made
them.

==========================================  ==============================  ================
Item                                        Target                          Plan
==========================================  ==============================  ================
Main clock ``clk``, 1.0 GHz grade           1.0 GHz at SS, 0.63 V, 100 C    1.0 GHz
Main clock ``clk``, 1.1 GHz grade           1.1 GHz at the same corner      1.1 GHz
APB clock ``apb_clk``                       100 MHz, asynchronous           100 MHz
Unit-stride rate                            1 line a cycle                  1 line a cycle
8-field rate (fields alternate banks)       1 line a cycle                  1 line a cycle
Issue-to-store latency, unit stride         at most 14 cycles               section 4.2
Droop flag to ``throttle`` receiver         at most 2 cycles                2 cycles
Cells                                       22,000 a lane, 17,000 top       8,683 and 16,570
SRAMs                                       26 (16 in lanes, 10 top)        26
==========================================  ==============================  ================

2. Function
===========

A segmented store with ``NF`` fields of ``EB``-byte elements and vector length
``vl`` writes ``vl * NF * EB`` bytes. Memory holds element 0 of every field,
then element 1 of every field, and so on, so field ``f`` of element ``i`` lies
at byte ``(i * NF + f) * EB`` of the store. Element ``i`` is written when its
mask bit is set. The interface document gives the descriptor, the byte
numbering and the line rules exactly.

Each lane holds bytes ``16L`` to ``16L+15`` of every register (lane ``L``), so
lane ``L`` produces store bytes ``16*L*NF`` to ``16*(L+1)*NF - 1``. That is
``NF`` chunks of 16 bytes. The top steers each chunk to its data line and
column, assembles the lines in the store queue, rotates them to the store's
byte offset and sends them to the L1 data cache.

3. Lane partition
=================

Each lane holds bytes ``16L`` to ``16L+15`` of every register. The even
registers are in the even bank and the odd registers in the odd bank, at entry
``register / 2``. Each bank is two 64x64 SRAMs, ``lo`` (bytes 0 to 7 of the
lane's slice) and ``hi`` (bytes 8 to 15), so a lane has four SRAMs
(``u_even_lo``, ``u_even_hi``, ``u_odd_lo``, ``u_odd_hi``) with four
independent read addresses.

3.1 Units
---------

The lane contains the units below.

==========================  ===========================================================
Unit                        Function
==========================  ===========================================================
Writeback registers         Register each bus at the lane's north edge, then write both
                            SRAMs of the bank in the next cycle
Command queue               Eight entries. The flight register reduces the mask and
                            ``vl`` to the 16 element enables of the lane's slice.
Read sequencer              Reads the fields as pairs, lo halves first, and splits a
                            pair whose fields share a bank over two cycles
Zip stage 1                 Interleaves the two fields of a pair at element width into
                            one 128-bit zipped half, in field order
Temporaries                 A ring of ``TEMPS`` 128-bit registers, each behind its own
                            clock gate
Zip stages 2 and 3          Interleave the temporaries of a group at two and four times
                            the element width and select one 128-bit chunk
Byte-enable expansion       Expands the element enables to the 16 byte enables of the
                            chunk for ``NF`` and the element width
Output register             ``chk_valid``, ``chk_data`` and ``chk_be`` to the top
==========================  ===========================================================

3.2 Schedule
------------

A unit-stride command (``NF`` = 1) reads the ``lo`` and ``hi`` SRAMs of one bank
together, and the data goes through the bank multiplexer straight into the
output register. The chunk leaves two edges after the lane's flight register
takes the command.

For ``NF`` of 2 or more, the sequencer reads one pair half a cycle. Pair ``p``
holds fields ``2p`` and ``2p+1``. Where both lie in one bank, the pair takes two
cycles and the first word is held in a 64-bit register. The SRAM data is
registered, zip stage 1 restores the field order, and the zipped half is
written into the next free temporary.

Temporaries are taken in order from the ring, in groups. An ``NF`` = 2 store
uses one group of two entries. An ``NF`` = 4 store uses one group of four,
since lane 1 emits chunks 1, 2, 3 and 0, which mixes the lo and hi halves.
An ``NF`` = 8 store uses two groups of four, the lo halves and then the hi
halves. A group is emitted without gaps once its last pair is written, and
its entries are freed at its first chunk. An ``NF`` = 1 read waits, where
needed, until the output register is free at the edge after its read, so
chunks leave in command order. Every timing decision depends on the command
alone, never on ``lane_id``, so the four lanes stay in lockstep.

``chk_read_done`` is set at the edge at which the SRAMs take the command's last
read address. The command's queue slot is free from that edge. A writeback
taken at lane edge W is seen by every command taken at W+1 or later.

3.3 Rates
---------

The table gives the sustained lane rate in chunks a cycle, measured by a lane
simulation for each ``TEMPS``, for back-to-back aligned stores of full length
(``vl`` = VLMAX) whose fields alternate between the banks, except in the last
column. One chunk a lane a cycle is one line a cycle at the store port.

=========  ======  ======  ======  ========================  ===================
TEMPS      NF=1    NF=2    NF=4    NF=8, alternating banks   NF=8, one bank
=========  ======  ======  ======  ========================  ===================
4 or 5     1.0     0.80    0.571   0.571                     0.363
6 or 7     1.0     1.0     0.571   0.571                     0.363
8 to 12    1.0     1.0     1.0     1.0                       0.50
=========  ======  ======  ======  ========================  ===================

An odd ``TEMPS`` performs as the even value below it, because every group has
an even size. ``TEMPS`` is set to 12 (section 12).

A group's temporaries are held from its first read to its first chunk, which
leaves three edges after the group's last read, or four for a group of two
behind a group of four. At most eight temporaries are therefore held at once
(two groups of four, or one of four and two of two), and a group is reserved
with at most six held, so a head never waits for free temporaries with
``TEMPS`` of 10 or more.

4. Top level
============

The top contains the units below, in data-flow order.

==========================  ===========================================================
Unit                        Function
==========================  ===========================================================
Issue port                  Issue register at the north edge
Issue control               Decodes the descriptor, reserves the store's data lines,
                            and broadcasts the command
Read release                Registers ``u_lane1``'s ``chk_read_done`` as
                            ``iss_read_done``. The lanes are in lockstep, so the other
                            lanes' strobes are left unconnected.
Crossbar                    Flight register for the four chunks, then the 4x4 steering
                            by ``(L * NF + k)`` to column and data line. It drops every
                            chunk whose data line lies past the store's last data line.
Store queue                 64 lines in ten SRAMs: four data columns of two SRAMs, one
                            byte-enable row and one address row a line
Line assembly               Gathers each line's byte enables and writes its
                            byte-enable and address rows when its last chunk arrives,
                            one line a cycle. An ``NF`` = 8 store completes four lines
                            in one slot, which a four-entry queue absorbs.
Byte rotator                Rotates data and byte enables by ``addr[5:0]``. The carry
                            register merges each data line with the rest of the
                            previous one.
Store port                  Output register, credit counter (16 after reset)
Sensor interface            Registers the sensor's inputs and ``temp_code``, and the
                            droop flag once, as ``throttle``
APB registers               TEMP, DROOP and CTRL in the ``apb_clk`` domain
Reset control               Stretches ``rst_n`` and drives the lanes' reset register
==========================  ===========================================================

4.1 Lines and credits
---------------------

A store of ``LEN`` bytes reserves ``ceil(LEN / 64)`` data lines in the queue.
Its memory lines are ``ceil((addr mod 64 + LEN) / 64)``, so it needs a carry
line only when that number exceeds its data lines. A short unaligned store whose
bytes end inside its first memory line therefore writes one line. The carry
line needs no queue row, since the rotator sits after the queue, and it is
flagged in the address row of the store's last data line. Rows are freed as
they are read.

``iss_ready`` is a register. It stays high only while eight lines, one lane
command slot and one store record remain free for each store that could still
arrive. Lane command slots (eight) are freed by the registered
``iss_read_done``, and store records (twelve) when a store's last slot passes
the crossbar. ``st_valid`` rises only while a credit is held.

4.2 Pipeline
------------

The following table gives the unit-stride pipeline, counted from the edge E0
that accepts the issue. The testbench measures 10 cycles against the limit
of 14, which leaves four registers for flight stages that routing may call
for.

======  ==============================================================
Edge    Stage
======  ==============================================================
E0      Issue register
E1      Decode, line reservation, command register, store record
E2      Lane flight register
E3      Lane SRAM read
E4      Lane output register
E5      Crossbar flight register
E6      Crossbar column register, byte enables gathered
E7      Queue column write, byte-enable and address rows written
E8      Queue read
E9      Line register after the SRAMs
E10     Rotation and carry merge into the output register (``st_*``)
======  ==============================================================

4.3 Crossings
-------------

The temperature code crosses from ``clk`` to ``apb_clk`` as a held word with a
toggle handshake. The main side captures a new code when the code changes, and
again after either reset. CTRL crosses the other way as a held word with its own
toggle. The droop flag reaches the DROOP register through a two-stage
synchronizer from the throttle register. A main reset lasts only a few APB
cycles, so the main side raises a level that holds until a new CTRL word
arrives, and the APB side sends CTRL again while it sees that level.

5. Sensor integration
=====================

The sensor ``droop_temp_sensor`` (instance ``u_sensor``) is a black box of
14 x 20 um with its signal and supply pins on M4 along one short edge. Its
views are written by the project from the figures of the requirements.

=================================  ==============================================
View                               Content
=================================  ==============================================
LEF                                Outline, M4 pins on one short edge, supplies
                                   VDDS and VSS, obstructions on M1 to M5
Liberty SS                         60 ps setup and 15 ps hold on inputs, outputs
                                   valid 280 ps after the clock edge
Liberty TT and FF                  Derived from SS, marked as estimates; the FF
                                   view, on which hold is signed off, lets the
                                   outputs change at the edge (0 ps)
Model                              Registers the levels that the testbench sets
                                   in a package on each clock edge
=================================  ==============================================

The sensor is placed within 25 um of the block's centre, beside the rotator,
with its pin edge toward the logic. A 2 um keep-out holds cells away from it,
and a routing blockage on M1 to M5 covers the sensor and its keep-out except
at the pin edge, so only M6 and M7 cross it. The wide buses (lane chunks,
queue read and store line) pass beside it.

The droop flag is registered once, in a register without reset held under the
``throttle`` port (section 8), and that register drives ``throttle``. The flag
is valid 280 ps after the launching edge at SS, is captured at the next edge,
and reaches the port's receiver at the edge after, so the droop path is two
cycles in every state of the block, reset included.

6. Resets
=========

``rst_n`` is synchronous to ``clk``. It may be low for a single edge. The top
stretches it with a counter, so the main domain stays in reset for seven edges
after the last low edge R of ``rst_n`` and accepts issues and writebacks from
edge R+8. The lanes take their reset from a top register and register it once
more. The stretch is longer than that pipeline and than the flight registers
between the lanes and the store queue, so no chunk of a store accepted before
the reset reaches the queue after the top leaves reset, and the lanes are out
of reset before the first command after it arrives. ``rst_n`` also resets the
L1 data cache's line receiver, so the credit count restarts at 16 with no
line outstanding.

``apb_rst_n`` resets the APB domain alone, and the APB master need not share
it. ``apb_pready`` is set one edge ahead of the edge that samples it, so it
cannot see a reset at its first low edge F, and a transfer may complete
there. ``CTRL`` and the control word that it sends to the sensor are
therefore reset from a register of ``apb_rst_n``, one edge after the rest of
the domain, so that such a write is carried out before the reset.
``apb_pready`` is 0 from F+1 to one edge after the last low edge. The
response is registered at every edge where a transfer is selected and not
completing, so a transfer whose setup phase fell into the reset is answered
at the second edge after it. The sensor control returns to its reset value
through the same handshake as a write. A main reset leaves the APB domain
running, and a TEMP read during it completes with the last code or 0, as the
interface document states.

The throttle register is never reset.

7. Clocking
===========

``clk`` enters at the north edge of the centre region. The lane's tree is
built first with a bounded skew. The top's tree balances the four lane clock
pins, the sensor's clock pin, the queue SRAMs and the top registers, allowing
for the lane's insertion delay as its timing views give it. SRAM clock pins
are taken off the macro tree and hung on the register tree about 40 ps ahead
of their input registers, since their read paths have slack and their 50 ps
hold would otherwise need several delay cells on each input.

Both trees are built of LVT buffers (x24 at the root, x16 in the trunk and
x12 at the leaves), which brought the mean insertion at SS over all
registers from 378 to about 300 ps in release 1.1. The lanes' input budgets
count from the mean clock of the lane's registers. The top's flow writes
them as path limits, 10 ps inside the budget, on every lane input, after its
tree is built and in its ECO, and flat timing fails on any lane port whose
arrival misses its budget.

``apb_clk`` has its own small tree in the APB block. All crossings between
``clk`` and ``apb_clk`` are two-stage synchronizers or held words qualified by
a synchronized toggle. Their paths are bounded by a maximum delay of one
``clk`` period of the grade (section 15), without hold checks.

Clock gates are ICG cells behind the wrapper ``vsu_clock_gate``, with their
test enable on ``scan_en``.

8. Floorplan
============

The block is a 5:1 rectangle between the vector execution cluster (north) and
the L1 data cache (south). Its outline and the positions of the four lane
partitions are fixed values of the flow's settings. They were derived once
from the synthesis of both levels at the RTL freeze (commit 3cf23b4), and a
later synthesis run does not move them. Each level's floorplan reports the
content that its own synthesis gives and the utilization of that content
within this outline.

The values were derived by the rules below. The table is kept as the record
of how they were reached, and is applied again only if the outline is
reopened.

======================  ===========================================================
Quantity                Rule
======================  ===========================================================
Lane area               (lane cell area + scan-flop growth + 4 SRAMs) / 0.52
Top's own area          (top cell area + scan-flop growth + 10 SRAMs + sensor)
                        / 0.50
Block area              4 lane areas + the top's own area
North port strip        4 um, rounded up to whole rows of 0.270 um
Block height            sqrt(block area / 5), then lane height + north strip
Lane height             block height - north strip, rounded to whole rows
Lane width              lane area / lane height, rounded up to an odd multiple
                        of 0.216 um
Channel width           crossing lane bits x 2 repeaters x BUFx4 area / (0.5 x
                        lane height) + two halos, rounded up to an odd multiple
                        of 0.216 um, at most 10 um
Block width             block area / block height, rounded up to an odd multiple
                        of 0.216 um
West port strip         4 um, rounded up to the 0.432 um grid
Centre region           block width - west strip - 4 lanes - 2 channels
======================  ===========================================================

The scan-flop growth is counted because the flops are swapped for larger scan
flops after the floorplan. The outline that these rules gave at the RTL
freeze is listed below.

======================  ==================
Item                    Size
======================  ==================
Block                   404.568 x 80.730 um
Lane (each)             70.200 x 76.680 um
West port strip         4.320 um
North port strip        4.050 um
Channels                2.808 um (291 crossing bits)
Centre region           113.832 um
======================  ==================

From west to east the block holds the west port strip, ``u_lane0``, a channel,
``u_lane1``, the centre region, ``u_lane2``, a channel and ``u_lane3``.
``u_lane2`` and ``u_lane3`` are mirrored about the vertical axis, so every
lane's top-level pins face the centre. The channels hold the repeaters of the
lane buses that cross a neighbouring lane. The lanes are placed at the
origins below, given as the lower-left corner of each placed lane.

==============  ==========  ==========  ===========
Instance        x (um)      y (um)      Orientation
==============  ==========  ==========  ===========
``u_lane0``     4.320       0.000       R0
``u_lane1``     77.328      0.000       R0
``u_lane2``     261.360     0.000       MY
``u_lane3``     334.368     0.000       MY
==============  ==========  ==========  ===========

Every lane origin lies on the 0.432 um partition grid, the least common
multiple of the site width and the M5 pitch. The lane, channel and block
widths are odd multiples of half that grid, so the mirrored copies keep their
M5 pins on the top's tracks. The floorplan refuses settings that break these
rules. The floorplan check fails a placed or routed level whose die or core
area differs from the outline above, and a top whose lane origins or
orientations differ from the table.

Lane writeback pins lie on the lane's north edge. Command, chunk, clock, reset
and scan pins lie on the inner edge, in bands at the height of the logic they
serve. The four lane SRAMs form a 2 by 2 block in two columns whose pin edges
face each other. The even column stands on the outer edge. The whole
datapath, from the read registers through zip stage 1, the temporaries and
zip stages 2 and 3 to the output register, lies between the columns, and
the odd column stands east of it with the command queue and the emit
control beyond. Only the chunk output and the control signals then cross
the passages above and below the odd column. The gap takes 0.75 of the
width that the columns leave (40.176 um): at placement's global route a gap
of 28 um left 490 congested gcells in those passages, 36 um left 4 and
44 um left 1. The block sits with half of the free height above it,
because a block close to the north edge crowded the passage above it (136%
of its tracks at global route). The M5 straps stop short of the north edge
under the north pins, so the top row is kept free of cells along those
spans, where its VSS rail has no via to them.

In the centre region the issue logic lies at the north edge and the crossbar
in the middle. The ten queue SRAMs stand in three columns on each side of the
crossbar, their pin edges toward it. The rotator and the store-port registers
lie at the south edge. The sensor lies within 25 um of the block's centre on
the rotator band, with its pin edge (west) toward the logic. Its 2 um keep-out
is widened to the row boundaries, and its routing blockage on M1 to M5 ends in
the middle of a row, so that the rails beside it stay whole.

Top-level pins follow the requirements: writeback, issue, throttle, clock
and reset on the north edge, the store port on the south edge, and APB and
scan on the west edge. Every top-level port has a buffer in top-level rows.
The droop register is held in a region 8 um wide under the ``throttle``
port, 1.08 to 6.48 um below the north edge, so that the wire from the
sensor lies on its input side, which has the whole cycle, and not on the
port's output budget (550 ps at 1.0 GHz, 500.0 ps at 1.1 GHz).

Utilization is counted over each level's own area by the floorplan check
script. The sign-off figure counts the hardened lanes as macros of the top, so
it does not measure this target.

9. Power
========

VDD and VSS use a grid of M1 and M2 rails and M5 straps in the lane. The M5
straps are the lane's supply pins, and they cross the SRAMs' M4 supply pins.
The top adds straps for its own rows, and an M8 and M9 mesh joins the lanes'
M5 pins by via stacks. VDDS is a separate net at core voltage, with its own
M8 and M9 straps and via stacks down to the sensor's M4 pins, fed from two
bump points of its own.

The 3% static IR-drop limit on VDD and VSS is shared as 1% in the lane and 2%
at the top, and VDDS is held to 2%. Each SRAM counts 1.5 mW at 1.0 GHz
(1.65 mW at 1.1 GHz, section 15), whole, and the sensor draws 2 mA. The kit gives the SRAM one typical view, with internal
power and leakage that the power analysis would add to the 1.5 mW (about
5.5 mW a macro on the sustained workload, run 07). The project writes its own
SRAM views at SS, TT and FF instead: the typical view's timing figures at each
corner's operating conditions, with no power, so that the 1.5 mW of the
sign-off limits is the SRAM's whole power. Their SS and FF timing is an
estimate, and the constraints derate the SRAM's delays by 10% late and early
at every corner. In the top-level analysis the sign-off command loads each
lane instance with the power of the lane's own sign-off run on the sustained
workload (10.95 mW a lane in run 09). When the lane has no run of its own,
the top's levels check fails, but the IR analysis takes the lanes at 0 W
(seen in the first top run of run 07), so a top IR figure stands only with a
passing levels check.

The VDD and VSS feed points are an assumption for integration: a bump array
on a 25 um pitch over the block, columns from x = 12.5 um and rows at y = 15,
40 and 65 um, with VDD and VSS in a checkerboard, so that each net has a bump
in every column. The column at x = 187.5 um, beside the sensor's pin edge,
has VDDS in its two lower rows, which are VDDS's only bumps.

The top grid above M5 is shaped by the deck, by pdngen and by the analysis:

- M9: six straps of 1.6 um under each bump column, VDD (VDDS in the sensor's
  column) and VSS alternating; each bump lands on the three straps of its
  net, and the analysis takes it as five points on them. The deck allows M8
  and M9 up to 2 um, and pdngen left out M9 straps of 1.8 um and more.
- M8: groups of four 1.6 um straps, VDD and VSS alternating, every 16 um,
  with a VDDS strap in the gap nearest the sensor. pdngen left out straps of
  separate definitions less than about 2.5 um apart.
- M7: VDD and VSS pairs of 0.544 um every 10.8 um, and one VDDS strap over
  the sensor's pin column.
- M6: VDD and VSS pairs of 0.288 um every 5.6 um, with a VDD strap at the
  lanes' mid height (38.34 um), where the analysis takes each lane's current
  in on its M5 pin straps, and VDDS and VSS straps across the sensor's
  pins of each supply.
- M5: the top's straps every 3.984 um, twice as dense over the queue SRAMs,
  whose M4 supply bars they feed.
- The top's edge rows are kept free of cells where the M5 straps stop short
  of the edge under the port pins, as in the lane.

The first whole run of the top had one net for each bump column, columns
50 um apart and two rows, with a 21.6 um M8 pitch: VDD dropped 15.2%. The
steps that followed are recorded in run 07. With the SRAMs at 1.5 mW the top
drops 1.15% on VDD, 1.16% on VSS and 1.16% on VDDS at 1.0 GHz (run 14), and
the lane 0.67% and 0.63%. Before the VSS straps across the sensor's pins
the sensor's column, which has no VSS bump below 65 um, set the top's VSS
drop at 1.89% (run 13).

10. Scan
========

Every register is on a chain except the synchronizers' first stages. The
flops are swapped for SDFH scan flops after the floorplan and stitched by
location after global placement. SDFH has only a QN output, so every stage
inverts, and it has no reset pin, so every reset acts on D and the reset
ports are don't-care while ``scan_en`` is 1. Every clock gate takes
``scan_en`` on its test enable and is open in shift. The outputs carry
chain data while ``scan_en`` is 1.

The block has 21 chains on 21 port pairs (interface document, section 2):
twenty on ``clk`` and one on ``apb_clk``. Shift runs in mode ``shift`` with
``clk`` and ``apb_clk`` at 10 ns. The top's scan ports are budgeted at half
the period of their clock. A lane's ``scan_in`` and ``scan_out`` keep their
own budgets of 700 ps (655 ps at 1.1 GHz) in mode ``func`` and 6,000 ps in
mode ``shift``, with a minimum of 0 ps.

10.1 Chain plan
---------------

The twenty ``clk`` chains share all ``clk`` scan flops of the block, so that
no ``clk`` chain is more than one flop longer than another. Each lane
stitches its own flops into four chains of equal length on its own ports.
The top stitches its ``clk`` flops into a segment ahead of each of the
sixteen lane chains and into four chains of its own. The ``apb_clk`` chain
holds the ``apb_clk`` domain's flops. The table gives the plan for lane
``L`` (chains ``4L`` to ``4L+3``).

==============  ================================================  ===========
Chains          Flops                                             Clock
==============  ================================================  ===========
0 to 15         A segment of top flops, then chain ``n - 4L`` of
                lane ``u_laneL``                                  ``clk``
16 to 19        Top flops                                         ``clk``
20              ``apb_clk`` flops                                 ``apb_clk``
==============  ================================================  ===========

The ``clk`` flops are shared equally over the twenty chains, and the flops
left over go to the lowest-numbered chains, one each. Each segment holds
its chain's share less the lane chain's length. With the flop counts of
the first build with STICKY in the RTL (4,941 top flops on ``clk`` and 844
in each lane chain, 18,445 in all), chains 0 to 4 hold 923 flops and the
others 922, and a pattern shifts in 923 cycles. With the same flops, the
top's four chains of releases 1.0 to 1.2 would hold up to 1,236. The
integration notes give each chain's length and polarity for a release.

10.2 Segments
-------------

Each lane chain's input pin takes its whole segment in chain order, 0 to
15, from the top ``clk`` flops nearest the pin that are not yet taken.
Inside a segment the flops run from the farthest to the nearest, so the
segment's last flop stands as close to the lane pin as the top's rows
allow. The inner lanes' pins face the centre region. The outer lanes'
pins face a channel, so their hops cross it. The flops left after the
segments are cut into the four top chains by vertical slabs of equal
count, each running up the west half of its slab and back down the east
half, so that both ends lie at the south, near the west edge's scan ports.

The hop from a segment's last flop into the lane is a scan path. It is
launched by the top's tree and captured through the lane's own tree on
the same rising edge of ``clk``. The SI checks of SDFH do not depend on SE,
so it is timed in both modes: at the top against the lane's timing view,
and in flat timing against the lane's netlist. The top's hold repair pads
it like any lane input. No lockup latch is used while the hops meet hold
at FF after that repair.

10.3 Order after the clock tree
-------------------------------

Once the clock tree is built, each chain and segment keeps its ends and
flops, and its flops are reordered leaf by leaf, in bands of 5 ps of FF
clock arrival from the latest to the earliest and the nearest leaf next
within a band. A shift path then crosses between leaves about once a leaf,
and most hold cells on scan hops are avoided. The reorder log gives the
crossings and the hop length of every chain before and after.

10.4 What the tester sees
-------------------------

A value at ``scan_in[n]`` appears at ``scan_out[n]`` after as many edges of
the chain's clock as the chain has flops, inverted when that number is
odd. All chains shift together, so a pattern takes as many cycles as the
longest chain, and the ``apb_clk`` chain is padded with leading don't-care
bits. The scan shift check traces every chain in the routed netlists and
shifts a pattern through all 21. ``scan_en`` must be 0 in functional mode.

11. Verification
================

The reference model (``model/vsu_model_pkg.sv``) is written from the interface
document. It keeps a mirror of the register copy and turns every accepted store
into its exact list of store-port lines. The top-level testbench drives the
ports from the specification alone and compares every line, in order, with
the model: address, byte enables and the data of every enabled byte. It also
counts ``iss_read_done`` pulses, models the L1 receiver with its credits, and
checks ``throttle`` against the sensor's flag two edges earlier. The lane is
verified where it stands, by this testbench.

The testbench has the runs below. Each run prints ``BENCH PASS`` last when all
its checks hold.

==========================  ================================================================
Run                         Content
==========================  ================================================================
``seg8_workload``           Sustained 8-field, 512-byte stores, fields alternating banks,
                            with writebacks alongside. Prints ``seg8_lines_per_cycle``.
                            It is also the power workload.
``unit_stream``             Latency at each element width, then a sustained aligned
                            unit-stride stream. Prints ``unit_latency_cycles`` and
                            ``unit_lines_per_cycle``.
``bank_conflict``           ``NF`` 2, 4 and 8 with every pairing of banks, at each width
``short_vl``                Short lengths and masks for ``NF`` 1, 2, 4 and 8, each followed
                            at once by a full store
``read_done``               Writebacks in the cycle of each ``iss_read_done`` pulse and the
                            cycle after, and deliberate early writebacks
``main_reset``              A one-cycle ``rst_n`` in a running stream, a writeback and store
                            at the first accepted edge, a reset with the link full
``droop``                   Droop during reset, right after it and under traffic. Prints
                            ``droop_cycles``.
``credit_starve``           Slow, withheld and bursty credits, and a 14-cycle round trip
``rate_mix``                Unaligned and mixed streams with their rates, short unaligned
                            stores such as 8 bytes at 0xFC8
``apb_regs``                Every register, unmapped addresses, TEMP latency
``apb_reset``               APB reset alone in mid-traffic and a main reset under APB access
                            (``apb_reset_alone``), then transfers whose access phase falls on
                            the first low edge of ``apb_rst_n`` and reads just after it
                            (``apb_reset_first_edge``), and transfers whose setup phase falls
                            into an APB reset, held by the master until they complete two
                            edges after it (``apb_reset_held``). Each part is also a run of
                            its own.
``random``                  800 random stores, writebacks and credits, one mid-traffic reset
==========================  ================================================================

The figures of the runs are given below, with the run that made them.

==============================  ========  ==========  ==============================
Figure                          Target    Measured    Run
==============================  ========  ==========  ==============================
``unit_lines_per_cycle``        >= 1.0    1.000       ``unit_stream``
``seg8_lines_per_cycle``        >= 1.0    1.000       ``seg8_workload``
``unit_latency_cycles``         <= 14     10          ``unit_stream``
``droop_cycles``                <= 2      2           ``droop``
Unaligned lines a cycle         none      1.000       ``rate_mix``
Unaligned bytes a cycle         none      31.95       ``rate_mix``
Mixed 8,4 lines a cycle         none      1.000       ``rate_mix``
Mixed 1,2,4,8 lines a cycle     none      0.750       ``rate_mix``
==============================  ========  ==========  ==============================

The mixed streams are back-to-back aligned stores of full length (``vl`` =
VLMAX) with fields in alternating banks. An unaligned unit-stride stream
gives one line a cycle at half the bytes,
because each store's partial lines are written separately. The rates were
measured at ``TEMPS`` = 12. A stream that alternates 8-field and 4-field
stores keeps one line a cycle, because the ring holds the next store's group
while an 8-field store's hi group is emitted. A stream of 1, 2, 4 and 8 fields
in turn gives 0.75. A 4-field store's first chunk waits for both of its
halves (section 3.2), and the cause of the rest of the loss was not analysed.

A second bench in ``tb/temps/`` instantiates the testbench and probes the read
sequencer of every lane. It counts the cycles in which a head of two or more
fields waits for free temporaries, and the most temporaries held. With
``TEMPS`` = 12 no head waits, so a mutant of that wait survives the runs above.
``make bench-temps4`` builds the four lanes with four temporaries by defparam,
with the RTL unchanged, and fails if no head waits. ``make bench-temps4-fails``
shows the same run failing with the lanes as built. Only the simulator runs it,
because Verilator refuses a defparam path of more than one level. The table
gives its figures (commit 54942eb, and commit 3143d65 for ``read_done``, with
``random`` at seed 1), which are equal in the four lanes because they run in
lockstep.

====================  =======  ===============  ==========
Run                   TEMPS    Waiting cycles   Most held
====================  =======  ===============  ==========
``field_streams``     4        734              4
``rate_mix``          4        456              4
``random``            4        1671             4
``read_done``         4        225              4
``seg8_workload``     12       0                8
``rate_mix``          12       0                8
``random``            12       0                8
``field_streams``     12       0                8
====================  =======  ===============  ==========

``field_streams`` sends 48 stores back to back for each ``NF``, with fields in
alternating banks, and 48 of 8 fields in one bank. With four temporaries it
gives 1.000, 0.807, 0.577, 0.571 and 0.365 lines a cycle, which agree with the
first row of the table in section 3.3, and with twelve 1.000 for all but
0.500 in one bank. With four temporaries ``rate_mix`` gives 0.565 lines a
cycle for the mixed 8,4 stream and 0.517 for the 1,2,4,8 stream.

With four temporaries a store of ``read_done`` can wait long enough for one of
its field registers to take two deliberate early writebacks (stores 120 and
124 at seed 1). The interface document (section 5) lets each 8-byte word of
that register be the old word or the word of either writeback. The RTL returns
the first writeback in some words and the second in others. The model keeps
every early writeback of a store and accepts a word when all its enabled bytes
agree with one of these versions. A byte that matches none of them, or a word
whose bytes match different versions, fails the run. ``read_done`` passes in
``make bench-temps4`` with 14 early writebacks and 1,216 bytes checked against
more than one version. With twelve temporaries no store takes two early
writebacks of one register.

``make bench-temps4-model-fails`` shows that the model still rejects a
forbidden word. It applies a deliberate bug to a copy of the RTL, in which an
SRAM read at the edge of a write to the same entry returns the new upper half
and the old lower half of the word. ``read_done`` with four temporaries then
fails at store 124 on words that mix its two early writebacks (four errors),
and on nothing else. The same bug passes ``read_done`` with twelve
temporaries and ``field_streams``, ``rate_mix`` and ``random`` with four.

The sign-off command also draws mutants of the RTL and measures coverage from
the same runs. Survivors and their tests are listed in runs/.

12. Sizes
=========

The table compares the synthesized cell counts at the SS corner (commit
3cf23b4, registers kept, before scan swap) with the plan's estimates.

=========  ===========  ==========  ==============  ==========
Level      Estimate     Cells       Cell area       Share
=========  ===========  ==========  ==============  ==========
Lane       22,000       8,683       1,616 um2       39%
Top        17,000       16,570      2,577 um2       97%
Block      105,000      51,302                      49%
=========  ===========  ==========  ==============  ==========

``TEMPS`` is set to 12, the largest value accepted, because every value gives
a lane far below its estimate (run 01). The planned size of the block is
corrected to about 51,000 cells. Nothing was added to reach the estimate.
SLVT cells are 0.3% of the lane and 0.5% of the top after synthesis.

13. RTL freeze
==============

The RTL is frozen at the RTL of commit 05cddeb, which both levels were built
from to GDS and signed off with in run 07. At freeze:

======================  ===========================================================
Item                    Value
======================  ===========================================================
Lane cells              8,683 at synthesis (SS), 12,957 placed and routed
Top cells               16,570 at synthesis (SS), 31,402 placed and routed
Block outline           404.568 x 80.730 um, die area 32,661 um2
Lane outline            70.200 x 76.680 um, die area 5,383 um2
======================  ===========================================================

From freeze on, an RTL change needs a reason from a report, a review or a
failing test, and its commit message names that reason. Coverage of the
bench runs in CI.

Release 1.3 changes the frozen RTL once. DROOP.STICKY, added to release
1.1's routed top by release 1.2's ECO, moves into the RTL with its
function unchanged, and its set term is taken from a copy of the droop
register, because the ECO's load on the droop register cost ``throttle``
15 ps of output slack (section 14).

14. Sticky droop bit
====================

14.1 Function
-------------

DROOP.FLAG is the droop register seen through a two-stage synchronizer on
``apb_clk``. A droop that lasts less than about two ``apb_clk`` cycles can
therefore come and go between two samples, so the block throttles and
software never sees it. DROOP.STICKY (bit 1) records every droop cycle
until software clears it by writing 1. The interface document gives the
register and its bounds. Release 1.2 added it as a functional ECO on
release 1.1's routed top (run 11). Release 1.3 takes it into the RTL with
the same function, and builds both levels from it.

14.2 Design
-----------

STICKY is held in the main domain, because the droop register can hold 1
for a single ``clk`` cycle and only a register on ``clk`` can catch it. The
APB domain reads it through a synchronizer and sends each clear back as a
toggle. Its registers are listed below.

======================================  ========  ==========  ==========================================
Register                                Domain    Reset       Function
======================================  ========  ==========  ==========================================
``u_sensor_if.droop_copy``              clk       none        Copy of the droop register, which sets
                                                              STICKY
``u_sensor_if.droop_sticky``            clk       none        Set by ``droop_copy``, cleared by a
                                                              clear or the synchronized APB reset
``u_sensor_if.clear_ack``               clk       none        Last clear toggle taken
``u_sensor_if.u_clear_request_sync``    clk       none        Two stages for ``clear_request``
``u_apb.clear_request``                 apb_clk   0           Toggles once for each clear sent
``u_apb.clear_again``                   apb_clk   0           A clear written while one is in flight
``u_apb.clear_settle``                  apb_clk   2           Two-bit count that hides STICKY until its
                                                              synchronized copy is current
``u_apb.u_clear_ack_sync``              apb_clk   none        Two stages for ``clear_ack``
``u_apb.u_sticky_sync``                 apb_clk   none        Two stages for ``droop_sticky``
======================================  ========  ==========  ==========================================

``droop_copy`` samples ``sensor_droop`` in every cycle without a reset,
exactly as the droop register does, so both hold the same value. In each
``clk`` cycle ``droop_sticky`` takes ``droop_copy``'s output, or keeps its
value unless a clear is taken (the synchronized request
differs from ``clear_ack``). A droop therefore wins over a clear in the
same cycle. The synchronized APB reset wins over both and holds the bit at
0, so that no droop during an APB reset can reach the APB side as a pulse
after it. ``clear_ack`` takes the synchronized request in every cycle.

The main-side registers have no main reset, and neither has the existing
synchronizer of the APB reset state, so a main reset alone neither clears
STICKY nor loses or repeats a clear in flight. They are defined after
power-up by the APB reset, which must then last at least 4 ``apb_clk``
cycles with ``clk`` running. The APB reset clears STICKY through the existing synchronizer of
the APB reset state, and holds ``clear_request`` at 0. If the main side had
already taken a toggle to 1, it sees the request fall back and takes one
more clear, but both synchronizers carry changes launched at the same
``apb_clk`` edge, so that clear falls within a ``clk`` cycle of the reset's
own clear and never after it ends.

On the APB side a clear is sent when no earlier clear is in flight (the
request differs from the synchronized acknowledge). A clearing write during
a clear in flight sets ``clear_again``, which sends one more clear when the
acknowledge arrives. A held clear and a clearing write at the edge that
sends it go out as one toggle. While a clear is in flight or held, and for
one cycle after the acknowledge arrives (counted by ``clear_settle``), a
read returns STICKY as 0. The extra cycle
covers the case in which the acknowledge's synchronizer resolves a cycle
before the synchronizer of ``droop_sticky``, whose change was launched at
the same ``clk`` edge. After an APB reset ``clear_settle`` hides STICKY for
two cycles, until the synchronized copy shows the reset's clear.

14.3 Crossings
--------------

STICKY adds one crossing each way between ``clk`` and ``apb_clk``, and one
more into the APB domain.

==========================  ======================  ==========================  =================
Signal                      From                    To                          Scheme
==========================  ======================  ==========================  =================
``clear_request``           ``u_apb``               ``u_clear_request_sync``    toggle, two stages
``clear_ack``               ``u_sensor_if``         ``u_clear_ack_sync``        toggle, two stages
``droop_sticky``            ``u_sensor_if``         ``u_sticky_sync``           level, two stages
==========================  ======================  ==========================  =================

Each signal leaves a register and enters a first stage with no logic
between them. Like the existing crossings, the paths are bounded by one
``clk`` period without hold checks (section 7). The APB reset's synchronized
state in the main domain already exists and gains one load.

14.4 Droop path
---------------

The path from the sensor through the droop register to ``throttle`` keeps
its two cycles. In release 1.2 the set term loaded the droop register's
output net (2.2 to 3.3 fF), and ``throttle`` lost 15 ps of output slack
(158.1 to 143.0 ps at SS in flat timing, run 11). In release 1.3 the set
term comes from ``droop_copy``, so the droop register drives only
``throttle`` and the DROOP.FLAG synchronizer, as in release 1.1. The copy
adds one input pin to ``sensor_droop``, whose path has the whole cycle.
The layout holds the droop register in a region under the ``throttle`` port
(section 8).

15. Speed grade of 1.1 GHz
==========================

Release 1.4 adds a speed grade with ``clk`` at 1.1 GHz. Each level keeps
one layout for both grades. The layout is built against the constraints of
the 1.1 GHz grade and signed off at both clocks, so every part can be sold
at either grade.

15.1 Clock and corner
---------------------

In mode ``func`` the period of ``clk`` is 909 ps (1/1.1 GHz is 909.09 ps).
The corner is that of the 1.0 GHz grade: SS at 0.63 V and 100 C with 5%
OCV, 30 ps of setup and 8 ps of hold uncertainty, and hold checked at FF.
``apb_clk`` stays at 100 MHz, and scan shift runs both clocks at 10 ns as
before. The constraints take the grade from the environment variable
``CLOCK_GRADE`` (``1000mhz`` by default, or ``1100mhz``).

The crossings between ``clk`` and ``apb_clk`` are bounded by one ``clk``
period, which is 909 ps at 1.1 GHz and 1,000 ps at 1.0 GHz, and have no
hold checks.

15.2 Port budgets of the top
----------------------------

The top's port budgets keep their shares of the period. The constraints
round each budget up to 0.1 ps, so that no budget falls below its share.
At 909 ps this takes the issue budget from 499.95 to 500.0 ps and the store
budget from 409.05 to 409.1 ps. The table gives the maximum input and output
delays, counted from the mean clock arrival at the block's registers. Every
minimum is 0 ps.

====================================  ========  ==========  ==========
Ports                                 Share     1.0 GHz     1.1 GHz
====================================  ========  ==========  ==========
Writeback                             40%       400 ps      363.6 ps
Issue, ``throttle`` and ``rst_n``     55%       550 ps      500.0 ps
Store line port                       45%       450 ps      409.1 ps
Scan ports of ``clk``                 50%       500 ps      454.5 ps
APB and scan ports of ``apb_clk``     50%       5,000 ps    5,000 ps
====================================  ========  ==========  ==========

The APB share is taken of the ``apb_clk`` period, which does not change. In
mode ``shift`` every port of ``clk`` has half of the 10 ns period at both
grades.

15.3 Power
----------

Each SRAM (``fakeregfile_64x64``) is counted at 1.65 mW at 1.1 GHz, which
is the 1.5 mW of section 9 scaled with the clock. The sensor draws its
2 mA (1.4 mW at 0.7 V) at both grades, because its current does not depend
on the clock.

15.4 Sensor
-----------

The sensor's own figures do not scale with the clock. Its inputs keep 60 ps
of setup and 15 ps of hold, and its droop flag and temperature code are
valid 280 ps after the edge at SS. The table gives what these figures and
the ``throttle`` budget leave of the cycle once the 30 ps of setup
uncertainty is taken off. The time left covers the wire and the register's
setup or clock-to-output.

=================================================  ==========================  ========  ========
Path                                               Time left                   1.0 GHz   1.1 GHz
=================================================  ==========================  ========  ========
Sensor output to the droop or code register        period - 280 - 30           690 ps    599 ps
Sensor interface register to ``en`` or ``trim``    period - 60 - 30            910 ps    819 ps
Droop register to the ``throttle`` port            period - 55% budget - 30    420 ps    379 ps
=================================================  ==========================  ========  ========

Note that the constraints derate the sensor's delays by 10% at every
corner, because its TT and FF views are scaled from SS. Timing therefore
takes the outputs as valid after 308 ps at SS, which leaves 571 ps to the
droop and code registers at 909 ps. The hold check at a sensor input asks
for 23 ps at FF (15 ps and the 8 ps of hold uncertainty) at both grades.
The requirements give the outputs no hold after the edge, so the FF view lets
them change at the edge itself (0 ps), and hold into the droop and code
registers is repaired as on any short path. In run 14 the flow put seven
hold buffers on ``throttle``, ``temp_code[2]`` and ``temp_code[3]``, and the
least hold slack on these paths at FF is +16.0 ps (``temp_code[3]``).
The droop path keeps its two cycles (section 5).

15.5 Figures that stay
----------------------

The cycle figures do not change. Both workloads sustain one line a cycle, a
unit-stride store takes at most 14 cycles from issue to the store port, and
the droop flag reaches the ``throttle`` receiver in 2 cycles. The outline,
the utilization targets, the channels and the routing layers are those of
the 1.0 GHz grade. So are the SLVT share of at most 32% of the cells of a
level and the IR-drop shares of 1% in the lane, 2% at the top and 2% on VDDS
(section 9).

15.6 Lane port budgets
----------------------

The lanes' port budgets are derived again for 909 ps. They count from the
mean clock of the lane's registers, as in section 7. At 1.0 GHz the
writeback and command budgets are the arrivals that flat timing of the
routed block measured at the lane pins, with 30 to 40 ps to spare
(Baghlan-VSU integration notes, section 9.2). The scan budget covers the
top's 500 ps, its port buffer (35 ps) and 156 ps of wire over up to 260 um
from the west edge, rounded up to 700 ps.

At 1.1 GHz the top's writeback and scan ports take 36.4 ps and 45.5 ps less
of the period, so those signals arrive that much earlier at the lane pins.
The lane budgets shrink by the same amounts, rounded up to whole
picoseconds. The commands, ``rst_n``, ``lane_id`` and the chunks run between
registers of the two levels, so their delays do not depend on the period and
their budgets stay. The table gives the maximum delays, and every minimum
is 0 ps.

=====================================  =====  ==========  ==================================  ==========
Lane ports                             Dir    1.0 GHz     Derivation at 909 ps                1.1 GHz
=====================================  =====  ==========  ==================================  ==========
``wb_*_data``                          in     480 ps      480 - 36.4 = 443.6, rounded up      444 ps
``wb_*_valid``, ``wb_*_idx``           in     600 ps      600 - 36.4 = 563.6, rounded up      564 ps
``cmd_*``, ``rst_n``, ``lane_id``      in     480 ps      register to register, unchanged     480 ps
``chk_*``                              out    200 ps      register to register, unchanged     200 ps
``scan_in``, ``scan_out``              both   700 ps      700 - 45.5 = 654.5, rounded up      655 ps
Every port, mode ``shift``             both   6,000 ps    60% of 10 ns, unchanged             6,000 ps
=====================================  =====  ==========  ==================================  ==========

Because the layout is built at 909 ps, the top's flow writes its path
limits on the lane inputs (section 7) from the 1.1 GHz budgets.

15.7 Margins
------------

The table gives the least slack that the grade allows. The margins apply
at both corners in modes ``func`` and ``shift``, and flat timing of the
block runs at both clocks.

================================  ==========  ==========  =====================
Margin                            Lane        Top         Flat timing
================================  ==========  ==========  =====================
Setup at 909 ps                   +10 ps      +10 ps      +10 ps
Hold                              +5 ps       +5 ps       +3 ps
Lane port budgets                                         0 ps at both clocks
================================  ==========  ==========  =====================

15.8 Implementation
-------------------

Synthesis and layout of both levels work against the 1.1 GHz constraints,
and each layout is then signed off in two configurations, ``vsu_lane`` and
``vsu_top`` at 1.0 GHz and ``vsu_lane_1100mhz`` and ``vsu_top_1100mhz`` at
1.1 GHz. Both configurations of a level read the same layout, netlist and
extraction.

From release 1.4 both levels are synthesized without the full adder
``FAx1``. The timing views that the layout tool writes leave out its
``CON`` to ``SN`` arc, and the top's layout and sign-off read the lanes
through those views, so a lane path through that arc would be timed
optimistically. Release 1.3 already left it out of the top.

The run record of release 1.4 gives the measured figures of both grades.

16. Spare cells
===============

From run 14 on, both levels carry spare cells in their base layers, so
that a late functional fix can be made by changing metal and vias alone.
The ports, the outline, the memories and both speed grades are those of
release 1.4. A lane change is made once in the lane's
layout and so goes into all four instances.

16.1 Changes carried
--------------------

The spares are sized for the changes that a late fix brings: a term added
to or taken from a control equation, an enable or a select qualified, a
flag delayed or held by a register, and a status bit with its set and
clear, as DROOP.STICKY was in release 1.2. Such a change takes a few
inverters and two-input gates, one or two complex gates or an XOR, and up
to a few registers in one place. A change that needs a port, a memory, a
wide datapath or a new clock gate is beyond the spares and needs new base
layers.

16.2 Spare group
----------------

Spares are placed in groups. The table lists the cells of one group. Every
cell is a type that the block already uses, in the base flavour (RVT).

=============  =====  =========  ==================================================
Cell           Count  Area       Use
=============  =====  =========  ==================================================
``SDFHx1``     3      0.365 um2  Register, with only an inverted output (QN)
``INVx1``      4      0.044 um2  Inversion, and a register's true output
``BUFx2``      1      0.073 um2  Buffer for a longer wire or a higher load
``NAND2x1``    3      0.087 um2  Two-input gates, and wider ones as trees
``NOR2x1``     3      0.087 um2
``AND2x2``     2      0.087 um2
``OR2x2``      2      0.087 um2
``AOI21x1``    1      0.117 um2  And-or terms with inverted output
``OAI21x1``    1      0.117 um2
``XOR2x1``     1      0.175 um2  Compare and toggle
``AO22x1``     1      0.131 um2  Two-way multiplexer, with an inverter on the select
``TIELOx1``    1      0.044 um2  Ties every input of the group low
=============  =====  =========  ==================================================

A group holds 22 spare cells and one tie cell, 2.80 um2 in all.

16.3 Spread
-----------

Every register and logic gate of a level lies within 20 um of the centre of
a group, which is the mean of its spare cells' centres. Port buffers, tie
cells and the clock tree are left out of the rule. The groups are placed by
a greedy cover. Points are taken along every seventh row, 2 um apart,
wherever a cell may be placed, and each point must lie within 15 um of a
group. Each group goes to the point that covers most points not yet
covered. The 5 um between the 15 um cover and the 20 um rule leaves room
for the group's legal placement and for cells that later repair adds. A
point under a soft placement blockage is taken as a group's site only for
points that no other site reaches, such as the middle of the port strips
above the lanes at the top.

In run 14 the cover gives 15 groups in the lane (60 over the four
instances) and 49 at the top, 8 of them in the port strips. The farthest
cell lies 15.7 um from its group in the lane and 16.2 um at the top. The
floorplan check measures the distance from every cell to its nearest group
and counts the spares by type.

16.4 Insertion
--------------

The spares are inserted in the placement stage, after the first global
placement, the scan chains and the port buffers. They are then legalized
and held in place (status FIRM) before the second placement, so that the
function's cells settle around them. Each spare cell and tie cell is
marked ``dont_touch``, so that repair, resizing and the ECO stage neither
change nor remove them. Their inputs are tied to the group's tie cell and
their outputs are left open. Names follow the group, for example
``spare07_nand2x1_1`` and ``spare07_tie``. The flow writes a spare map
(``spares.tsv``: group, instance, cell, place and orientation) with each
level's final views, and the hand-off carries it.

16.5 Spare registers
--------------------

Until the clock tree is built, the spare registers wait on the port net of
``clk``. The tree is built without them, and each is then connected to the
leaf net of the nearest function register whose clock passes no clock
gate, and marked ``dont_touch``. Built with the spares as sinks, the lane's
tree rose 4.9 ps in mean latency and its ``chk_*`` outputs came up to 10 ps
earlier at FF, which cost the top about 2,500 more hold cells. A spare
register therefore always runs on the main clock. An ECO that needs a
register on ``apb_clk`` moves the clock pin to the nearest leaf net of
``apb_clk``, which is a metal change.

Scan flops of ASAP7 have no asynchronous reset, and the block's registers
are reset synchronously. A spare register that needs a reset takes it
through a spare gate in its D path from the synchronized reset of its
domain, as the function's registers do. A spare register is kept out of
the scan chains, with SE and SI tied low. Once an ECO takes it, it stays a
plain register, and its faults are counted as untested in the fix's
record. An ECO may instead stitch it into the shortest chain of its domain
between two neighbours, which lengthens that chain by one flop. The
floorplan check allows chains of a domain to differ by one flop, so at
most one such register can join each chain before the chains must be
balanced again.

16.6 Area, leakage and power
----------------------------

The table gives the spares of each level apart from the function's cells,
from ``make spare-report`` in run 14, with leakage at TT. The spare
registers' clock pins are the only spare pins that switch.

===============================  ====================  ====================
Figure                           Lane                  Top
===============================  ====================  ====================
Groups                           15                    49
Spare cells and ties             345                   1,127
Area                             42.0 um2              137.2 um2
Share of the own area            0.78%                 1.23%
Leakage                          40.0 nW (0.67%)       130.6 nW (0.54%)
Register clock pins, 1.0 GHz     54.9 uW               179.8 uW
===============================  ====================  ====================

16.7 Sizing cases
-----------------

Two cases are worked through the plan, and the floorplan check repeats
them on every placed and routed layout. A case takes, for each anchor, the
nearest free spares of each type within its reach. A spare taken by one
anchor is not offered to the next.

Release 1.2's DROOP.STICKY change added 48 cells to release 1.1's top. Its
clock-domain part (11 cells) was placed beside the droop register
(``u_sensor_if.throttle``) and its APB part (35 cells, the buffer of
``apb_pwdata[1]`` and the buffer of the synchronized APB reset state)
beside the register of read data bit 1 (``u_apb.prdata_low[1]``). The
table maps each cell type of the change onto spare types. Registers take
spare scan flops, and wider gates become trees of two-input gates.

==================  =====  =============================================
Cell of the change  Count  Spares taken for each
==================  =====  =============================================
``SDFHx1``          9      ``SDFHx1``
``DFFHQNx1``        3      ``SDFHx1`` with SE tied low
``INVx1, INVx4``    9      ``INVx1``
``BUFx2, BUFx4``    2      ``BUFx2``
``AND2x2``          4      ``AND2x2``
``NAND2x1``         3      ``NAND2x1``
``NOR2x1``          2      ``NOR2x1``
``OR2x2``           2      ``OR2x2``
``XOR2x1``          1      ``XOR2x1``
``XNOR2x1``         2      ``XOR2x1`` and ``INVx1``
``OAI21x1``         1      ``OAI21x1``
``OA21x2``          1      ``OAI21x1`` and ``INVx1``
``AND3x1``          1      two ``AND2x2``
``AND4x1``          2      two ``NAND2x1`` and a ``NOR2x1``
``AND5x1``          1      two ``NAND2x1``, a ``NOR2x1`` and an ``AND2x2``
``NAND3x1``         1      ``AND2x2`` and ``NAND2x1``
``NOR3x1``          1      ``OR2x2`` and ``NOR2x1``
``OR3x1``           1      two ``OR2x2``
``OR4x1``           1      two ``NOR2x1`` and a ``NAND2x1``
``OR5x1``           1      two ``NOR2x1``, a ``NAND2x1`` and an ``OR2x2``
==================  =====  =============================================

The clock-domain part then needs 4 registers, 4 inverters, an XOR, an
``OAI21x1`` and an ``AND2x2``. The APB part needs 8 registers, 8
inverters, 2 buffers, 12 ``NAND2x1``, 10 ``NOR2x1``, 7 ``AND2x2``, 6
``OR2x2``, 2 XORs and an ``OAI21x1``. Both are found within 50 um of their
anchors. The APB part takes at least four groups, which the west strip and
the north strip beside it hold. At 100 MHz the APB paths have ample time
for the longer wires.

The lane case is a change of twelve gates and two registers in any unit:
2 registers, 3 inverters, 2 ``NAND2x1``, 2 ``NOR2x1``, an ``AND2x2``, an
``OR2x2``, an ``AOI21x1``, an ``OAI21x1`` and an XOR. The check finds them
within 30 um of every register of the lane, so one group within the 20 um
rule serves, and its neighbours add to it.

16.8 Metal-only ECO
-------------------

A fix on the routed databases of a level with spares (``7_eco.odb``) goes
as follows.

1. The RTL change is synthesized, and the new logic is written out as
   cells of the spare types, with the registers under the names that
   synthesis gives them (as in release 1.2).
2. Each new cell takes the nearest free spare of its type within reach of
   the logic it joins, from the spare map. Its inputs are disconnected from
   the tie net and connected to their nets, and its output is connected.
   A spare register keeps its leaf clock or is moved to a leaf of its
   domain.
3. The wires of every changed net are removed, and the nets are routed
   again incrementally. No cell is added, moved, resized or removed, and
   the fill stays, so the base layers are unchanged.
4. The ECO has its own sign-off configuration with the same limits and a
   ``[frozen]`` table that keeps the base layers, the ports and the
   outline, and the testbench is run on the changed netlist.

Timing repair in such an ECO is limited to what spares can do, since a
resized or added cell changes the base layers.
