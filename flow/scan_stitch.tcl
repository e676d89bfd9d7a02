# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 6_place
set block [ord::get_db_block]

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Scan flops by clock domain. Falling-edge flops form domains of their own, so no chain
# mixes edges.
set domains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    set root [lindex [clock_root [[iterm_of $inst CLK] getNet]] 0]
    if {$root eq ""} { fail "no clock source found for [$inst getName]" }
    dict lappend domains "$root $edge" $inst
}
set flop_count 0
dict for {key flops} $domains {
    puts "domain $key: [llength $flops] scan flops"
    incr flop_count [llength $flops]
}
if {[dict size $domains] > $scan_chains} { fail "[dict size $domains] clock domains for $scan_chains chains" }

# Chains shared out by flop count, at least one a domain
set shares {}
set given 0
dict for {key flops} $domains {
    set exact [expr {double($scan_chains) * [llength $flops] / $flop_count}]
    set count [expr {max(1, int($exact))}]
    dict set shares $key $count
    dict set remainders $key [expr {$exact - $count}]
    incr given $count
}
while {$given < $scan_chains} {
    set best [lindex [lsort -real -decreasing -stride 2 -index 1 $remainders] 0]
    dict incr shares $best
    dict set remainders $best -1.0
    incr given
}
while {$given > $scan_chains} {
    set best [lindex [lsort -real -stride 2 -index 1 $remainders] 0]
    if {[dict get $shares $best] > 1} { dict incr shares $best -1; incr given -1 }
    dict set remainders $best 2.0
}

proc is_sync_stage {inst} {
    regexp {\.u_stage\d+$} [$inst getName]
}

# The flops behind one clock gate share a branch of the tree, and flops of different
# branches can be skewed by tens of ps at the fast corner, so a hop between them needs hold
# buffers. Within each half of a stripe the chain therefore takes a branch's flops one
# after another, sorted by height. It starts with the branch of the half's first flop
# and goes on to the branch whose nearer end lies closest, entered from that end, because
# running every branch the same way made each return a hop the stripe's height long.
proc branch_order {flops direction} {
    if {![llength $flops]} { return {} }
    set branches {}
    foreach flop $flops {
        dict lappend branches [[[iterm_of $flop CLK] getNet] getName] $flop
    }
    dict for {branch members} $branches {
        dict set branches $branch [lsort -command {apply {{a b} { expr {[centre_y $a] - [centre_y $b]}}}} $members]
    }
    set first [lindex [lsort -command [list apply {{sign a b} { expr {$sign * ([centre_y $a] - [centre_y $b])}}} $direction] $flops] 0]
    set branch [[[iterm_of $first CLK] getNet] getName]
    set members [dict get $branches $branch]
    set order [expr {$direction < 0 ? [lreverse $members] : $members}]
    dict unset branches $branch
    while {[dict size $branches]} {
        set last [lindex $order end]
        set x [centre_x $last]
        set y [centre_y $last]
        set best ""
        dict for {branch members} $branches {
            foreach end [list [lindex $members 0] [lindex $members end]] reverse {0 1} {
                set distance [expr {abs([centre_x $end] - $x) + abs([centre_y $end] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $branch $reverse] }
            }
        }
        lassign $best distance branch reverse
        set members [dict get $branches $branch]
        lappend order {*}[expr {$reverse ? [lreverse $members] : $members}]
        dict unset branches $branch
    }
    return $order
}

# Each domain is cut into vertical stripes of equal flop count. A chain runs down the
# west half of its stripe and back up the east half, so both of its ends lie at the
# north edge, where its ports are.
set chains {}
dict for {key flops} $domains {
    set count [dict get $shares $key]
    set sorted [lsort -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]}}}} $flops]
    set size [expr {double([llength $sorted]) / $count}]
    for {set c 0} {$c < $count} {incr c} {
        set stripe [lrange $sorted [expr {round($c * $size)}] [expr {round(($c + 1) * $size) - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set down [branch_order [lrange $stripe 0 $half-1] -1]
        set up [branch_order [lrange $stripe $half end] 1]
        set order [concat $down $up]

        # The last flop drives a port that is timed in its own domain, so it must not be
        # a synchronizer stage, whose output the timer would see crossing to the port.
        set last [lindex $order end]
        if {[is_sync_stage $last]} {
            set keep [lsearch -not -all -inline -exact $order $last]
            for {set i [expr {[llength $keep] - 1}]} {$i >= 0} {incr i -1} {
                if {![is_sync_stage [lindex $keep $i]]} break
            }
            if {$i < 0} { fail "chain of $key holds only synchronizer stages" }
            set order [concat [lreplace $keep $i $i] [list $last [lindex $keep $i]]]
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap f $order { centre_x $f }]] / double([llength $order])}]
        lappend chains [list $mean $order $key]
    }
}

