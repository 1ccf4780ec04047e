# ----------------------------------------------------------------------------
# abstract.tcl: lane LEF and one corner's timing view
# ----------------------------------------------------------------------------

# The view is written without port drivers, which would be counted into
# every arc of the cell.
set ::env(PORT_DRIVERS) 0
source flow/common/read_design.tcl

set corner $::env(FLOW_CORNER)

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/vsu_lane.lef
write_timing_model -library_name vsu_lane_$corner -cell_name vsu_lane $results/vsu_lane_$corner.lib
