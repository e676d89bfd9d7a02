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
clock_tree_synthesis -clk_nets [dict keys $gated] -buf_list $clock_buffers -max_skew $skew_budget

clock_tree_synthesis -clk_nets [dict keys $roots] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $skew_budget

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

# Each macro gets a clock buffer of its own beside the nearest leaf from its former net,
# driven from the net that drives that leaf, so it is clocked with the leaf's registers.
# Hung on the leaf itself, the 25 fF macro pin and its wire took the clock slew of the
# leaf's registers to 60 to 65 ps at TT, against sign-off's 60 ps.
set macro_buffer [$db findMaster $macro_clock_buffer]
set index 0
dict for {name former} $macro_clocks {
    set inst [$block findInst $name]
    set box [[iterm_of $inst clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net origin lx ly
        if {$origin ne $former} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { fail "no leaf of the tree from $former for $name" }
    set parent [[iterm_of [driver_of $best] A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$index]
    set net [odb::dbNet_create $block macro_clknet_$index]
    $net setSigType CLOCK
    incr index
    [iterm_of $buffer A] connect $parent
    [iterm_of $buffer Y] connect $net
    [iterm_of $inst clk] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clock buffered from %s beside leaf %s, %.1f um away" $name [$parent getName] \
        [$best getName] [micron $best_distance]]
}

# The replay_clk buffer is sized before the cells are legalized
set tap_buffer [$block findInst $replay_clk_buffer]
if {$tap_buffer eq "NULL"} { fail "no $replay_clk_buffer" }
if {![$tap_buffer swapMaster [$db findMaster $replay_clk_buffer_master]]} {
    fail "cannot swap $replay_clk_buffer to $replay_clk_buffer_master"
}

detailed_placement
check_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder hangs replay_clk's buffer on a leaf like a register, and the two buffers to
# the port then make replay_clk late by their delay. The AXI bridge and the MAC launch and
# capture on replay_clk, so its buffer moves to the tree net at which the port's edge
# comes nearest the mean arrival at the AXI and MAC port registers.
proc rise_arrival {object} { get_property $object arrival_max_rise }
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

report_clock_skew
report_clock_latency

# New cells join the supplies
global_connect
foreach problem [supply_problems 1] { fail $problem }

save_stage 9_cts 1
