# Loads of the command valid register

# Stand the SRAM in as an empty box
read_verilog -lib <<EOT
module RM_IHPSG13_2P_512x32_c2_bm_bist(input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
 input B_CLK, B_MEN, B_WEN, B_REN, input [8:0] B_ADDR, input [31:0] B_DIN, input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
endmodule
EOT

read_slang --top htd --ignore-assertions tb/htd_gate_model.sv rtl/htd_sync.sv rtl/htd_reset_sync.sv rtl/htd_clock_gate.sv rtl/htd_bank.sv rtl/htd_rsqrt.sv rtl/htd_lane.sv rtl/htd_collect.sv rtl/htd_factor.sv rtl/htd_seq.sv rtl/htd_sample.sv rtl/htd_score.sv rtl/htd_cfg.sv rtl/htd_ring.sv rtl/htd.sv
hierarchy -top htd
proc
flatten
opt_clean

# List the registers and macros that cmd_valid reaches through logic alone
select -set loads w:u_seq.cmd_valid %co*:-$adff,$dff,$sdff,$dffe,$adffe,$sdffe,$sdffce,$aldff,$dlatch,$adlatch,$dffsr %co1 t:$adff t:$dff t:$sdff t:$dffe t:$adffe t:$sdffe t:$sdffce t:$aldff t:$dlatch t:$adlatch t:$dffsr t:RM_* %u %u %u %u %u %u %u %u %u %u %u %i
select -list @loads

# Require the lanes' issue registers, the banks' read enable registers and the latches of the gates in front of
# the lanes' issue stage (u_issue_gate) and the banks' read address (u_read_gate), and nothing else. Each gate
# clocks a register without reset that is read only after an edge at which the same enable set issue_active or
# read_enable_q, so a gate opened by cmd_valid in reset loads a value that is overwritten before use.
select -assert-count 28 @loads
select -assert-count 4 @loads c:*.issue_active %i
select -assert-count 4 @loads c:*.issue_match %i
select -assert-count 8 @loads c:*.read_enable_q %i
select -assert-count 4 @loads t:$dlatch %i w:*.u_issue_gate.u_cell.enable %ci1 %i
select -assert-count 8 @loads t:$dlatch %i w:*.u_read_gate.u_cell.enable %ci1 %i
