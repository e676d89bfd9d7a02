# Share of SLVT cells in a placed or routed layout, read by openroad from its DEF
#   LAYOUT_DEF in the environment

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL slvt: $message"
    exit 1
}

# The specification's limit, in percent of the cells
set limit 28.0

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

# Every standard cell counts but fill, decap and tap cells (LEF classes CORE SPACER and
# CORE WELLTAP), and the macros. The family is the master's suffix.
set families {R 0 L 0 SL 0 SRAM 0}
set left_out 0
foreach inst $insts {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> family]} { fail "cell [$inst getName] has master $name of no known family" }
    dict incr families $family
}
set cells [tcl::mathop::+ {*}[dict values $families]]
if {!$cells} { fail "$def has no standard cells" }

puts [format "layout           %s" $def]
dict for {family count} $families {
    puts [format "%-16s %d (%.2f%%)" $family $count [expr {100.0 * $count / $cells}]]
}
puts [format "cells counted    %d" $cells]
puts [format "left out         %d fill, decap and tap cells" $left_out]

set share [expr {100.0 * [dict get $families SL] / $cells}]
if {$share > $limit} { fail [format "%.2f%% of %d cells (limit %.0f%%)" $share $cells $limit] }
puts [format "PASS slvt: %.2f%% of %d cells (limit %.0f%%)" $share $cells $limit]
