// Configuration registers

module htd_cfg #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         frame_valid,
  input  logic         frame_write,
  input  logic [9:0]   frame_addr,
  input  logic [23:0]  frame_data,
  output logic         frame_done,
  output logic         frame_refused,
  output logic [23:0]  frame_rdata,
  output logic [191:0] thresholds,
  output logic [16:0]  loading,
  output logic         commit_pending,
  input  logic         commit_done,
  output logic         sig_valid,
  output logic [2:0]   sig_target,
  output logic [4:0]   sig_band,
  output logic [11:0]  sig_data,
  input  logic         sig_ready,
  input  logic         stats_valid,
  input  logic         targets_valid,
  input  logic         clamped,
  input  logic [4:0]   exponent,
  input  logic         discarding,
  input  logic [23:0]  framing_count,
  input  logic [23:0]  block_cycles,
  input  logic [23:0]  stall_cycles,
  input  logic [23:0]  wait_cycles,
  input  logic [23:0]  blocks_done
);

  localparam logic [9:0] ADDR_THRESHOLD = 10'h100;
  localparam logic [9:0] ADDR_LOADING   = 10'h108;
  localparam logic [9:0] ADDR_COMMIT    = 10'h109;
  localparam logic [9:0] ADDR_STATUS    = 10'h10A;
  localparam logic [9:0] ADDR_FRAMING   = 10'h10B;
  localparam logic [9:0] ADDR_CYCLES    = 10'h10C;
  localparam logic [9:0] ADDR_STALLS    = 10'h10D;
  localparam logic [9:0] ADDR_WAITS     = 10'h10E;
  localparam logic [9:0] ADDR_IDENT     = 10'h10F;
  localparam logic [9:0] ADDR_BLOCKS    = 10'h110;
  localparam logic [23:0] IDENT = {16'h4801, 8'(LANES)};

  // Decode the frame
  logic        is_signature;
  logic        is_threshold;
  logic        register_write;
  logic        signature_write;
  logic        holder_free;
  logic        refused;
  logic [23:0] reasons;
  logic        signature_load;

  assign is_signature = frame_addr[9:8] == 2'b00;
  assign is_threshold = frame_addr[9:3] == ADDR_THRESHOLD[9:3];
  assign register_write = frame_valid && frame_write && !is_signature;
  assign signature_write = frame_valid && frame_write && is_signature;

  // Refuse a signature word that would wait for the holder or change a committed set
  assign holder_free = !sig_valid || sig_ready;
  assign refused = signature_write && (!holder_free || commit_pending);
  assign reasons = {21'd0, commit_pending, !holder_free, 1'b0};
  assign signature_load = signature_write && !refused;

  // Hold a signature word for the next write slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_valid <= 1'b0;
    end else if (signature_load) begin
      sig_valid <= 1'b1;
    end else if (sig_ready) begin
      sig_valid <= 1'b0;
    end
  end

  logic signature_clk;

  htd_clock_gate u_signature_gate (
    .clk       (clk),
    .enable    (signature_load),
    .scan_mode (scan_mode),
    .gclk      (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    sig_target <= frame_addr[7:5];
    sig_band <= frame_addr[4:0];
    sig_data <= frame_data[11:0];
  end

  // Write registers
  logic [23:0] threshold [8];
  logic        write_clk;

  htd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (register_write),
    .scan_mode (scan_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        threshold[index] <= 24'h7FFFFF;
      end
      loading <= 17'h00040;
    end else begin
      if (is_threshold) begin
        threshold[frame_addr[2:0]] <= frame_data;
      end
      if (frame_addr == ADDR_LOADING) begin
        loading <= frame_data[16:0];
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_threshold
    assign thresholds[24*index +: 24] = threshold[index];
  end

  // Set commit on any write, clear when a copy ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (register_write && frame_addr == ADDR_COMMIT) begin
      commit_pending <= 1'b1;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end
  end

  // Read registers
  logic [23:0] read_data;

  always_comb begin
    read_data = 24'd0;
    if (is_threshold) begin
      read_data = threshold[frame_addr[2:0]];
    end
    case (frame_addr)
      ADDR_LOADING: read_data = {7'd0, loading};
      ADDR_COMMIT:  read_data = {23'd0, commit_pending};
      ADDR_STATUS:  read_data = {13'd0, targets_valid && stats_valid, discarding, exponent & {5{stats_valid}}, 2'd0, clamped && stats_valid, stats_valid};
      ADDR_FRAMING: read_data = framing_count;
      ADDR_CYCLES:  read_data = block_cycles;
      ADDR_STALLS:  read_data = stall_cycles;
      ADDR_WAITS:   read_data = wait_cycles;
      ADDR_IDENT:   read_data = IDENT;
      ADDR_BLOCKS:  read_data = blocks_done;
      default:      ;
    endcase
  end

  // Answer every frame in the next cycle
  // The response has no reset because the ring clock samples it. It holds
  // from frame_done until the next frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_valid;
    end
  end

  logic response_clk;

  htd_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (frame_valid),
    .scan_mode (scan_mode),
    .gclk      (response_clk)
  );

  always_ff @(posedge response_clk) begin
    frame_refused <= refused;
    frame_rdata <= refused ? reasons : frame_write ? 24'd0 : read_data;
  end

endmodule
