# ----------------------------------------------------------------------------
# synth.tcl: gatesyn script for both levels
# ----------------------------------------------------------------------------
# Settings arrive from tools.mk through the environment.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top        [setting SYNTH_TOP]
set netlist    [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units (ps, fF), so the macros' views come last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS]
foreach view [setting SYNTH_MACRO_LIBS] {
  read_liberty $view
}
read_lef {*}[setting SYNTH_LEFS]
set_thread_count [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

# Sign-off pairs registers of the RTL and the netlist by name, so none is
# dropped or merged, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir [setting SYNTH_SDC_DIR [file dirname [setting SYNTH_SDC]]] [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium]

report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
report_memories > $report_dir/synth_memories.rpt
write_netlist $netlist
