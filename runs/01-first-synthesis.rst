.. ============================================================================
.. 01-first-synthesis.rst: first synthesis and the choice of TEMPS
.. ============================================================================

=======================================
Run 01: first synthesis and TEMPS
=======================================

Both levels were synthesized at the SS corner with registers kept, the lane
for each ``TEMPS`` the specification accepts, to set the sizing parameter.

=========  =======  ==========
TEMPS      Cells    Registers
=========  =======  ==========
4          6,542    1,951
8          8,280    2,517
12         9,496    3,082
=========  =======  ==========

Every value lies far below the 22,000 cells a lane of the plan, so the largest
accepted value, 12, comes nearest and was set as the RTL default. The flow's
synthesis of the lane at ``TEMPS`` = 12 gave 8,312 cells (1,508 um2 of cell
area), 38% of the estimate. The top gave 16,570 cells (2,577 um2), 97% of its
17,000. The block is therefore about 49,800 cells, not 105,000, and the
planned size is corrected in the specification. Nothing was added to reach the
estimate.
