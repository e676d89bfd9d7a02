# Scan flops in place of the functional flops

source [file join [file dirname [info script]] common.tcl]
open_stage 4_pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { fail "scan_en has no net" }

lassign [scan_swap_plan] plan kept
puts "flops to swap: [llength $plan], left out: $kept"

# The scan masters have two more pins, so each flop is rebuilt under its own name with
# the same nets. SE joins scan_en now. SI shares the D net until the stitch after
# placement, so the flop keeps its function, no endpoint is left open and the placer
# sees no new net.
foreach entry $plan {
    lassign $entry inst scan
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] { list [[$iterm getMTerm] getName] [$iterm getNet] }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    foreach pair $nets {
        lassign $pair pin net
        if {$net ne "NULL"} { [iterm_of $flop $pin] connect $net }
    }
    [iterm_of $flop SE] connect $scan_enable
    [iterm_of $flop SI] connect [[iterm_of $flop D] getNet]
}
global_connect

# Every flop left unscanned must be one of the kinds listed above
set left [llength [lindex [scan_swap_plan] 0]]
if {$left} { fail "$left flops are still unscanned after the swap" }

save_stage 5_scan_swap
