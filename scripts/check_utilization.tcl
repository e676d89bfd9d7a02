# Utilization of a placed or routed layout, read by openroad from its DEF
#   LAYOUT_DEF in the environment

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

# The specification's target, and the band that the check allows around it
set target 56.0
set above 1.0
set below 1.0

# Layout
if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
    fail "no readable layout in LAYOUT_DEF"
}
set def $::env(LAYOUT_DEF)
set handle [open $def]
set text [read $handle]
close $handle
if {![regexp -line {^COMPONENTS (\d+) ;} $text -> declared] || ![regexp -line {^END COMPONENTS} $text]} {
    fail "$def has no COMPONENTS section"
}
unset text
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set insts [$block getInsts]
if {[llength $insts] != $declared} { fail "read [llength $insts] of the $declared components in $def" }

proc area {master} {
    set unit [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}
}

# Core, as the rows' bounding box
set rows [$block getRows]
if {![llength $rows]} { fail "$def has no rows" }
set box [[lindex $rows 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
foreach row $rows {
    set box [$row getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set unit [$block getDefUnits]
set core_area [expr {double($right - $left) * ($top - $bottom) / $unit / $unit}]

# Cells and macros. Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP)
# are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out {}
set unplaced 0
foreach inst $insts {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr left_out [$master getName]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
        incr cells
    }
}
if {$unplaced} { fail "$unplaced instances are not placed" }
if {!$cells} { fail "$def has no standard cells" }

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "layout           %s" $def]
puts [format "core             %.2f um2" $core_area]
puts [format "standard cells   %d, %.2f um2" $cells $cell_area]
puts [format "macros           %d, %.2f um2" $macros $macro_area]
dict for {name count} [lsort -stride 2 $left_out] {
    puts [format "left out         %d %s" $count $name]
}

set band [format "target %.0f%%, band %.0f%% to %.0f%%" $target [expr {$target - $below}] [expr {$target + $above}]]
if {$utilization > $target + $above || $utilization < $target - $below} {
    fail [format "%.2f%% (%s)" $utilization $band]
}
puts [format "PASS utilization: %.2f%% (%s)" $utilization $band]
