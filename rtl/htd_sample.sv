// Sample stage

module htd_sample (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [47:0]  smp_data,
  input  logic         smp_eop,
  input  logic         smp_eob,
  output logic         pix_valid,
  output logic         pix_abort,
  output logic         pix_first,
  output logic         pix_last,
  output logic         pix_resync,
  output logic [383:0] pix_bands,
  input  logic         pix_take,
  output logic [23:0]  framing_count,
  output logic         discarding
);

  // Input register
  logic        in_valid;
  logic [47:0] in_data;
  logic        in_eop;
  logic        in_eob;

  // Block framing
  logic [2:0]  beat;
  logic [6:0]  pixel;
  logic        resync_pending;
  logic        abort_pending;

  // Fill half
  logic [3:0]   fill_count;
  logic         fill_first;
  logic         fill_last;
  logic         fill_resync;
  logic [383:0] fill_bands;

  logic eop_expected;
  logic eob_expected;
  logic framing_error;
  logic beat_stored;
  logic pixel_done;
  logic fill_full;
  logic read_free;
  logic load_abort;
  logic load_pixel;
  logic [3:0] fill_count_next;
  logic in_valid_next;
  logic ready_next;

  // Land port inputs
  assign in_valid_next = smp_valid && smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_eop <= 1'b0;
      in_eob <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      in_eop <= smp_eop;
      in_eob <= smp_eob;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_next) begin
      in_data <= smp_data;
    end
  end

  // Check flags against the counters
  assign eop_expected = beat == 3'd7;
  assign eob_expected = eop_expected && pixel == 7'd127;
  assign framing_error = in_valid && !discarding && (in_eop != eop_expected || in_eob != eob_expected);
  assign beat_stored = in_valid && !discarding && !framing_error;
  assign pixel_done = beat_stored && eop_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 3'd0;
      pixel <= 7'd0;
    end else if (framing_error) begin
      beat <= 3'd0;
      pixel <= 7'd0;
    end else if (beat_stored) begin
      beat <= beat + 3'd1;
      if (eop_expected) begin
        pixel <= pixel + 7'd1;
      end
    end
  end

  // Discard through the next end of block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else if (in_valid && discarding && in_eob) begin
      discarding <= 1'b0;
    end else if (framing_error && !in_eob) begin
      discarding <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_pending <= 1'b1;
    end else if (framing_error) begin
      resync_pending <= 1'b1;
    end else if (pixel_done) begin
      resync_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= 24'd0;
    end else if (framing_error && framing_count != 24'hFFFFFF) begin
      framing_count <= framing_count + 24'd1;
    end
  end

  // Queue an abort token behind the complete pixels
  // A block that has handed over no pixel yet needs no token, so the core
  // only sees a token after at least one pixel of the same block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if (framing_error && pixel != 7'd0) begin
      abort_pending <= 1'b1;
    end else if (load_abort) begin
      abort_pending <= 1'b0;
    end
  end

  // Fill half
  assign fill_full = fill_count[3];
  assign read_free = !pix_valid || pix_take;
  assign load_abort = read_free && abort_pending;
  assign load_pixel = read_free && !abort_pending && fill_full;

  always_comb begin
    fill_count_next = fill_count;
    if (load_pixel || framing_error) begin
      fill_count_next = 4'd0;
    end else if (beat_stored) begin
      fill_count_next = fill_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 4'd0;
      fill_first <= 1'b0;
      fill_last <= 1'b0;
      fill_resync <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      if (pixel_done) begin
        fill_first <= pixel == 7'd0;
        fill_last <= eob_expected;
        fill_resync <= resync_pending;
      end
    end
  end

  // Store each beat behind a clock gate of its own
  for (genvar b = 0; b < 8; b++) begin : g_fill
    logic        beat_clk;
    logic [47:0] beat_bands;

    htd_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_stored && beat == 3'(b)),
      .scan_mode (scan_mode),
      .gclk      (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_bands <= in_data;
    end

    assign fill_bands[48*b +: 48] = beat_bands;
  end

  // Offer a beat only if its slot is free when it lands
  // A beat taken now is written two edges later, so the slot count after
  // this edge plus the beat in the input register must leave one free.
  assign ready_next = fill_count_next < 4'd7 || (fill_count_next == 4'd7 && !in_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next;
    end
  end

  // Read half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_abort <= 1'b0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      pix_resync <= 1'b0;
    end else if (load_abort) begin
      pix_valid <= 1'b1;
      pix_abort <= 1'b1;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      pix_resync <= 1'b0;
    end else if (load_pixel) begin
      pix_valid <= 1'b1;
      pix_abort <= 1'b0;
      pix_first <= fill_first;
      pix_last <= fill_last;
      pix_resync <= fill_resync;
    end else if (pix_take) begin
      pix_valid <= 1'b0;
    end
  end

  // Copy a complete pixel behind its own clock gate
  logic pixel_clk;

  htd_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (load_pixel),
    .scan_mode (scan_mode),
    .gclk      (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pix_bands <= fill_bands;
  end

  // Check the fill and token invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_stored && fill_full));
      assert (!(framing_error && pixel != 7'd0 && abort_pending));
      assert (!(pix_take && !pix_valid));
    end
  end

endmodule
