// Collector and operand bus source

module htd_collect #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         scan_mode,

  // Operand bus selection and pixel
  input  logic [3:0]   bus_source,
  input  logic [4:0]   bus_index,
  input  logic [17:0]  bus_const,
  input  logic [383:0] pix_bands,
  input  logic [16:0]  root,
  output logic [17:0]  bus_value,

  // Collector command
  input  logic [1:0]   col_op,
  input  logic [4:0]   col_index,
  input  logic         col_first,
  input  logic         col_last,
  input  logic         col_result,
  input  logic [2:0]   col_target,
  input  logic         flag_stats_valid,
  input  logic         flag_targets_valid,
  input  logic         flag_clamped,
  input  logic         flag_resync,
  input  logic         flag_last,
  input  logic signed [4:0] scale_shift,

  // Result bus
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][2:0]  lane_tag,
  input  logic [LANES-1:0][4:0]  lane_index,
  input  logic [LANES-1:0][4:0]  lane_row,
  input  logic [LANES-1:0][25:0] lane_value,

  // Write bus to the lanes
  output logic         wb_valid,
  output logic [2:0]   wb_target,
  output logic [4:0]   wb_column,
  output logic [17:0]  wb_data,

  // Factor unit
  output logic         diagonal_valid,
  output logic [25:0]  diagonal_value,
  output logic         pivot_valid,
  output logic [25:0]  pivot_value,
  output logic         norm_valid,
  output logic [39:0]  norm_value,

  // Score unit
  output logic         res_valid,
  output logic [23:0]  res_rx,
  output logic [191:0] res_score,
  output logic         res_stats_valid,
  output logic         res_targets_valid,
  output logic         res_clamped,
  output logic         res_resync,
  output logic         res_last
);

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [2:0] T_BUFROW = 3'd1;
  localparam logic [2:0] T_SUM = 3'd2;
  localparam logic [2:0] T_BUFIDX = 3'd3;
  localparam logic [2:0] T_DIAG = 3'd4;
  localparam logic [2:0] T_PIVOT = 3'd5;
  localparam logic [2:0] T_SCORE = 3'd6;
  localparam logic [3:0] B_PIXX = 4'd1;
  localparam logic [3:0] B_PIXV = 4'd2;
  localparam logic [3:0] B_BUF = 4'd3;
  localparam logic [3:0] B_BUFV = 4'd4;
  localparam logic [3:0] B_NEGL = 4'd5;
  localparam logic [3:0] B_NEGH = 4'd6;
  localparam logic [3:0] B_NEGBUF = 4'd7;
  localparam logic [3:0] B_CONST = 4'd8;
  localparam logic [3:0] B_FACT = 4'd9;
  localparam logic [1:0] CO_RX = 2'd1;
  localparam logic [1:0] CO_SQ = 2'd2;
  localparam logic [1:0] CO_SCALE = 2'd3;
  localparam int RESULT_DELAY = 8;

  function automatic int owner_of(int row);
    int slot;
    int offset;
    slot = row / LANES;
    offset = row - (slot / 2) * 2 * LANES;
    return slot % 2 != 0 ? 2 * LANES - 1 - offset : offset;
  endfunction

  // Clock of the collector's pipeline, stopped in a stalled cycle
  logic pipe_clk;

  htd_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (!stall),
    .scan_mode (scan_mode),
    .gclk      (pipe_clk)
  );

  // Vector buffer and band means
  // A mean is kept as its band sum over four and the rounding carry of the dropped bits, and
  // rounded where the operand bus reads it.
  logic [18:0] buffer [32];
  logic [17:0] mean [32];

  // Merge the single-writer results
  logic        single_valid;
  logic [4:0]  single_index;
  logic [18:0] single_value;
  logic        diagonal_any;
  logic [25:0] diagonal_merge;
  logic        pivot_any;
  logic [25:0] pivot_merge;

  always_comb begin
    single_valid = 1'b0;
    single_index = '0;
    single_value = '0;
    diagonal_any = 1'b0;
    diagonal_merge = '0;
    pivot_any = 1'b0;
    pivot_merge = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && lane_tag[lane] == T_BUFIDX) begin
        single_valid = 1'b1;
        single_index = single_index | lane_index[lane];
        single_value = single_value | lane_value[lane][18:0];
      end
      if (lane_valid[lane] && lane_tag[lane] == T_DIAG) begin
        diagonal_any = 1'b1;
        diagonal_merge = diagonal_merge | lane_value[lane];
      end
      if (lane_valid[lane] && lane_tag[lane] == T_PIVOT) begin
        pivot_any = 1'b1;
        pivot_merge = pivot_merge | lane_value[lane];
      end
    end
  end

  assign diagonal_valid = diagonal_any && !stall;
  assign diagonal_value = diagonal_merge;
  assign pivot_valid = pivot_any && !stall;
  assign pivot_value = pivot_merge;

  // Write each buffer entry from its own lane or from the single writer
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    localparam int OWNER = owner_of(entry);
    logic        row_write;
    logic        index_write;
    logic        sum_write;
    logic [18:0] row_value;
    logic        entry_clk;
    logic        mean_clk;
    logic [18:0] entry_value;
    logic [17:0] mean_value;

    assign row_write = lane_valid[OWNER] && (lane_tag[OWNER] == T_BUFROW || lane_tag[OWNER] == T_SUM) && lane_row[OWNER] == 5'(entry);
    assign index_write = single_valid && single_index == 5'(entry);
    assign sum_write = row_write && lane_tag[OWNER] == T_SUM;
    assign row_value = lane_value[OWNER][18:0];

    htd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (!stall && (row_write || index_write)),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    htd_clock_gate u_mean_gate (
      .clk       (clk),
      .enable    (!stall && sum_write),
      .scan_mode (scan_mode),
      .gclk      (mean_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= row_write ? row_value : single_value;
    end

    // Round half to even when the two dropped bits are dropped
    always_ff @(posedge mean_clk) begin
      mean_value <= {row_value[1] && (row_value[0] || row_value[2]), row_value[18:2]};
    end

    assign buffer[entry] = entry_value;
    assign mean[entry] = mean_value;
  end

  // Operand bus
  logic [3:0]  source_q;
  logic [4:0]  index_q;
  logic [17:0] const_q;
  logic [18:0] bus_entry;
  logic [16:0] bus_mean;
  logic [11:0] pixel_band;
  logic [11:0] centered_band;
  logic [17:0] centered;
  logic [17:0] bus_next;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_q <= '0;
    end else begin
      source_q <= bus_source;
    end
  end

  always_ff @(posedge pipe_clk) begin
    index_q <= bus_index;
    const_q <= bus_const;
  end

  assign bus_entry = buffer[index_q];
  assign bus_mean = mean[index_q][16:0] + 17'(mean[index_q][17]);
  assign pixel_band = pix_bands[12 * index_q +: 12];
  assign centered_band = source_q == B_PIXV ? pixel_band : bus_entry[11:0];
  assign centered = {1'b0, centered_band, 5'b0} - {1'b0, bus_mean};

  always_comb begin
    case (source_q)
      B_PIXX:   bus_next = {6'b0, pixel_band};
      B_PIXV:   bus_next = centered;
      B_BUF:    bus_next = bus_entry[17:0];
      B_BUFV:   bus_next = centered;
      B_NEGL:   bus_next = -{1'b0, bus_entry[16:0]};
      B_NEGH:   bus_next = -{16'b0, bus_entry[18:17]};
      B_NEGBUF: bus_next = -bus_entry[17:0];
      B_CONST:  bus_next = const_q;
      B_FACT:   bus_next = {1'b0, root};
      default:  bus_next = '0;
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    bus_value <= bus_next;
  end

  // Squarer and scaler
  logic [1:0]         op_q;
  logic               first_q;
  logic               last_q;
  logic [4:0]         entry_q;
  logic [2:0]         target_q;
  logic signed [17:0] square_operand;
  logic signed [17:0] square_factor;
  logic [1:0]         square_op;
  logic               square_first;
  logic               square_last;
  logic [4:0]         square_entry;
  logic [2:0]         square_target;
  logic signed [26:0] product_high_next;
  logic signed [26:0] product_low_next;
  logic signed [26:0] product_high;
  logic signed [26:0] product_low;
  logic [1:0]         product_op;
  logic               product_first;
  logic               product_last;
  logic [4:0]         product_entry;
  logic [2:0]         product_target;
  logic signed [39:0] product;
  logic signed [39:0] accumulator;
  logic signed [39:0] scaled;
  logic               accumulate_last;
  logic               accumulate_norm;
  logic               scale_valid;
  logic [4:0]         scale_entry;
  logic [2:0]         scale_target;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q <= '0;
      square_op <= '0;
      product_op <= '0;
      accumulate_last <= 1'b0;
      accumulate_norm <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      op_q <= col_op;
      square_op <= op_q;
      product_op <= square_op;
      accumulate_last <= product_op == CO_RX && product_last;
      accumulate_norm <= product_op == CO_SQ && product_last;
      scale_valid <= product_op == CO_SCALE;
    end
  end

  always_ff @(posedge pipe_clk) begin
    first_q <= col_first;
    last_q <= col_last;
    entry_q <= col_index;
    target_q <= col_target;
  end

  // Stage clocks of the squarer and scaler, open only for a column operation
  // The operand bus changes in most cycles, so the squarer's inputs are held
  // between operations.
  logic square_clk;
  logic product_clk;
  logic accumulate_clk;
  logic scale_clk;
  logic narrow_clk;
  logic rx_clk;
  logic write_clk;
  logic narrow_rx;
  logic narrow_scale;

  htd_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (!stall && op_q != '0),
    .scan_mode (scan_mode),
    .gclk      (square_clk)
  );

  htd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (!stall && square_op != '0),
    .scan_mode (scan_mode),
    .gclk      (product_clk)
  );

  htd_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (!stall && (product_op == CO_RX || product_op == CO_SQ)),
    .scan_mode (scan_mode),
    .gclk      (accumulate_clk)
  );

  htd_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (!stall && product_op == CO_SCALE),
    .scan_mode (scan_mode),
    .gclk      (scale_clk)
  );

  htd_clock_gate u_narrow_gate (
    .clk       (clk),
    .enable    (!stall && (accumulate_last || scale_valid)),
    .scan_mode (scan_mode),
    .gclk      (narrow_clk)
  );

  htd_clock_gate u_rx_gate (
    .clk       (clk),
    .enable    (!stall && narrow_rx),
    .scan_mode (scan_mode),
    .gclk      (rx_clk)
  );

  htd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (!stall && narrow_scale),
    .scan_mode (scan_mode),
    .gclk      (write_clk)
  );

  // Take the operand from the bus
  always_ff @(posedge square_clk) begin
    square_operand <= $signed(bus_next);
    square_first <= first_q;
    square_last <= last_q;
    square_entry <= entry_q;
    square_target <= target_q;
  end

  assign square_factor = square_op == CO_SCALE ? $signed({1'b0, root}) : square_operand;
  assign product_high_next = square_operand * $signed(square_factor[17:9]);
  assign product_low_next = square_operand * $signed({1'b0, square_factor[8:0]});

  always_ff @(posedge product_clk) begin
    product_high <= product_high_next;
    product_low <= product_low_next;
    product_first <= square_first;
    product_last <= square_last;
    product_entry <= square_entry;
    product_target <= square_target;
  end

  assign product = (40'(product_high) <<< 9) + 40'(product_low);

  always_ff @(posedge accumulate_clk) begin
    accumulator <= (product_first ? 40'sd0 : accumulator) + product;
  end

  always_ff @(posedge scale_clk) begin
    scaled <= product;
    scale_entry <= product_entry;
    scale_target <= product_target;
  end

  assign norm_valid = accumulate_norm && !stall;
  assign norm_value = accumulator;

  // Narrow the distance and the scaled targets
  logic signed [39:0] narrow_in;
  logic [4:0]         narrow_shift;
  logic signed [39:0] narrow_shifted;
  logic [39:0]        narrow_mask;
  logic               narrow_up;
  logic signed [39:0] narrow_value;
  logic               narrow_round;
  logic [4:0]         narrow_entry;
  logic [2:0]         narrow_target;
  logic signed [39:0] rounded;
  logic [23:0]        rx_value;
  logic [17:0]        scale_value;

  assign narrow_in = accumulate_last ? accumulator : scaled;
  assign narrow_shift = accumulate_last ? 5'd16 : 5'(6'sd12 + 6'(scale_shift));
  assign narrow_shifted = narrow_in >>> narrow_shift;
  assign narrow_mask = ((40'd1 << narrow_shift) - 40'd1) >> 1;
  assign narrow_up = narrow_shift != 5'd0 && narrow_in[6'(narrow_shift) - 6'd1] && (|(narrow_in & narrow_mask) || narrow_shifted[0]);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_rx <= 1'b0;
      narrow_scale <= 1'b0;
    end else begin
      narrow_rx <= accumulate_last;
      narrow_scale <= scale_valid;
    end
  end

  always_ff @(posedge narrow_clk) begin
    narrow_value <= narrow_shifted;
    narrow_round <= narrow_up;
    narrow_entry <= scale_entry;
    narrow_target <= scale_target;
  end

  assign rounded = narrow_value + 40'(narrow_round);

  always_comb begin
    rx_value = rounded[23:0];
    if (rounded[39:24] != '0) begin
      rx_value = rounded[39] ? 24'd0 : 24'hFFFFFF;
    end
    scale_value = rounded[17:0];
    if (rounded[39:17] != {23{rounded[39]}} || rounded == {{23{1'b1}}, 17'b0}) begin
      scale_value = rounded[39] ? -18'sd131071 : 18'sd131071;
    end
  end

  always_ff @(posedge rx_clk) begin
    res_rx <= rx_value;
  end

  // Write bus for the scaled targets
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= narrow_scale;
    end
  end

  always_ff @(posedge write_clk) begin
    wb_target <= narrow_target;
    wb_column <= narrow_entry;
    wb_data <= scale_value;
  end

  // Scores, each taken from its own lane and slot
  for (genvar target = 0; target < 8; target++) begin : g_score
    localparam int LANE = target % LANES;
    logic        score_write;
    logic        score_clk;
    logic [23:0] score_value;

    assign score_write = lane_valid[LANE] && lane_tag[LANE] == T_SCORE && 32'(lane_row[LANE] >> LANE_BITS) == target / LANES;

    htd_clock_gate u_score_gate (
      .clk       (clk),
      .enable    (!stall && score_write),
      .scan_mode (scan_mode),
      .gclk      (score_clk)
    );

    always_ff @(posedge score_clk) begin
      score_value <= lane_value[LANE][23:0];
    end

    assign res_score[24 * target +: 24] = score_value;
  end

  // Hand the beat to the score unit once the last score has landed
  logic [RESULT_DELAY-1:0] result_pipe;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pipe <= '0;
    end else begin
      result_pipe <= {result_pipe[RESULT_DELAY-2:0], col_result};
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (col_result) begin
      res_stats_valid <= flag_stats_valid;
      res_targets_valid <= flag_targets_valid;
      res_clamped <= flag_clamped;
      res_resync <= flag_resync;
      res_last <= flag_last;
    end
  end

  assign res_valid = result_pipe[RESULT_DELAY-1] && !stall;

endmodule
