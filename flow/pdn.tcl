# Taps and the power grid

source [file join [file dirname [info script]] common.tcl]
open_stage 3_pins

# Taps and endcaps, with rows cut back from the macros by the keep-out
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid from the rails up to the M9 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set [string tolower $layer]_strap] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of V6, V7 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grid: M5 straps across the macros' M4 supply bars, joined to the core's M6
lassign $ring_macro_strap width spacing pitch offset
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

build_grid $results/4_pdn.failed_vias.rpt

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $results/4_pdn.$net.rpt} message]} {
        fail "supply $net: $message"
    }
}

save_stage 4_pdn
