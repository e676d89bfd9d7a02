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
read_modes $mode $corner
read_spef $results/final.spef
propagate_clocks $mode
write_timing_model -scene ${corner}_$mode -library_name replay_engine_${mode}_$corner -cell_name replay_engine $file
puts "FLOW-VIEW $file"
