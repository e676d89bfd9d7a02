# Replay clock arrivals of a routed layout, and the path to chosen sinks stage by stage
# Environment: LAYOUT_DEF, LAYOUT_SPEF, CLOCK_MODE (func400 or func200), CLOCK_SINKS (instance
# names), CLOCK_CORNER (ss, the default, or ff) and CLOCK_TREE_LOG (the tree stage's log, optional)

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL clock paths: $message"
    exit 1
}

foreach name {LAYOUT_DEF LAYOUT_SPEF CLOCK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {LAYOUT_DEF LAYOUT_SPEF} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set mode $::env(CLOCK_MODE)
if {$mode ni {func400 func200}} { fail "CLOCK_MODE must be func400 or func200" }
set source [dict get {func400 clk400 func200 clk200} $mode]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
switch -- $corner {
    ss { set libraries $liberty_files }
    ff { set libraries $liberty_files_fast }
    default { fail "CLOCK_CORNER must be ss or ff" }
}

# Layout, libraries, constraints and parasitics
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
read_spef $::env(LAYOUT_SPEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

# Late arrival of the source clock's rising edge, either transition at the pin
proc arrival {object} {
    sta::redirect_string_begin
    report_arrival -digits 3 $object
    set text [sta::redirect_string_end]
    if {[regexp [format {\(%s \^\) r +-?[0-9.-]+:(-?[0-9.]+)} $::source] $text -> late]} { return $late }
    if {[regexp [format {\(%s \^\) r +---:--- f +-?[0-9.-]+:(-?[0-9.]+)} $::source] $text -> late]} { return $late }
    fail "no arrival of $::source at [get_full_name $object]: [string trim $text]"
}

proc carries_source {pin} {
    if {[catch {get_property $pin clocks} clocks] || ![llength $clocks]} { return 0 }
    expr {$::source in [lmap clock $clocks { get_full_name $clock }]}
}

# Routed length of a net, summed over its wire paths
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
        set last [$path cget -point]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            incr length [expr {abs([$point getX] - [$last getX]) + abs([$point getY] - [$last getY])}]
            set last $point
        }
    }
    expr {$length / $::unit}
}

