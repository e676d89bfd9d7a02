# Netlist, scan chain order and sequential cells of a stitched layout, for the capture run
#   SCAN_DEF, SCAN_NETLIST and CAPTURE_CELLS in the environment

source [file join [file dirname [info script]] .. scan write_netlist.tcl]

# Scan inputs and scan_out ports that a net reaches through buffers and inverters, each
# with the number of inversions on the way
proc scan_reach {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set out [[pin_of $inst Y] getNet]
                if {$out eq "NULL"} continue
                lappend queue [list $out [expr {$parity ^ [string match INV* $master]}]]
            }
        }
    }
    return $found
}

set out [open $::env(CAPTURE_CELLS) w]

# Chains in shift order
for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { error "no port scan_in\[$index\]" }
    set reach [scan_reach [$port getNet]]
    set position 0
    set flops {}
    while 1 {
        if {[llength $reach] != 1} { error "chain $index: [llength $reach] scan loads after $position flops" }
        lassign [lindex $reach 0] kind target parity
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} { error "chain $index ends at $target" }
            puts $out "end $index $parity"
            break
        }
        if {$position > 0} { puts $out "link $index $parity" } else { puts $out "start $index $parity" }
        puts $out "flop $index $position [$target getName]"
        incr position
        set reach [scan_reach [[pin_of $target QN] getNet]]
    }
    puts "chain $index order: $position flops"
}

# Every sequential cell and macro, scanned or not
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        puts $out "macro [$inst getName] $name"
    } elseif {[regexp {^ICG} $name]} {
        puts $out "gate [$inst getName] $name"
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
        # Spare flops have their clock tied low, and no RTL register
        set clock [[pin_of $inst CLK] getNet]
        set tie ""
        foreach iterm [expr {$clock eq "NULL" ? {} : [$clock getITerms]}] {
            if {[$iterm isOutputSignal]} { set tie [[[$iterm getInst] getMaster] getName] }
        }
        if {[string match spare_* [$inst getName]] && [string match TIE* $tie]} {
            puts $out "spare [$inst getName] $name"
        } else {
            puts $out "seq [$inst getName] $name"
        }
    }
}
close $out
