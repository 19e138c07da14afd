// Sequencer

module htd_seq #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        scan_mode,

  // Sample stage
  input  logic        pix_valid,
  input  logic        pix_abort,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic        pix_resync,
  output logic        pix_take,

  // Configuration registers
  input  logic [16:0] loading,
  input  logic        commit_pending,
  output logic        commit_done,
  input  logic        sig_valid,
  input  logic [2:0]  sig_target,
  input  logic [4:0]  sig_band,
  input  logic [11:0] sig_data,
  output logic        sig_ready,
  output logic        stats_valid,
  output logic        targets_valid,
  output logic        clamped,
  output logic [4:0]  exponent,
  output logic [23:0] block_cycles,
  output logic [23:0] stall_cycles,
  output logic [23:0] wait_cycles,
  output logic [23:0] blocks_done,

  // Factor unit
  input  logic [4:0]  factor_exponent,
  input  logic        factor_clamped,
  input  logic signed [4:0] root_shift,
  input  logic        root_busy,
  output logic        factor_clear,

  // Lane command
  output logic        cmd_valid,
  output logic [2:0]  cmd_cond,
  output logic [2:0]  cmd_slot,
  output logic [4:0]  cmd_index,
  output logic [4:0]  cmd_cidx,
  output logic [2:0]  cmd_lane,
  output logic [2:0]  cmd_amode,
  output logic        cmd_read,
  output logic [1:0]  cmd_asel,
  output logic [1:0]  cmd_bsel,
  output logic        cmd_mul,
  output logic [1:0]  cmd_pshift,
  output logic        cmd_sub,
  output logic [2:0]  cmd_addend,
  output logic        cmd_accwe,
  output logic [4:0]  cmd_nshift,
  output logic        cmd_zadd,
  output logic        cmd_floor,
  output logic [1:0]  cmd_sat,
  output logic        cmd_write,
  output logic [1:0]  cmd_wralt,
  output logic [1:0]  cmd_emit,
  output logic [4:0]  cmd_erow,
  output logic [2:0]  cmd_tag,
  output logic [1:0]  cmd_latch,

  // Operand bus selection
  output logic [3:0]  bus_source,
  output logic [4:0]  bus_index,
  output logic [17:0] bus_const,

  // Collector command
  output logic [1:0]  col_op,
  output logic [4:0]  col_index,
  output logic        col_first,
  output logic        col_last,
  output logic        col_result,
  output logic [2:0]  col_target,
  output logic        flag_stats_valid,
  output logic        flag_targets_valid,
  output logic        flag_clamped,
  output logic        flag_resync,
  output logic        flag_last,

  // Signature word to the lanes
  output logic        sig_write,
  output logic [2:0]  sig_lane,
  output logic [9:0]  sig_address,
  output logic [11:0] sig_word
);

  localparam int SLOTS = 32 / LANES;
  localparam int PER_LANE = 8 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BANKS_PER_LANE = 8 / LANES;
  localparam int STAGED = 224 * BANKS_PER_LANE;

  // Schedule constants, as in the lane schedule model
  localparam int RESULT_LAND = 8;
  localparam int BUS_READ = 1;
  localparam int PIVOT_TO_ROOT = 33;
  localparam int NORM_TO_SCALE = 27;
  localparam int FINAL_GAP = 8;
  localparam int EXPONENT_GAP = 8;
  localparam int PREFETCH_MIN = 7;
  localparam int PRODUCT_GAP = 7;

  function automatic int whiten_length();
    int total;
    total = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      total += slot * LANES + LANES;
    end
    return total;
  endfunction

  function automatic int squares_offset();
    int ended;
    int offset;
    int top;
    ended = 0;
    offset = whiten_length();
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      top = slot * LANES + LANES - 1;
      ended += top + 1;
      if (ended - 1 + RESULT_LAND - BUS_READ - (31 - top) > offset) begin
        offset = ended - 1 + RESULT_LAND - BUS_READ - (31 - top);
      end
    end
    return offset;
  endfunction

  localparam int WHITEN_LENGTH = whiten_length();
  localparam int SQUARES = squares_offset();
  localparam int SCALES = SQUARES + 31 + NORM_TO_SCALE;
  localparam int SEGMENT = SCALES + 32;

  // Command encodings
  localparam logic [2:0] C_ALL = 3'd0;
  localparam logic [2:0] C_GE = 3'd1;
  localparam logic [2:0] C_GT = 3'd2;
  localparam logic [2:0] C_EQ = 3'd3;
  localparam logic [2:0] C_LANE = 3'd4;
  localparam logic [2:0] A_ROW = 3'd1;
  localparam logic [2:0] A_INV = 3'd2;
  localparam logic [2:0] A_DIAG = 3'd3;
  localparam logic [2:0] A_SUM = 3'd4;
  localparam logic [2:0] A_SIGL = 3'd5;
  localparam logic [2:0] A_SIGS = 3'd6;
  localparam logic [2:0] A_WN = 3'd7;
  localparam logic [1:0] W_LIVE = 2'd1;
  localparam logic [1:0] W_INVERSE = 2'd2;
  localparam logic [1:0] S_LOC = 2'd1;
  localparam logic [1:0] S_HI = 2'd2;
  localparam logic [1:0] S_ONE = 2'd3;
  localparam logic [1:0] P_14 = 2'd1;
  localparam logic [1:0] P_17 = 2'd2;
  localparam logic [1:0] P_34 = 2'd3;
  localparam logic [2:0] D_ZERO = 3'd0;
  localparam logic [2:0] D_ACC = 3'd1;
  localparam logic [2:0] D_BANK = 3'd2;
  localparam logic [2:0] D_BANK7 = 3'd3;
  localparam logic [2:0] D_ACCZ = 3'd4;
  localparam logic [1:0] SAT_18 = 2'd1;
  localparam logic [1:0] SAT_S24 = 2'd2;
  localparam logic [1:0] SAT_U26 = 2'd3;
  localparam logic [1:0] E_ALL = 2'd1;
  localparam logic [1:0] E_ROWEQ = 2'd2;
  localparam logic [2:0] T_BUFROW = 3'd1;
  localparam logic [2:0] T_SUM = 3'd2;
  localparam logic [2:0] T_BUFIDX = 3'd3;
  localparam logic [2:0] T_DIAG = 3'd4;
  localparam logic [2:0] T_PIVOT = 3'd5;
  localparam logic [2:0] T_SCORE = 3'd6;
  localparam logic [1:0] L_ROWMATCH = 2'd1;
  localparam logic [1:0] L_SHIFT = 2'd2;
  localparam logic [1:0] L_BANK = 2'd3;
  localparam logic [3:0] B_PIXX = 4'd1;
  localparam logic [3:0] B_PIXV = 4'd2;
  localparam logic [3:0] B_BUF = 4'd3;
  localparam logic [3:0] B_BUFV = 4'd4;
  localparam logic [3:0] B_NEGL = 4'd5;
  localparam logic [3:0] B_NEGH = 4'd6;
  localparam logic [3:0] B_NEGBUF = 4'd7;
  localparam logic [3:0] B_CONST = 4'd8;
  localparam logic [3:0] B_FACT = 4'd9;
  localparam logic [1:0] CO_NONE = 2'd0;
  localparam logic [1:0] CO_RX = 2'd1;
  localparam logic [1:0] CO_SQ = 2'd2;
  localparam logic [1:0] CO_SCALE = 2'd3;

  // Phases
  typedef enum logic [4:0] {
    WAIT,
    ROWS,
    FILTER,
    START,
    COPY,
    SUMS,
    DIAGONAL,
    GAP,
    NORMALIZE,
    LOAD,
    SWEEP,
    CHAIN,
    NARROW,
    SCALE_COLUMN,
    INVERSE_DIAGONAL,
    ROW_SHIFT,
    COLUMN_FETCH,
    COLUMN_SWEEP,
    COLUMN_PRODUCT,
    COLUMN_SCALE,
    FETCH_TARGET,
    TARGETS,
    FINISH
  } phase_t;

  function automatic logic [SLOT_BITS-1:0] first_slot(logic [4:0] column);
    return SLOT_BITS'(column >> LANE_BITS);
  endfunction

  function automatic logic [4:0] top_band(logic [SLOT_BITS-1:0] slot);
    return 5'((32'(slot) << LANE_BITS) + LANES - 1);
  endfunction

  function automatic logic [2:0] owner_lane(logic [4:0] row);
    logic [SLOT_BITS-1:0] slot;
    logic [5:0]           offset;
    slot = SLOT_BITS'(row >> LANE_BITS);
    offset = 6'(row) - 6'((32'(slot) >> 1) * 2 * LANES);
    return slot[0] ? 3'(2 * LANES - 1 - offset) : 3'(offset);
  endfunction

  function automatic logic [2:0] owner_slot(logic [4:0] row);
    return 3'(row >> LANE_BITS);
  endfunction

  phase_t               phase;
  logic [SLOT_BITS-1:0] slot;
  logic [4:0]           band;
  logic [4:0]           column;
  logic [2:0]           step;
  logic [7:0]           count;
  logic [2:0]           target;
  logic                 pixel_first;
  logic                 pixel_last;
  logic                 pixel_resync;
  logic                 copy_enable;
  logic                 take_q;
  logic                 commit_done_q;
  logic                 targets_copied;
  logic [16:0]          loading_copy;
  logic [31:0][4:0]     root_table;

  phase_t               phase_next;
  logic [SLOT_BITS-1:0] slot_next;
  logic [4:0]           band_next;
  logic [4:0]           column_next;
  logic [2:0]           step_next;
  logic [7:0]           count_next;
  logic [2:0]           target_next;
  logic                 unit_start;
  logic                 abort_take;
  logic                 factor_end;
  logic                 start_copy;
  logic                 end_copy;

  // Next command
  typedef struct packed {
    logic        valid;
    logic [2:0]  cond;
    logic [2:0]  slot;
    logic [4:0]  index;
    logic [4:0]  cidx;
    logic [2:0]  lane;
    logic [2:0]  amode;
    logic        read;
    logic [1:0]  asel;
    logic [1:0]  bsel;
    logic        mul;
    logic [1:0]  pshift;
    logic        sub;
    logic [2:0]  addend;
    logic        accwe;
    logic [4:0]  nshift;
    logic        zadd;
    logic        floor;
    logic [1:0]  sat;
    logic        write;
    logic [1:0]  wralt;
    logic [1:0]  emit;
    logic [4:0]  erow;
    logic [2:0]  tag;
    logic [1:0]  latch;
    logic [3:0]  bus;
    logic [4:0]  bus_index;
    logic [17:0] constant;
    logic [1:0]  col;
    logic [4:0]  col_index;
    logic        col_first;
    logic        col_last;
    logic        col_result;
    logic [2:0]  col_target;
    logic        take;
  } command_t;

  command_t op;

  // Read a word in one lane and hand it to the collector
  function automatic command_t fetch(command_t base, logic [2:0] source_lane, logic [2:0] source_slot,
                                     logic [4:0] index, logic [2:0] amode, logic [2:0] tag);
    command_t command;
    command = base;
    command.valid = 1'b1;
    command.cond = C_LANE;
    command.lane = source_lane;
    command.slot = source_slot;
    command.index = index;
    command.amode = amode;
    command.read = 1'b1;
    command.addend = D_BANK;
    command.sat = SAT_18;
    command.emit = E_ALL;
    command.tag = tag;
    return command;
  endfunction

  logic [SLOT_BITS:0]   window;
  logic [SLOT_BITS:0]   product_rows;
  logic [7:0]           chain_length;
  logic [7:0]           chain_rows;
  logic [7:0]           narrow_length;
  logic [7:0]           fetch_length;
  logic [7:0]           product_length;
  logic                 next_pixel;
  logic [4:0]           scale_row;

  assign next_pixel = pix_valid && !take_q;
  assign window = (SLOT_BITS + 1)'(SLOTS) - (SLOT_BITS + 1)'(first_slot(column));
  assign product_rows = (SLOT_BITS + 1)'(SLOTS) - (SLOT_BITS + 1)'(first_slot(column + 5'd1));
  assign chain_rows = column < 5'd31 ? 8'(column) : 8'd0;
  assign chain_length = 8'd1 + chain_rows > 8'(PIVOT_TO_ROOT) ? 8'd1 + chain_rows : 8'(PIVOT_TO_ROOT);
  assign narrow_length = 8'(window) + 8'd2 > 8'(PRODUCT_GAP) ? 8'(window) + 8'd2 : 8'(PRODUCT_GAP);
  assign fetch_length = SLOTS > PREFETCH_MIN ? 8'(SLOTS) : 8'(PREFETCH_MIN);
  assign product_length = 8'(product_rows) > 8'(PRODUCT_GAP) ? 8'(product_rows) : 8'(PRODUCT_GAP);
  assign scale_row = 5'(31 - (32'(count) - SCALES));

  always_comb begin
    phase_next = phase;
    slot_next = slot;
    band_next = band;
    column_next = column;
    step_next = step;
    count_next = count;
    target_next = target;
    unit_start = 1'b0;
    abort_take = 1'b0;
    factor_end = 1'b0;
    start_copy = 1'b0;
    end_copy = 1'b0;

    op = '0;
    op.slot = 3'(slot);
    op.index = band;
    op.cidx = band;
    op.bus_index = band;
    op.constant = 18'd1;

    case (phase)
      WAIT: begin
        if (next_pixel && pix_abort) begin
          abort_take = 1'b1;
          op.take = 1'b1;
        end else if (next_pixel) begin
          unit_start = 1'b1;
        end
      end

      // Row passes of a pixel: covariance, whitening, band sum
      ROWS: begin
        op.valid = 1'b1;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.cond = C_GE;
        case (step)
          3'd0: begin
            op.amode = A_ROW;
            op.asel = S_LOC;
            op.addend = pixel_first ? D_ZERO : D_BANK;
            op.write = 1'b1;
            op.latch = L_ROWMATCH;
            op.bus = B_PIXX;
            step_next = 3'd1;
          end
          3'd1: begin
            op.amode = A_INV;
            op.addend = D_ACCZ;
            op.accwe = 1'b1;
            op.sat = SAT_18;
            op.bus = B_PIXV;
            if (band == 5'd0) begin
              op.nshift = 5'd10 + 5'(exponent >> 1);
              op.zadd = 1'b1;
              op.emit = E_ALL;
              op.tag = T_BUFROW;
              step_next = 3'd2;
            end else begin
              band_next = band - 5'd1;
              step_next = 3'd0;
            end
          end
          default: begin
            op.cond = C_ALL;
            op.amode = A_SUM;
            op.asel = S_LOC;
            op.addend = pixel_first ? D_ZERO : D_BANK;
            op.write = 1'b1;
            op.bus = B_CONST;
            op.constant = 18'd1;
            step_next = 3'd0;
            if (slot == '0) begin
              phase_next = FILTER;
              band_next = 5'd31;
              target_next = '0;
            end else begin
              slot_next = slot - 1'b1;
              band_next = top_band(slot - 1'b1);
            end
          end
        endcase
      end

      // Matched-filter pass
      FILTER: begin
        op.valid = 1'b1;
        op.slot = target;
        op.amode = A_WN;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.addend = band == 5'd31 ? D_ZERO : D_ACC;
        op.accwe = 1'b1;
        op.sat = SAT_S24;
        op.bus = B_BUF;
        op.take = band == 5'd31 && target == '0;
        op.col = target == '0 ? CO_RX : CO_NONE;
        op.col_index = band;
        op.col_first = band == 5'd31;
        op.col_last = band == 5'd0;
        if (band == 5'd0) begin
          op.nshift = 5'd18;
          op.emit = E_ALL;
          op.tag = T_SCORE;
        end
        if (32'(target) == PER_LANE - 1) begin
          target_next = '0;
          band_next = band - 5'd1;
        end else begin
          target_next = target + 1'b1;
        end
        if (band == 5'd0 && 32'(target) == PER_LANE - 1) begin
          op.col_result = 1'b1;
          if (pixel_last) begin
            phase_next = START;
            count_next = '0;
          end else if (next_pixel && !pix_abort) begin
            unit_start = 1'b1;
          end else begin
            phase_next = WAIT;
          end
        end
      end

      // Factor update: the commit copy
      START: begin
        count_next = count + 8'd1;
        if (count == 8'd0) begin
          start_copy = 1'b1;
        end
        if (count == 8'd2) begin
          phase_next = COPY;
          target_next = '0;
          band_next = '0;
        end
      end

      COPY: begin
        op.valid = copy_enable;
        op.slot = target;
        op.amode = A_SIGS;
        op.read = 1'b1;
        op.addend = D_BANK;
        op.write = 1'b1;
        op.wralt = W_LIVE;
        band_next = band + 5'd1;
        if (band == 5'd31) begin
          target_next = target + 1'b1;
          if (32'(target) == PER_LANE - 1) begin
            end_copy = 1'b1;
            phase_next = SUMS;
            slot_next = '0;
          end
        end
      end

      // Band sums and the largest loaded diagonal
      SUMS: begin
        op.valid = 1'b1;
        op.amode = A_SUM;
        op.read = 1'b1;
        op.latch = L_BANK;
        op.addend = D_BANK;
        op.emit = E_ALL;
        op.tag = T_SUM;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          phase_next = DIAGONAL;
          slot_next = '0;
          step_next = '0;
        end
      end

      DIAGONAL: begin
        op.valid = 1'b1;
        op.amode = A_DIAG;
        op.mul = 1'b1;
        op.accwe = 1'b1;
        op.addend = D_ACC;
        op.sub = 1'b1;
        case (step)
          3'd0: begin
            op.read = 1'b1;
            op.asel = S_LOC;
            op.bsel = S_LOC;
            op.addend = D_BANK7;
          end
          3'd1, 3'd2: begin
            op.asel = S_HI;
            op.bsel = S_LOC;
            op.pshift = P_17;
          end
          3'd3: begin
            op.asel = S_HI;
            op.bsel = S_HI;
            op.pshift = P_34;
          end
          default: begin
            op.sub = 1'b0;
            op.asel = S_ONE;
            op.pshift = P_14;
            op.nshift = 5'd17;
            op.floor = 1'b1;
            op.sat = SAT_U26;
            op.emit = E_ALL;
            op.tag = T_DIAG;
            op.bus = B_CONST;
            op.constant = 18'(loading_copy);
          end
        endcase
        step_next = step + 3'd1;
        if (step == 3'd4) begin
          step_next = '0;
          slot_next = slot + 1'b1;
          if (32'(slot) == SLOTS - 1) begin
            phase_next = GAP;
            count_next = '0;
          end
        end
      end

      GAP: begin
        count_next = count + 8'd1;
        if (32'(count) == EXPONENT_GAP - 1) begin
          phase_next = NORMALIZE;
          column_next = '0;
          slot_next = '0;
          step_next = '0;
        end
      end

      // Every entry, normalized under the exponent
      NORMALIZE: begin
        op.valid = 1'b1;
        op.cond = C_GE;
        op.index = column;
        op.cidx = column;
        op.bus_index = column;
        op.amode = A_ROW;
        op.mul = 1'b1;
        op.accwe = 1'b1;
        op.addend = D_ACC;
        op.asel = step[1] ? S_HI : S_LOC;
        op.bus = step[0] ? B_NEGH : B_NEGL;
        step_next = step + 3'd1;
        case (step)
          3'd0: begin
            op.read = 1'b1;
            op.addend = D_BANK7;
          end
          3'd1, 3'd2: begin
            op.pshift = P_17;
          end
          3'd3: begin
            op.pshift = P_34;
            op.nshift = factor_exponent;
            op.sat = SAT_18;
            op.write = 1'b1;
            if (32'(slot) == SLOTS - 1) begin
              step_next = 3'd4;
            end else begin
              step_next = '0;
              slot_next = slot + 1'b1;
            end
          end
          default: begin
            op.cond = C_EQ;
            op.slot = 3'(first_slot(column));
            op.asel = S_ONE;
            op.pshift = P_14;
            op.nshift = factor_exponent;
            op.sat = SAT_18;
            op.write = 1'b1;
            op.bus = B_CONST;
            op.constant = 18'(loading_copy);
            step_next = '0;
            column_next = column + 5'd1;
            slot_next = first_slot(column + 5'd1);
            if (column == 5'd31) begin
              phase_next = LOAD;
              column_next = '0;
              slot_next = '0;
            end
          end
        endcase
      end

      // Cholesky, one column at a time
      LOAD: begin
        op.valid = 1'b1;
        op.cond = C_GE;
        op.index = column;
        op.cidx = column;
        op.amode = A_ROW;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.accwe = 1'b1;
        op.bus = B_CONST;
        op.constant = 18'd65536;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          slot_next = first_slot(column);
          band_next = '0;
          if (column == 5'd0) begin
            phase_next = CHAIN;
            count_next = '0;
          end else begin
            phase_next = SWEEP;
          end
        end
      end

      SWEEP: begin
        op.valid = 1'b1;
        op.cond = C_GE;
        op.cidx = column;
        op.amode = A_ROW;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.sub = 1'b1;
        op.addend = D_ACC;
        op.accwe = 1'b1;
        op.bus = B_BUF;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          slot_next = first_slot(column);
          band_next = band + 5'd1;
          if (band + 5'd1 == column) begin
            phase_next = CHAIN;
            count_next = '0;
          end
        end
      end

      // Pivot, and the next row of L while the root is formed
      CHAIN: begin
        count_next = count + 8'd1;
        op.index = column;
        op.cidx = column;
        if (count == 8'd0) begin
          op.valid = 1'b1;
          op.cond = C_EQ;
          op.slot = 3'(first_slot(column));
          op.addend = D_ACC;
          op.nshift = 5'd8;
          op.sat = SAT_U26;
          op.emit = E_ALL;
          op.tag = T_PIVOT;
        end else if (count <= chain_rows) begin
          op = fetch(op, owner_lane(column + 5'd1), owner_slot(column + 5'd1), 5'(count - 8'd1), A_ROW, T_BUFIDX);
        end
        if (count == chain_length - 8'd1) begin
          phase_next = NARROW;
          count_next = '0;
        end
      end

      // Narrow the column under the root's shift and store the root
      NARROW: begin
        count_next = count + 8'd1;
        op.index = column;
        op.cidx = column;
        op.amode = A_ROW;
        op.slot = 3'(first_slot(column));
        if (count < 8'(window)) begin
          op.valid = 1'b1;
          op.cond = C_GT;
          op.slot = 3'(first_slot(column)) + 3'(count);
          op.addend = D_ACC;
          op.nshift = 5'(7'sd17 + 7'(root_shift));
          op.sat = SAT_18;
          op.write = 1'b1;
        end else if (count == 8'(window)) begin
          op.valid = 1'b1;
          op.cond = C_EQ;
          op.asel = S_ONE;
          op.mul = 1'b1;
          op.sat = SAT_18;
          op.write = 1'b1;
          op.bus = B_FACT;
        end else if (count == 8'(window) + 8'd1) begin
          op.valid = 1'b1;
          op.cond = C_EQ;
          op.amode = A_SUM;
          op.asel = S_ONE;
          op.mul = 1'b1;
          op.write = 1'b1;
          op.bus = B_CONST;
          op.constant = 18'($signed(root_shift));
        end
        if (count == narrow_length - 8'd1) begin
          phase_next = SCALE_COLUMN;
          slot_next = first_slot(column);
        end
      end

      // Scale the column by the root's mantissa
      SCALE_COLUMN: begin
        op.valid = 1'b1;
        op.cond = C_GT;
        op.index = column;
        op.cidx = column;
        op.amode = A_ROW;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.nshift = 5'd15;
        op.sat = SAT_18;
        op.write = 1'b1;
        op.emit = E_ROWEQ;
        op.erow = column + 5'd1;
        op.tag = T_BUFIDX;
        op.bus = B_FACT;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          column_next = column + 5'd1;
          slot_next = first_slot(column + 5'd1);
          phase_next = LOAD;
          if (column == 5'd31) begin
            phase_next = INVERSE_DIAGONAL;
            slot_next = '0;
          end
        end
      end

      // Inverse factor: diagonals and row shifts
      INVERSE_DIAGONAL: begin
        op.valid = 1'b1;
        op.amode = A_DIAG;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.nshift = 5'd2;
        op.sat = SAT_18;
        op.write = 1'b1;
        op.wralt = W_INVERSE;
        op.bus = B_CONST;
        op.constant = 18'd1;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          phase_next = ROW_SHIFT;
          slot_next = '0;
        end
      end

      ROW_SHIFT: begin
        op.valid = 1'b1;
        op.amode = A_SUM;
        op.read = 1'b1;
        op.latch = L_SHIFT;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          phase_next = COLUMN_FETCH;
          column_next = 5'd30;
          count_next = '0;
        end
      end

      // Inverse factor, one column of L at a time from column 30 down
      COLUMN_FETCH: begin
        count_next = count + 8'd1;
        if (32'(count) < SLOTS) begin
          op.valid = 1'b1;
          op.cond = C_GE;
          op.slot = 3'(SLOTS - 1 - 32'(count));
          op.index = column;
          op.cidx = column;
          op.amode = A_ROW;
          op.read = 1'b1;
          op.addend = D_BANK;
          op.sat = SAT_18;
          op.emit = E_ALL;
          op.tag = T_BUFROW;
        end
        if (count == fetch_length - 8'd1) begin
          phase_next = COLUMN_SWEEP;
          band_next = 5'd31;
          slot_next = first_slot(5'd31);
        end
      end

      COLUMN_SWEEP: begin
        op.valid = 1'b1;
        op.cond = C_GE;
        op.amode = A_INV;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.addend = D_ACCZ;
        op.accwe = 1'b1;
        op.bus = B_BUF;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          band_next = band - 5'd1;
          slot_next = first_slot(band - 5'd1);
          if (band - 5'd1 == column) begin
            phase_next = COLUMN_PRODUCT;
            count_next = '0;
          end
        end
      end

      COLUMN_PRODUCT: begin
        count_next = count + 8'd1;
        op.index = column;
        op.cidx = column;
        if (count < 8'(product_rows)) begin
          op.valid = 1'b1;
          op.cond = C_GT;
          op.slot = 3'(first_slot(column + 5'd1)) + 3'(count);
          op.amode = A_INV;
          op.addend = D_ACC;
          op.nshift = 5'(7'sd16 + 7'($signed(root_table[column])));
          op.sat = SAT_18;
          op.write = 1'b1;
        end
        if (count == product_length - 8'd1) begin
          phase_next = COLUMN_SCALE;
          slot_next = first_slot(column + 5'd1);
        end
      end

      COLUMN_SCALE: begin
        op.valid = 1'b1;
        op.cond = C_GT;
        op.index = column;
        op.cidx = column;
        op.bus_index = column;
        op.amode = A_INV;
        op.read = 1'b1;
        op.mul = 1'b1;
        op.nshift = 5'd16;
        op.sat = SAT_18;
        op.write = 1'b1;
        op.bus = B_NEGBUF;
        slot_next = slot + 1'b1;
        if (32'(slot) == SLOTS - 1) begin
          count_next = '0;
          column_next = column - 5'd1;
          phase_next = COLUMN_FETCH;
          if (column == 5'd0) begin
            phase_next = FETCH_TARGET;
          end
        end
      end

      // Whiten, measure and scale the targets
      FETCH_TARGET: begin
        count_next = count + 8'd1;
        op = fetch(op, '0, '0, 5'(31 - 32'(count)), A_SIGL, T_BUFIDX);
        if (count == 8'd31) begin
          phase_next = TARGETS;
          count_next = '0;
          target_next = '0;
          slot_next = SLOT_BITS'(SLOTS - 1);
          band_next = 5'd31;
        end
      end

      TARGETS: begin
        count_next = count + 8'd1;
        if (32'(count) < WHITEN_LENGTH) begin
          op.valid = 1'b1;
          op.cond = C_GE;
          op.amode = A_INV;
          op.read = 1'b1;
          op.mul = 1'b1;
          op.addend = D_ACCZ;
          op.accwe = 1'b1;
          op.sat = SAT_18;
          op.bus = B_BUFV;
          if (band == 5'd0) begin
            op.nshift = 5'd10 + 5'(factor_exponent >> 1);
            op.zadd = 1'b1;
            op.emit = E_ALL;
            op.tag = T_BUFROW;
            slot_next = slot - 1'b1;
            band_next = top_band(slot - 1'b1);
          end else begin
            band_next = band - 5'd1;
          end
        end
        if (32'(count) >= SQUARES && 32'(count) < SQUARES + 32) begin
          op.bus = B_BUF;
          op.bus_index = 5'(31 - (32'(count) - SQUARES));
          op.col = CO_SQ;
          op.col_index = 5'(31 - (32'(count) - SQUARES));
          op.col_first = 32'(count) == SQUARES;
          op.col_last = 32'(count) == SQUARES + 31;
        end
        if (32'(count) >= SCALES) begin
          op.bus = B_BUF;
          op.bus_index = scale_row;
          op.col = CO_SCALE;
          op.col_index = scale_row;
          op.col_target = target;
          if (target != 3'd7) begin
            op = fetch(op, 3'(32'(target + 3'd1) % LANES), 3'(32'(target + 3'd1) / LANES), scale_row, A_SIGL, T_BUFIDX);
          end
        end
        if (32'(count) == SEGMENT - 1) begin
          count_next = '0;
          target_next = target + 3'd1;
          slot_next = SLOT_BITS'(SLOTS - 1);
          band_next = 5'd31;
          if (target == 3'd7) begin
            phase_next = FINISH;
          end
        end
      end

      FINISH: begin
        count_next = count + 8'd1;
        if (32'(count) == FINAL_GAP - 1) begin
          factor_end = 1'b1;
          if (next_pixel && !pix_abort) begin
            unit_start = 1'b1;
          end else begin
            phase_next = WAIT;
          end
        end
      end

      default: begin
        phase_next = WAIT;
      end
    endcase

    // Start a pixel
    if (unit_start) begin
      phase_next = ROWS;
      slot_next = SLOT_BITS'(SLOTS - 1);
      band_next = 5'd31;
      step_next = '0;
    end
  end

  // Clock of the sequencer state and commands, stopped in a stalled cycle
  logic pipe_clk;

  htd_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (!stall),
    .scan_mode (scan_mode),
    .gclk      (pipe_clk)
  );

  // Loading of this factor update
  logic copy_clk;

  htd_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (!stall && start_copy),
    .scan_mode (scan_mode),
    .gclk      (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    loading_copy <= loading;
  end

  // Root shifts of the columns, for the inverse factor
  logic root_clk;

  htd_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (!stall && phase == NARROW && count == 8'd0),
    .scan_mode (scan_mode),
    .gclk      (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_table[column] <= root_shift;
  end

  // Signature grants
  // A bank writes a granted word in its first cycle with port B free, at most 34 cycles later
  // (a scaled target takes port B for 32 cycles). Grants are spaced wider than that, so that a
  // bank never holds two words, and are refused from the start of the factor update to the end
  // of the commit copy. They run in stalled cycles too, so that the holder frees in time.
  localparam int GRANT_SPACING = 40;

  logic       grant;
  logic       copy_window;
  logic [5:0] grant_wait;

  assign copy_window = (phase == START && count != 8'd0) || phase == COPY;
  assign grant = sig_valid && grant_wait == '0 && !copy_window;
  assign sig_ready = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_wait <= '0;
      sig_write <= 1'b0;
    end else begin
      sig_write <= grant;
      if (grant) begin
        grant_wait <= 6'(GRANT_SPACING - 1);
      end else if (grant_wait != '0) begin
        grant_wait <= grant_wait - 6'd1;
      end
    end
  end

  logic grant_clk;

  htd_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant),
    .scan_mode (scan_mode),
    .gclk      (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    sig_lane <= 3'(32'(sig_target) % LANES);
    sig_address <= 10'(STAGED) + 10'({3'(32'(sig_target) / LANES), 5'b0}) + 10'(sig_band);
    sig_word <= sig_data;
  end

  // Sequencer state
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= WAIT;
      slot <= '0;
      band <= '0;
      column <= '0;
      step <= '0;
      count <= '0;
      target <= '0;
      pixel_first <= 1'b0;
      pixel_last <= 1'b0;
      pixel_resync <= 1'b0;
      copy_enable <= 1'b0;
      take_q <= 1'b0;
      stats_valid <= 1'b0;
      targets_valid <= 1'b0;
      clamped <= 1'b0;
      exponent <= '0;
      commit_done_q <= 1'b0;
      targets_copied <= 1'b0;
    end else begin
      phase <= phase_next;
      slot <= slot_next;
      band <= band_next;
      column <= column_next;
      step <= step_next;
      count <= count_next;
      target <= target_next;
      take_q <= op.take;
      commit_done_q <= end_copy && copy_enable;
      if (start_copy) begin
        copy_enable <= commit_pending;
      end
      if (end_copy && copy_enable) begin
        targets_copied <= 1'b1;
      end
      if (unit_start) begin
        pixel_first <= pix_first;
        pixel_last <= pix_last;
        pixel_resync <= pix_resync;
      end
      if (abort_take) begin
        stats_valid <= 1'b0;
      end
      if (factor_end) begin
        stats_valid <= 1'b1;
        targets_valid <= targets_copied;
        clamped <= factor_clamped;
        exponent <= factor_exponent;
      end

      // A framing error in a block's first pixel sends no abort token, so
      // the resynchronized pixel clears the statistics itself. It can start
      // in the cycle in which a factor update ends, so it comes last.
      if (unit_start && pix_resync) begin
        stats_valid <= 1'b0;
      end
    end
  end

  // Pulses to units outside the freeze
  assign pix_take = take_q && !stall;
  assign commit_done = commit_done_q && !stall;
  assign factor_clear = phase == START && count == 8'd0;

  // Command registers
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      col_op <= CO_NONE;
      col_result <= 1'b0;
    end else begin
      cmd_valid <= op.valid;
      col_op <= op.col;
      col_result <= op.col_result;
    end
  end

  always_ff @(posedge pipe_clk) begin
    cmd_cond <= op.cond;
    cmd_slot <= op.slot;
    cmd_index <= op.index;
    cmd_cidx <= op.cidx;
    cmd_lane <= op.lane;
    cmd_amode <= op.amode;
    cmd_read <= op.read;
    cmd_asel <= op.asel;
    cmd_bsel <= op.bsel;
    cmd_mul <= op.mul;
    cmd_pshift <= op.pshift;
    cmd_sub <= op.sub;
    cmd_addend <= op.addend;
    cmd_accwe <= op.accwe;
    cmd_nshift <= op.nshift;
    cmd_zadd <= op.zadd;
    cmd_floor <= op.floor;
    cmd_sat <= op.sat;
    cmd_write <= op.write;
    cmd_wralt <= op.wralt;
    cmd_emit <= op.emit;
    cmd_erow <= op.erow;
    cmd_tag <= op.tag;
    cmd_latch <= op.latch;
    bus_source <= op.bus;
    bus_index <= op.bus_index;
    bus_const <= op.constant;
    col_index <= op.col_index;
    col_first <= op.col_first;
    col_last <= op.col_last;
    col_target <= op.col_target;
    flag_stats_valid <= stats_valid;
    flag_targets_valid <= targets_valid;
    flag_clamped <= clamped;
    flag_resync <= pixel_resync;
    flag_last <= pixel_last;
  end

  // Cycle accounting
  // The counters run in stalled cycles too, since they measure the stall.
  logic        in_block;
  logic [23:0] run_cycles;
  logic [23:0] run_stalls;
  logic [23:0] run_waits;

  function automatic logic [23:0] bump(logic [23:0] value);
    return &value ? value : value + 24'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      run_cycles <= '0;
      run_stalls <= '0;
      run_waits <= '0;
    end else begin
      if (in_block) begin
        if (stall) begin
          run_cycles <= bump(run_cycles);
          run_stalls <= bump(run_stalls);
        end else if (phase == WAIT) begin
          run_waits <= bump(run_waits);
        end else begin
          run_cycles <= bump(run_cycles);
        end
      end
      // A block can start in the cycle in which the previous one ends
      if (!stall) begin
        if (abort_take) begin
          in_block <= 1'b0;
        end
        if (factor_end) begin
          in_block <= 1'b0;
        end
        if (unit_start && pix_first) begin
          in_block <= 1'b1;
          run_cycles <= '0;
          run_stalls <= '0;
          run_waits <= '0;
        end
      end
    end
  end

  // Block figures, loaded once a block
  logic figures_clk;

  htd_clock_gate u_figures_gate (
    .clk       (clk),
    .enable    (!stall && factor_end),
    .scan_mode (scan_mode),
    .gclk      (figures_clk)
  );

  always_ff @(posedge figures_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= '0;
      stall_cycles <= '0;
      wait_cycles <= '0;
      blocks_done <= '0;
    end else begin
      block_cycles <= bump(run_cycles);
      stall_cycles <= run_stalls;
      wait_cycles <= run_waits;
      blocks_done <= bump(blocks_done);
    end
  end

  // Check that the fixed waits cover the root's latency
  // The checks wait for a known release, since the registers are unknown until the reset
  // sampled on clock edges has cleared them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) phase == NARROW && count == 8'd0 |-> !root_busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) phase == TARGETS && 32'(count) == SCALES |-> !root_busy);

endmodule
