# ECO 1's branches and new nets routed in a scratch layout that holds all other wiring

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/2_held.def

# Only the lower layers, so that the change keeps to as few masks as it can
set_routing_layers -signal [lindex $eco1_layers 0]-[lindex $eco1_layers end]
global_route -verbose
set report $results/3_route.drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1

# The report is judged with the splice: a branch meets its own net's wiring there, which
# the scratch layout holds as another net
write_def $results/3_route.def
puts "FLOW-STAGE 3_route saved"
