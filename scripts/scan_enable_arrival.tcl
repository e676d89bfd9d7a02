# Latest arrival of scan_en at the scan flops' and clock gates' test enables, in the
# capture mode's constraints with scan_en left free, at one corner, read by openroad
#   SCAN_DEF, SCAN_SPEF, SCAN_CORNER (ss or ff) in the environment; run from the project's root

source flow/settings.tcl
foreach name {SCAN_DEF SCAN_SPEF SCAN_CORNER} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SCAN_DEF)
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
# Every path from scan_en ends at a test enable against the same scan_clk edge, so the worst
# of them is the latest arrival
with_output_to_variable text {
    report_checks -from [get_ports scan_en] -path_delay max -digits 1
}
if {![regexp {Endpoint: (\S+)} $text -> where] || ![regexp {([-0-9.]+)\s+data arrival time} $text -> latest]} {
    error "no path from scan_en in the report:\n$text"
}
puts [format "scan_en at %s: %d test enable pins, latest arrival %.1f ps at %s" \
    $::env(SCAN_CORNER) [llength $pins] $latest $where]
