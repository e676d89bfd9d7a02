# Timing of the synthesized netlist in another mode (gatesyn)
#   gatesyn tools/synth_timing.tcl SYNTH_DIR LIB_LIST SDC OUT_DIR

lassign $argv synth_dir lib_list sdc out_dir
file mkdir $out_dir

set channel [open $lib_list]
read_liberty [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

set platform $env(FLOW_HOME)/platforms/asap7
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

read_rtl -top replay_engine $synth_dir/replay_engine.v
link_design -as_written replay_engine
read_sdc -read_dir /opt/signoff $sdc
set_clock_latency 0 [all_clocks]

report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt
