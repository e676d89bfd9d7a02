# Filler cells in every gap of the rows, around the taps

source [file join [file dirname [info script]] common.tcl]
open_stage 14_eco

filler_placement $filler_masters
check_placement -verbose

global_connect
foreach problem [supply_problems 1] { fail $problem }

save_stage 15_fill
