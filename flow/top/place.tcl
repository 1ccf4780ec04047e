# ----------------------------------------------------------------------------
# place.tcl: top placement
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl

set signal_layers    $top_signal_layers
set density          $top_place_density
set chains           $top_chains
set lane_chain_table $::env(FLOW_LANE_CHAINS)
set tie_low          {TIELOx1_ASAP7_75t_R L}
set tie_high         {TIEHIx1_ASAP7_75t_R H}

# ----------------------------------------------------------------------------
# Output registers beside their ports
# ----------------------------------------------------------------------------
# The droop register takes its input from the sensor near the block centre
# and drives throttle on the north edge. Left to the placer it followed the
# sticky logic to the west edge, 220 um from its port, and the output path
# took the wire. A region under the port moves that wire to the input side,
# which has the whole cycle.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
foreach {port pattern} $port_registers {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set reach [ord::microns_to_dbu $port_register_reach]
  set region [odb::dbRegion_create $block ${port}_register]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - $reach}] [expr {$die_top - [ord::microns_to_dbu $port_register_depth]}] \
                            [expr {$x + $reach}] [expr {$die_top - [ord::microns_to_dbu $port_register_edge]}]
  set group [odb::dbGroup_create $region ${port}_register]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 1} {
    error "place: $members registers match $pattern for port $port"
  }
}

source flow/common/place.tcl
