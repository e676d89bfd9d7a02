# ECO 1 on the base's routed layout: saturating ZERO_COUNT and LATE_COUNT, INFO version 2

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set base $::env(FLOW_BASE)
file mkdir $results
read_db $base/16_final.odb
set block [ord::get_db_block]

# The base's timing in func400 at SS, which picks the inputs that a change may load
load_libraries
source $rc_script
set ::clock_tree_built 1
read_modes func400
propagate_clocks func400
read_spef $base/final.spef
proc pin_slack {inst pin} {
    get_property [get_pins [$inst getName]/$pin] slack_max
}

set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
proc inst_named {name} {
    if {![dict exists $::by_name $name]} { fail "no instance $name" }
    dict get $::by_name $name
}
proc net_at {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no net" }
    $iterm getNet
}
proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Touched nets: their pins change, or they are new
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

# The nearest free spare of a type: every input still on a tie net and the output open
set used {}
proc take_spare {cell point} {
    lassign $point px py
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [dict exists $::used [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_$::spare_flavour"} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} { set free 0 }
        }
        if {!$free} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free spare $cell" }
    dict set ::used [$best getName] $cell
    return $best
}

# A spare joined to its input nets, driving a new net
proc use_spare {cell point inputs output_name} {
    set inst [take_spare $cell $point]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        touch $tie
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [odb::dbNet_create $::block $output_name]
    $output connect $net
    touch $net
    lassign [centre $inst] x y
    puts [format "FLOW-ECO spare %s (%s) at %.2f %.2f um drives %s" [$inst getName] $cell [micron $x] [micron $y] $output_name]
    return $net
}

# Pins of the given loads moved from one net to another
proc move_loads {iterms net} {
    foreach iterm $iterms {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    touch $net
}

# Registers whose D pins a net reaches through combinational cells, a few levels deep
proc reached_registers {net depth} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} { dict set found [string map {\\ {}} [$inst getName]] 1 }
            continue
        }
        if {$depth == 0} { return [list "beyond [$inst getName]"] }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                foreach name [reached_registers [$out getNet] [expr {$depth - 1}]] { dict set found $name 1 }
            }
        }
    }
    dict keys $found
}

# "Full" (all ones) made next to where it is used. Across more than 20 um a spare buffer
# next to the counter drives the wire, since the OR4 is too weak for it.
proc full_near {counter open point} {
    lassign [centre [driver_of $open]] x y
    lassign $point px py
    if {abs($x - $px) + abs($y - $py) > 20 * [$::block getDefUnits]} {
        set open [use_spare BUFx2 [mean_point [list [driver_of $open]]] [list A $open] eco1_${counter}_open_far]
    }
    use_spare INVx1 $point [list A $open] eco1_${counter}_full
}

# Counters: the enable OR2 in front of bit 0's D mux has the clear shared with the
# other counter and the counter's own event
proc enable_inputs {counter} {
    set flop [inst_named "u_replay_ctrl.${counter}\[0\]\$_DFFE_PP_"]
    set mux [driver_of [net_at $flop D]]
    set enable [driver_of [net_at $mux A1]]
    if {$enable eq "" || ![string match OR2* [[$enable getMaster] getName]]} { fail "$counter: no OR2 drives the enable of bit 0" }
    list [net_at $enable A] [net_at $enable B]
}
set zero_inputs [enable_inputs zero_count]
set late_inputs [enable_inputs late_count]
set clear [lmap net $zero_inputs { expr {$net in $late_inputs ? $net : [continue]} }]
if {[llength $clear] != 1} { fail "the two counters' enables share [llength $clear] inputs" }
set event(zero_count) [lindex [lmap net $zero_inputs { expr {$net ne $clear ? $net : [continue]} }] 0]
set event(late_count) [lindex [lmap net $late_inputs { expr {$net ne $clear ? $net : [continue]} }] 0]

# LATE_COUNT's event must be u_pacer.late_pkt through one inverter
set late_driver [driver_of $event(late_count)]
if {![string match INV* [[$late_driver getMaster] getName]] || \
    [net_at $late_driver A] ne [net_at [inst_named "u_pacer.late_pkt\$_DFF_P_"] QN]} {
    fail "LATE_COUNT's event is not the inverted u_pacer.late_pkt"
}

