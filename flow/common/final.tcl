# ----------------------------------------------------------------------------
# final.tcl: final DEF, netlist and spare map of a routed level
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl
source flow/common/settings.tcl

write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
# One line a spare cell or tie, lower left corner in um
set map [open $results/spares.tsv w]
puts $map [join {group instance cell x_um y_um orientation} "\t"]
set spares 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [[ord::get_db_block] getInsts]] {
  set name [$inst getName]
  if {![regexp "^(${spare_prefix}\[0-9\]+)_" $name -> group]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $map [join [list $group $name [[$inst getMaster] getName] \
                     [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
                     [$inst getOrient]] "\t"]
  incr spares
}
close $map
puts "final: $spares spare cells and ties in $results/spares.tsv"
