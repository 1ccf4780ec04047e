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

source flow/common/place.tcl
