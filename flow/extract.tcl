# Parasitics of the final layout, extracted by OpenROAD from its DEF

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/final.def

# The kit's LEF gives the cuts no resistance, so they take the via values of the
# platform's RC script in ohms (V9 as V8, which the script leaves out), as sign-off's
# extraction does
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $results/final.spef.new
file rename -force $results/final.spef.new $results/final.spef
puts "FLOW-STAGE final parasitics extracted"
