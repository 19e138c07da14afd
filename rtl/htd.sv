// Hyperspectral target detector

module htd #(
  // 4 or 8, since the lane count must divide the 32 bands and the eight banks.
  // The eight-lane derivative htd8 sets it by the define HTD_LANES.
`ifdef HTD_LANES
  parameter int LANES = `HTD_LANES
`else
  parameter int LANES = 4
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_eop,
  input  logic        smp_eob,
  output logic        scr_valid,
  input  logic        scr_ready,
  output logic [63:0] scr_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANKS = 8;
  localparam int BANKS_PER_LANE = BANKS / LANES;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic core_rst_n_level;
  logic halt;
  logic ring_core_rst_n;

  htd_reset_sync #(
    .EDGE_ASSERT (1'b1)
  ) u_rst_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_rst_n),
    .rst_n_level (core_rst_n_level),
    .halt        (halt)
  );

  htd_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (ring_core_rst_n),
    .rst_n_level (),
    .halt        ()
  );

  // Stall replicas
  logic [LANES-1:0] stall_lane;
  logic             stall_west;
  logic             stall_east;

  // Sample stage
  logic         pix_valid;
  logic         pix_abort;
  logic         pix_first;
  logic         pix_last;
  logic         pix_resync;
  logic [383:0] pix_bands;
  logic         pix_take;
  logic [23:0]  framing_count;
  logic         discarding;
  logic         sample_ready;

  htd_sample u_sample (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .smp_valid     (smp_valid),
    .smp_ready     (sample_ready),
    .smp_data      (smp_data),
    .smp_eop       (smp_eop),
    .smp_eob       (smp_eob),
    .pix_valid     (pix_valid),
    .pix_abort     (pix_abort),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_resync    (pix_resync),
    .pix_bands     (pix_bands),
    .pix_take      (pix_take),
    .framing_count (framing_count),
    .discarding    (discarding)
  );

  // Configuration ring and registers
  logic         frame_valid;
  logic         frame_write;
  logic [9:0]   frame_addr;
  logic [23:0]  frame_data;
  logic         frame_done;
  logic         frame_refused;
  logic [23:0]  frame_rdata;
  logic [191:0] thresholds;
  logic [16:0]  loading;
  logic         commit_pending;
  logic         commit_done;
  logic         sig_valid;
  logic [2:0]   sig_target;
  logic [4:0]   sig_band;
  logic [11:0]  sig_data;
  logic         sig_ready;
  logic         stats_valid;
  logic         targets_valid;
  logic         clamped;
  logic [4:0]   exponent;
  logic [23:0]  block_cycles;
  logic [23:0]  stall_cycles;
  logic [23:0]  wait_cycles;
  logic [23:0]  blocks_done;

  htd_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_level   (core_rst_n_level),
    .halt          (halt),
    .frame_valid   (frame_valid),
    .frame_write   (frame_write),
    .frame_addr    (frame_addr),
    .frame_data    (frame_data),
    .frame_done    (frame_done),
    .frame_refused (frame_refused),
    .frame_rdata   (frame_rdata)
  );

  htd_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .frame_valid    (frame_valid),
    .frame_write    (frame_write),
    .frame_addr     (frame_addr),
    .frame_data     (frame_data),
    .frame_done     (frame_done),
    .frame_refused  (frame_refused),
    .frame_rdata    (frame_rdata),
    .thresholds     (thresholds),
    .loading        (loading),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .sig_valid      (sig_valid),
    .sig_target     (sig_target),
    .sig_band       (sig_band),
    .sig_data       (sig_data),
    .sig_ready      (sig_ready),
    .stats_valid    (stats_valid),
    .targets_valid  (targets_valid),
    .clamped        (clamped),
    .exponent       (exponent),
    .discarding     (discarding),
    .framing_count  (framing_count),
    .block_cycles   (block_cycles),
    .stall_cycles   (stall_cycles),
    .wait_cycles    (wait_cycles),
    .blocks_done    (blocks_done)
  );

  // Sequencer
  logic        cmd_valid;
  logic [2:0]  cmd_cond;
  logic [2:0]  cmd_slot;
  logic [4:0]  cmd_index;
  logic [4:0]  cmd_cidx;
  logic [2:0]  cmd_lane;
  logic [2:0]  cmd_amode;
  logic        cmd_read;
  logic [1:0]  cmd_asel;
  logic [1:0]  cmd_bsel;
  logic        cmd_mul;
  logic [1:0]  cmd_pshift;
  logic        cmd_sub;
  logic [2:0]  cmd_addend;
  logic        cmd_accwe;
  logic [4:0]  cmd_nshift;
  logic        cmd_zadd;
  logic        cmd_floor;
  logic [1:0]  cmd_sat;
  logic        cmd_write;
  logic [1:0]  cmd_wralt;
  logic [1:0]  cmd_emit;
  logic [4:0]  cmd_erow;
  logic [2:0]  cmd_tag;
  logic [1:0]  cmd_latch;
  logic [3:0]  bus_source;
  logic [4:0]  bus_index;
  logic [17:0] bus_const;
  logic [1:0]  col_op;
  logic [4:0]  col_index;
  logic        col_first;
  logic        col_last;
  logic        col_result;
  logic [2:0]  col_target;
  logic        flag_stats_valid;
  logic        flag_targets_valid;
  logic        flag_clamped;
  logic        flag_resync;
  logic        flag_last;
  logic        sig_write;
  logic [2:0]  sig_lane;
  logic [9:0]  sig_address;
  logic [11:0] sig_word;
  logic [4:0]  factor_exponent;
  logic        factor_clamped;
  logic        factor_clear;
  logic               root_start;
  logic [39:0]        root_value;
  logic               root_busy;
  logic               root_done;
  logic [16:0]        root_result;
  logic signed [4:0]  root_shift;

  htd_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .stall              (stall_west),
    .scan_mode          (scan_mode),
    .pix_valid          (pix_valid),
    .pix_abort          (pix_abort),
    .pix_first          (pix_first),
    .pix_last           (pix_last),
    .pix_resync         (pix_resync),
    .pix_take           (pix_take),
    .loading            (loading),
    .commit_pending     (commit_pending),
    .commit_done        (commit_done),
    .sig_valid          (sig_valid),
    .sig_target         (sig_target),
    .sig_band           (sig_band),
    .sig_data           (sig_data),
    .sig_ready          (sig_ready),
    .stats_valid        (stats_valid),
    .targets_valid      (targets_valid),
    .clamped            (clamped),
    .exponent           (exponent),
    .block_cycles       (block_cycles),
    .stall_cycles       (stall_cycles),
    .wait_cycles        (wait_cycles),
    .blocks_done        (blocks_done),
    .factor_exponent    (factor_exponent),
    .factor_clamped     (factor_clamped),
    .root_shift         (root_shift),
    .root_busy          (root_busy),
    .factor_clear       (factor_clear),
    .cmd_valid          (cmd_valid),
    .cmd_cond           (cmd_cond),
    .cmd_slot           (cmd_slot),
    .cmd_index          (cmd_index),
    .cmd_cidx           (cmd_cidx),
    .cmd_lane           (cmd_lane),
    .cmd_amode          (cmd_amode),
    .cmd_read           (cmd_read),
    .cmd_asel           (cmd_asel),
    .cmd_bsel           (cmd_bsel),
    .cmd_mul            (cmd_mul),
    .cmd_pshift         (cmd_pshift),
    .cmd_sub            (cmd_sub),
    .cmd_addend         (cmd_addend),
    .cmd_accwe          (cmd_accwe),
    .cmd_nshift         (cmd_nshift),
    .cmd_zadd           (cmd_zadd),
    .cmd_floor          (cmd_floor),
    .cmd_sat            (cmd_sat),
    .cmd_write          (cmd_write),
    .cmd_wralt          (cmd_wralt),
    .cmd_emit           (cmd_emit),
    .cmd_erow           (cmd_erow),
    .cmd_tag            (cmd_tag),
    .cmd_latch          (cmd_latch),
    .bus_source         (bus_source),
    .bus_index          (bus_index),
    .bus_const          (bus_const),
    .col_op             (col_op),
    .col_index          (col_index),
    .col_first          (col_first),
    .col_last           (col_last),
    .col_result         (col_result),
    .col_target         (col_target),
    .flag_stats_valid   (flag_stats_valid),
    .flag_targets_valid (flag_targets_valid),
    .flag_clamped       (flag_clamped),
    .flag_resync        (flag_resync),
    .flag_last          (flag_last),
    .sig_write          (sig_write),
    .sig_lane           (sig_lane),
    .sig_address        (sig_address),
    .sig_word           (sig_word)
  );

  // Factor unit and reciprocal square root
  logic               diagonal_valid;
  logic [25:0]        diagonal_value;
  logic               pivot_valid;
  logic [25:0]        pivot_value;
  logic               norm_valid;
  logic [39:0]        norm_value;

  htd_factor u_factor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .stall          (stall_west),
    .scan_mode      (scan_mode),
    .clear          (factor_clear),
    .diagonal_valid (diagonal_valid),
    .diagonal_value (diagonal_value),
    .pivot_valid    (pivot_valid),
    .pivot_value    (pivot_value),
    .norm_valid     (norm_valid),
    .norm_value     (norm_value),
    .root_start     (root_start),
    .root_value     (root_value),
    .root_busy      (root_busy),
    .exponent       (factor_exponent),
    .clamped        (factor_clamped)
  );

  // Clock the root unit only while it starts, runs or reports done
  logic root_clk;

  htd_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (!stall_west && (root_start || root_busy || root_done)),
    .scan_mode (scan_mode),
    .gclk      (root_clk)
  );

  htd_rsqrt u_rsqrt (
    .clk    (root_clk),
    .rst_n  (core_rst_n),
    .stall  (stall_west),
    .start  (root_start),
    .value  (root_value),
    .busy   (root_busy),
    .done   (root_done),
    .result (root_result),
    .shift  (root_shift)
  );

  // Collector
  logic [17:0]                bus_value;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0][2:0]      lane_tag;
  logic [LANES-1:0][4:0]      lane_index;
  logic [LANES-1:0][4:0]      lane_row;
  logic [LANES-1:0][25:0]     lane_value;
  logic                       wb_valid;
  logic [2:0]                 wb_target;
  logic [4:0]                 wb_column;
  logic [17:0]                wb_data;
  logic                       res_valid;
  logic [23:0]                res_rx;
  logic [191:0]               res_score;
  logic                       res_stats_valid;
  logic                       res_targets_valid;
  logic                       res_clamped;
  logic                       res_resync;
  logic                       res_last;

  htd_collect #(
    .LANES (LANES)
  ) u_collect (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .stall              (stall_west),
    .scan_mode          (scan_mode),
    .bus_source         (bus_source),
    .bus_index          (bus_index),
    .bus_const          (bus_const),
    .pix_bands          (pix_bands),
    .root               (root_result),
    .bus_value          (bus_value),
    .col_op             (col_op),
    .col_index          (col_index),
    .col_first          (col_first),
    .col_last           (col_last),
    .col_result         (col_result),
    .col_target         (col_target),
    .flag_stats_valid   (flag_stats_valid),
    .flag_targets_valid (flag_targets_valid),
    .flag_clamped       (flag_clamped),
    .flag_resync        (flag_resync),
    .flag_last          (flag_last),
    .scale_shift        (root_shift),
    .lane_valid         (lane_valid),
    .lane_tag           (lane_tag),
    .lane_index         (lane_index),
    .lane_row           (lane_row),
    .lane_value         (lane_value),
    .wb_valid           (wb_valid),
    .wb_target          (wb_target),
    .wb_column          (wb_column),
    .wb_data            (wb_data),
    .diagonal_valid     (diagonal_valid),
    .diagonal_value     (diagonal_value),
    .pivot_valid        (pivot_valid),
    .pivot_value        (pivot_value),
    .norm_valid         (norm_valid),
    .norm_value         (norm_value),
    .res_valid          (res_valid),
    .res_rx             (res_rx),
    .res_score          (res_score),
    .res_stats_valid    (res_stats_valid),
    .res_targets_valid  (res_targets_valid),
    .res_clamped        (res_clamped),
    .res_resync         (res_resync),
    .res_last           (res_last)
  );

  // Score unit
  logic score_valid;

  htd_score #(
    .LANES (LANES)
  ) u_score (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .res_valid         (res_valid),
    .res_rx            (res_rx),
    .res_score         (res_score),
    .res_stats_valid   (res_stats_valid),
    .res_targets_valid (res_targets_valid),
    .res_clamped       (res_clamped),
    .res_resync        (res_resync),
    .res_last          (res_last),
    .thresholds        (thresholds),
    .scr_valid         (score_valid),
    .scr_ready         (scr_ready),
    .scr_data          (scr_data),
    .stall_lane        (stall_lane),
    .stall_west        (stall_west),
    .stall_east        (stall_east)
  );

  // Close both data ports while the core halts
  // The units behind them may still move until the core clear two edges
  // later, which drops whatever they took.
  assign smp_ready = sample_ready && !halt;
  assign scr_valid = score_valid && !halt;

  // Lanes and banks
  logic [BANKS-1:0]       bank_read_enable;
  logic [BANKS-1:0][8:0]  bank_read_address;
  logic [BANKS-1:0]       bank_write_enable;
  logic [BANKS-1:0][8:0]  bank_write_address;
  logic [BANKS-1:0][31:0] bank_write_data;
  logic [BANKS-1:0][31:0] bank_read_data;
  logic [BANKS-1:0]       bank_sig_write;
  logic [BANKS-1:0]       bank_stall;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    htd_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .stall              (stall_lane[lane]),
      .scan_mode          (scan_mode),
      .cmd_valid          (cmd_valid),
      .cmd_cond           (cmd_cond),
      .cmd_slot           (cmd_slot),
      .cmd_index          (cmd_index),
      .cmd_cidx           (cmd_cidx),
      .cmd_lane           (cmd_lane),
      .cmd_amode          (cmd_amode),
      .cmd_read           (cmd_read),
      .cmd_asel           (cmd_asel),
      .cmd_bsel           (cmd_bsel),
      .cmd_mul            (cmd_mul),
      .cmd_pshift         (cmd_pshift),
      .cmd_sub            (cmd_sub),
      .cmd_addend         (cmd_addend),
      .cmd_accwe          (cmd_accwe),
      .cmd_nshift         (cmd_nshift),
      .cmd_zadd           (cmd_zadd),
      .cmd_floor          (cmd_floor),
      .cmd_sat            (cmd_sat),
      .cmd_write          (cmd_write),
      .cmd_wralt          (cmd_wralt),
      .cmd_emit           (cmd_emit),
      .cmd_erow           (cmd_erow),
      .cmd_tag            (cmd_tag),
      .cmd_latch          (cmd_latch),
      .bus_value          (bus_value),
      .wb_valid           (wb_valid),
      .wb_target          (wb_target),
      .wb_column          (wb_column),
      .wb_data            (wb_data),
      .res_valid          (lane_valid[lane]),
      .res_tag            (lane_tag[lane]),
      .res_index          (lane_index[lane]),
      .res_row            (lane_row[lane]),
      .res_value          (lane_value[lane]),
      .bank_read_enable   (bank_read_enable[lane * BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_read_address  (bank_read_address[lane * BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_write_enable  (bank_write_enable[lane * BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_write_address (bank_write_address[lane * BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_write_data    (bank_write_data[lane * BANKS_PER_LANE +: BANKS_PER_LANE]),
      .bank_read_data     (bank_read_data[lane * BANKS_PER_LANE +: BANKS_PER_LANE])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_stall[bank] = stall_lane[bank / BANKS_PER_LANE];

    // Take a signature word for this bank
    if (BANKS_PER_LANE == 1) begin : g_one
      assign bank_sig_write[bank] = sig_write && sig_lane == 3'(bank);
    end else begin : g_two
      assign bank_sig_write[bank] = sig_write && sig_lane == 3'(bank / BANKS_PER_LANE) && sig_address[9] == 1'(bank % BANKS_PER_LANE);
    end

    htd_bank u_bank (
      .clk           (clk),
      .enable_reset  (halt),
      .core_rst_n    (core_rst_n),
      .stall         (bank_stall[bank]),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank]),
      .sig_write     (bank_sig_write[bank]),
      .sig_address   (sig_address[8:0]),
      .sig_data      (sig_word),
      .read_data     (bank_read_data[bank])
    );
  end

endmodule
