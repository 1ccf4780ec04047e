# ----------------------------------------------------------------------------
# read_design.tcl: views, netlist or database, and constraints
# ----------------------------------------------------------------------------

set level   $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
file mkdir $results

proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}
# Stages after placement repair the slow and fast corners together.
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}
if {![info exists ::env(FLOW_INPUT_DB)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}

# ----------------------------------------------------------------------------
# Constraints and wire values
# ----------------------------------------------------------------------------
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
# The kit estimates clock wires at an average layer; the trees are built on
# M5, whose resistance is less than half of that figure.
set_wire_rc -clock -layer M5
set_dont_use $::env(FLOW_DONT_USE)
run_hook after_constraints
