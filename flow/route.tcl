# Detailed route on the global routes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_stage 11_groute 1 1

set ::clock_tree_built 1
read_modes $modes
add_fast_scenes $modes
propagate_clocks $modes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

file mkdir $results/reports
set report $results/reports/12_route.drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1

# The router writes one entry per marker left
set markers 0
if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $in
}
puts "FLOW-ROUTE 12_route router violations $markers"

save_stage 12_route
