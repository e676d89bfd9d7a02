# Timing ECO on the routed layout, with every mode at both corners loaded at once

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_stage 13_antenna 1 1
set block [ord::get_db_block]

# Slew, capacitance and fanout misses over every scene
proc limit_misses {} {
    list slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

# Worst setup and hold slack over every scene, in ps
proc worst_slacks {modes} {
    set setup Inf
    set hold Inf
    foreach mode $modes {
        foreach corner {ss ff} {
            set scene [sta::find_scene ${corner}_$mode]
            set setup [expr {min($setup, 1e12 * [sta::worst_slack_scene $scene max])}]
            set hold [expr {min($hold, 1e12 * [sta::worst_slack_scene $scene min])}]
        }
    }
    format "setup_ps %.1f hold_ps %.1f" $setup $hold
}

# Master and location of every cell, by name
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Pins of every signal net, by name
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Parasitics of the routed layout
file mkdir $results/reports
extract_parasitics -ext_model_file $rc_rules
write_spef $results/13_antenna.spef

set ::clock_tree_built 1
read_modes $modes
add_fast_scenes $modes
propagate_clocks $modes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
read_spef $results/13_antenna.spef
report_scenes 14_eco_before $modes
free_scan_enable $modes
set misses_before [limit_misses]
hold_scan_enable $modes
puts "FLOW-ECO before [worst_slacks $modes] $misses_before"

set places_before [cell_places $block]
set pins_before [net_pins $block]

# Repair in every scene together. Cells already placed stay where they are, and the tree
# keeps its cells, because the port skew and insertion were measured on it. Ends that
# already meet the hold margin get no padding, so that a layout with nothing to repair
# comes out as it went in.
global_route -start_incremental
free_scan_enable $modes
repair_design
hold_scan_enable $modes
repair_setup_in_place $eco_setup_margin
repair_hold_with_delay_cells repair_hold_in_place $eco_hold_margin

# Cells added, resized and removed by the repair
set places_after [cell_places $block]
set added {}
set resized {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
        lappend resized $name
    }
}
set removed [llength [lmap name [dict keys $places_before] {
    if {[dict exists $places_after $name]} continue
    set name
}]]
puts "FLOW-ECO cells added [llength $added] resized [llength $resized] removed $removed"

if {[llength $added] + [llength $resized] + $removed == 0} {
    puts "FLOW-ECO no cell changed, legalization and routing skipped"
} else {
    # Legalize the new and resized cells alone. Every other placed cell is locked for
    # the legalizer and placed again afterwards.
    set changed {}
    foreach name [concat $added $resized] { dict set changed $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set places_placed [cell_places $block]
    set shifted {}
    dict for {name place} $places_placed {
        if {![dict exists $places_after $name]} { fail "legalization added cell $name" }
        if {$place ne [dict get $places_after $name] && ![dict exists $changed $name]} { lappend shifted $name }
    }
    if {[llength $shifted]} { fail "legalization moved [llength $shifted] locked cells, such as [lindex $shifted 0]" }

    # Wires of every net whose pins changed or moved are destroyed, so that the routers
    # take them up again
    set touched {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $changed] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "FLOW-ECO nets rerouted [dict size $touched]"

    global_route -end_incremental

    set report $results/reports/14_eco.drc.rpt
    file delete -force $report
    detailed_route -output_drc $report -verbose 1
    set markers 0
    if {[file exists $report]} {
        set in [open $report]
        foreach line [split [read $in] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr markers }
        }
        close $in
    }
    puts "FLOW-ROUTE 14_eco router violations $markers"

    # Rerouted nets can break the antenna rules again
    set antennas [check_antennas -report_file $results/reports/14_eco.antenna.rpt]
    if {$antennas} {
        repair_antennas -jumper_only
        detailed_route -output_drc $results/reports/14_eco.antenna_drc.rpt -verbose 1
        set antennas [check_antennas -report_file $results/reports/14_eco.antenna.rpt]
    }
    puts "FLOW-ANTENNA 14_eco violations $antennas"

    global_connect
    foreach problem [supply_problems 1] { fail $problem }

    extract_parasitics -ext_model_file $rc_rules
    write_spef $results/14_eco.spef
    read_spef $results/14_eco.spef
}

report_scenes 14_eco $modes
free_scan_enable $modes
set misses_after [limit_misses]
hold_scan_enable $modes
puts "FLOW-ECO after [worst_slacks $modes] $misses_after"

source [file join [file dirname [info script]] recover_vt.tcl]

save_stage 14_eco
