// Factor unit

module htd_factor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        scan_mode,
  input  logic        clear,

  // From the collector
  input  logic        diagonal_valid,
  input  logic [25:0] diagonal_value,
  input  logic        pivot_valid,
  input  logic [25:0] pivot_value,
  input  logic        norm_valid,
  input  logic [39:0] norm_value,

  // Reciprocal square root
  output logic        root_start,
  output logic [39:0] root_value,
  input  logic        root_busy,

  // Block results
  output logic [4:0]  exponent,
  output logic        clamped
);

  logic [21:0] diagonal_bits;
  logic        pivot_pending;
  logic [25:0] pivot_q;

  // Collect the largest loaded diagonal
  // Every diagonal entry is nonnegative, so the OR of all of them has the bit length of the
  // largest, and that is all the exponent depends on.
  logic diagonal_clk;

  htd_clock_gate u_diagonal_gate (
    .clk       (clk),
    .enable    (!stall && (clear || diagonal_valid)),
    .scan_mode (scan_mode),
    .gclk      (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_bits <= '0;
    end else if (clear) begin
      diagonal_bits <= '0;
    end else begin
      diagonal_bits <= diagonal_bits | diagonal_value[21:0];
    end
  end

  // Round the bit length up to an even exponent
  always_comb begin
    exponent = '0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (diagonal_bits[bit_index]) begin
        exponent = 5'((bit_index + 2) & ~1);
      end
    end
  end

  // Clamp the pivot and start its root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_pending <= 1'b0;
      clamped <= 1'b0;
    end else if (!stall) begin
      pivot_pending <= pivot_valid;
      if (clear) begin
        clamped <= 1'b0;
      end else if (pivot_pending && pivot_q == '0) begin
        clamped <= 1'b1;
      end
    end
  end

  logic pivot_clk;

  htd_clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (!stall && pivot_valid),
    .scan_mode (scan_mode),
    .gclk      (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot_q <= pivot_value;
  end

  // A zero norm starts the root of one, whose result scales a zero target
  assign root_start = (pivot_pending || norm_valid) && !stall;
  assign root_value = pivot_pending ? (pivot_q == '0 ? 40'd1 : 40'(pivot_q)) : (norm_value == '0 ? 40'd1 : norm_value);

  // Check that a start never meets a busy root
  // The check waits for a known release, since the registers are unknown until the reset
  // sampled on clock edges has cleared them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) root_start |-> !root_busy);

endmodule
