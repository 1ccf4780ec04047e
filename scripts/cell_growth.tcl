# ----------------------------------------------------------------------------
# cell_growth.tcl: cell count and area by class at each stage
# ----------------------------------------------------------------------------

# Instances are classed by the name that the step which added them gives,
# and registers and clock gates by their master.
set classes {
    rebuffer*            setup_repair
    remap*               setup_repair
    split*               setup_repair
    hold*                hold_repair
    input*               port_buffer
    output*              port_buffer
    load_slew*           design_repair
    max_length*          design_repair
    max_cap*             design_repair
    wire*                design_repair
    clkbuf*              clock_tree
    clkload*             clock_tree
    macro_clock_buffer*  clock_tree
    TAP*                 tap
    PHY_EDGE*            tap
    FILLER*              fill
    DECAP*               fill
}

proc class_of {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    foreach {pattern class} $::classes {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    if {[string match TIE* $master]} {
        return tie
    }
    if {[string match SDF* $master]} {
        return scan_register
    }
    if {[string match DFF* $master] || [string match ICG* $master]} {
        return register
    }
    return logic
}

# ============================================================================
# Count
# ============================================================================

set order {logic register scan_register tie port_buffer design_repair clock_tree
           hold_repair setup_repair macro tap fill}
set stage $::env(GROWTH_STAGE)
set db    $::env(GROWTH_DB)
set table $::env(GROWTH_TABLE)
if {![file exists $db]} {
    puts "cell_growth: FAIL, no database $db"
    exit 1
}
read_db $db

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach class $order {
    set count($class) 0
    set area($class)  0.0
}
foreach inst [$block getInsts] {
    set class  [class_of $inst]
    set master [$inst getMaster]
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ============================================================================
# Table row
# ============================================================================

set new [expr {![file exists $table]}]
set out [open $table a]
if {$new} {
    puts $out "stage\t[join [lmap class $order { string cat $class _cells \t $class _um2 }] \t]"
}
set row $stage
foreach class $order {
    append row [format "\t%d\t%.1f" $count($class) $area($class)]
}
puts $out $row
close $out
puts "cell_growth: $stage [llength [$block getInsts]] instances"
