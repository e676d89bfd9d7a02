# Threshold voltage recovery on the routed layout, sourced at the end of the ECO stage

set vt_start [clock seconds]
set db [ord::get_db]
set ss_scenes [lmap mode $modes { sta::find_scene ss_$mode }]

# Worst setup and hold of every scene, in ps
proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        dict set slacks [$scene name] [list [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $slacks
}

# Leakage of the cells and of the macros in one scene, in uW
proc leakage_uw {scene} {
    set power [sta::design_power $scene]
    format "cells_uw %.1f macros_uw %.1f" [expr {1e6 * ([lindex $power 2] - [lindex $power 18])}] \
        [expr {1e6 * [lindex $power 18]}]
}

# Worst setup slack over every scene, in ps, through a cell and through the cells that it
# drives. The timer gives a gate's output the worst slew of all its inputs, so a slower
# cell also slows the gates that it feeds on other paths. A flop's clock pin is left out.
proc cell_slack {cell} {
    set slack 1e30
    set cells [list $cell]
    foreach pin [get_pins -of_objects $cell] {
        if {[$pin is_driver] && [$pin net] ne "NULL"} {
            foreach load [get_pins -quiet -of_objects [$pin net] -filter "direction==input"] { lappend cells [$load instance] }
        }
    }
    foreach pin [get_pins -of_objects $cells] {
        if {[$pin port_name] eq "CLK"} continue
        set slack [expr {min($slack, 1e12 * [$pin slack max])}]
    }
    return $slack
}

# Starting point, read after scan_en was freed and held again as for the final figures
free_scan_enable $modes
set misses_before [limit_misses]
hold_scan_enable $modes
set held_misses_before [limit_misses]
report_scenes 14_eco_vt_before $modes
set slacks_before [scene_slacks]
set leakage_before [leakage_uw [lindex $ss_scenes 0]]
puts "FLOW-VT before $leakage_before $misses_before"

# Cells on any clock path, in any mode
set clock_cells {}
foreach mode $modes {
    set_mode $mode
    foreach pin [get_pins -of_objects [get_cells *]] {
        if {[sta::is_clock $pin] && [$pin port_name] ne "CLK"} { dict set clock_cells [get_full_name [$pin instance]] 1 }
    }
}
set_mode [lindex $modes 0]

# The scan_en tree. The modes hold scan_en constant, so its slew is seen only with the
# port freed, and its buffers stay as they are.
set scan_cells {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $scan_cells [$inst getName]]} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        dict set scan_cells [$inst getName] 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
    }
}

# Candidates with an RVT twin, outside the clock network and the scan_en tree
set candidates {}
set kept {clock 0 scan_enable 0 no_twin 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem vt]} continue
    set name [get_full_name $cell]
    if {[string match ICG* $master] || [string match u_rate_mux* $name] || [string match *test_mux* $name]
        || [dict exists $clock_cells $name]} {
        dict incr kept clock
        continue
    }
    if {[dict exists $scan_cells $name]} {
        dict incr kept scan_enable
        continue
    }
    set rvt [$db findMaster ${stem}_ASAP7_75t_R]
    if {$rvt eq "NULL"} {
        dict incr kept no_twin
        continue
    }
    lappend candidates [list $cell [cell_slack $cell] $vt $rvt]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "FLOW-VT candidates [llength $candidates] kept $kept"

# Batches from the largest slack down. Each batch is swapped and timed again, and a
# cell whose slack then falls under the margin goes back to its own flavour.
set batch_size 500
set swapped {}
set originals {}
set undone 0
set batches_undone 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch {}
    foreach candidate [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
        lassign $candidate cell slack vt rvt
        if {[cell_slack $cell] >= $vt_recover_margin} { lappend batch $candidate }
    }
    if {![llength $batch]} continue

    # Slacks are read before the next swap, because a query after each swap would time
    # the design again for every cell
    foreach candidate $batch {
        lassign $candidate cell slack vt rvt
        set inst [sta::sta_to_db_inst $cell]
        dict set originals $cell [$inst getMaster]
        $inst swapMaster $rvt
    }
    set failed {}
    set kept_batch {}
    foreach candidate $batch {
        if {[cell_slack [lindex $candidate 0]] < $vt_recover_margin} {
            lappend failed $candidate
        } else {
            lappend kept_batch $candidate
        }
    }
    foreach candidate $failed {
        set cell [lindex $candidate 0]
        [sta::sta_to_db_inst $cell] swapMaster [dict get $originals $cell]
    }
    incr undone [llength $failed]

    # Every scene must stay at its own start or above the margin, with no new limit misses.
    # A scene already under the margin may move by 0.1 ps, because the clock pins of the
    # flops and the slews of side inputs shift its worst path by a few femtoseconds.
    set ok [expr {[limit_misses] eq $held_misses_before}]
    dict for {scene slack} [scene_slacks] {
        lassign $slack setup hold
        lassign [dict get $slacks_before $scene] setup_before hold_before
        if {$setup < min($setup_before - 0.1, $vt_recover_margin) || $hold < min($hold_before, $eco_hold_margin)} { set ok 0 }
    }
    if {!$ok} {
        puts "vt batch from $first undone: [scene_slacks] [limit_misses]"
        foreach candidate $kept_batch {
            set cell [lindex $candidate 0]
            [sta::sta_to_db_inst $cell] swapMaster [dict get $originals $cell]
        }
        incr batches_undone
        set kept_batch {}
    }
    lappend swapped {*}$kept_batch
    puts [format "vt batch from %d: slack %.1f ps, %d tried, %d kept, %s" $first \
        [lindex $candidates $first 1] [llength $batch] [llength $kept_batch] [worst_slacks $modes]]
}

# Result by flavour and kind
set counts {}
foreach candidate $swapped {
    lassign $candidate cell slack vt
    set kind [expr {[regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]] ? "flops" : "logic"}]
    dict incr counts "${vt}VT_$kind"
}
report_scenes 14_eco_vt $modes
free_scan_enable $modes
set misses_after [limit_misses]
hold_scan_enable $modes
if {$misses_after ne $misses_before} { fail "limit misses went from $misses_before to $misses_after" }
puts "FLOW-VT swapped [llength $swapped] to RVT ($counts), $undone undone, $batches_undone batches undone"
puts "FLOW-VT after [leakage_uw [lindex $ss_scenes 0]] $misses_after"
puts "FLOW-VT after [worst_slacks $modes] in [expr {[clock seconds] - $vt_start}] s"
