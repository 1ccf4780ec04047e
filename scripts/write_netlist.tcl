# ----------------------------------------------------------------------------
# write_netlist.tcl: logical netlist of a saved layout stage
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)

# Taps, fill and other cells without logic are left out
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
