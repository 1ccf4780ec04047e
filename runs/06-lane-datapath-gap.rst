.. ============================================================================
.. 06-lane-datapath-gap.rst: lane floorplan with the datapath between the bank columns
.. ============================================================================

====================================================
Run 06: the lane's datapath between its bank columns
====================================================

With the registered select paths of run 04, the lane's global route failed
with congestion (842 nets over 646 tracks in the passages above and below
the odd SRAM column). A count on the placed lane of this run's first
attempt, with a gap of 18.144 um between the columns, found 777 nets with
pins both between the columns and east of the odd column: 208 of them SRAM
read data, the rest zip, temporary and select nets. The placer had spread
the datapath over both sides of the odd column, so the whole 256-bit read
path crossed the passages.

The gap between the columns now takes a share of the width that the columns
leave, so that the datapath, from the read registers to the output
register, lies between them and only the chunk output and the control cross
the passages. Three gaps were placed and judged at placement's global route,
each from the same synthesis:

==========  ======  ==========================  ==========================
Gap (um)    Share   Congested gcells            Setup at global route (ps)
==========  ======  ==========================  ==========================
28.0        0.52    490                         -97.1
36.0        0.67    4                           +164.7
44.0        0.82    1                           +167.7
==========  ======  ==========================  ==========================

The share is set to 0.75 (40.176 um). The lane then went through the clock
tree, routing, the ECO and the GDS merge:

==============  ===========  ===========  ==========  =====  ============
Stage           Setup (ps)   Hold (ps)    Overflow    DRC    Area (um2)
==============  ===========  ===========  ==========  =====  ============
placement       +47.9 (GR)   --           --          --     1,969
clock tree      +55.1        +10.0        --          --     2,143
global route    +37.8        +10.0        0           --     2,200
routed          +47.8        +8.0         0           0      2,200
ECO             +44.8        +13.4        0           0      2,247
==============  ===========  ===========  ==========  =====  ============

A first whole sign-off of this layout failed the VSS IR drop at 1.30%
against the lane's 1% share, at an input buffer in the top row under the
north pins. The M5 straps stop short of the north edge where the pins
stand, so the VSS rail on that edge had no via to them along 38.5 um. The
top row is now kept free of cells along those spans (taps apart), and the
next run passed IR. The same run found the scan outputs with two drivers:
the stitch script moved each port to its chain's end, but left the RTL's
buffered tie on a net of the port's name. It now removes that net and the
cells that fed only it.
