# Netlist of a placed or routed layout, for the equivalence check and the scan simulation
# Reads LAYOUT_DEF and writes LAYOUT_NETLIST, without physical-only cells.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
