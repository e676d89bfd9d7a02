# Re-times the endpoints of ENDPOINTS in one mode and corner of a sign-off run (report for the func400 setup trace)
# Environment: RUN (sign-off output folder), ROOT (checkout that holds constraints/), CORNER, MODE, ENDPOINTS, OUT
set run [file normalize $::env(RUN)]
set corner $::env(CORNER)
set mode $::env(MODE)

# Liberty list and constraint procedures as named by sign-off's own session for this mode and corner
namespace eval ::so {}
set session [open $run/timing/$mode/$corner/sta.tcl]
foreach line [split [read $session] "\n"] {
    if {[regexp {^set ::so::(libs|helper|here) } $line]} { eval $line }
}
close $session
foreach name {libs helper here} {
    if {![info exists ::so::$name]} { error "no ::so::$name in $run/timing/$mode/$corner/sta.tcl" }
}

# A run folder that was moved after sign-off still names its old place in the Liberty list
set written [file dirname [file dirname [file dirname $::so::here]]]
foreach lib $::so::libs {
    if {[string first $written/ $lib] == 0} { set lib $run[string range $lib [string length $written] end] }
    read_liberty $lib
}

read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints as sign-off reads them: from the checkout's root, after the tree
source $::so::helper
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
foreach name {SIGNOFF_CORNER SIGNOFF_MODE SIGNOFF_ROLE} { set ::env($name) [set ::$name] }
set here [pwd]
cd $::env(ROOT)
source constraints/replay_engine_$mode.sdc
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load that the constraints set reaches the net models only when the parasitics are read again
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set out [open $::env(OUT) w]
# The session works in seconds
puts $out "worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
close $out
foreach pin [split [string trim [exec cat $::env(ENDPOINTS)]] "\n"] {
    if {[string match "#*" $pin]} continue
    lassign $pin kind name
    set pattern [string map {[ \\[ ] \\]} $name]
    report_checks -path_delay $kind -to [get_pins $pattern] -format full_clock_expanded -fields {fanout cap slew} -digits 4 >> $::env(OUT)
}
