# Final database, DEF, netlist and parasitics, and the timing that they give

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_stage 15_fill 1 1
set block [ord::get_db_block]

# The DEF and database go out before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
file delete -force $results/16_final.odb
file link -hard $results/16_final.odb $results/final.odb
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![llength [lmap p $physical_masters { expr {[string match $p $master] ? 1 : [continue]} }]]} continue
    set master
}]]
write_verilog -remove_cells $physical $results/final.v

# What the stream-out merges: the layer map, every LEF read and the cells' GDS
set out [open $results/final.streams w]
puts $out "tech $klayout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $out "lef $lef" }
foreach gds $gds_files { puts $out "gds $gds" }
close $out

# Parasitics
# The layout tool's extraction spreads a wire's capacitance along pieces of 50 ohm or less,
# while sign-off's keeps each wire one resistor with its coupling at the far end. On long M6
# runs, such as those behind the AXI input buffers, the two differ by about 5 ps of wire
# delay at FF, so OpenROAD extracts the DEF written above as sign-off does. The timing
# below, the hand-off views and the SDF all read its SPEF, which serves both corners, since
# the platform has one set of extraction rules.
file delete -force $results/final.spef
if {[catch {
    exec openroad -threads [ord::thread_count] -no_init -exit [file join $flow_root flow extract.tcl] >@ stdout 2>@ stderr
} message]} { fail "extraction of $results/final.def: $message" }
if {![file readable $results/final.spef]} { fail "extraction wrote no $results/final.spef" }

set ::clock_tree_built 1
read_modes $modes
add_fast_scenes $modes
propagate_clocks $modes
read_spef $results/final.spef
report_scenes final $modes

file mkdir $results/reports
foreach mode $timed_modes {
    set_mode $mode
    foreach corner {ss ff} {
        set prefix $results/reports/final.${corner}_$mode
        report_checks -path_delay max -scenes ${corner}_$mode -group_path_count 20 -sort_by_slack -digits 1 > $prefix.setup.rpt
        report_checks -path_delay min -scenes ${corner}_$mode -group_path_count 20 -sort_by_slack -digits 1 > $prefix.hold.rpt
    }
}
set_mode [lindex $modes 0]
failing_paths_table 200 $results/reports/final.failing.tsv
puts "FLOW-STAGE final written"
