# Ring row along the south edge and the extent queue in the north-west

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

lassign [core_box] core_left core_bottom core_right core_top
set ram_width [micron [[[ord::get_db] findMaster $ring_master] getWidth]]
set pair_width [expr {2 * $ram_width + $ring_channel}]

# Lane l's two banks face each other across the channel that holds the lane's write
# register, bank mux and read register. The four pairs are spread with equal gaps between
# them and at both ends of the row, so the logic above the ring reaches every lane and
# no empty strip is left in the south corners.
set gap [expr {(($core_right - $core_left) - 4 * $pair_width) / 5}]
if {$gap < 0} { fail "the ring row is [format %.2f [expr {-5 * $gap}]] um wider than the core" }
dict for {lane banks} [ring_macros] {
    set x0 [expr {$core_left + $site_width * floor(($gap * ($lane + 1) + $lane * $pair_width) / $site_width)}]
    set x1 [expr {$x0 + $ram_width + $ring_channel}]
    place_macro -macro_name [[dict get $banks 0] getName] -location [list $x0 $core_bottom] \
        -orientation $ring_orient_bank0 -exact
    place_macro -macro_name [[dict get $banks 1] getName] -location [list $x1 $core_bottom] \
        -orientation $ring_orient_bank1 -exact
}

# The queue's pins face west, towards the issuer and the AXI edge
set queue [queue_macro]
set queue_x [expr {$core_left + $queue_west_offset}]
set queue_y [expr {$core_top - [micron [[$queue getMaster] getHeight]]}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation $queue_orient -exact

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%-48s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
    }
}

save_stage 2_macros
