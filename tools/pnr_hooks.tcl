# The layout tool's own commands and options, behind the names that flow/*.tcl calls.
# Another tool needs only this file rewritten.

# Core of whole rows and sites
proc floorplan_rows {site rows sites margin} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $margin
}

# Timing-driven global placement with a fixed seed
proc place_global {density seed} {
    global_placement -timing_driven -density $density -random_seed $seed
}

# The grid, with the rails run out to the row ends
proc build_grid {failed_via_report} {
    pdngen -feed_rail_ends -failed_via_report $failed_via_report
}

# Clock tree on the given nets, its leaves aimed at a slew at the register clock pins
proc build_clock_tree {nets buffers max_skew leaf_slew {root_buffer ""}} {
    set options [list -clk_nets $nets -buf_list $buffers -max_skew $max_skew -max_slew $leaf_slew]
    if {$root_buffer ne ""} { lappend options -root_buf $root_buffer }
    clock_tree_synthesis {*}$options
}

# Extraction rules for the timer's own estimate
proc use_extraction_rules {file} {
    set_extraction_rules_file $file
}

# Design repair that also buffers the nets of ports under case analysis, which would
# otherwise keep all their loads
proc repair_design_with_held_ports {} {
    repair_design -case_ports
}

# Setup and hold repair on a routed layout. No placed cell moves, ends that meet the
# hold margin get no padding, and the near-miss finish is left out.
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -skip_last_gasp
}

proc repair_hold_in_place {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# Hold repair that pads every end to the margin
proc repair_hold_all {margin} {
    repair_timing -hold -hold_margin $margin
}

# Hold repair on the global routes. Only ends under the margin get buffers, because that
# view reads some clock nets a few ps late and would otherwise pad ends that meet it.
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Failing endpoints as a table, into a file or, with no file, as the result
proc failing_paths_table {count {file ""}} {
    if {$file eq ""} {
        with_output_to_variable table { report_failing_paths -format tsv -max_count $count }
        return $table
    }
    report_failing_paths -format tsv -max_count $count -file $file
}