# A domain with fixed port pairs takes those, because the constraints time each pair in
# its chain's clock domain. The other chains take the remaining pairs from west to east,
# as the ports were laid out.
set pairs [lsort -real -index 0 [lmap i [lsort -integer [lmap t [$block getBTerms] {
    expr {[regexp {^scan_in\[(\d+)\]$} [$t getName] -> i] ? $i : [continue]}
}]] {
    set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] $i
}]]
if {[llength $pairs] != $scan_chains} { fail "found [llength $pairs] scan_in ports for $scan_chains chains" }
set chains [lsort -real -index 0 $chains]
set fixed_chains {}
set free_chains {}
foreach chain $chains {
    set root [lindex [lindex $chain 2] 0]
    if {[dict exists $scan_fixed_pairs $root]} { dict lappend fixed_chains $root $chain } else { lappend free_chains $chain }
}
set taken {}
set free_pairs {}
set ordered_chains {}
set ordered_pairs {}
dict for {root wanted} $scan_fixed_pairs {
    set found [expr {[dict exists $fixed_chains $root] ? [dict get $fixed_chains $root] : {}}]
    if {[llength $found] != [llength $wanted]} { fail "domain $root has [llength $found] chains for the fixed pairs $wanted" }
    foreach chain $found index $wanted {
        lappend ordered_chains $chain
        lappend ordered_pairs [list 0 $index]
        lappend taken $index
    }
}
foreach pair $pairs {
    if {[lindex $pair 1] ni $taken} { lappend free_pairs $pair }
}
set chains [concat $ordered_chains $free_chains]
set pairs [concat $ordered_pairs $free_pairs]

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
foreach chain $chains pair $pairs {
    set order [lindex $chain 1]
    set index [lindex $pair 1]

    # scan_in to the first flop, then each flop's output to the next one's SI
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach flop $order {
        set si [iterm_of $flop SI]
        $si disconnect
        $si connect $previous
        set previous [[iterm_of $flop QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [iterm_of $flop QN] connect $previous
        }
    }

    # The last output drives scan_out through the buffer that held it low, or a new one
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [iterm_of [$driver getInst] A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [iterm_of $buffer A] connect $previous
        [iterm_of $buffer Y] connect $port_net
        set last [lindex $order end]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "chain $index: [llength $order] flops of [lindex $chain 2] from x [format %.1f [micron [centre_x [lindex $order 0]]]] um, last [[lindex $order end] getName]"
}

# Tie cells whose outputs now drive nothing
foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {!$loads} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { $iterm disconnect; odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}
global_connect

# Every chain traced back from its ports, every scan flop in exactly one
set seen {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        if {[dict exists $seen $next]} { fail "[$next getName] is in two chains" }
        dict set seen $next $index
        incr length
        set net [[iterm_of $next QN] getNet]
    }
    set reaches 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set out [[iterm_of $inst Y] getNet]
            if {$out ne "NULL" && [[$block findBTerm "scan_out\[$index\]"] getNet] eq $out} { set reaches 1 }
        }
    }
    if {!$reaches} { fail "chain $index does not reach scan_out\[$index\]" }
    puts "chain $index traced: $length flops"
}
if {[dict size $seen] != $flop_count} { fail "chains hold [dict size $seen] of $flop_count scan flops" }
foreach stage [sync_first_stages] {
    if {[dict exists $seen $stage]} { fail "synchronizer first stage [$stage getName] is in a chain" }
}
dict for {root wanted} $scan_fixed_pairs {
    foreach index $wanted {
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set buffer [driver_of $net]
        set last [driver_of [[iterm_of $buffer A] getNet]]
        if {$last eq "" || [lindex [clock_root [[iterm_of $last CLK] getNet]] 0] ne $root} {
            fail "scan_out\[$index\] is not driven by a flop of $root"
        }
    }
}

save_stage 7_scan_stitch 1