foreach counter {zero_count late_count} {
    set flops [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { inst_named "u_replay_ctrl.${counter}\[$bit\]\$_DFFE_PP_" }]
    set names [lmap flop $flops { string map {\\ {}} [$flop getName] }]
    set net $event($counter)
    foreach reached [reached_registers $net 6] {
        if {$reached ni $names} { fail "$counter's event [$net getName] also reaches $reached" }
    }
    set loads [loads_of $net]

    # Not all ones: an OR of the sixteen QN outputs
    set groups {}
    for {set first 0} {$first < 16} {incr first 4} {
        set quad [lrange $flops $first [expr {$first + 3}]]
        set inputs {}
        foreach pin {A B C D} flop $quad { lappend inputs $pin [net_at $flop QN] }
        lappend groups [use_spare OR4x1 [mean_point $quad] $inputs eco1_${counter}_open$first]
    }
    set group_drivers [lmap group $groups { driver_of $group }]
    set inputs {}
    foreach pin {A B C D} group $groups { lappend inputs $pin $group }
    set open [use_spare OR4x1 [mean_point $group_drivers] $inputs eco1_${counter}_open]

    # The event passes only while the counter is open. Where an inverter drives the event,
    # an OR2 with "full" goes in front of it instead, so that the inverter keeps driving
    # the loads and the late zero-length decode sees one light load more.
    set driver [driver_of $net]
    set front [expr {[string match INV* [[$driver getMaster] getName]] ? [driver_of [net_at $driver A]] : ""}]
    if {$front ne "" && [regexp {^OR4x} [[$front getMaster] getName]]} {
        # The OR4 in front of the inverter gets a spare twin that also takes "full", on the
        # input with the most slack, and the twin drives the inverter alone. Its other
        # loads keep the original, and the late input sees one more gate load only.
        # The twin takes the inputs in order of slack, the least on A, its fastest pin
        set pins {A B C D}
        set slacks [lmap pin $pins { pin_slack $front $pin }]
        set order [lsort -real -indices $slacks]
        set spare_pin [lindex $pins [lindex $order end]]
        puts [format "FLOW-ECO %s: %s input slacks %s ps, full joins %s" $counter [$front getName] [join [lmap v $slacks { format %.1f $v }] /] $spare_pin]
        set point [mean_point [list $front [driver_of [net_at $front $spare_pin]]]]
        set full [full_near $counter $open $point]
        set merged [use_spare OR2x2 $point [list A [net_at $front $spare_pin] B $full] eco1_${counter}_merged]
        set inputs {}
        foreach pin $pins index $order {
            set source [lindex $pins $index]
            lappend inputs $pin [expr {$source eq $spare_pin ? $merged : [net_at $front $source]}]
        }
        set twin [use_spare OR4x1 [mean_point [list $front $driver]] $inputs eco1_${counter}_event_n]
        move_loads [list [$driver findITerm A]] $twin
        puts "FLOW-ECO $counter: [$driver getName] now inverts eco1_${counter}_event_n, a twin of [$front getName]"
    } elseif {$front ne ""} {
        set input [net_at $driver A]
        set point [mean_point [list $driver [driver_of $input]]]
        set full [full_near $counter $open $point]
        set gated [use_spare OR2x2 $point [list A $input B $full] eco1_${counter}_event_n]
        move_loads [list [$driver findITerm A]] $gated
        puts "FLOW-ECO $counter: [$driver getName] now inverts eco1_${counter}_event_n"
    } else {
        set targets [lmap iterm $loads { $iterm getInst }]
        set gated [use_spare AND2x2 [mean_point [concat $targets [list $driver [driver_of $open]]]] \
            [list A $net B $open] eco1_${counter}_event]
        move_loads $loads $gated
        puts "FLOW-ECO $counter: [llength $loads] loads of [$net getName] moved to eco1_${counter}_event"
    }
}

# INFO reads version 2: bit 8 cleared and bit 9 set while index 0 is read
set index [lmap bit {0 1 2 3 4 5 6 7 8 9} { inst_named "u_ahb_if.phase_index\[$bit\]\$_DFFE_PP_" }]
set low [lrange $index 0 3]
set middle [lrange $index 4 7]
set high [lrange $index 8 9]
set inputs {}
foreach pin {A B C D} flop $low { lappend inputs $pin [net_at $flop QN] }
set zero_low [use_spare AND4x1 [mean_point $low] $inputs eco1_info_low]
set inputs {}
foreach pin {A B C D} flop $middle { lappend inputs $pin [net_at $flop QN] }
set zero_middle [use_spare AND4x1 [mean_point $middle] $inputs eco1_info_middle]
set zero_high [use_spare AND2x2 [mean_point $high] [list A [net_at [lindex $high 0] QN] B [net_at [lindex $high 1] QN]] eco1_info_high]
set not_info [use_spare NAND3x1 [mean_point [lmap net [list $zero_low $zero_middle $zero_high] { driver_of $net }]] \
    [list A $zero_low B $zero_middle C $zero_high] eco1_info_not]

proc output_buffer {port} {
    set net [[$::block findBTerm $port] getNet]
    set buffer [driver_of $net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { fail "$port has no output buffer" }
    return $buffer
}
set buffer8 [output_buffer "ahb_hrdata\[8\]"]
set buffer9 [output_buffer "ahb_hrdata\[9\]"]
set read_phase [inst_named "u_ahb_if.read_phase\$_SDFF_PP0_"]

set old8 [net_at $buffer8 A]
set new8 [use_spare AND2x2 [mean_point [list $buffer8 [driver_of $old8] [driver_of $not_info]]] \
    [list A $old8 B $not_info] eco1_hrdata8]
move_loads [list [$buffer8 findITerm A]] $new8

set info_read [use_spare NOR2x1 [mean_point [list $read_phase [driver_of $not_info] $buffer9]] \
    [list A [net_at $read_phase QN] B $not_info] eco1_info_read]
set old9 [net_at $buffer9 A]
set new9 [use_spare OR2x2 [mean_point [list $buffer9 [driver_of $old9] [driver_of $info_read]]] \
    [list A $old9 B $info_read] eco1_hrdata9]
move_loads [list [$buffer9 findITerm A]] $new9

# Every touched net keeps its wiring here: the cut and branch step works on the DEF. It
# takes each pin of a touched net with its box, and the layers that the branches may use.
set out [open $results/touched.txt w]
set pins [open $results/touched_pins.txt w]
dict for {name net} $touched {
    puts $out $name
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        puts $pins [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $out
close $pins
set out [open $results/eco1_layers.txt w]
puts $out $eco1_layers
close $out
puts "FLOW-ECO [dict size $used] spares used, [dict size $touched] nets touched, branches on $eco1_layers"

write_db $results/1_connect.odb
write_def $results/1_connect.def
puts "FLOW-STAGE 1_connect saved"
