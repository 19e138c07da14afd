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
  parameter string CLOCK = "",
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

  final $display("ACTIVITY register %m name %s clock %s width %0d cycles %0d open %0d loads %0d bits %0d",
                 NAME, CLOCK, WIDTH, cycles, opens, loads, bit_changes);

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

// Register of one generate block, on that block's clock
`define HTD_ACTIVITY_BLOCK(unit, block, index, register, register_clock, width) \
  htd_activity_register #(.NAME(`"block[*].register`"), .CLOCK(`"block[*].register_clock`"), .WIDTH(width)) \
    u_register_``register (.clk(clk), .register_clk(unit.block[index].register_clock), .value(unit.block[index].register));

// Count the register groups of the lane's slots, one monitor a slot
module htd_activity_lane_slots #(
  parameter int SLOTS = 1
) (
  input logic clk
);

  for (genvar held = 0; held < SLOTS; held++) begin : g_slot
    `HTD_ACTIVITY_BLOCK(htd_lane, g_local, held, operand_value, local_clk, 17)
    `HTD_ACTIVITY_BLOCK(htd_lane, g_local, held, high_value, local_clk, 2)
    `HTD_ACTIVITY_BLOCK(htd_lane, g_accumulator, held, value, slot_clk, 40)
  end

endmodule

// Count the beats of the sample stage's fill half, one monitor a beat
module htd_activity_sample_beats (
  input logic clk
);

  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    `HTD_ACTIVITY_BLOCK(htd_sample, g_fill, beat, beat_bands, beat_clk, 48)
  end

endmodule

// Count the collector's entries and scores, one monitor each
module htd_activity_collect_entries (
  input logic clk
);

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    `HTD_ACTIVITY_BLOCK(htd_collect, g_entry, entry, entry_value, entry_clk, 19)
    `HTD_ACTIVITY_BLOCK(htd_collect, g_entry, entry, mean_value, mean_clk, 18)
  end

  for (genvar target = 0; target < 8; target++) begin : g_score
    `HTD_ACTIVITY_BLOCK(htd_collect, g_score, target, score_value, score_clk, 24)
  end

endmodule

`undef HTD_ACTIVITY_BLOCK

// Clock gates
// A gate behind another gate, or in front of the root unit, has no free-running clock at its
// pin, so every gate counts the cycles of the core clock at the top.
bind htd_clock_gate htd_activity_gate u_activity (.clk(htd.clk), .gclk(gclk));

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

// Adders of the reciprocal square root, against the core clock
bind htd_rsqrt htd_activity_operator #(.NAME("remainder_adder"), .WIDTH(135)) u_operator_remainder (
  .clk(htd.clk), .inputs({product_addend, radicand_addend, remainder_addend}), .used(!stall && root_step));
bind htd_rsqrt htd_activity_operator #(.NAME("product_adder"), .WIDTH(66)) u_operator_product (
  .clk(htd.clk), .inputs({product, radicand}), .used(!stall && root_step && root_bit));

