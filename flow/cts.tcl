# Clock tree trial from the test mux outputs

source [file join [file dirname [info script]] common.tcl]
open_stage 8_resize 1
set block [ord::get_db_block]
read_modes $modes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Clock wires go on M5 and M6, so the estimate takes M5's resistance, not the platform's
# average for clock wires, which is nearly three times as high.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Roots: the nets that the test muxes drive, found from the registers they clock
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [clock_root [[iterm_of $inst CLK] getNet]] driver net
    if {$driver eq "" || [$block findInst $driver] eq "NULL"} { fail "[$inst getName] has no clock driver inside the block" }
    dict set roots [$net getName] $driver
}
dict for {net driver} $roots { puts "clock root $net, driven by $driver" }

# The front end from the clock ports to each root (clock gates, OR and test mux) takes
# SLVT cells, which keeps it within its share of the insertion delay. Only cells with an
# input that comes from a clock port count, so the gates' enable logic and the test mux
# select stay as they are.
set db [ord::get_db]
proc clock_front {net} {
    foreach port [$net getBTerms] {
        if {[$port getName] in $::clock_ports} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $::front [$driver getName]]} { return [expr {$driver ne ""}] }
    if {[regexp {^(DFF|SDF|DHL|DLL|TIE)} [[$driver getMaster] getName]]} { return 0 }
    set reached 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_front [$iterm getNet]]} { set reached 1 }
    }
    if {$reached} { dict set ::front [$driver getName] $driver }
    return $reached
}
set front {}
dict for {net driver} $roots { clock_front [$block findNet $net] }
dict for {name inst} $front {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL" || ![$inst swapMaster $faster]} { fail "cannot swap $name to ${stem}SL" }
    puts "front end $name: $master to ${stem}SL"
}

# The macros' clock pins leave the tree while it is built, so the builder does not give
# them a tree of their own that runs early. Each one then joins the nearest leaf net of
# the register tree that comes from its former net.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [iterm_of $inst clk]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Clock gates that clock registers. The builder leaves a net behind a gate as it is
# unless the net is listed, and it balances only against branches that stand when it
# builds the tree above them. So the gated branches are built first, from a single-stage
# SLVT gate strong enough to drive their first level, and the tree from the test muxes
# then hangs each gate early by its branch's delay.
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[iterm_of $inst GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            dict set gated [$net getName] $inst
            break
        }
    }
}
puts "FLOW-TREE [dict size $gated] gated clock nets"

set gate_master [$db findMaster $register_gate_master]
dict for {net inst} $gated {
    if {![$inst swapMaster $gate_master]} { fail "cannot swap [$inst getName] to $register_gate_master" }
}
build_clock_tree [dict keys $gated] $clock_buffers $skew_budget $clock_leaf_slew
build_clock_tree [dict keys $roots] $clock_buffers $skew_budget $clock_leaf_slew $clock_root_buffer

# Leaf nets of the register tree, each with the net that it comes from
proc source_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return $net }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return $net
}
set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} continue
    lappend leaves [list $net [[source_net $net] getName] {*}[$driver getLocation]]
}

# The fakeram inputs ask 50 ps of hold, about twice a flop's clock to output, so each
# macro is clocked ahead of the nearest leaf from its former net, by as near
# macro_clock_lead as a tree net near the macro gives and never by more than
# macro_clock_lead_max, which the skew budget bounds. The macro's own clock buffer stands
# beside that net's driver, so the 25 fF pin and its wire slow no register below the net.
# The wire to the macro takes part of the lead, so each candidate is timed in place. The
# estimate does not see the new nets as clock nets and gave them the signal layers'
# resistance, which read their macros 20 to 55 ps late against the extracted layout, so
# every wire takes the clock layer's while the macros are tried.
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer $clock_wire_layer
estimate_parasitics -placement
proc rise_arrival {object} { get_property $object arrival_max_rise }
set tree_nets {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} continue
    lappend tree_nets [list $net [[source_net $net] getName] {*}[$driver getLocation] \
        [rise_arrival [get_pins [$driver getName]/Y]]]
}

