# Lane proof model

# read the miter, both stores and the cell models
read_slang --top lane_miter lane_miter.sv gradient_store.sv gradient_store_mutant.sv sram_512x64.sv clock_gate.sv sram_macro.sv gate_cell.sv
hierarchy -check -top lane_miter

# Keep the memories as SMT arrays and move the latches and gated flops onto the step clock.
# unit_clk stays a free input, so a cycle takes two or more steps and the clock may stop.
proc
flatten
memory_nordff
clk2fflogic
opt_clean
check -assert

# write the model
write_smt2 -wires lane.smt2
