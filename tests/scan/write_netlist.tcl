# Netlist of a stitched layout for the shift simulation
#   SCAN_DEF and SCAN_NETLIST in the environment. SCAN_BREAK (such as "3:skip 9:open")
#   plants faults in the copy: skip takes one flop out of the middle of the chain, open
#   leaves one flop's scan input undriven.

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

proc pin_of {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
    }
    error "[$inst getName] has no pin $name"
}

# Scan inputs fed by a net, directly or through the buffers and inverter pairs that the
# repairs added
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set out [[pin_of $inst Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $found
}

# Flops of a chain in shift order, traced from its scan_in port
proc chain_flops {index} {
    set port [$::block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { error "no port scan_in\[$index\]" }
    set net [$port getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next [scan_loads $net]
        if {[llength $next] > 1} { error "chain $index forks after [llength $flops] flops" }
        if {![llength $next]} break
        lappend flops [lindex $next 0]
        set net [[pin_of [lindex $next 0] QN] getNet]
    }
    return $flops
}

# Planted faults
set faults [expr {[info exists ::env(SCAN_BREAK)] ? $::env(SCAN_BREAK) : ""}]
foreach fault $faults {
    if {![regexp {^(\d+):(skip|open)$} $fault -> index kind]} { error "cannot read fault '$fault'" }
    set flops [chain_flops $index]
    if {[llength $flops] < 4} { error "chain $index has [llength $flops] flops, too few to break" }
    set middle [expr {[llength $flops] / 2}]
    set flop [lindex $flops $middle]
    set si [pin_of $flop SI]
    if {$kind eq "skip"} {
        set net [[pin_of [lindex $flops $middle-1] SI] getNet]
    } else {
        set net [odb::dbNet_create $block "scan_open_$index"]
    }
    $si disconnect
    $si connect $net
    puts "chain $index: $kind at [$flop getName], flop $middle of [llength $flops]"
}

# Fill, decap and tap cells have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
