# Synthesis of replay_engine at the slow corner (gatesyn)
#   gatesyn tools/synth.tcl OUT_DIR RTL_LIST LIB_LIST RING_SLOTS THREADS SDC

lassign $argv out_dir rtl_list lib_list ring_slots threads sdc

proc lines_of {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [lsearch -all -inline -not [split $text "\n"] {}]
}

set_thread_count $threads

# Libraries
# The first file sets the units (ps, fF), so a standard cell library leads and the
# fakeram views, which are in ns and pF, come last.
read_liberty [lines_of $lib_list]

set platform $env(FLOW_HOME)/platforms/asap7
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and the layout flow swaps every flop for SDFH. Scan flops and
# clock gates come only from that flow and from the RTL's wrappers. Flops stay RVT or LVT.
# The fractional drives are barred as in the layout flow, so repair never meets them.
set_dont_use [list DFFHQx4_ASAP7_75t_* SDF* ICG* \
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
    *x1p*_ASAP7* *xp*_ASAP7*]

# Registers
# Sign-off follows every RTL register to a flop of the same name that stores the same
# value, so none is dropped for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top replay_engine -define REPLAY_RING_SLOTS=$ring_slots [lines_of $rtl_list]
link_design replay_engine

# The wrappers' kit cells (clock gates, clock muxes, synchronizer flops) keep their names,
# so that the constraints and the layout scripts find them.
set_dont_touch [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, which the layout's tree sets.
# A zero latency makes synthesis time them so, where its own estimate of the tree would
# move every input later and every output earlier by the tree's depth.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/replay_engine.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt
write_register_record $out_dir/registers.tsv

# Cells by threshold voltage, macros apart
set count [dict create R 0 L 0 SL 0 other 0]
set area [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
foreach cell [get_cells *] {
    set kind other
    regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> kind
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
}
set cells 0
set total_area 0.0
foreach kind {R L SL other} {
    incr cells [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
}
set channel [open $out_dir/vt.rpt w]
puts $channel [format "%-6s %8s %7s %12s" vt cells share area_um2]
foreach kind {R L SL other} {
    puts $channel [format "%-6s %8d %6.1f%% %12.1f" $kind [dict get $count $kind] \
        [expr {100.0 * [dict get $count $kind] / $cells}] [dict get $area $kind]]
}
puts $channel [format "%-6s %8d %7s %12.1f" total $cells "" $total_area]
close $channel
