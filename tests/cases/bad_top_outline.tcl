# ----------------------------------------------------------------------------
# bad_top_outline.tcl: placed top with u_lane1 and the die edge moved
# ----------------------------------------------------------------------------

source flow/common/settings.tcl
read_db $::env(CASE_INPUT_DB)
set block [ord::get_db_block]
set step  [ord::microns_to_dbu $partition_grid]

# u_lane1 one grid step east, into the centre region
set lane [$block findInst u_lane1]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + $step}] $y
$lane setPlacementStatus FIRM

# Die one grid step wider on the east edge, which holds no top pins
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]
$block setDieArea $wider

write_db $::env(CASE_OUTPUT_DB)
