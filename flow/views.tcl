# Hand-off views of the final layout: the abstract, or one mode's timing at one corner
#   FLOW_VIEW (lef or liberty), FLOW_VIEW_FILE, and for liberty FLOW_MODE and FLOW_CORNER

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set view $::env(FLOW_VIEW)
set file $::env(FLOW_VIEW_FILE)

if {$view eq "lef"} {
    open_stage 16_final
    write_abstract_lef -bloat_occupied_layers $file
    puts "FLOW-VIEW $file"
    exit 0
}

# One corner alone, so that the fast view keeps its own clock-to-output. The libraries
# of the other corner are never read in this session.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
if {$corner eq "ff"} { set liberty_files $liberty_files_fast }
open_stage 16_final 1
set ::clock_tree_built 1
set misses [dict get [read_modes $mode $corner] $mode]
if {$misses} { fail "$misses constraints of $mode matched nothing" }
read_spef $results/final.spef
propagate_clocks $mode
write_timing_model -scene ${corner}_$mode -library_name replay_engine_${mode}_$corner -cell_name replay_engine $file

# The model is written with the tool's default conditions (0.70 V, 25 C) at either corner,
# so the nominal conditions and the supply are taken over from the corner's cell libraries
proc library_head {file} {
    set in [open $file rb]
    if {[string match *.gz $file]} { zlib push gunzip $in }
    set head [read $in 20000]
    close $in
    return $head
}

set head [library_head [lindex $liberty_files 0]]
set in [open $file]
set text [read $in]
close $in
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $head -> value]} { fail "no $key in [lindex $liberty_files 0]" }
    if {[regsub -line "^(\\s*$key\\s*:).*\$" $text "\\1 $value;" text] != 1} { fail "no single $key in $file" }
}
if {![regexp {voltage_map\s*\(\s*"?VDD"?\s*,\s*([0-9.]+)\s*\)} $head -> supply]} { fail "no VDD in [lindex $liberty_files 0]" }
if {[regsub -line {^(\s*voltage_map\s*\(\s*"VDD"\s*,).*$} $text "\\1 $supply);" text] != 1} { fail "no single VDD map in $file" }
set out [open $file w]
puts -nonewline $out $text
close $out
puts "FLOW-VIEW $file at $supply V"
