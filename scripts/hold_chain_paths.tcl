# Worst hold paths through a layout's hold buffer chains, or to listed pins, and every sink's clock arrival
# Environment: LAYOUT_DEF, LAYOUT_SPEF ("estimate" for a placed layout), HOLD_MODE, HOLD_CORNER (ff or
# ss), HOLD_OUT (file prefix), and optionally HOLD_ENDPOINTS (a file of pin names) or HOLD_SINKS_ONLY=1

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL hold chains: $message"
    exit 1
}

foreach name {LAYOUT_DEF LAYOUT_SPEF HOLD_MODE HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set estimate [expr {$::env(LAYOUT_SPEF) eq "estimate"}]
foreach name [expr {$estimate ? {LAYOUT_DEF} : {LAYOUT_DEF LAYOUT_SPEF}}] {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set mode $::env(HOLD_MODE)
if {$mode ni $modes} { fail "HOLD_MODE must be one of $modes" }
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]
switch -- $corner {
    ss { set libraries $liberty_files }
    ff { set libraries $liberty_files_fast }
    default { fail "HOLD_CORNER must be ss or ff" }
}

# Layout, libraries, constraints and parasitics, in the order of the final stage
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
foreach file $libraries {
    if {![file readable $file]} { fail "missing library $file" }
    read_liberty $file
}
set ::clock_tree_built 1
read_sdc [format $sdc_pattern $mode]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# The estimate takes the platform's RC script with M5 for the clock wires, as the tree stage
# does. The repair stage gives the layout tool its extraction rules instead, so the two
# estimates differ by a few ps.
if {$estimate} {
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
} else {
    read_spef $::env(LAYOUT_SPEF)
}
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
puts [format "worst hold slack %.1f ps in %s at %s" [expr {1e12 * [sta::worst_slack_cmd min]}] $mode $corner]

proc plain {inst} { string map {\\ {}} [$inst getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Sinks: every register and macro clock pin, with its early and late rising arrival, its
# place, its clock net and the first cell above it that is not a buffer (a clock gate, a
# test mux or a tie)
set sinks [open $::env(HOLD_OUT).sinks.tsv w]
puts $sinks "sink\tmaster\tx\ty\tearly_ps\tlate_ps\tleaf\tbranch"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin clk
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set pin CLK
    } else {
        continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set leaf [$net getName]
    set branch ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { set branch "(port)"; break }
        set above [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$above getMaster] getName]]} { set branch [plain $above]; break }
        set net [[$above findITerm A] getNet]
    }
    set name "[plain $inst]/$pin"
    set sta_pin [get_pins -quiet $name]
    if {![llength $sta_pin]} { fail "the timer does not know $name" }
    set early [get_property $sta_pin arrival_min_rise]
    set late [get_property $sta_pin arrival_max_rise]
    lassign [$inst getLocation] x y
    puts $sinks [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s\t%s" [plain $inst] [$master getName] \
        [expr {$x / $unit}] [expr {$y / $unit}] $early $late $leaf $branch]
    incr count
}
close $sinks
puts "sinks: $count clock pins written"
if {[info exists ::env(HOLD_SINKS_ONLY)] && $::env(HOLD_SINKS_ONLY)} { exit 0 }

# Endpoint list: one report gives the worst path to each listed pin
if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
    set file [open $::env(HOLD_ENDPOINTS)]
    set pins {}
    foreach name [split [string trim [read $file]] \n] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { fail "no pin $name" }
        lappend pins $pin
    }
    close $file
    set start [clock seconds]
    report_checks -to $pins -path_delay min -group_path_count [llength $pins] -endpoint_path_count 1 \
        -format json -digits 3 > $::env(HOLD_OUT).report.tmp
    set file [open $::env(HOLD_OUT).report.tmp]
    set out [open $::env(HOLD_OUT).endpoints.json w]
    puts $out "{\"endpoints\": \"[file tail $::env(HOLD_ENDPOINTS)]\", \"report\": [string trim [read $file]]}"
    close $out
    close $file
    file delete $::env(HOLD_OUT).report.tmp
    puts [format "%d endpoints reported in %d s" [llength $pins] [expr {[clock seconds] - $start}]]
    exit 0
}

# Chain heads: hold buffers whose input comes from a cell that no repair added
set added {^(hold|rebuffer|split|wire|max_\w+|load_slew|remap|gate_sizing)\d+$}
set targets {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "" && [regexp $added [[$driver getInst] getName]]} continue
    lappend targets [$inst getName]
}
if {![llength $targets]} { fail "no hold buffer chain in the layout" }

# One report a chain. A chain with no timed path in this mode gets an empty check list.
# The JSON report goes only to a file, so each one passes through a scratch file.
set out [open $::env(HOLD_OUT).heads.json w]
set scratch $::env(HOLD_OUT).report.tmp
set start [clock seconds]
foreach head $targets {
    report_checks -through [get_pins $head/A] -path_delay min -format json -digits 3 > $scratch
    set file [open $scratch]
    puts $out "{\"head\": \"$head\", \"report\": [string trim [read $file]]}"
    close $file
}
close $out
file delete $scratch
puts [format "%d chains reported in %d s" [llength $targets] [expr {[clock seconds] - $start}]]
