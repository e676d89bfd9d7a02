# Driver delays into the input port nets of the final layout, for a view's effective pin capacitance
#   in sta, with FLOW_RESULTS (final.v, final.spef), FLOW_MODE, FLOW_CORNER (ss or ff), FLOW_VIEW_FILE

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set table $::env(FLOW_VIEW_FILE)

proc fail {message} {
    puts "FLOW-FAIL $message"
    exit 1
}

if {$corner eq "ss"} {
    set libraries $liberty_files
} elseif {$corner eq "ff"} {
    set libraries $liberty_files_fast
} else {
    fail "unknown corner $corner"
}
set sdc [format $sdc_pattern $mode]
foreach file [list $results/final.v $results/final.spef $sdc {*}$libraries] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# One corner, parasitics before constraints, as the flow times the final layout
foreach file $libraries { read_liberty $file }
read_verilog $results/final.v
link_design $design
set ::clock_tree_built 1
set_mode $mode
define_scene ${corner}_$mode -mode $mode -liberty $libraries
read_spef $results/final.spef

# The redirect is opened here rather than through with_output_to_variable, whose body
# runs inside a proc in sta and so loses an error or an unset variable without a word.
sta::redirect_string_begin
set failed [catch {read_sdc -mode $mode $sdc} error]
set text [sta::redirect_string_end]
puts $text
if {$failed} { fail "reading $sdc: $error" }
set misses [regexp -all -line {not found|does nothing|matches nothing|STA-0366|STA-0349|STA-0471} $text]
if {$misses} { fail "$misses commands of $sdc matched nothing" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::find_delays

# Input ports and the clocks among them. The clock ports of every mode are kept as clocks,
# so that all four views of a corner give them the same pin.
set out [open $table.new w]
foreach file $libraries { puts $out "library $file" }
set clocks $clock_ports
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        if {[$pin is_top_level_port]} { lappend clocks [get_full_name $pin] }
    }
}
foreach port [lsort -unique $clocks] { puts $out "clock $port" }
set inputs [get_ports -filter "direction == input"]
if {![llength $inputs]} { fail "no input ports in $design" }

# Total load of each port net and the slew that the driving cell leaves at the port, in fF
# and ps. A port without a net carries no load.
set scene [sta::find_scene ${corner}_$mode]
set_cmd_units -time ps -capacitance fF -digits 6
foreach port $inputs {
    set name [get_full_name $port]
    puts $out "input $name"
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out "cap $name 0 0"
    } else {
        set low [expr {1e15 * [$net capacitance $scene min]}]
        set high [expr {1e15 * [$net capacitance $scene max]}]
        puts $out [format "cap %s %.6f %.6f" $name $low $high]
    }
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach edge {rise fall} {
            foreach limit {min max} {
                puts $out "slew $name $edge $limit [$vertex slew_scenes_string $edge $scene $limit 0 6]"
            }
        }
    }
}

# The delay calculator's own figures for each driving cell. Setting the same driving
# cells again invalidates only the input ports, so the debug trace covers their nets
# and little else. One thread keeps the trace in order.
write_sdc -digits 6 -no_timestamp $table.sdc
set in [open $table.sdc]
set drives [lsearch -all -inline [split [read $in] \n] {set_driving_cell *}]
close $in
file delete $table.sdc
if {![llength $drives]} { fail "$sdc gives no driving cell" }
sta::set_thread_count 1
sta::set_debug delay_calc 3
sta::redirect_string_begin
set failed [catch {
    foreach line $drives { eval $line }
    sta::find_delays
} error]
set trace [sta::redirect_string_end]
sta::set_debug delay_calc 0
if {$failed} { fail "delay calculation: $error" }
foreach line [split $trace \n] {
    if {$line ne ""} { puts $out "trace $line" }
}
close $out
file rename -force $table.new $table
puts "FLOW-VIEW $table: [llength $inputs] inputs, [llength $drives] driving cells, $mode at $corner"
