${FLOW_HOME}/platforms/asap7/verilog/stdcell/dff.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/clock_gate.sv
rtl/walker_read.sv
rtl/walker_parse.sv
rtl/walker_plan.sv
rtl/walker_align.sv
rtl/walker.sv
rtl/pacer.sv
rtl/mac_out.sv
tests/unit/back/tb_back.sv
