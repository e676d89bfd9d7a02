# Die, core and rows sized from the synthesized netlist

source [file join [file dirname [info script]] common.tcl]
file mkdir $results

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $netlist
link_design $design

# Areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# The scan swap comes later, so its growth is counted here flop by flop
set scan_area 0.0
foreach entry [lindex [scan_swap_plan] 0] {
    lassign $entry inst scan
    set scan_area [expr {$scan_area + [master_area $scan] - [master_area [$inst getMaster]]}]
}

# Core for the target utilization after routing
set final_cells [expr {($cell_area + $scan_area) * (1.0 + $cell_growth)}]
set core_area [expr {($final_cells + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]

# The ring row must fit between the core's side edges
set ram_width [micron [[[ord::get_db] findMaster $ring_master] getWidth]]
set ring_width [expr {[lindex $macro_halo 0] * 2 + 4 * (2 * $ram_width + $ring_channel)}]
if {$core_width < $ring_width} {
    puts "core widened from [format %.2f $core_width] to the ring row's [format %.2f $ring_width] um"
    set core_width $ring_width
    set core_height [expr {$core_width / $aspect_ratio}]
}

# Rows in multiples of eight put the core's top edge on the M4 track grid, so the extent
# queue's pins stay on track when the macro is flush with that edge.
set rows [expr {8 * round($core_height / $row_height / 8)}]
set sites [expr {round($core_width / $site_width)}]
puts [format "netlist cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "core %.3f x %.3f um (%d rows of %d sites), planned utilization after routing %.1f%%" \
    [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites \
    [expr {100.0 * ($final_cells + $macro_area) / ($sites * $site_width * $rows * $row_height)}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
