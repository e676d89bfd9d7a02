# Replay clock insertion and skew of a layout with its tree, in one mode at one corner
#   LAYOUT_DEF, CLOCK_MODE (func400 or func200), CLOCK_CORNER (ss or ff) and, for a routed
#   layout, CLOCK_SPEF in the environment. CLOCK_STEP=extract writes CLOCK_SPEF instead.
#   CLOCK_INSERTION_PS, CLOCK_SKEW_PS and CLOCK_PORT_PS can tighten the limits, never
#   loosen them.

source [file join [file dirname [info script]] .. flow settings.tcl]

set step [expr {[info exists ::env(CLOCK_STEP)] ? $::env(CLOCK_STEP) : "measure"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]

proc fail {message} {
    puts "[join [concat FAIL clock $::mode $::corner]]: $message"
    exit 1
}

# The specification's limits in ps
set insertion_limit 380.0
set skew_limit 80.0

# The AXI bridge and the MAC launch and capture on replay_clk, so it must leave within the
# tolerance that sign-off applies between port registers of the AXI and MAC registers' mean
set port_limit 30.0
foreach {name variable} {CLOCK_INSERTION_PS insertion_limit CLOCK_SKEW_PS skew_limit CLOCK_PORT_PS port_limit} {
    if {![info exists ::env($name)]} continue
    if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
        fail "$name=$::env($name) would loosen the limit of [set $variable] ps"
    }
    set $variable $::env($name)
}

# Layout
if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
    fail "no readable layout in LAYOUT_DEF"
}
set def $::env(LAYOUT_DEF)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set block [ord::get_db_block]
if {![llength [$block getInsts]]} { fail "$def has no components" }

# Extraction with the platform's rules, once for every mode and corner. A layout without
# signal wires is not routed, and the timing runs then estimate from the placement.
if {$step eq "extract"} {
    if {![info exists ::env(CLOCK_SPEF)]} { fail "no CLOCK_SPEF to write" }
    set wired 0
    set bare {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getWire] ne "NULL"} {
            incr wired
        } elseif {[$net getSigType] eq "CLOCK"} {
            lappend bare [$net getName]
        }
    }
    file delete $::env(CLOCK_SPEF)
    if {!$wired} {
        puts "parasitics: $def is not routed, so the timing runs estimate them from the placement"
        exit 0
    }
    if {[llength $bare]} { fail "[llength $bare] clock nets have no wires, such as [lindex $bare 0]" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $::env(CLOCK_SPEF)
    puts "parasitics: extracted from $wired routed nets with [file tail $rc_rules]"
    exit 0
}

