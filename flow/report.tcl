# Timing, area and clock figures of one stage in one mode
#   FLOW_STAGE (such as 8_resize) and FLOW_MODE (such as func200) in the environment

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
regexp {^(\d+)_} $stage -> number
set tree [expr {$number >= 9}]
set routed [expr {$number >= 12}]
open_stage $stage 1
set block [ord::get_db_block]

if {$tree} { set ::clock_tree_built 1 }
set misses [dict get [read_modes $mode] $mode]
if {$tree} { propagate_clocks $mode }
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The final stage is timed on its extracted parasitics, the others on estimates
if {$routed} {
    read_spef $results/final.spef
} else {
    if {$tree} { set_wire_rc -clock -layer $clock_wire_layer }
    estimate_parasitics -placement
}

file mkdir $results/reports
set prefix $results/reports/$stage.$mode

# Setup and hold
proc reported {command} {
    with_output_to_variable text { {*}$command -digits 1 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { fail "no figure in '$text' from $command" }
    return $value
}
set wns [reported {report_worst_slack -max}]
set tns [reported {report_tns -max}]
set hold [reported {report_worst_slack -min}]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $prefix.hold.rpt
failing_paths_table 200 $prefix.failing.tsv
set failing [failing_paths_table 10]

# Area, utilization and the share of SLVT cells
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        continue
    }
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
lassign [core_box] left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Congestion, from a trial route of a copy, once a stage
if {$mode eq [lindex $timed_modes 0] && !$routed} {
    with_output_to_variable route_text {
        set routable [check_routability -allow_congestion -report_file $prefix.congestion.rpt]
    }
    puts $route_text
    if {![regexp {GRT-904[12]\] (.*)} $route_text -> route_note]} { fail "no verdict from the trial route" }
    set out [open $prefix.congestion.txt w]
    puts $out $route_note
    close $out
}

set summary [format "stage %s mode %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f utilization_pct %.2f slvt_pct %.2f sdc_misses %d" \
    $stage $mode $wns $tns $hold $cells $cell_area $utilization [expr {100.0 * $slvt / $cells}] $misses]

# Static drop of each supply, fed from the M9 straps, with the specification's macro
# powers and a flat activity for the cells. This is an estimate ahead of sign-off's run on
# the workload's activity. Before the tree, the whole clock load hangs on the test mux,
# whose power would then stand at one spot, so the estimate waits for the tree.
if {$tree && $mode eq [lindex $timed_modes 0]} {
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_power_activity -global -activity $estimate_activity
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power $master]} { set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] }
    }
    foreach net {VDD VSS} {
        set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
        with_output_to_variable ir_text { analyze_power_grid -net $net -source_type STRAPS }
        puts $ir_text
        if {![regexp {Total power\s*:\s*(\S+)} $ir_text -> power] || ![regexp {Percentage drop\s*:\s*(\S+)} $ir_text -> drop]} {
            fail "no drop reported for $net"
        }
        append ir_note [format " %s %.2f%%" $net $drop]
    }
    set ir_note [format "ir estimate at %.1f mW:%s" [expr {$power * 1e3}] $ir_note]
}

if {[info exists route_note]} { append summary "\nroute $route_note" }
if {[info exists ir_note]} { append summary "\n$ir_note" }

# Clock arrival at the registers and macros of each tree, the front end up to its root,
# and the spread of the registers on AXI and MAC port paths
if {$tree} {
    set sinks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            set pin CLK
        } elseif {[[$inst getMaster] isBlock]} {
            set pin clk
        } else {
            continue
        }
        lassign [clock_root [[iterm_of $inst $pin] getNet]] root
        if {$root eq "" || [$block findInst $root] eq "NULL"} continue
        set clock_pin [get_pins [$inst getName]/$pin]
        set arrival [get_property $clock_pin arrival_max_rise]
        dict set sinks $root [get_full_name [get_property $clock_pin instance]] $arrival
    }
    set port_regs {}
    foreach port [get_ports -quiet {axi_* mac_*}] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells { dict set port_regs [get_full_name $cell] 1 }
    }
    dict for {root times} $sinks {
        set values [dict values $times]
        set front [get_property [lindex [get_pins -of_objects [get_cells $root] -filter "direction == output"] 0] arrival_max_rise]
        set max [tcl::mathfunc::max {*}$values]
        set min [tcl::mathfunc::min {*}$values]
        set line [format "tree %s sinks %d front_ps %.1f insertion_max_ps %.1f insertion_min_ps %.1f skew_ps %.1f" \
            $root [llength $values] $front $max $min [expr {$max - $min}]]
        set port_times [lmap {name time} $times { expr {[dict exists $port_regs $name] ? $time : [continue]} }]
        if {[llength $port_times]} {
            set mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
            set spread [tcl::mathfunc::max {*}[lmap t $port_times { expr {abs($t - $mean)} }]]
            append line [format " port_regs %d port_mean_ps %.1f port_spread_ps %.1f" [llength $port_times] $mean $spread]
        }
        puts "FLOW-TREE $line"
        append summary "\n$line"

        # The replay tree, the one that clocks the ring, against the architecture's budget
        set ring_clocked 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $ring_master && [dict exists $times [get_full_name [get_cells [$inst getName]]]]} { incr ring_clocked }
        }
        if {$ring_clocked != 8} continue
        set misses {}
        if {$front > $front_budget} { lappend misses "front end [format %.1f $front] over $front_budget ps" }
        if {$max - $front > $tree_budget} { lappend misses "tree [format %.1f [expr {$max - $front}]] over $tree_budget ps" }
        if {$max > $insertion_budget} { lappend misses "insertion [format %.1f $max] over $insertion_budget ps" }
        if {$max - $min > $skew_budget} { lappend misses "skew [format %.1f [expr {$max - $min}]] over $skew_budget ps" }
        if {[llength $port_times] && $spread > $port_skew_budget} { lappend misses "port registers [format %.1f $spread] from the mean, over $port_skew_budget ps" }
        set verdict [expr {[llength $misses] ? "misses: [join $misses {, }]" : "within budget"}]
        puts "FLOW-BUDGET replay tree in $mode $verdict"
        append summary "\nbudget $verdict"
    }
    report_clock_skew > $prefix.skew.rpt
    report_clock_latency > $prefix.latency.rpt
}

puts "worst failing ends:\n$failing"
puts "FLOW-RESULT $summary"
set out [open $prefix.summary w]
puts $out $summary
close $out