proc location {inst} {
    set box [$inst getBBox]
    format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# The timer's names carry no escapes
proc sta_pin {iterm} {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { fail "the timer does not know $name" }
    return $pin
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walk back from the clock pin to the source port. At a cell with several inputs the
# walk takes the one that carries the source clock as a clock.
proc clock_path {sink_iterm} {
    set stages {}
    set iterm $sink_iterm
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "[[$iterm getInst] getName] has no clock net" }
        set stages [linsert $stages 0 [list input $iterm $net]]
        set ports [lmap port [$net getBTerms] { expr {[$port getIoType] eq "INPUT" ? $port : [continue]} }]
        if {[llength $ports]} {
            return [linsert $stages 0 [list port [lindex $ports 0] $net]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { fail "net [$net getName] has no driver" }
        set stages [linsert $stages 0 [list output $driver $net]]
        set inst [$driver getInst]
        set next ""
        foreach candidate [$inst getITerms] {
            if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
            if {[carries_source [sta_pin $candidate]]} { set next $candidate; break }
        }
        if {$next eq ""} { fail "no input of [$inst getName] carries $::source" }
        set iterm $next
    }
    fail "the clock path of [[$sink_iterm getInst] getName] is deeper than 64 stages"
}

puts [format "layout   %s" $::env(LAYOUT_DEF)]
puts [format "spef     %s" $::env(LAYOUT_SPEF)]
puts [format "timing   %s at %s, late arrival of the rising %s edge in ps" $mode $corner $source]

# Every register and macro below the test mux, through buffers and clock gates
set root [$block findInst $replay_test_mux]
if {$root eq "NULL"} { fail "no $replay_test_mux" }
set registers {}
set macros {}
set nets [list [[$root findITerm Y] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && $pin eq "clk"} {
            dict set macros [string map {\\ {}} [$inst getName]] [arrival [sta_pin $iterm]]
        } elseif {$pin eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
            dict set registers [string map {\\ {}} [$inst getName]] [arrival [sta_pin $iterm]]
        } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
}
if {![dict size $registers] || ![dict size $macros]} { fail "no registers or no macros below $replay_test_mux" }

proc summary {label times} {
    set sorted [lsort -real -stride 2 -index 1 $times]
    set values [dict values $times]
    puts [format "%-10s %5d, mean %.1f, earliest %.1f at %s, latest %.1f at %s" $label [dict size $times] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 1] [lindex $sorted 0] \
        [lindex $sorted end] [lindex $sorted end-1]]
}
set register_mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
puts ""
puts [format "root       %.1f at %s/Y" [arrival [get_pins $replay_test_mux/Y]] $replay_test_mux]
summary registers $registers
summary macros $macros
summary sinks [dict merge $registers $macros]
set all [concat [dict values $registers] [dict values $macros]]
puts [format "skew       %.1f over every sink, %.1f over the registers alone" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [expr {[tcl::mathfunc::max {*}[dict values $registers]] - [tcl::mathfunc::min {*}[dict values $registers]]}]]

# Each macro's lead on the registers, and on the leaf that the tree stage aimed it at
set aims {}
if {[info exists ::env(CLOCK_TREE_LOG)] && $::env(CLOCK_TREE_LOG) ne ""} {
    if {![file readable $::env(CLOCK_TREE_LOG)]} { fail "cannot read $::env(CLOCK_TREE_LOG)" }
    set log [open $::env(CLOCK_TREE_LOG)]
    foreach line [split [read $log] "\n"] {
        if {[regexp {^FLOW-TREE (\S+) clock from \S+, [0-9.]+ um away, (-?[0-9.]+) ps ahead of leaf (\S+)$} $line -> name lead leaf]} {
            dict set aims [string map {\\ {}} $name] [list $lead $leaf]
        }
    }
    close $log
    if {[dict size $aims] != [dict size $macros]} { fail "the tree log aims [dict size $aims] macros, the layout has [dict size $macros]" }
}
puts ""
puts [format "%-46s %8s %14s %20s %14s %11s" macro arrival "ahead of mean" "leaf net" "ahead of leaf" "tree stage"]
foreach {name time} [lsort -real -stride 2 -index 1 $macros] {
    if {[dict exists $aims $name]} {
        lassign [dict get $aims $name] estimate leaf
        set leaf_net [$block findNet $leaf]
        if {$leaf_net eq "NULL" || [driver_of $leaf_net] eq ""} { fail "no leaf net $leaf in the layout" }
        set leaf_time [arrival [sta_pin [driver_of $leaf_net]]]
        puts [format "%-46s %8.1f %14.1f %20s %14.1f %11.1f" $name $time [expr {$register_mean - $time}] \
            [regsub {^clknet_} $leaf ""] [expr {$leaf_time - $time}] $estimate]
    } else {
        puts [format "%-46s %8.1f %14.1f" $name $time [expr {$register_mean - $time}]]
    }
}

# Paths to the chosen sinks
set chosen [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : ""}]
foreach name $chosen {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} { fail "no instance $name" }
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} { set clock_iterm $iterm }
    }
    if {$clock_iterm eq ""} { fail "$name has no clock pin" }

    puts ""
    puts [format "sink %s (%s at %s um)" $name [[$inst getMaster] getName] [location $inst]]
    puts [format "  %-52s %-24s %-13s %8s %7s %6s %8s" pin master "x y (um)" arrival step fanout "wire um"]
    set previous 0.0
    foreach stage [clock_path $clock_iterm] {
        lassign $stage kind object net
        if {$kind eq "port"} {
            set time [arrival [get_ports [$object getName]]]
            puts [format "  %-52s %-24s %-13s %8.1f %7s %6d %8.1f" "[$object getName] (port)" "" "" $time "" \
                [llength [$net getITerms]] [wire_length $net]]
            set previous $time
            continue
        }
        set owner [$object getInst]
        set time [arrival [sta_pin $object]]
        if {$kind eq "output"} {
            set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            puts [format "  %-52s %-24s %-13s %8.1f %+7.1f %6d %8.1f" [get_full_name [sta_pin $object]] \
                [[$owner getMaster] getName] [location $owner] $time [expr {$time - $previous}] $fanout [wire_length $net]]
        } else {
            puts [format "  %-52s %-24s %-13s %8.1f %+7.1f" [get_full_name [sta_pin $object]] \
                [[$owner getMaster] getName] [location $owner] $time [expr {$time - $previous}]]
        }
        set previous $time
    }
}
