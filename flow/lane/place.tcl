# ----------------------------------------------------------------------------
# place.tcl: lane placement
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/lane/settings.tcl

set signal_layers $lane_signal_layers
set density       $lane_place_density
set chains        $lane_chains
set tie_low       {TIELOx1_ASAP7_75t_R L}
set tie_high      {TIEHIx1_ASAP7_75t_R H}

source flow/common/place.tcl
