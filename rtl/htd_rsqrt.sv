// Reciprocal square root

module htd_rsqrt (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall,
  input  logic              start,
  input  logic [39:0]       value,
  output logic              busy,
  output logic              done,
  output logic [16:0]       result,
  output logic signed [4:0] shift
);

  localparam logic [4:0] PAIR_STEP = 5'd0;
  localparam logic [4:0] LOAD_STEP = 5'd1;
  localparam logic [4:0] LAST_STEP = 5'd19;

  logic [4:0]  step;
  logic [39:0] operand;
  logic [41:0] remainder;
  logic [40:0] product;
  logic [16:0] root;

  logic        pair_step;
  logic        load_step;
  logic        root_step;
  logic        last_step;

  logic [4:0]  leading_pair;
  logic [4:0]  pair_index;
  logic [62:0] extended;
  logic [5:0]  pair_shift;
  logic [24:0] aligned;
  logic [62:0] dropped;
  logic [23:0] truncated;
  logic        round_up;
  logic [24:0] normalized;
  logic [24:0] radicand;

  logic [44:0] product_addend;
  logic [44:0] radicand_addend;
  logic [44:0] remainder_addend;
  logic [44:0] save_sum;
  logic [44:0] save_majority;
  logic [44:0] difference;
  logic [41:0] reduced;
  logic        root_bit;
  logic [40:0] grown;
  logic [16:0] root_plus;
  logic        round_root;

  // Decode the step
  assign pair_step = busy && step == PAIR_STEP;
  assign load_step = busy && step == LOAD_STEP;
  assign root_step = busy && step > LOAD_STEP;
  assign last_step = busy && step == LAST_STEP;

  // Sequence the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (!stall) begin
      done <= last_step;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (last_step) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
    end
  end

  // Find the leading nonzero bit pair
  always_comb begin
    leading_pair = '0;
    for (int pair = 0; pair < 20; pair++) begin
      if (operand[2 * pair +: 2] != 2'b00) begin
        leading_pair = 5'(pair);
      end
    end
  end

  // Shift the value into [2^22, 2^24]
  // The value is placed 22 bits up and shifted right by twice its leading pair, which is
  // z + 11. Bit 0 of the extension keeps the guard bit of a right shift.
  assign pair_index = shift + 5'd11;
  assign extended = {operand, 23'b0};
  assign pair_shift = {pair_index, 1'b0};
  assign aligned = 25'(extended >> pair_shift);
  assign dropped = extended & ~({63{1'b1}} << pair_shift);
  assign truncated = aligned[24:1];

  // Round half to even
  assign round_up = aligned[0] && (|dropped || truncated[0]);
  assign normalized = {1'b0, truncated} + {24'b0, round_up};

  // Try the next root bit
  // Bits 17 down to 0 of t = isqrt(2^58 / p) are found one per step, and bit 0 rounds the result.
  // Before bit b is decided, root = t >> (b + 1), product = root * p and
  // remainder = 2^(56 - 2b) - root^2 * p. The bit is set when 4 product + p <= 4 remainder.
  // The sum 4 product + p + ~(4 remainder) is then negative, and its complement is the next
  // remainder.
  assign radicand = operand[24:0];
  assign product_addend = {2'b0, product, 2'b0};
  assign radicand_addend = {20'b0, radicand};
  assign remainder_addend = ~{1'b0, remainder, 2'b0};
  assign save_sum = product_addend ^ radicand_addend ^ remainder_addend;
  assign save_majority = (product_addend & radicand_addend) | (product_addend & remainder_addend) | (radicand_addend & remainder_addend);
  assign difference = save_sum + {save_majority[43:0], 1'b0};
  assign root_bit = difference[44];
  assign reduced = ~difference[41:0];
  assign grown = {product[39:0], 1'b0} + {16'b0, radicand};

  // Round the root and saturate
  assign root_plus = root + 17'd1;
  assign round_root = root_bit && !(&root);
  assign result = root;

  // Load and advance the datapath
  // The normalized value replaces the operand, whose upper bits are then unused. The shift and
  // the rounded root are the outputs, and the next operation overwrites them in its first steps.
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (start) begin
        operand <= value;
      end

      if (pair_step) begin
        shift <= leading_pair - 5'd11;
      end

      if (load_step) begin
        operand[24:0] <= normalized;
        remainder <= 42'd1 << 22;
        product <= '0;
      end

      // Keep the low bits of the next values
      // The remainder stays below 2^42 and the product at most 2^40 for every radicand,
      // so only the unused values after the last bit can overflow.
      if (root_step) begin
        root <= {root[15:0], root_bit};
        remainder <= root_bit ? reduced : {remainder[39:0], 2'b0};
        product <= root_bit ? grown : {product[39:0], 1'b0};
      end

      if (last_step) begin
        root <= round_root ? root_plus : root;
      end
    end
  end

  // Check the start rule
  // The check waits for a known release, since the registers are unknown until the reset
  // sampled on clock edges has cleared them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start || !busy && !stall);

endmodule