set macro_buffer [$db findMaster $macro_clock_buffer]
set index 0
dict for {name former} $macro_clocks {
    set inst [$block findInst $name]
    set box [[iterm_of $inst clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf ""
    foreach candidate $leaves {
        lassign $candidate net origin lx ly
        if {$origin ne $former} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$leaf eq "" || $distance < $leaf_distance} { set leaf $net; set leaf_distance $distance }
    }
    if {$leaf eq ""} { fail "no leaf of the tree from $former for $name" }
    set leaf_pin [get_pins [[driver_of $leaf] getName]/Y]
    set leaf_arrival [rise_arrival $leaf_pin]
    set buffer_delay [expr {$leaf_arrival - [rise_arrival [get_pins [[driver_of $leaf] getName]/A]]}]

    # The nearest nets whose edge leaves room for the lead, and the leaf's parent net,
    # which clocks the macro about with its leaf
    set parent [[iterm_of [driver_of $leaf] A] getNet]
    lassign [[driver_of $parent] getLocation] px py
    set fallback [list $parent [list $px $py] [expr {abs($px - $x) + abs($py - $y)}]]
    set candidates {}
    foreach candidate $tree_nets {
        lassign $candidate net origin lx ly arrival
        set lead [expr {$leaf_arrival - $arrival - $buffer_delay}]
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$origin ne $former || $net eq $parent} continue
        if {$lead < $macro_clock_lead - 15 || $lead > $macro_clock_lead_max + 20} continue
        lappend candidates [list $net [list $lx $ly] $distance]
    }
    set candidates [linsert [lrange [lsort -integer -index 2 $candidates] 0 [expr {$macro_clock_tries - 2}]] 0 $fallback]

    set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$index]
    set net [odb::dbNet_create $block macro_clknet_$index]
    $net setSigType CLOCK
    incr index
    [iterm_of $buffer Y] connect $net
    [iterm_of $inst clk] connect $net
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == clk"]
    set choice ""
    foreach candidate $candidates {
        lassign $candidate above location
        if {[[iterm_of $buffer A] getNet] ne "NULL"} { [iterm_of $buffer A] disconnect }
        [iterm_of $buffer A] connect $above
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set lead [expr {[rise_arrival $leaf_pin] - [rise_arrival $clock_pin]}]
        puts [format "%s clock from %s, %.1f um away: %.1f ps ahead of leaf %s" $name [$above getName] \
            [micron [lindex $candidate 2]] $lead [$leaf getName]]
        if {$lead > $macro_clock_lead_max} continue
        if {$choice eq "" || abs($lead - $macro_clock_lead) < abs([lindex $choice 2] - $macro_clock_lead)} {
            set choice [list $above $location $lead [lindex $candidate 2]]
        }
    }
    if {$choice eq ""} { fail "no tree net clocks $name within $macro_clock_lead_max ps ahead of [$leaf getName]" }
    lassign $choice above location lead distance
    [iterm_of $buffer A] disconnect
    [iterm_of $buffer A] connect $above
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    puts [format "FLOW-TREE %s clock from %s, %.1f um away, %.1f ps ahead of leaf %s" $name [$above getName] \
        [micron $distance] $lead [$leaf getName]]
}

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer

# The replay_clk buffer is sized before the cells are legalized
set tap_buffer [$block findInst $replay_clk_buffer]
if {$tap_buffer eq "NULL"} { fail "no $replay_clk_buffer" }
if {![$tap_buffer swapMaster [$db findMaster $replay_clk_buffer_master]]} {
    fail "cannot swap $replay_clk_buffer to $replay_clk_buffer_master"
}

detailed_placement
check_placement
estimate_parasitics -placement

