# Leakage of a layout by threshold-voltage flavour at the slow and the typical corner
#   LAYOUT_ODB or LAYOUT_DEF in the environment

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL leakage: $message"
    exit 1
}

# The layout's database can be of a newer schema than openroad reads, so its DEF can stand in
if {[info exists ::env(LAYOUT_ODB)]} {
    set layout $::env(LAYOUT_ODB)
} elseif {[info exists ::env(LAYOUT_DEF)]} {
    set layout $::env(LAYOUT_DEF)
} else {
    fail "neither LAYOUT_ODB nor LAYOUT_DEF is set"
}
if {![file readable $layout]} { fail "no readable layout $layout" }

# Typical libraries beside the slow ones of the settings. The macros have one view.
set typical_files {}
foreach file $liberty_files {
    if {[string match *fakeram* $file]} {
        lappend typical_files $file
        continue
    }
    set pattern [regsub {_SS_nldm_\d+} $file {_TT_nldm_*}]
    set matches [glob -nocomplain $pattern]
    if {[llength $matches] != 1} { fail "[llength $matches] typical libraries match $pattern" }
    lappend typical_files [lindex $matches 0]
}
foreach file [concat $liberty_files $typical_files] {
    if {![file readable $file]} { fail "no Liberty $file" }
}
foreach file $liberty_files { read_liberty $file }
foreach file $typical_files {
    if {$file ni $liberty_files} { read_liberty $file }
}

if {[info exists ::env(LAYOUT_ODB)]} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
}
set_mode leakage
define_scene ss -mode leakage -liberty $liberty_files
define_scene tt -mode leakage -liberty $typical_files

# Operating point of each corner, from the first library's header
foreach {corner file} [list SS [lindex $liberty_files 0] TT [lindex $typical_files 0]] {
    set text [exec sh -c "zcat -f '$file' | head -200"]
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> volts] ||
        ![regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> celsius]} {
        fail "no nominal voltage or temperature in $file"
    }
    puts [format "corner %s: %s V, %s C (%s)" $corner $volts $celsius [file tail $file]]
}

# Leakage by flavour, the suffix of the master name
set flavours {R L SL macro}
set physical 0
foreach corner {ss tt} {
    foreach flavour $flavours {
        dict set sums $corner $flavour 0.0
        dict set counts $corner $flavour 0
    }
}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} { incr physical; continue }
    if {[$inst liberty_cell] eq "NULL"} { fail "no Liberty for [get_full_name $inst] ($cell)" }
    if {[string match fakeram* $cell]} {
        set flavour macro
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        fail "no flavour in master $cell"
    }
    foreach corner {ss tt} {
        set leakage [lindex [sta::instance_power $inst [sta::find_scene $corner]] 2]
        dict set sums $corner $flavour [expr {[dict get $sums $corner $flavour] + $leakage}]
        dict set counts $corner $flavour [expr {[dict get $counts $corner $flavour] + 1}]
    }
}
puts "$physical fill and tap cells left out"

puts [format "%-8s %8s %12s %12s %8s" flavour cells "SS mW" "TT mW" "SS/TT"]
set total_ss 0.0
set total_tt 0.0
foreach flavour $flavours {
    set ss [expr {1e3 * [dict get $sums ss $flavour]}]
    set tt [expr {1e3 * [dict get $sums tt $flavour]}]
    set total_ss [expr {$total_ss + $ss}]
    set total_tt [expr {$total_tt + $tt}]
    set ratio [expr {$tt > 0 ? [format %.2f [expr {$ss / $tt}]] : "-"}]
    puts [format "%-8s %8d %12.4f %12.4f %8s" $flavour [dict get $counts ss $flavour] $ss $tt $ratio]
}
puts [format "%-8s %8s %12.4f %12.4f %8.2f" total "" $total_ss $total_tt [expr {$total_ss / $total_tt}]]
