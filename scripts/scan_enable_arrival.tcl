# Latest arrival of scan_en at the scan flops' and clock gates' test enables, in the
# capture mode's constraints with scan_en left free, at one corner.
#   SCAN_ODB, SCAN_SPEF, SCAN_CORNER (ss or ff) in the environment; run from the project's root

source flow/settings.tcl
foreach name {SCAN_ODB SCAN_SPEF SCAN_CORNER} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(SCAN_ODB)
set libraries [expr {$::env(SCAN_CORNER) eq "ff" ? $liberty_files_fast : $liberty_files}]
foreach library $libraries { read_liberty $library }
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc constraints/replay_engine_capture.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]

set pins [get_pins -hierarchical -filter "lib_pin_name == SE"]
if {[llength $pins] == 0} { error "no test enable pins found" }
set latest 0
set where ""
foreach pin $pins {
    set value [get_property $pin arrival_max]
    if {$value eq "" || $value eq "INF"} { error "no arrival at [get_full_name $pin]" }
    if {$value > $latest} { set latest $value; set where [get_full_name $pin] }
}
puts [format "scan_en at %s: %d test enable pins, latest arrival %.1f ps at %s" \
    $::env(SCAN_CORNER) [llength $pins] $latest $where]