# The builder hangs replay_clk's buffer on a leaf like a register, and the two buffers to
# the port then make replay_clk late by their delay. The AXI bridge and the MAC launch and
# capture on replay_clk, so its buffer moves to the tree net at which the port's edge
# comes nearest the mean arrival at the AXI and MAC port registers.
set port_registers {}
foreach port [get_ports {axi_* mac_*}] {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} { dict set port_registers [get_full_name $cell] [rise_arrival $pin] }
    }
}
if {![dict size $port_registers]} { fail "no register on an AXI or MAC port path" }
set target [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / [dict size $port_registers]}]

set tap_pin [iterm_of $tap_buffer A]
set tap_net [$tap_pin getNet]
set port [get_ports replay_clk]
set path_delay [expr {[rise_arrival $port] - [rise_arrival [get_pins $replay_clk_buffer/A]]}]
puts [format "replay_clk %.1f ps, port registers' mean %.1f ps, %.1f ps from its buffer's input" \
    [rise_arrival $port] $target $path_delay]

set tree_source [source_net $tap_net]
set candidates {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} continue
    if {[source_net $net] ne $tree_source || [string match macro_clknet_* [$net getName]]} continue
    set output [get_pins [$driver getName]/Y]
    lappend candidates [list $net [expr {abs([rise_arrival $output] + $path_delay - $target)}]]
}
set best [list $tap_net [expr {abs([rise_arrival $port] - $target)}]]
foreach candidate [lrange [lsort -real -index 1 $candidates] 0 15] {
    set net [lindex $candidate 0]
    $tap_pin disconnect
    $tap_pin connect $net
    estimate_parasitics -placement
    set error [expr {abs([rise_arrival $port] - $target)}]
    puts [format "replay_clk from %s: %.1f ps from the mean" [$net getName] $error]
    if {$error < [lindex $best 1]} { set best [list $net $error] }
}
$tap_pin disconnect
$tap_pin connect [lindex $best 0]
estimate_parasitics -placement
puts [format "FLOW-TREE replay_clk taps %s, %.1f ps, %+.1f ps from the port registers' mean" \
    [[lindex $best 0] getName] [rise_arrival $port] [expr {[rise_arrival $port] - $target}]]

# In shift, scan_clk reaches the hclk registers 110 to 160 ps ahead of the replay
# registers, whose path adds the rate mux and a deeper tree, and every path between them
# then asks for hold buffers. scan_clk is therefore delayed at the hclk test mux's scan
# input, which no functional clock passes, to the replay registers' mean arrival.
set tree_pins {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend tree_pins [lindex [clock_root [[iterm_of $inst CLK] getNet]] 0] [get_pins [$inst getName]/CLK]
}
proc mean_rise_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { rise_arrival $pin }]] / [llength $pins]}
}
set_mode shift
set test_input [get_pins $hclk_test_mux/$hclk_test_pin]
set replay_mean [mean_rise_arrival [dict get $tree_pins $replay_test_mux]]
set hclk_mean [mean_rise_arrival [dict get $tree_pins $hclk_test_mux]]
set added 0
while {$replay_mean - $hclk_mean >= $test_balance_step} {
    if {$added >= $test_balance_limit} { fail "hclk registers still [expr {$replay_mean - $hclk_mean}] ps early in shift" }
    insert_buffer -buffer_cell $test_balance_buffer -load_pins $test_input \
        -buffer_name hclk_test_delay -net_name hclk_test_delay
    incr added
    estimate_parasitics -placement
    set hclk_mean [mean_rise_arrival [dict get $tree_pins $hclk_test_mux]]
}
puts [format "FLOW-TREE scan_clk delayed by %d buffers at the hclk test mux, hclk registers %+.1f ps from the replay registers in shift" \
    $added [expr {$hclk_mean - $replay_mean}]]
set_mode [lindex $modes 0]
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# New cells join the supplies
global_connect
foreach problem [supply_problems 1] { fail $problem }

save_stage 9_cts 1
