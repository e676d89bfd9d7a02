# Antenna check and repair on the detailed routes
# The kit's LEFs carry no antenna areas, so on this kit the check reports none whatever the
# layout, and its count is no check. The stage stays for a library that has them.

source [file join [file dirname [info script]] common.tcl]
open_stage 12_route

file mkdir $results/reports
set before [check_antennas -report_file $results/reports/13_antenna.before.rpt]
puts "antenna violations after the route: $before"

# The platform has no diode cell, so the repair uses metal bridges, which the router
# then joins up
if {$before} {
    repair_antennas -jumper_only
    detailed_route -output_drc $results/reports/13_antenna.drc.rpt -verbose 1
}
set after [check_antennas -report_file $results/reports/13_antenna.rpt]
puts "FLOW-ANTENNA 13_antenna violations $after, $before before repair"

save_stage 13_antenna
