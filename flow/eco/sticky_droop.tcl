# ----------------------------------------------------------------------------
# sticky_droop.tcl: DROOP.STICKY added to the routed top
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/common/report_stage.tcl
source flow/top/lane_budgets.tcl
source flow/common/extract.tcl

set block [ord::get_db_block]
set signal_layers $top_signal_layers
set clock_layers  $top_clock_layers
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_lane_budgets

load_extraction $results/start.spef
report_stage eco_start 0 -1

# ============================================================================
# Nets of the frozen design
# ============================================================================
proc start_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[start_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# The output of the buffer that an input port drives
proc port_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "eco: port $port drives [llength $loads] pins, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  return [[$buffer findITerm Y] getNet]
}

# Main-domain anchor: the droop register. APB anchor: the register of read
# data bit 1, which the new read term feeds. The synchronized APB reset
# stands at the west edge, so a buffer there drives its new branch.
set droop_register {u_sensor_if.throttle$_DFF_P_}
set read_register  {u_apb.prdata_low[1]$_SDFF_PP0_}

set throttle_n      [pin_net $droop_register QN]
set reset_register  {u_sensor_if.u_apb_reset_sync.sync_out$_DFF_P_}
set reset_sync_n    [pin_net $reset_register QN]
set pready_n        [pin_net {u_apb.apb_pready$_SDFF_PP0_} QN]
set read_data_old   [pin_net $read_register D]
set main_clock      [pin_net $droop_register CLK]
set apb_clock       [pin_net $read_register CLK]
set main_scan_en    [pin_net $droop_register SE]
set apb_scan_en     [pin_net $read_register SE]
set apb_reset_n     [port_input apb_rst_n]
set psel            [port_input apb_psel]
set penable         [port_input apb_penable]
set pwrite          [port_input apb_pwrite]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set paddr($bit) [port_input "apb_paddr\[$bit\]"]
}
# apb_pwdata[1] was unread, so its port buffer is new.
set pwdata_port [[$block findBTerm {apb_pwdata[1]}] getNet]

