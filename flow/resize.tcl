# Port buffers, design repair and legal placement

source [file join [file dirname [info script]] common.tcl]
open_stage 7_1_spares 1
read_modes $modes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Every switching port gets a buffer. scan_en and test_mode are held by case analysis
# in the functional modes, so their nets need the repair that also takes such ports.
buffer_ports -inputs -outputs

# buffer_ports leaves the clock ports alone. Those that meet more than one cell get a
# buffer too, which the tree stage then swaps to SLVT with the rest of the front end.
foreach port $clock_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [$net getITerms]] > 1} {
        insert_buffer -buffer_cell $clock_port_buffer -net [$net getName] \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
        puts "clock port $port buffered"
    }
}
repair_design_with_held_ports
detailed_placement
check_placement -verbose

# The scan enable must arrive through a tree, not as one net
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set direct [expr {[llength [$scan_enable getITerms]]}]
puts "scan_en drives $direct pins directly"
if {$direct > $scan_enable_fanout} { fail "scan_en still drives $direct pins" }

estimate_parasitics -placement
report_worst_slack -max
report_tns

# New cells join the supplies
global_connect
foreach problem [supply_problems 1] { fail $problem }

save_stage 8_resize 1