# Libraries and constraints
if {$mode ni {func400 func200}} { fail "CLOCK_MODE must be func400 or func200" }
switch -- $corner {
    ss { set libraries $liberty_files }
    ff {
        if {![info exists liberty_files_fast]} { fail "the layout settings give no fast-corner libraries" }
        set libraries $liberty_files_fast
    }
    default { fail "CLOCK_CORNER must be ss or ff" }
}
foreach file $libraries {
    if {![file readable $file]} { fail "missing library $file" }
    read_liberty $file
}
set source [dict get {func400 clk400 func200 clk200} $mode]
set ::clock_tree_built 1
read_sdc [file join $sdc_dir replay_engine_$mode.sdc]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} { fail "missing parasitics $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement, clock wires on $clock_wire_layer"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Tree root: the cell that drives the macros' clock nets through buffers alone, which is
# the test mux
set roots {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict incr macros [[$inst getMaster] getName]
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { fail "macro [$inst getName] has no clock net" }
    set driver [driver_of [$pin getNet]]
    while {$driver ne "" && [repeater [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [driver_of [$input getNet]]}]
    }
    if {$driver eq ""} { fail "the clock of macro [$inst getName] has no driving cell" }
    dict set roots [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
}
if {[lsort -stride 2 $macros] ne [lsort -stride 2 [list $ring_master 8 $queue_master 1]]} {
    fail "expected 8 $ring_master and 1 $queue_master, found $macros"
}
if {[dict size $roots] != 1} { fail "the macros hang on [dict size $roots] clock roots: [dict keys $roots]" }
set root [lindex [dict values $roots] 0]

# Sinks: every clock pin of a register or macro below the root, through buffers,
# inverters and clock gates, and the ports that the tree drives
set sinks {}
set ports {}
set strays {}
set gates {}
set gated_ports {}
set nets [list [list [$root getNet] 0]]
set seen {}
while {[llength $nets]} {
    lassign [lindex $nets 0] net behind_gate
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
        lappend ports [$port getName]
        if {$behind_gate} { lappend gated_ports [$port getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && $pin eq "clk"} {
            lappend sinks "[$inst getName]/$pin"
        } elseif {$pin eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
            lappend sinks "[$inst getName]/$pin"
        } elseif {[repeater $inst] || ([clock_gate $inst] && $pin eq "CLK")} {
            set gate [expr {$behind_gate || [clock_gate $inst]}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [list [$out getNet] $gate] }
            }
            if {[clock_gate $inst]} { lappend gates [$inst getName] }
        } else {
            lappend strays "[$inst getName]/$pin"
        }
    }
}
if {[llength $strays]} { fail "the tree reaches [llength $strays] pins that are neither clock pins nor buffers, such as [lindex $strays 0]" }

# Every register must be a sink of this tree or of the hclk tree. Walking back from each
# clock pin finds a register that the walk above missed, such as one behind a gate whose
# output lost its tree, and one with no clock at all.
set found {}
foreach name $sinks { dict set found $name 1 }
set missed {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name "[$inst getName]/CLK"
    if {[dict exists $found $name]} continue
    set net [[$inst findITerm CLK] getNet]

    # Spare flops have their clock tied low
    set tie [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {[string match spare_* [$inst getName]] && $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        incr spare_flops
        continue
    }
    set origin ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set inputs [lmap port [$net getBTerms] { expr {[$port getIoType] eq "INPUT" ? [$port getName] : [continue]} }]
        if {[llength $inputs]} {
            set origin [lindex $inputs 0]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[clock_gate $cell]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            set origin [$cell getName]
            break
        }
    }
    # The rate mux's own flops run on the two PLL clocks
    if {$origin ne [[$root getInst] getName] && ![string match u_hclk_test_mux* $origin] && $origin ni {clk400 clk200}} {
        lappend missed "$name ([expr {$origin eq "" ? "no clock" : "from $origin"}])"
    }
}
if {[llength $missed]} { fail "[llength $missed] registers are not sinks of the replay or hclk tree, such as [lindex $missed 0]" }

# Late arrival of the rising edge of the source clock, with the constraints' derate
proc arrival {object clock} {
    sta::redirect_string_begin
    report_arrival -digits 3 $object
    set text [sta::redirect_string_end]
    if {![regexp [format {\(%s \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
        fail "no rising arrival of $clock at [get_full_name $object]: [string trim $text]"
    }
    return $late
}

set times {}
set macro_times {}
foreach name $sinks {
    set pin [get_pins $name]
    if {![llength $pin]} { fail "the timer does not know $name" }
    set time [arrival $pin $source]
    dict set times [get_full_name [get_cells -of_objects $pin]] $time
    if {[string match */clk $name]} { lappend macro_times $time }
}
set values [dict values $times]
set max [tcl::mathfunc::max {*}$values]
set min [tcl::mathfunc::min {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $times] 0]
set earliest [lindex [lsort -real -stride 2 -index 1 $times] 0]
set root_time [arrival [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]] $source]

# Registers on AXI and MAC port paths
set port_regs {}
foreach port [get_ports {axi_* mac_*}] {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $times $name]} { dict set port_regs $name [dict get $times $name] }
    }
}
if {![dict size $port_regs]} { fail "no register of the tree lies on an AXI or MAC port path" }
set port_times [dict values $port_regs]
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
set port_off [tcl::mathfunc::max {*}[lmap t $port_times { expr {abs($t - $mean)} }]]

# The replay_clk port carries the generated clock of the same name, and must take it
# through buffers alone, since a gate on the way would stop the AXI bridge and the MAC
if {"replay_clk" ni $ports} { fail "the tree does not drive the replay_clk port" }
if {"replay_clk" in $gated_ports} { fail "the replay_clk port hangs behind a clock gate" }
set port_time [arrival [get_ports replay_clk] replay_clk]

puts [format "layout            %s" $def]
puts [format "mode and corner   %s at %s, parasitics %s" $mode $corner $parasitics]
puts [format "sinks             %d registers and %d macros below %s, through %d clock gates" \
    [expr {[llength $sinks] - [llength $macro_times]}] [llength $macro_times] [[$root getInst] getName] [llength $gates]]
puts [format "spare flops       %d, clock tied low" $spare_flops]
puts [format "root arrival      %.1f ps" $root_time]
puts [format "latest            %.1f ps at %s" $max [lindex $latest 0]]
puts [format "earliest          %.1f ps at %s" $min [lindex $earliest 0]]
puts [format "mean              %.1f ps" $mean]
puts [format "macros            %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
puts [format "port registers    %d, %.1f to %.1f ps, mean %.1f ps, at most %.1f ps from the mean of all sinks" \
    [llength $port_times] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $port_mean $port_off]
set port_offset [expr {$port_time - $port_mean}]
puts [format "replay_clk port   %.1f ps, %+.1f ps from the port registers' mean, %+.1f ps from the mean of all sinks" \
    $port_time $port_offset [expr {$port_time - $mean}]]

set skew [expr {$max - $min}]
set figures [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), replay_clk %+.1f ps (limit %.0f)" \
    $max $insertion_limit $skew $skew_limit $port_offset $port_limit]
if {$max > $insertion_limit || $skew > $skew_limit || abs($port_offset) > $port_limit} { fail $figures }
puts "PASS clock $mode $corner: $figures"
