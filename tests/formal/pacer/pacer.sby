# Bound on the pacer's waiting packets

[tasks]
prove
reach

[options]
prove: mode prove
prove: aigsmt z3
reach: mode cover
reach: depth 12
timeout 600

[engines]
prove: abc pdr
reach: smtbmc z3

[script]
read_slang --no-implicit-memories --top pacer_bound pacer.sv mac_out.sv clock_gate.sv pacer_bound.sv
# The pacer's own assertions are left to the bench
chformal -remove pacer_bound/u_pacer.*
prep -top pacer_bound
# Each gated register becomes a register on clk with the gate's enable
formalff -declockgate
opt_clean

[files]
pacer.sv
mac_out.sv
clock_gate.sv
pacer_bound.sv
