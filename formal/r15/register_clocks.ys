# A register on the free clock behaves as one on its gate's output in simulation and in the proofs, so the clock
# of each group is checked on the netlist. The gate cell stays a blackbox here, so that its output can be named. A gate
# whose output drives nothing leaves its selection empty.
proc
opt_clean

# HOLDING REGISTERS
select -set hold_flops w:*hold_write w:*hold_address w:*hold_data %u %u %ci1:+$dff[Q] t:$dff %i
select -set hold_clock @hold_flops %ci1:+$dff[CLK] @hold_flops %d
select -set hold_gated c:u_port.u_hold_gate.u_gate %co1:+sky130_fd_sc_hd__sdlclkp_4[GCLK] c:u_port.u_hold_gate.u_gate %d
select -assert-count 3 @hold_flops
select -assert-count 1 @hold_gated
select -assert-none @hold_clock @hold_gated %d

# READ DATA
select -set rdata_flops w:*reg_rdata %ci1:+$aldff[Q] t:$aldff %i
select -set rdata_clock @rdata_flops %ci1:+$aldff[CLK] @rdata_flops %d
select -set rdata_gated c:u_port.u_rdata_gate.u_gate %co1:+sky130_fd_sc_hd__sdlclkp_4[GCLK] c:u_port.u_rdata_gate.u_gate %d
select -assert-count 1 @rdata_flops
select -assert-count 1 @rdata_gated
select -assert-none @rdata_clock @rdata_gated %d
select -clear
