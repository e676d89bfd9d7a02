# Timing scenes behind the clock tree, shared by the stages from the repair on

# Fast-corner scenes beside the slow ones of read_modes, on libraries that open_stage read
proc add_fast_scenes {modes} {
    foreach mode $modes {
        define_scene ff_$mode -mode $mode -liberty $::liberty_files_fast
    }
}

# Behind the tree every real clock is propagated, in each mode
proc propagate_clocks {modes} {
    foreach mode $modes {
        set_mode $mode
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} { set_propagated_clock $clock }
        }
    }
    set_mode [lindex $modes 0]
}

# Worst setup and hold slack and the setup TNS of every scene, one line each, in ps
proc report_scenes {stage modes} {
    foreach mode $modes {
        foreach corner {ss ff} {
            set scene [sta::find_scene ${corner}_$mode]
            if {$scene eq "" || $scene eq "NULL"} { fail "no scene ${corner}_$mode" }
            set wns [expr {1e12 * [sta::worst_slack_scene $scene max]}]
            set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
            set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
            puts [format "FLOW-TIMING %s %s_%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $stage $corner $mode $wns $tns $hold]
        }
    }
}
