# Hold paths into the ring write registers in the global route stage's view, a placed or a routed layout (layout tool; HOLD_DB, HOLD_VIEW, HOLD_SPEF, HOLD_OUT, FLOW_SDC_DIR)
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

foreach name {HOLD_DB HOLD_VIEW HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set view $::env(HOLD_VIEW)
if {$view ni {groute placement routed buffers}} { fail "HOLD_VIEW must be groute, placement, routed or buffers" }
if {![file readable $::env(HOLD_DB)]} { fail "cannot read $::env(HOLD_DB)" }
if {$view eq "routed" && (![info exists ::env(HOLD_SPEF)] || ![file readable $::env(HOLD_SPEF)])} { fail "HOLD_SPEF is not readable" }
set out $::env(HOLD_OUT)

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
proc plain {name} { string map {\\ {}} $name }

# Hold buffers in front of every write register D pin, straight before it or before an input of the
# cell that drives it
set file [open $out.buffers.tsv w]
puts $file "register\tbuffers\tinput\tsource"
set count 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^u_ring\.g_lane\[\d\]\.u_lane\.g_bank\[\d\]\.bank_word\[\d+\]} $name]} continue
    incr count
    set driver [driver_of [[$inst findITerm D] getNet]]
    set before 0
    while {$driver ne "" && [regexp {^hold\d+$} [$driver getName]]} {
        incr before
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq ""} { fail "$name/D has no driver" }
    foreach pin [$driver getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set buffers $before
        set source [driver_of [$pin getNet]]
        while {$source ne "" && [regexp {^hold\d+$} [$source getName]]} {
            incr buffers
            set source [driver_of [[$source findITerm A] getNet]]
        }
        set source [expr {$source eq "" ? "(port)" : [plain [$source getName]]}]
        puts $file "$name\t$buffers\t[plain [$driver getName]]/[[$pin getMTerm] getName]\t$source"
    }
}
close $file
if {$count != 1024} { fail "found $count write registers, not 1024" }
puts "write registers: $count, buffers written to $out.buffers.tsv"
if {$view eq "buffers"} { exit 0 }

# The global route stage's timing view, in the order of flow/groute.tcl up to its first report
load_libraries 1
source $rc_script
use_extraction_rules $rc_rules
set_dont_use $dont_use
set ::clock_tree_built 1
read_modes $modes
add_fast_scenes $modes
propagate_clocks $modes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
switch -- $view {
    groute {
        set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
        global_route -congestion_report_file $out.congestion.rpt -verbose
        estimate_parasitics -global_routing
    }
    placement { estimate_parasitics -placement }
    routed { read_spef $::env(HOLD_SPEF) }
}
report_scenes $view $modes

# Each write register's worst hold path in every mode, and the paths from waiting entry 2 at FF in
# func400 with both clock paths
set ends [open $out.ends.json w]
set entries [open $out.entry2.json w]
set scratch $out.report.tmp
foreach lane {0 1 2 3} {
    foreach bank {0 1} {
        set prefix "u_ring.g_lane\\\[$lane\\\].u_lane.g_bank\\\[$bank\\\]"
        set pins [get_pins "$prefix.bank_word*/D"]
        set starts [get_pins "$prefix.g_entry\\\[2\\\].entry_word*/CLK"]
        if {[llength $pins] != 128 || [llength $starts] != 128} { fail "lane $lane bank $bank: [llength $pins] D pins, [llength $starts] entry 2 clock pins" }
        report_checks -to $pins -path_delay min -group_path_count 1024 -endpoint_path_count 1 -format json -digits 3 > $scratch
        set file [open $scratch]
        puts $ends "{\"lane\": $lane, \"bank\": $bank, \"report\": [string trim [read $file]]}"
        close $file
        report_checks -from $starts -to $pins -path_delay min -scenes ff_func400 -group_path_count 128 \
            -endpoint_path_count 1 -format json -digits 3 > $scratch
        set file [open $scratch]
        puts $entries "{\"lane\": $lane, \"bank\": $bank, \"report\": [string trim [read $file]]}"
        close $file
    }
}
close $ends
close $entries
file delete $scratch

# Clock nets from the test mux down to every clock gate of the ring lanes, with their wire by layer
# and their wire capacitance at FF
set nets {}
foreach inst [$block getInsts] {
    if {![regexp {^u_ring\.g_lane\[\d\]\.u_lane\.g_bank\[\d\]\.(u_word_gate|g_entry\[\d\]\.u_entry_gate)\.u_icg$} [plain [$inst getName]]]} continue
    set net [[iterm_of $inst CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net in $nets} break
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[iterm_of $driver A] getNet]
    }
}
set kind [expr {$view eq "groute" ? "-global_route" : "-detailed_route"}]
set file [open $out.clock_nets.tsv w]
puts $file "net\tdriver\tx\ty\tloads\tgates\twire_ff\tM2\tM3\tM4\tM5\tM6\tM7"
foreach net $nets {
    set name [$net getName]
    set driver [driver_of $net]
    lassign [$driver getLocation] x y
    set gates 0
    foreach pin [$net getITerms] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} { incr gates }
    }
    with_output_to_variable text { report_net -scene ff_func400 -digits 2 $name }
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} { fail "no wire capacitance for $name" }
    set layers {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
    if {$view ne "placement"} {
        with_output_to_variable text { report_wire_length -net $name $kind -verbose }
        foreach {-> layer length} [regexp -all -inline {Layer (M\d)\s*:\s*([0-9.]+)um} $text] {
            if {![dict exists $layers $layer]} { fail "$name has wire on $layer" }
            dict set layers $layer $length
        }
    }
    puts $file [format "%s\t%s\t%.1f\t%.1f\t%d\t%d\t%s\t%s" $name [plain [$driver getName]] [micron $x] [micron $y] \
        [expr {[llength [$net getITerms]] - 1}] $gates $wire [join [dict values $layers] \t]]
}
close $file
puts "clock nets above the ring gates: [llength $nets]"
