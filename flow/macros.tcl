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

# Rows between the pairs and at the row's ends
# They are cut away. Logic placed there is wired to the channels on both sides, and over
# a macro only M6 runs west to east, since the macros block M1 to M4. A placement
# blockage would do the same for the placer, but the taps that it covers fail the check.
set block [ord::get_db_block]
set unit [$block getDefUnits]
set pairs [lsort -integer -index 0 [lmap {lane banks} [ring_macros] {
    list [[[dict get $banks 0] getBBox] xMin] [[[dict get $banks 1] getBBox] xMax]
}]]
set row_top [expr {round(($core_bottom + [lindex $macro_halo 1]) * $unit) + [[[ord::get_db] findMaster $ring_master] getHeight]}]
set gaps {}
set left [expr {round($core_left * $unit)}]
foreach pair [concat $pairs [list [list [expr {round($core_right * $unit)}] 0]]] {
    lassign $pair pair_left pair_right
    if {$pair_left > $left} { lappend gaps [list $left $pair_left] }
    set left $pair_right
}
set cut 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y >= $row_top} continue
    set site [$row getSite]
    set width [$site getWidth]
    set pieces {}
    set start $x
    set end [expr {$x + [$row getSiteCount] * $width}]
    foreach gap $gaps {
        lassign $gap gap_left gap_right
        set first [expr {$x + $width * int(ceil(double($gap_left - $x) / $width))}]
        set last [expr {$x + $width * int(floor(double($gap_right - $x) / $width))}]
        if {$first > $start} { lappend pieces [list $start $first] }
        set start [expr {max($start, $last)}]
    }
    if {$end > $start} { lappend pieces [list $start $end] }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece from to
        odb::dbRow_create $block ${name}_[incr index] $site $from $y $orient $direction \
            [expr {($to - $from) / $width}] $width
    }
    incr cut
}
foreach gap $gaps {
    puts [format "ring row: rows cut from %.3f to %.3f um below %.3f um" \
        [expr {[lindex $gap 0] / double($unit)}] [expr {[lindex $gap 1] / double($unit)}] [expr {$row_top / double($unit)}]]
}
puts "ring row: $cut rows cut"

save_stage 2_macros
