# ----------------------------------------------------------------------------
# final.tcl: final DEF and netlist of a routed level
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl

write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
