# Setup and hold slack at every port of replay_engine, flat or through a hand-off Liberty view
#   PORT_SIDE (flat or view), PORT_MODE, PORT_CORNER (ss or ff), PORT_SLACKS (the file written)
#   flat: PORT_NETLIST, PORT_SPEF, PORT_SDC (the project's constraints of the mode)
#   view: PORT_VIEW (the Liberty view), PORT_LEF (its abstract), PORT_WRAPPER, PORT_SDC

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL views: $message"
    exit 1
}

foreach name {PORT_SIDE PORT_MODE PORT_CORNER PORT_SLACKS PORT_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set side $::env(PORT_SIDE)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set sdc $::env(PORT_SDC)
set slacks $::env(PORT_SLACKS)
if {$side ni {flat view}} { fail "PORT_SIDE is $side, not flat or view" }
if {$corner ni {ss ff}} { fail "PORT_CORNER is $corner, not ss or ff" }

# One corner a session, as the flow times its final layout
set libraries [expr {$corner eq "ff" ? $liberty_files_fast : $liberty_files}]
set inputs [list $sdc $tech_lef {*}$libraries]
if {$side eq "flat"} {
    lappend inputs $::env(PORT_NETLIST) $::env(PORT_SPEF) {*}$cell_lefs {*}$macro_lefs
} else {
    lappend inputs $::env(PORT_VIEW) $::env(PORT_LEF) $::env(PORT_WRAPPER)
}
foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
}

# Design
read_lef $tech_lef
if {$side eq "flat"} {
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach file $libraries { read_liberty $file }
    read_verilog $::env(PORT_NETLIST)
    link_design replay_engine
    read_spef $::env(PORT_SPEF)
} else {
    read_lef $::env(PORT_LEF)
    foreach file $libraries { read_liberty $file }
    read_liberty $::env(PORT_VIEW)
    read_verilog $::env(PORT_WRAPPER)
    link_design replay_engine_wrapper
}

# Constraints. The flat session reads the parasitics first and counts the tree as built, so
# that the port budgets of the project's constraints take the register nearest the mean
# arrival at this corner.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts $text
if {$status} { fail "reading $sdc: $message" }
set misses [regexp -all -line {not found|does nothing|matches nothing|STA-0366|STA-0349|STA-0471} $text]
if {$misses} { fail "$misses commands of $sdc matched nothing" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Slack of every port in ps, the worst over its paths, or INF where no check reaches it. A
# port whose net reaches no pin gets a slack from the timer all the same, against a required
# time of zero, so it is written as INF.
set out [open $slacks.new w]
set count 0
set unconnected 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
        puts $out "port [get_full_name $port] $direction INF INF"
        incr count
        incr unconnected
        continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    foreach value [list $setup $hold] {
        if {$value ne "INF" && ![string is double -strict $value]} {
            fail "slack '$value' of [get_full_name $port]"
        }
    }
    puts $out "port [get_full_name $port] $direction $setup $hold"
    incr count
}
if {!$count} { fail "no ports in the $side design" }

# Worst slack of the session, to hold beside the flow's own figures
if {$side eq "flat"} {
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}

# Clock arrival at the register clock pin that each clock's port budgets count from, late and
# early. The helper of the constraints names the same pin again for this corner.
if {$side eq "flat"} {
    if {[info commands at_mean_arrival] eq ""} { fail "$sdc does not load the helper that places the port budgets" }
    set references 0
    foreach clock [all_clocks] {
        if {[$clock is_virtual] || [$clock is_generated]} continue
        set name [get_full_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} continue
        set pin [lindex $words $at+1]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        puts $out "reference $name [get_full_name $pin] $late $early"
        incr references
    }
    if {!$references} { fail "no clock of $sdc has a register clock pin for its port budgets" }
}
close $out
file rename -force $slacks.new $slacks
puts "PORTS $side $mode $corner: $count ports written to $slacks, $unconnected of them unconnected"