// Register groups, each on the clock that loads it
`define HTD_ACTIVITY_REGISTER(unit, register, register_clock) \
  bind unit htd_activity_register #(.NAME(`"register`"), .CLOCK(`"register_clock`"), .WIDTH($bits(register))) \
    u_register_``register (.clk(clk), .register_clk(register_clock), .value(register));

// Lane stages
`HTD_ACTIVITY_REGISTER(htd_lane, issue, issue_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, access, access_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, operand, operand_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply, multiply_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, sum, sum_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, narrow, narrow_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, issue_match, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, access_match, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, operand_match, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, bus_q, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, slot_shift, shift_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply_high, multiply_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply_low, multiply_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, multiply_word, multiply_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, sum_value, sum_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, narrow_value, value_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_tag, result_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_index, result_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_row, result_clk)
`HTD_ACTIVITY_REGISTER(htd_lane, res_value, result_clk)
bind htd_lane htd_activity_lane_slots #(.SLOTS(SLOTS)) u_activity_slots (.clk(clk));

// Bank port registers
`HTD_ACTIVITY_REGISTER(htd_bank, read_address_q, read_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, write_address_q, write_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, write_data_q, write_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, read_data, data_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, read_enable_q, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, write_enable_q, port_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, sig_address_q, sig_clk)
`HTD_ACTIVITY_REGISTER(htd_bank, sig_data_q, sig_clk)

// Sample stage
`HTD_ACTIVITY_REGISTER(htd_sample, in_data, clk)
`HTD_ACTIVITY_REGISTER(htd_sample, pix_bands, pixel_clk)
`HTD_ACTIVITY_REGISTER(htd_sample, framing_count, clk)
bind htd_sample htd_activity_sample_beats u_activity_beats (.clk(clk));

// Score unit
`HTD_ACTIVITY_REGISTER(htd_score, capture_rx, capture_clk)
`HTD_ACTIVITY_REGISTER(htd_score, capture_score, capture_clk)
`HTD_ACTIVITY_REGISTER(htd_score, pair_rx, pair_clk)
`HTD_ACTIVITY_REGISTER(htd_score, pair_flags, pair_clk)
`HTD_ACTIVITY_REGISTER(htd_score, scr_data, queue_clk)
`HTD_ACTIVITY_REGISTER(htd_score, spare_data, queue_clk)
bind htd_score htd_activity_register #(.NAME("pair_score"), .CLOCK("pair_clk"), .WIDTH(96)) u_register_pair_score (
  .clk(clk), .register_clk(pair_clk), .value({pair_score[3], pair_score[2], pair_score[1], pair_score[0]}));

// Configuration registers
bind htd_cfg htd_activity_register #(.NAME("threshold"), .CLOCK("write_clk"), .WIDTH(192)) u_register_threshold (
  .clk(clk), .register_clk(write_clk), .value(thresholds));
`HTD_ACTIVITY_REGISTER(htd_cfg, loading, write_clk)
`HTD_ACTIVITY_REGISTER(htd_cfg, frame_rdata, response_clk)
`HTD_ACTIVITY_REGISTER(htd_cfg, sig_data, signature_clk)

// Sequencer
`HTD_ACTIVITY_REGISTER(htd_seq, root_table, root_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, loading_copy, copy_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, bus_const, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, block_cycles, figures_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, stall_cycles, figures_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, wait_cycles, figures_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, blocks_done, figures_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, run_cycles, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, run_stalls, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, run_waits, clk)
`HTD_ACTIVITY_REGISTER(htd_seq, sig_address, grant_clk)
`HTD_ACTIVITY_REGISTER(htd_seq, sig_word, grant_clk)

// Collector
`HTD_ACTIVITY_REGISTER(htd_collect, bus_value, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, const_q, pipe_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, square_operand, square_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, product_high, product_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, product_low, product_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, accumulator, accumulate_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, scaled, scale_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, narrow_value, narrow_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, res_rx, rx_clk)
`HTD_ACTIVITY_REGISTER(htd_collect, wb_data, write_clk)
bind htd_collect htd_activity_collect_entries u_activity_entries (.clk(clk));

// Factor unit
`HTD_ACTIVITY_REGISTER(htd_factor, pivot_q, pivot_clk)
`HTD_ACTIVITY_REGISTER(htd_factor, diagonal_bits, diagonal_clk)

// Reciprocal square root, whose own clock is the root gate's, against the core clock
`define HTD_ACTIVITY_ROOT_REGISTER(register) \
  bind htd_rsqrt htd_activity_register #(.NAME(`"register`"), .CLOCK("root_clk"), .WIDTH($bits(register))) \
    u_register_``register (.clk(htd.clk), .register_clk(clk), .value(register));

`HTD_ACTIVITY_ROOT_REGISTER(operand)
`HTD_ACTIVITY_ROOT_REGISTER(remainder)
`HTD_ACTIVITY_ROOT_REGISTER(product)
`HTD_ACTIVITY_ROOT_REGISTER(root)

`undef HTD_ACTIVITY_REGISTER
`undef HTD_ACTIVITY_ROOT_REGISTER
