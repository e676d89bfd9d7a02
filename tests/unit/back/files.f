rtl/walker_read.sv
rtl/walker_parse.sv
rtl/walker_plan.sv
rtl/walker_align.sv
rtl/walker.sv
rtl/pacer.sv
rtl/mac_out.sv
tests/unit/back/tb_back.sv
