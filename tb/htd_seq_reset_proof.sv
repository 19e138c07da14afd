// Command valid through a core reset

module htd_seq_reset_proof #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall_next,
  input  logic        pix_valid,
  input  logic        pix_abort,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic        pix_resync,
  input  logic [16:0] loading,
  input  logic        commit_pending,
  input  logic        sig_valid,
  input  logic [2:0]  sig_target,
  input  logic [4:0]  sig_band,
  input  logic [11:0] sig_data,
  input  logic [4:0]  factor_exponent,
  input  logic        factor_clamped,
  input  logic [4:0]  root_shift,
  input  logic        root_busy
);

  logic core_rst_n;
  logic halt;
  logic stall;
  logic cmd_valid;

  htd_reset_sync #(
    .EDGE_ASSERT (1'b1)
  ) u_rst_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .scan_mode   (1'b0),
    .rst_n_out   (core_rst_n),
    .rst_n_level (),
    .halt        (halt)
  );

  // Stall replica as in the score unit, cleared on a clock edge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  htd_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .stall              (stall),
    .scan_mode          (1'b0),
    .pix_valid          (pix_valid),
    .pix_abort          (pix_abort),
    .pix_first          (pix_first),
    .pix_last           (pix_last),
    .pix_resync         (pix_resync),
    .pix_take           (),
    .loading            (loading),
    .commit_pending     (commit_pending),
    .commit_done        (),
    .sig_valid          (sig_valid),
    .sig_target         (sig_target),
    .sig_band           (sig_band),
    .sig_data           (sig_data),
    .sig_ready          (),
    .stats_valid        (),
    .targets_valid      (),
    .clamped            (),
    .exponent           (),
    .block_cycles       (),
    .stall_cycles       (),
    .wait_cycles        (),
    .blocks_done        (),
    .factor_exponent    (factor_exponent),
    .factor_clamped     (factor_clamped),
    .root_shift         (root_shift),
    .root_busy          (root_busy),
    .factor_clear       (),
    .cmd_valid          (cmd_valid),
    .cmd_cond           (),
    .cmd_slot           (),
    .cmd_index          (),
    .cmd_cidx           (),
    .cmd_lane           (),
    .cmd_amode          (),
    .cmd_read           (),
    .cmd_asel           (),
    .cmd_bsel           (),
    .cmd_mul            (),
    .cmd_pshift         (),
    .cmd_sub            (),
    .cmd_addend         (),
    .cmd_accwe          (),
    .cmd_nshift         (),
    .cmd_zadd           (),
    .cmd_floor          (),
    .cmd_sat            (),
    .cmd_write          (),
    .cmd_wralt          (),
    .cmd_emit           (),
    .cmd_erow           (),
    .cmd_tag            (),
    .cmd_latch          (),
    .bus_source         (),
    .bus_index          (),
    .bus_const          (),
    .col_op             (),
    .col_index          (),
    .col_first          (),
    .col_last           (),
    .col_result         (),
    .col_target         (),
    .flag_stats_valid   (),
    .flag_targets_valid (),
    .flag_clamped       (),
    .flag_resync        (),
    .flag_last          (),
    .sig_write          (),
    .sig_lane           (),
    .sig_address        (),
    .sig_word           ()
  );

  // Command valid without its reset, loaded like the register it shadows
  logic unreset_valid;

  always_ff @(posedge u_seq.pipe_clk) begin
    unreset_valid <= u_seq.op.valid;
  end

  // Apply the reset sequence of the specification from an unknown start: rst_n stays low for at
  // least 8 clk edges once it falls, and the check starts once the first such reset has flushed
  // the synchronizer and the delay chain.
  logic [3:0] low_edges = '0;
  logic       primed = 1'b0;
  logic       reset_legal;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= '0;
    end else if (low_edges != 4'd15) begin
      low_edges <= low_edges + 4'd1;
    end
    if (low_edges >= 4'd8) begin
      primed <= 1'b1;
    end
  end

  assign reset_legal = !rst_n || (primed && (low_edges == '0 || low_edges >= 4'd8));

  // The two may differ only while the core is in reset and halted
  logic unreset_harmless;

  assign unreset_harmless = !primed || unreset_valid == cmd_valid || (!core_rst_n && halt);

endmodule
