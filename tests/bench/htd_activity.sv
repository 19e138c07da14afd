// Activity monitors of the design

// Count the openings of one clock gate
module htd_activity_gate (
  input logic clk,
  input logic gclk
);

  longint cycles = 0;
  longint opens = 0;

  always @(posedge clk) cycles++;
  always @(posedge gclk) opens++;

  final $display("ACTIVITY gate %m cycles %0d open %0d", cycles, opens);

endmodule

// Count the clock edges, loads and bit changes of one register group
module htd_activity_register #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             register_clk,
  input logic [WIDTH-1:0] value
);

  longint cycles = 0;
  longint opens = 0;
  longint loads = 0;
  longint bit_changes = 0;
  logic [WIDTH-1:0] previous;
  bit primed = 1'b0;

  // Compare each sample with the one before, once both are known
  always @(posedge clk) begin
    cycles++;
    if (primed && !$isunknown(value)) begin
      if (value != previous) loads++;
      bit_changes += $countones(value ^ previous);
    end
    previous = value;
    primed = !$isunknown(value);
  end

  always @(posedge register_clk) opens++;

  final $display("ACTIVITY register %m name %s width %0d cycles %0d open %0d loads %0d bits %0d",
                 NAME, WIDTH, cycles, opens, loads, bit_changes);

endmodule

// Count the enabled and used cycles of an SRAM port or a read word
module htd_activity_port #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic enabled,
  input logic used,
  input logic select
);

  longint cycles = 0;
  longint enables = 0;
  longint uses = 0;
  longint selected_uses = 0;

  always @(posedge clk) begin
    cycles++;
    if (enabled === 1'b1) enables++;
    if (used === 1'b1) uses++;
    if (used === 1'b1 && select === 1'b1) selected_uses++;
  end

  final $display("ACTIVITY port %m name %s cycles %0d enabled %0d used %0d selected %0d",
                 NAME, cycles, enables, uses, selected_uses);

endmodule

// Count the input changes of a multiplier or adder, with its result used or not
module htd_activity_operator #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] inputs,
  input logic             used
);

  longint cycles = 0;
  longint uses = 0;
  longint changes = 0;
  longint wasted = 0;
  logic [WIDTH-1:0] previous;
  bit primed = 1'b0;

  always @(posedge clk) begin
    cycles++;
    if (used === 1'b1) uses++;
    if (primed && !$isunknown(inputs) && inputs != previous) begin
      changes++;
      if (used !== 1'b1) wasted++;
    end
    previous = inputs;
    primed = !$isunknown(inputs);
  end

  final $display("ACTIVITY operator %m name %s width %0d cycles %0d used %0d changes %0d unused_changes %0d",
                 NAME, WIDTH, cycles, uses, changes, wasted);

endmodule

// Clock gates
bind htd_clock_gate htd_activity_gate u_activity (.clk(clk), .gclk(gclk));

// SRAM ports
// Port A is used when its word reaches a stage of the lane that reads it, counted in the lane.
// Every port B write is taken as used.
bind htd_bank htd_activity_port #(.NAME("port_a")) u_port_a (
  .clk(clk), .enabled(port_a_enable), .used(1'b0), .select(1'b0));
bind htd_bank htd_activity_port #(.NAME("port_b")) u_port_b (
  .clk(clk), .enabled(port_b_enable), .used(port_b_enable), .select(1'b0));

// Read word in the lane's operand stage, with the bank it came from
bind htd_lane htd_activity_port #(.NAME("read_word")) u_read_word (
  .clk(clk),
  .enabled(!stall && operand_active),
  .used(!stall && operand_active && ((operand.mul && operand.asel == S_BANK) || operand.latch_shift || operand.latch_bank
        || operand.accumulate.addend == D_BANK || operand.accumulate.addend == D_BANK7)),
  .select(BANKS_PER_LANE > 1 && operand.bank));

// Multipliers and wide adders of the lane
bind htd_lane htd_activity_operator #(.NAME("partial_products"), .WIDTH(36)) u_operator_multiplier (
  .clk(clk), .inputs({operand_a, operand_b}), .used(!stall && operand_active && operand.mul));
bind htd_lane htd_activity_operator #(.NAME("accumulate_adder"), .WIDTH(121)) u_operator_accumulate (
  .clk(clk), .inputs({term_x, term_y, term_z, multiply.sub}),
  .used(!stall && multiply_active && (multiply.accwe || multiply.narrow.result.write || multiply.narrow.result.emit)));
bind htd_lane htd_activity_operator #(.NAME("rounding_adder"), .WIDTH(41)) u_operator_rounding (
  .clk(clk), .inputs({narrow_value, narrow_round}), .used(!stall && narrow_active && (narrow.write || narrow.emit)));

