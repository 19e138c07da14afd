// Score unit

module htd_score #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             res_valid,
  input  logic [23:0]      res_rx,
  input  logic [191:0]     res_score,
  input  logic             res_stats_valid,
  input  logic             res_targets_valid,
  input  logic             res_clamped,
  input  logic             res_resync,
  input  logic             res_last,
  input  logic [191:0]     thresholds,
  output logic             scr_valid,
  input  logic             scr_ready,
  output logic [63:0]      scr_data,
  output logic [LANES-1:0] stall_lane,
  output logic             stall_west,
  output logic             stall_east
);

  // Stall threshold and queue depth
  // The level counts every beat that the core has issued and the port has
  // not taken: the queue, both formation stages and a res_valid in this
  // cycle. The core issues a beat at most once in 32 cycles, so a new beat
  // finds both formation stages empty. A beat can enter at a level of
  // STALL_LEVEL or more only if the registered ready was high, that is, if
  // the port was ready two cycles earlier. The earlier beats were all in the
  // queue then, so one of them was taken, and the level after the new beat
  // is no higher than two cycles before. The level therefore never exceeds
  // STALL_LEVEL, and a queue of STALL_LEVEL beats never overflows.
  localparam int STALL_LEVEL = 2;

  // Capture stage
  logic         capture_valid;
  logic [23:0]  capture_rx;
  logic [191:0] capture_score;
  logic         capture_stats_valid;
  logic         capture_targets_valid;
  logic         capture_clamped;
  logic         capture_resync;
  logic         capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= res_valid;
    end
  end

  logic capture_clk;

  htd_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (res_valid),
    .scan_mode (scan_mode),
    .gclk      (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_rx <= res_rx;
    capture_score <= res_score;
    capture_stats_valid <= res_stats_valid;
    capture_targets_valid <= res_targets_valid;
    capture_clamped <= res_clamped;
    capture_resync <= res_resync;
    capture_last <= res_last;
  end

  // Compare against thresholds and pair up scores
  logic [7:0]                flags;
  logic signed [23:0]        pair_score_next [4];
  logic [3:0]                pair_odd_next;

  for (genvar k = 0; k < 8; k++) begin : g_flag
    assign flags[k] = $signed(capture_score[24*k +: 24]) >= $signed(thresholds[24*k +: 24]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic signed [23:0] even_score;
    logic signed [23:0] odd_score;

    assign even_score = capture_score[48*p +: 24];
    assign odd_score = capture_score[48*p+24 +: 24];
    assign pair_odd_next[p] = odd_score > even_score;
    assign pair_score_next[p] = pair_odd_next[p] ? odd_score : even_score;
  end

  // Pair stage
  logic                    pair_valid;
  logic signed [23:0]      pair_score [4];
  logic [3:0]              pair_odd;
  logic [7:0]              pair_flags;
  logic [23:0]             pair_rx;
  logic                    pair_stats_valid;
  logic                    pair_targets_valid;
  logic                    pair_clamped;
  logic                    pair_resync;
  logic                    pair_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= capture_valid;
    end
  end

  logic pair_clk;

  htd_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_mode (scan_mode),
    .gclk      (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_score <= pair_score_next;
    pair_odd <= pair_odd_next;
    pair_flags <= flags;
    pair_rx <= capture_rx;
    pair_stats_valid <= capture_stats_valid;
    pair_targets_valid <= capture_targets_valid;
    pair_clamped <= capture_clamped;
    pair_resync <= capture_resync;
    pair_last <= capture_last;
  end

  // Pick the best score, lowest index on a tie
  logic               low_upper;
  logic               high_upper;
  logic signed [23:0] low_score;
  logic signed [23:0] high_score;
  logic [1:0]         low_index;
  logic [1:0]         high_index;
  logic               best_high;
  logic signed [23:0] best_score;
  logic [2:0]         best_index;

  assign low_upper = pair_score[1] > pair_score[0];
  assign low_score = low_upper ? pair_score[1] : pair_score[0];
  assign low_index = low_upper ? {1'b1, pair_odd[1]} : {1'b0, pair_odd[0]};
  assign high_upper = pair_score[3] > pair_score[2];
  assign high_score = high_upper ? pair_score[3] : pair_score[2];
  assign high_index = high_upper ? {1'b1, pair_odd[3]} : {1'b0, pair_odd[2]};
  assign best_high = high_score > low_score;
  assign best_score = best_high ? high_score : low_score;
  assign best_index = best_high ? {1'b1, high_index} : {1'b0, low_index};

  // Assemble the beat
  // Without statistics only the last-pixel, statistics and resync bits
  // may be set, and without targets the matched-filter fields are zero.
  logic [63:0] beat;
  logic        matched;

  assign matched = pair_stats_valid && pair_targets_valid;
  assign beat[23:0] = pair_stats_valid ? pair_rx : 24'd0;
  assign beat[47:24] = matched ? best_score : 24'd0;
  assign beat[50:48] = matched ? best_index : 3'd0;
  assign beat[58:51] = matched ? pair_flags : 8'd0;
  assign beat[59] = pair_last;
  assign beat[60] = pair_stats_valid;
  assign beat[61] = pair_stats_valid && pair_clamped;
  assign beat[62] = pair_resync;
  assign beat[63] = |beat[58:51];

  // Output queue
  // The scr_data register is the head and the spare register holds a
  // second beat. Both move on the live handshake.
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        pop;
  logic        head_free;

  assign pop = scr_valid && scr_ready;
  assign head_free = !scr_valid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_valid <= 1'b0;
    end else if (head_free && (spare_valid || pair_valid)) begin
      scr_valid <= 1'b1;
    end else if (pop) begin
      scr_valid <= 1'b0;
    end
  end

  // Clock the head and spare data only while a beat is waiting for them
  // Their enables follow the port's ready, so the gates open on the registered
  // valid bits alone and the registers keep their own load conditions.
  logic queue_clk;

  htd_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (spare_valid || pair_valid),
    .scan_mode (scan_mode),
    .gclk      (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_data <= 64'd0;
    end else if (head_free && spare_valid) begin
      scr_data <= spare_data;
    end else if (head_free && pair_valid) begin
      scr_data <= beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (pair_valid && (!head_free || spare_valid)) begin
      spare_valid <= 1'b1;
    end else if (head_free) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (pair_valid && (!head_free || spare_valid)) begin
      spare_data <= beat;
    end
  end

  // Register the port ready for the stall term only
  logic ready_registered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_registered <= 1'b0;
    end else begin
      ready_registered <= scr_ready;
    end
  end

  // Stall and its replicas
  logic [2:0] level;
  logic       stall_next;

  assign level = 3'(scr_valid) + 3'(spare_valid) + 3'(capture_valid) + 3'(pair_valid) + 3'(res_valid);
  assign stall_next = !ready_registered && level >= 3'(STALL_LEVEL);

  // The replicas gate the SRAM enables, so they clear on a clock edge only:
  // an asynchronous clear could move an enable inside an SRAM setup window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_lane <= '0;
      stall_west <= 1'b0;
      stall_east <= 1'b0;
    end else begin
      stall_lane <= {LANES{stall_next}};
      stall_west <= stall_next;
      stall_east <= stall_next;
    end
  end

  // Check queue overflow and beat spacing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pair_valid && spare_valid && !head_free));
      assert (!(res_valid && (capture_valid || pair_valid)));
      assert (!(res_valid && stall_east));
    end
  end

endmodule
