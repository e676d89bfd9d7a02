# ECO 1's touched nets routed in a scratch layout, every other net held as fixed wiring

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/2_held.def

# Only the lower layers, so that the change keeps to as few masks as it can
set_routing_layers -signal M2-M4
global_route -verbose
set report $results/3_route.drc.rpt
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
puts "FLOW-ECO router violations $markers"
if {$markers} { puts "FLOW-FAIL the router left $markers violations" ; exit 1 }
write_def $results/3_route.def
puts "FLOW-STAGE 3_route saved"