// Multiplier and adders of the collector
bind htd_collect htd_activity_operator #(.NAME("square_products"), .WIDTH(36)) u_operator_multiplier (
  .clk(clk), .inputs({square_operand, square_factor}), .used(!stall && square_op != 2'd0));
bind htd_collect htd_activity_operator #(.NAME("product_adder"), .WIDTH(54)) u_operator_product (
  .clk(clk), .inputs({product_high, product_low}), .used(!stall && product_op != 2'd0));
bind htd_collect htd_activity_operator #(.NAME("accumulate_adder"), .WIDTH(81)) u_operator_accumulate (
  .clk(clk), .inputs({product, accumulator, product_first}), .used(!stall && (product_op == CO_RX || product_op == CO_SQ)));

// Adders of the reciprocal square root
bind htd_rsqrt htd_activity_operator #(.NAME("remainder_adder"), .WIDTH(135)) u_operator_remainder (
  .clk(clk), .inputs({product_addend, radicand_addend, remainder_addend}), .used(!stall && root_step));
bind htd_rsqrt htd_activity_operator #(.NAME("product_adder"), .WIDTH(66)) u_operator_product (
  .clk(clk), .inputs({product, radicand}), .used(!stall && root_step && root_bit));

// Register groups of the lane, on the pipeline clock
`define HTD_ACTIVITY_REGISTER(unit, register, register_clock) \
  bind unit htd_activity_register #(.NAME(`"register`"), .WIDTH($bits(register))) u_register_``register ( \
    .clk(clk), .register_clk(register_clock), .value(register));

`HTD_ACTIVITY_REGISTER(htd_lane, issue, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, access, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, operand, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, sum, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, narrow, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, issue_match, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, access_match, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, operand_match, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, bus_q, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, local_operand, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, local_high, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, slot_shift, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply_high, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply_low, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply_word, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, sum_value, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, narrow_value, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_tag, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_index, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_row, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_value, pipe_clk)

// Register groups of the bank, on the port clock
`HTD_ACTIVITY_REGISTER(htd_bank, read_address_q, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, write_address_q, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, write_data_q, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, read_data, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, read_enable_q, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, write_enable_q, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, sig_address_q, sig_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, sig_data_q, sig_clk)

// Register groups of the sample stage, on the core clock
`HTD_ACTIVITY_REGISTER(htd_sample, in_data, clk)
`HTD_ACTIVITY_REGISTER(htd_sample, fill_bands, clk)
`HTD_ACTIVITY_REGISTER(htd_sample, pix_bands, clk)
`HTD_ACTIVITY_REGISTER(htd_sample, framing_count, clk)

// Register groups of the score unit, on the core clock
`HTD_ACTIVITY_REGISTER(htd_score, capture_rx, clk)
`HTD_ACTIVITY_REGISTER(htd_score, capture_score, clk)
`HTD_ACTIVITY_REGISTER(htd_score, pair_rx, clk)
`HTD_ACTIVITY_REGISTER(htd_score, pair_flags, clk)
`HTD_ACTIVITY_REGISTER(htd_score, scr_data, clk)
`HTD_ACTIVITY_REGISTER(htd_score, spare_data, clk)
bind htd_score htd_activity_register #(.NAME("pair_score"), .WIDTH(96)) u_register_pair_score (
  .clk(clk), .register_clk(clk), .value({pair_score[3], pair_score[2], pair_score[1], pair_score[0]}));

// Register groups of the configuration registers, on the core clock
`HTD_ACTIVITY_REGISTER(htd_cfg, thresholds, clk)
`HTD_ACTIVITY_REGISTER(htd_cfg, loading, clk)
`HTD_ACTIVITY_REGISTER(htd_cfg, frame_rdata, clk)
`HTD_ACTIVITY_REGISTER(htd_cfg, sig_data, clk)

// Register groups of the sequencer
`HTD_ACTIVITY_REGISTER(htd_seq, root_table, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, loading_copy, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, bus_const, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, block_cycles, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, stall_cycles, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, wait_cycles, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, blocks_done, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, run_cycles, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, run_stalls, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, run_waits, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, sig_address, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, sig_word, clk)

// Register groups of the collector, on its pipeline clock
`HTD_ACTIVITY_REGISTER(htd_collect, bus_value, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, const_q, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, square_operand, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, product_high, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, product_low, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, accumulator, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, scaled, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, narrow_value, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, res_rx, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, wb_data, pipe_clk)

// Register groups of the factor unit and the reciprocal square root, on the core clock
`HTD_ACTIVITY_REGISTER(htd_factor, pivot_q, clk)
`HTD_ACTIVITY_REGISTER(htd_factor, diagonal_bits, clk)
`HTD_ACTIVITY_REGISTER(htd_rsqrt, operand, clk)
`HTD_ACTIVITY_REGISTER(htd_rsqrt, remainder, clk)
`HTD_ACTIVITY_REGISTER(htd_rsqrt, product, clk)
`HTD_ACTIVITY_REGISTER(htd_rsqrt, root, clk)

`undef HTD_ACTIVITY_REGISTER