# ============================================================================
# Added cells
# ============================================================================
# Each row: instance, cell, group that it is placed with, and its pins. A pin
# takes a net of the frozen design (a variable above) or a new net, eco_*.
# Register names are those that synthesis of the patched RTL gives, with
# bus brackets escaped as the database keeps them. Only QN exists on ASAP7's
# flops, so each register's true value is an inverter away.
set rows {
  u_sensor_if.u_clear_request_sync.first_stage$_DFF_P_ DFFHQNx1 main {D eco_request CLK $main_clock QN eco_request_first_n}
  eco_request_first_inv        INVx1    main {A eco_request_first_n Y eco_request_first}
  u_sensor_if.u_clear_request_sync.sync_out$_DFF_P_    SDFHx1   main {D eco_request_first CLK $main_clock SE $main_scan_en QN eco_request_sync_n}
  eco_request_sync_inv         INVx1    main {A eco_request_sync_n Y eco_request_sync}
  u_sensor_if.clear_ack$_DFF_P_                        SDFHx1   main {D eco_request_sync CLK $main_clock SE $main_scan_en QN eco_ack_n}
  eco_take_xor                 XOR2x1   main {A eco_request_sync_n B eco_ack_n Y eco_take}
  eco_sticky_oai               OAI21x1  main {A1 eco_sticky_n A2 eco_take B $throttle_n Y eco_sticky_set}
  eco_reset_sync_buf           BUFx4    reset {A $reset_sync_n Y eco_reset_sync_n}
  eco_sticky_and               AND2x2   main {A eco_reset_sync_n B eco_sticky_set Y eco_sticky_next}
  u_sensor_if.droop_sticky$_DFF_P_                     SDFHx1   main {D eco_sticky_next CLK $main_clock SE $main_scan_en QN eco_sticky_n}
  eco_sticky_out_inv           INVx4    main {A eco_sticky_n Y eco_sticky}
  eco_ack_out_inv              INVx4    main {A eco_ack_n Y eco_ack}

  u_apb.u_clear_ack_sync.first_stage$_DFF_P_           DFFHQNx1 apb  {D eco_ack CLK $apb_clock QN eco_ack_first_n}
  eco_ack_first_inv            INVx1    apb  {A eco_ack_first_n Y eco_ack_first}
  u_apb.u_clear_ack_sync.sync_out$_DFF_P_              SDFHx1   apb  {D eco_ack_first CLK $apb_clock SE $apb_scan_en QN eco_ack_sync_n}
  u_apb.u_sticky_sync.first_stage$_DFF_P_              DFFHQNx1 apb  {D eco_sticky CLK $apb_clock QN eco_sticky_first_n}
  eco_sticky_first_inv         INVx1    apb  {A eco_sticky_first_n Y eco_sticky_first}
  u_apb.u_sticky_sync.sync_out$_DFF_P_                 SDFHx1   apb  {D eco_sticky_first CLK $apb_clock SE $apb_scan_en QN eco_sticky_sync_n}

  eco_pwdata_input             BUFx2    port {A $pwdata_port Y eco_pwdata}
  eco_address_high_or          OR5x1    apb  {A $paddr(3) B $paddr(4) C $paddr(5) D $paddr(6) E $paddr(7) Y eco_address_high}
  eco_address_top_or           OR4x1    apb  {A $paddr(8) B $paddr(9) C $paddr(10) D $paddr(11) Y eco_address_top}
  eco_address_zero_nor         NOR2x1   apb  {A eco_address_high B eco_address_top Y eco_address_zero}
  eco_write_and                AND4x1   apb  {A $psel B $penable C $pwrite D eco_pwdata Y eco_write_one}
  eco_clear_nand               NAND3x1  apb  {A eco_write_one B $paddr(2) C eco_address_zero Y eco_word_write_n}
  eco_clear_or                 OR2x2    apb  {A $pready_n B eco_word_write_n Y eco_clear_n}

  eco_busy_xnor                XNOR2x1  apb  {A eco_request_n B eco_ack_sync_n Y eco_busy_n}
  eco_busy_inv                 INVx1    apb  {A eco_busy_n Y eco_busy}
  eco_wanted_nand              NAND2x1  apb  {A eco_clear_n B eco_again_n Y eco_wanted}
  eco_toggle_and               AND2x2   apb  {A eco_wanted B eco_busy_n Y eco_toggle}
  eco_request_xnor             XNOR2x1  apb  {A eco_request_n B eco_toggle Y eco_request_toggled}
  eco_request_and              AND2x2   apb  {A $apb_reset_n B eco_request_toggled Y eco_request_next}
  u_apb.clear_request$_SDFFE_PP0P_                     SDFHx1   apb  {D eco_request_next CLK $apb_clock SE $apb_scan_en QN eco_request_n}
  eco_request_out_inv          INVx4    apb  {A eco_request_n Y eco_request}
  eco_again_and                AND3x1   apb  {A $apb_reset_n B eco_wanted C eco_busy Y eco_again_next}
  u_apb.clear_again$_SDFF_PP0_                         SDFHx1   apb  {D eco_again_next CLK $apb_clock SE $apb_scan_en QN eco_again_n}

  eco_settle_low_inv           INVx1    apb  {A eco_settle_low_n Y eco_settle_low}
  eco_settle_two_nor           NOR2x1   apb  {A eco_settle_high_n B eco_settle_low Y eco_settle_two}
  eco_flight_nand              NAND2x1  apb  {A eco_busy_n B eco_again_n Y eco_flight}
  eco_settle_low_oa            OA21x2   apb  {A1 eco_flight A2 eco_settle_two B $apb_reset_n Y eco_settle_low_next}
  {u_apb.clear_settle\[0\]$_SDFFE_PP0P_}               SDFHx1   apb  {D eco_settle_low_next CLK $apb_clock SE $apb_scan_en QN eco_settle_low_n}
  eco_settle_three_or          OR3x1    apb  {A eco_flight B eco_settle_high_n C eco_settle_low_n Y eco_settle_three_n}
  eco_settle_high_nand         NAND2x1  apb  {A $apb_reset_n B eco_settle_three_n Y eco_settle_high_next}
  {u_apb.clear_settle\[1\]$_SDFFE_PP1P_}               SDFHx1   apb  {D eco_settle_high_next CLK $apb_clock SE $apb_scan_en QN eco_settle_high_n}

  eco_calm_and                 AND2x2   apb  {A eco_busy_n B eco_again_n Y eco_calm}
  eco_read_phase_nor           NOR3x1   apb  {A $penable B $pwrite C eco_sticky_sync_n Y eco_read_sticky}
  eco_read_word_and            AND4x1   apb  {A $apb_reset_n B $psel C $paddr(2) D eco_address_zero Y eco_read_word}
  eco_read_and                 AND5x1   apb  {A eco_read_sticky B eco_read_word C eco_calm D eco_settle_low_n E eco_settle_high_n Y eco_read_term}
  eco_read_or                  OR2x2    apb  {A $read_data_old B eco_read_term Y eco_read_data}
}

