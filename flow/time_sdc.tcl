# Worst setup and hold of one mode of the final layout under a given constraints file
#   FLOW_MODE, FLOW_CORNERS (ss, ff or both), FLOW_SDC and FLOW_VIEW_FILE (the figures) in the
#   environment, and FLOW_SPEF where another SPEF than the final layout's is timed. The slack of
#   every endpoint goes beside the figures, in a file ending .ends.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set mode $::env(FLOW_MODE)
set corners $::env(FLOW_CORNERS)
set sdc $::env(FLOW_SDC)
set figures $::env(FLOW_VIEW_FILE)
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "$results/final.spef"}]
if {![file readable $sdc]} { fail "no constraints $sdc" }
if {![file readable $spef]} { fail "no parasitics $spef" }

# The parasitics are read before the constraints, as sign-off does. With both corners in
# the session the port budgets take the register nearest the mean at both, as the resolved
# constraints were written. A fast corner alone is read without the slow libraries.
if {$corners eq "ff"} { set liberty_files $liberty_files_fast }
open_stage 16_final 1 [expr {$corners eq "ss ff"}]
set ::clock_tree_built 1
set_mode $mode
foreach corner $corners {
    define_scene ${corner}_$mode -mode $mode -liberty [expr {$corner eq "ff" ? $liberty_files_fast : $liberty_files}]
}
read_spef $spef

# A name that matches nothing fails the run, since the slack would then hold without it
with_output_to_variable text { read_sdc -mode $mode $sdc }
puts $text
set misses [regexp -all -line {not found|does nothing|matches nothing|STA-0366|STA-0349|STA-0471} $text]
if {$misses} { fail "$misses commands of $sdc matched nothing" }
propagate_clocks $mode

set out [open $figures.new w]
foreach corner $corners {
    set scene [sta::find_scene ${corner}_$mode]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts $out [format "%s %s setup_ps %.4f hold_ps %.4f" $mode $corner $setup $hold]
    puts [format "FLOW-TIMING %s %s %s setup_ps %.4f hold_ps %.4f" [file tail $sdc] $mode $corner $setup $hold]
}
close $out

# Slack of every endpoint in every path group, so that an exception or a budget that does
# not set the worst slack is compared too
set endpoints [file rootname $figures].ends
set out [open $endpoints.new w]
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text {
            report_checks -path_delay $delay -scenes ${corner}_$mode -group_path_count 1000000 \
                -endpoint_path_count 1 -format end -digits 4
        }
        set group ""
        set ends 0
        foreach line [split $text \n] {
            if {[regexp {^\S+ group (\S+)$} $line -> group]} continue
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
                puts $out "$corner $check $group $pin $slack"
                incr ends
            }
        }
        if {$ends != [regexp -all -line {\((MET|VIOLATED)\)$} $text] || !$ends} {
            fail "$ends endpoint lines understood in the $check report of ${corner}_$mode"
        }
        puts "FLOW-ENDPOINTS $mode $corner $check $ends"
    }
}
close $out
file rename -force $endpoints.new $endpoints
file rename -force $figures.new $figures
