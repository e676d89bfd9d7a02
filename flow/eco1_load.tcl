# ECO 1's layout read back from its spliced DEF, as the database that the final stage takes

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/4_splice.def
write_db $results/15_fill.odb
puts "FLOW-STAGE 15_fill saved"