# ============================================================================
# Placement beside the anchors
# ============================================================================
proc anchor_of {group} {
  global droop_register read_register reset_register block
  switch $group {
    main {
      return [[start_inst $droop_register] getLocation]
    }
    apb {
      return [[start_inst $read_register] getLocation]
    }
    reset {
      return [[start_inst $reset_register] getLocation]
    }
    port {
      set box [[lindex [[$block findBTerm {apb_pwdata[1]}] getBPins] 0] getBBox]
      return [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Everything of the frozen design is locked while the new cells are
# legalized, and the fill is taken out to free their sites.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

set added {}
foreach {name cell group pins} $rows {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco: no cell ${cell}_ASAP7_75t_R"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [anchor_of $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} [subst $pins] {
    if {[string match eco_* $net]} {
      set name_of_net $net
      set net [$block findNet $name_of_net]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name_of_net]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $cell has no pin $pin"
    }
    # Port and clock nets are held against repair, not against this edit.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
  lappend added $inst
}

# Read data bit 1 takes the OR of its old input and the STICKY term.
set read_d [[start_inst $read_register] findITerm D]
$read_d disconnect
$read_d connect [$block findNet eco_read_data]

# Every new net must have one driver and a load.
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "eco: net [$net getName] has $drivers drivers and $loads loads"
  }
}

# ============================================================================
# Scan
# ============================================================================
# The flops of one chain from its scan input, through the buffers that
# repair put on some links
proc chain_flops {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] && ![llength $next]} {incr depth} {
      set ahead {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $inst
          } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend ahead [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $ahead
    }
    if {[llength $next] == 0} {
      return $flops
    }
    if {[llength $next] > 1} {
      error "eco: scan chain $bit forks after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
}

# A new scan flop joins a chain just ahead of the chain's flop nearest to
# it, so that the chain keeps its ports and its other links.
proc insert_in_chain {bit name} {
  set flop [[ord::get_db_block] findInst $name]
  lassign [$flop getLocation] x y
  set nearest ""
  set best 0
  foreach inst [chain_flops $bit] {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  puts [format "eco: %s ahead of %s, %.1f um apart" $name [$nearest getName] [ord::dbu_to_microns $best]]
  set scan_input [$nearest findITerm SI]
  [$flop findITerm SI] connect [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$flop findITerm QN] getNet]
}

# The top's clk chains must stay within one flop of each other, so each new
# flop on clk joins the shortest chain at that moment. The apb_clk domain
# has one chain.
foreach name {
  u_sensor_if.u_clear_request_sync.sync_out$_DFF_P_
  u_sensor_if.clear_ack$_DFF_P_
  u_sensor_if.droop_sticky$_DFF_P_
} {
  set shortest ""
  foreach bit [dict get $top_chains clk] {
    set length [llength [chain_flops $bit]]
    if {$shortest eq "" || $length < $shortest_length} {
      set shortest $bit
      set shortest_length $length
    }
  }
  insert_in_chain $shortest $name
  puts "eco: $name joins scan chain $shortest, [expr {$shortest_length + 1}] flops"
}
foreach name {
  u_apb.u_clear_ack_sync.sync_out$_DFF_P_
  u_apb.u_sticky_sync.sync_out$_DFF_P_
  u_apb.clear_request$_SDFFE_PP0P_
  u_apb.clear_again$_SDFF_PP0_
  {u_apb.clear_settle\[0\]$_SDFFE_PP0P_}
  {u_apb.clear_settle\[1\]$_SDFFE_PP1P_}
} {
  insert_in_chain [dict get $top_chains apb_clk] $name
}

global_connect
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
puts "eco: [llength $added] cells added"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco cell %-52s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ============================================================================
# Incremental route
# ============================================================================
# Only the nets of the new cells are routed again: their own nets and the
# frozen nets that gained or lost a pin.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] \
               -top_routing_layer [lindex $signal_layers end] \
               -droute_end_iter $route_iterations \
               -output_drc $results/7_eco_drc.rpt \
               -verbose 1
run_hook after_eco_route

filler_placement $fill_masters
global_connect
check_placement
write_db $results/7_eco.odb
load_extraction $results/7_eco.spef

# ============================================================================
# Reports
# ============================================================================
set rerouted [open $results/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $rerouted $name
}
close $rerouted

foreach mode {func shift} {
  set ::env(TIMING_MODE) $mode
  read_sdc $::env(FLOW_SDC)
  report_stage eco_$mode 0 [drc_markers $results/7_eco_drc.rpt]
  unset_case_analysis [get_ports scan_en]
}
unset ::env(TIMING_MODE)
read_sdc $::env(FLOW_SDC)
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $results/7_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/7_eco_hold.rpt
set added_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
report_checks -through $added_pins -path_delay max -corner slow -group_path_count 30 \
  -fields {slew cap} > $results/eco_paths_setup.rpt
report_checks -through $added_pins -path_delay min -corner fast -group_path_count 30 \
  > $results/eco_paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
