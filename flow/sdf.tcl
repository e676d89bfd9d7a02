# SDF of the final layout at one corner, for the timed rate mux simulation
#   FLOW_CORNER (ss or ff) and FLOW_SDF_FILE in the environment

source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set file $::env(FLOW_SDF_FILE)

# One corner alone, as for the timing views
if {$corner eq "ff"} { set liberty_files $liberty_files_fast }
open_stage 16_final 1

# Only the shared constraints are read. The mode files hold the mux enables, test_mode and
# scan_en by case analysis, and a held pin would drop the arcs that the simulation needs.
# The drivers and loads stay, since they set the slew into the first buffers and the
# load on replay_clk.
read_sdc $sdc_dir/replay_engine_common.sdc
unset_timing_derate
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $results/final.spef

write_sdf -divider . -digits 4 -compute_unused_arcs $file
puts "FLOW-VIEW $file"
