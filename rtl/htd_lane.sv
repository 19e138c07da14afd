// Multiply-accumulate lane

module htd_lane #(
  parameter int  LANES = 8,
  parameter int  LANE  = 0,
  localparam int BANKS_PER_LANE = 8 / LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        scan_mode,

  // Lane command
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_cond,
  input  logic [2:0]  cmd_slot,
  input  logic [4:0]  cmd_index,
  input  logic [4:0]  cmd_cidx,
  input  logic [2:0]  cmd_lane,
  input  logic [2:0]  cmd_amode,
  input  logic        cmd_read,
  input  logic [1:0]  cmd_asel,
  input  logic [1:0]  cmd_bsel,
  input  logic        cmd_mul,
  input  logic [1:0]  cmd_pshift,
  input  logic        cmd_sub,
  input  logic [2:0]  cmd_addend,
  input  logic        cmd_accwe,
  input  logic [4:0]  cmd_nshift,
  input  logic        cmd_zadd,
  input  logic        cmd_floor,
  input  logic [1:0]  cmd_sat,
  input  logic        cmd_write,
  input  logic [1:0]  cmd_wralt,
  input  logic [1:0]  cmd_emit,
  input  logic [4:0]  cmd_erow,
  input  logic [2:0]  cmd_tag,
  input  logic [1:0]  cmd_latch,

  // Operand bus, two cycles behind its command
  input  logic [17:0] bus_value,

  // Write bus from the collector
  input  logic        wb_valid,
  input  logic [2:0]  wb_target,
  input  logic [4:0]  wb_column,
  input  logic [17:0] wb_data,

  // Result bus
  output logic        res_valid,
  output logic [2:0]  res_tag,
  output logic [4:0]  res_index,
  output logic [4:0]  res_row,
  output logic [25:0] res_value,

  // Banks of this lane
  output logic [BANKS_PER_LANE-1:0]       bank_read_enable,
  output logic [BANKS_PER_LANE-1:0][8:0]  bank_read_address,
  output logic [BANKS_PER_LANE-1:0]       bank_write_enable,
  output logic [BANKS_PER_LANE-1:0][8:0]  bank_write_address,
  output logic [BANKS_PER_LANE-1:0][31:0] bank_write_data,
  input  logic [BANKS_PER_LANE-1:0][31:0] bank_read_data
);

  localparam int SLOTS = 32 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int AW = BANKS_PER_LANE == 1 ? 9 : 10;
  localparam int LANE_BITS = $clog2(LANES);

  // Regions of the lane's address space
  localparam int COVARIANCE = 0;
  localparam int INVERSE = 80 * BANKS_PER_LANE;
  localparam int SUMS = 160 * BANKS_PER_LANE;
  localparam int LIVE = 192 * BANKS_PER_LANE;
  localparam int STAGED = 224 * BANKS_PER_LANE;
  localparam int TARGET = 256 * BANKS_PER_LANE;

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
  localparam logic [1:0] W_LIVE = 2'd1;
  localparam logic [1:0] W_INVERSE = 2'd2;
  localparam logic [1:0] S_BANK = 2'd0;
  localparam logic [1:0] S_LOC = 2'd1;
  localparam logic [1:0] S_HI = 2'd2;
  localparam logic [1:0] S_ONE = 2'd3;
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
  localparam logic [1:0] L_ROWMATCH = 2'd1;
  localparam logic [1:0] L_SHIFT = 2'd2;
  localparam logic [1:0] L_BANK = 2'd3;

  function automatic int row_of(int slot);
    int group;
    int half;
    group = slot / 2;
    half = slot % 2;
    return 2 * LANES * group + (half != 0 ? 2 * LANES - 1 - LANE : LANE);
  endfunction

  function automatic int base_of(int slot);
    int total;
    total = 0;
    for (int earlier = 0; earlier < slot; earlier++) begin
      total += row_of(earlier) + 1;
    end
    return total;
  endfunction

  // Rows and packed offsets of the slots
  logic [SLOTS-1:0][4:0]    slot_row;
  logic [SLOTS-1:0][AW-1:0] slot_base;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_row[slot] = 5'(row_of(slot));
    assign slot_base[slot] = AW'(base_of(slot));
  end

  // Clock of the pipeline, stopped in a stalled cycle
  logic pipe_clk;

  htd_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (!stall),
    .scan_mode (scan_mode),
    .gclk      (pipe_clk)
  );

  // Decode the command
  logic [SLOT_BITS-1:0]  slot;
  logic [4:0]            row;
  logic [AW-1:0]         base;
  logic                  condition;
  logic                  active;
  logic [AW-1:0]         offset_base;
  logic [AW-1:0]         offset;
  logic [AW-1:0]         address;
  logic [AW-1:0]         write_address;
  logic [2:0]            addend;
  logic [SLOTS-1:0]      match_mask;
  logic                  emit;
  logic [SLOTS-1:0][4:0] slot_shift;
  logic signed [4:0]     row_shift;
  logic signed [5:0]     narrow_shift;

  assign slot = cmd_slot[SLOT_BITS-1:0];
  assign row = slot_row[slot];
  assign base = slot_base[slot];

  always_comb begin
    case (cmd_cond)
      C_ALL:   condition = 1'b1;
      C_GE:    condition = row >= cmd_cidx;
      C_GT:    condition = row > cmd_cidx;
      C_EQ:    condition = row == cmd_cidx;
      C_LANE:  condition = cmd_lane == 3'(LANE);
      default: condition = 1'b0;
    endcase
  end

  assign active = cmd_valid && condition;

  // Form the bank address as a constant base plus an index
  always_comb begin
    offset = AW'(cmd_index);
    case (cmd_amode)
      A_ROW:   offset_base = AW'(COVARIANCE) + base;
      A_INV:   offset_base = AW'(INVERSE) + base;
      A_DIAG:  offset_base = AW'(COVARIANCE) + base;
      A_SUM:   offset_base = AW'(SUMS) + AW'(cmd_slot);
      A_SIGL:  offset_base = AW'(LIVE) + AW'({cmd_slot, 5'b0});
      A_SIGS:  offset_base = AW'(STAGED) + AW'({cmd_slot, 5'b0});
      default: offset_base = AW'(TARGET) + AW'({cmd_slot, 5'b0});
    endcase
    if (cmd_amode == A_DIAG) begin
      offset = AW'(row);
    end
    if (cmd_amode == A_SUM) begin
      offset = '0;
    end
  end

  assign address = offset_base + offset;

  always_comb begin
    case (cmd_wralt)
      W_LIVE:    write_address = address - AW'(32 * BANKS_PER_LANE);
      W_INVERSE: write_address = address + AW'(INVERSE);
      default:   write_address = address;
    endcase
  end

  assign addend = cmd_addend == D_ACCZ ? (row == cmd_cidx ? D_ZERO : D_ACC) : cmd_addend;
  assign emit = cmd_emit == E_ALL || (cmd_emit == E_ROWEQ && row == cmd_erow);

  // Add the row's own shift where the command asks for it
  assign row_shift = cmd_zadd ? $signed(slot_shift[slot]) : 5'sd0;
  assign narrow_shift = $signed({1'b0, cmd_nshift}) + 6'(row_shift);

  for (genvar match = 0; match < SLOTS; match++) begin : g_match
    assign match_mask[match] = cmd_valid && cmd_latch == L_ROWMATCH && slot_row[match] == cmd_cidx;
  end

  // Read port
  for (genvar bank = 0; bank < BANKS_PER_LANE; bank++) begin : g_read
    if (BANKS_PER_LANE == 1) begin : g_one
      assign bank_read_enable[bank] = active && cmd_read;
    end else begin : g_two
      assign bank_read_enable[bank] = active && cmd_read && address[AW-1] == 1'(bank);
    end
    assign bank_read_address[bank] = address[8:0];
  end

  // Fields that travel with a command, trimmed as the stages use them
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           sat;
    logic                 write;
    logic [AW-1:0]        address;
    logic                 emit;
    logic [2:0]           tag;
    logic [4:0]           index;
  } result_t;

  typedef struct packed {
    result_t           result;
    logic signed [5:0] nshift;
    logic              floor;
  } narrow_t;

  typedef struct packed {
    narrow_t    narrow;
    logic [1:0] pshift;
    logic       sub;
    logic [2:0] addend;
    logic       accwe;
  } accumulate_t;

  typedef struct packed {
    accumulate_t accumulate;
    logic        bank;
    logic [1:0]  asel;
    logic [1:0]  bsel;
    logic        mul;
    logic        latch_shift;
    logic        latch_bank;
  } operand_t;

  operand_t    decoded;
  operand_t    issue;
  operand_t    access;
  operand_t    operand;
  accumulate_t multiply;
  narrow_t     sum;
  result_t     narrow;

  assign decoded = '{
    accumulate: '{
      narrow: '{
        result: '{
          slot:    slot,
          sat:     cmd_sat,
          write:   cmd_write,
          address: write_address,
          emit:    emit,
          tag:     cmd_tag,
          index:   cmd_index
        },
        nshift: narrow_shift,
        floor:  cmd_floor
      },
      pshift: cmd_pshift,
      sub:    cmd_sub,
      addend: addend,
      accwe:  cmd_accwe
    },
    bank:        address[AW-1],
    asel:        cmd_asel,
    bsel:        cmd_bsel,
    mul:         cmd_mul,
    latch_shift: cmd_latch == L_SHIFT,
    latch_bank:  cmd_latch == L_BANK
  };

  // Stage valid bits and row matches
  logic             issue_active;
  logic             access_active;
  logic             operand_active;
  logic             multiply_active;
  logic             sum_active;
  logic             narrow_active;
  logic [SLOTS-1:0] issue_match;
  logic [SLOTS-1:0] access_match;
  logic [SLOTS-1:0] operand_match;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      access_active <= 1'b0;
      operand_active <= 1'b0;
      multiply_active <= 1'b0;
      sum_active <= 1'b0;
      narrow_active <= 1'b0;
      issue_match <= '0;
      access_match <= '0;
      operand_match <= '0;
    end else begin
      issue_active <= active;
      access_active <= issue_active;
      operand_active <= access_active;
      multiply_active <= operand_active;
      sum_active <= multiply_active;
      narrow_active <= sum_active;
      issue_match <= match_mask;
      access_match <= issue_match;
      operand_match <= access_match;
    end
  end

  // Stage clocks, each open when the stage before holds a command
  // Every use of a stage's fields is qualified by its valid bit, so a stage
  // without a command keeps its old fields.
  logic issue_clk;
  logic access_clk;
  logic operand_clk;
  logic multiply_clk;
  logic sum_clk;
  logic narrow_clk;

  htd_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (!stall && cmd_valid),
    .scan_mode (scan_mode),
    .gclk      (issue_clk)
  );

  htd_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (!stall && issue_active),
    .scan_mode (scan_mode),
    .gclk      (access_clk)
  );

  htd_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (!stall && access_active),
    .scan_mode (scan_mode),
    .gclk      (operand_clk)
  );

  htd_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (!stall && operand_active),
    .scan_mode (scan_mode),
    .gclk      (multiply_clk)
  );

  htd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (!stall && multiply_active),
    .scan_mode (scan_mode),
    .gclk      (sum_clk)
  );

  htd_clock_gate u_narrow_gate (
    .clk       (clk),
    .enable    (!stall && sum_active),
    .scan_mode (scan_mode),
    .gclk      (narrow_clk)
  );

  // Issue, access while the bank reads, operand while the read register holds the word
  always_ff @(posedge issue_clk) begin
    issue <= decoded;
  end

  always_ff @(posedge access_clk) begin
    access <= issue;
  end

  always_ff @(posedge operand_clk) begin
    operand <= access;
  end

  always_ff @(posedge multiply_clk) begin
    multiply <= operand.accumulate;
  end

  always_ff @(posedge sum_clk) begin
    sum <= multiply.narrow;
  end

  always_ff @(posedge narrow_clk) begin
    narrow <= sum.result;
  end

  // Operand bus register
  logic signed [17:0] bus_q;

  always_ff @(posedge pipe_clk) begin
    bus_q <= bus_value;
  end

  // Multiply stage
  logic [SLOTS-1:0][16:0] local_operand;
  logic [SLOTS-1:0][1:0]  local_high;
  logic [SLOT_BITS-1:0]   operand_slot;
  logic [31:0]            read_word;
  logic [16:0]            slot_local;
  logic [1:0]             slot_high;
  logic signed [17:0]     operand_a;
  logic signed [17:0]     operand_b;
  logic signed [26:0]     partial_high;
  logic signed [26:0]     partial_low;

  if (BANKS_PER_LANE == 1) begin : g_word_one
    assign read_word = bank_read_data[0];
  end else begin : g_word_two
    assign read_word = bank_read_data[operand.bank];
  end

  assign operand_slot = operand.accumulate.narrow.result.slot;
  assign slot_local = local_operand[operand_slot];
  assign slot_high = local_high[operand_slot];

  always_comb begin
    case (operand.asel)
      S_BANK: operand_a = $signed(read_word[17:0]);
      S_LOC:  operand_a = operand_match[operand_slot] ? bus_q : $signed({1'b0, slot_local});
      S_HI:   operand_a = $signed({16'b0, slot_high});
      S_ONE:  operand_a = 18'sd1;
    endcase
    if (!operand.mul) begin
      operand_a = '0;
    end
    case (operand.bsel)
      S_LOC:   operand_b = $signed({1'b0, slot_local});
      S_HI:    operand_b = $signed({16'b0, slot_high});
      default: operand_b = bus_q;
    endcase
  end

  // Split the multiplier operand into two nine-bit halves
  assign partial_high = operand_a * $signed(operand_b[17:9]);
  assign partial_low = operand_a * $signed({1'b0, operand_b[8:0]});

  // Latch row operands, one clock gate a slot
  // A bank word latched into a slot takes precedence over the operand bus.
  for (genvar held = 0; held < SLOTS; held++) begin : g_local
    logic latch_word;
    logic local_clk;
    logic [16:0] operand_value;
    logic [1:0]  high_value;

    assign latch_word = operand_active && operand.latch_bank && operand_slot == SLOT_BITS'(held);

    htd_clock_gate u_local_gate (
      .clk       (clk),
      .enable    (!stall && (operand_match[held] || latch_word)),
      .scan_mode (scan_mode),
      .gclk      (local_clk)
    );

    always_ff @(posedge local_clk) begin
      if (latch_word) begin
        operand_value <= read_word[16:0];
        high_value <= read_word[18:17];
      end else begin
        operand_value <= bus_q[16:0];
      end
    end

    assign local_operand[held] = operand_value;
    assign local_high[held] = high_value;
  end

  // Latch row shifts
  logic shift_clk;

  htd_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (!stall && operand_active && operand.latch_shift),
    .scan_mode (scan_mode),
    .gclk      (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    slot_shift[operand_slot] <= read_word[4:0];
  end

  logic signed [26:0] multiply_high;
  logic signed [26:0] multiply_low;
  logic [31:0]        multiply_word;

  always_ff @(posedge multiply_clk) begin
    multiply_high <= partial_high;
    multiply_low <= partial_low;
    multiply_word <= read_word;
  end

  // Accumulate stage
  logic [SLOT_BITS-1:0]   multiply_slot;
  logic [39:0]            accumulator [SLOTS];
  logic [39:0]            high_term;
  logic [39:0]            low_term;
  logic [39:0]            word_term;
  logic [39:0]            shifted_high;
  logic [39:0]            shifted_low;
  logic [39:0]            term_x;
  logic [39:0]            term_y;
  logic [39:0]            term_z;
  logic [39:0]            save_sum;
  logic [39:0]            save_carry;
  logic [39:0]            total;

  assign multiply_slot = multiply.narrow.result.slot;
  assign high_term = 40'(multiply_high) << 9;
  assign low_term = 40'(multiply_low);
  assign word_term = 40'($signed(multiply_word));

  always_comb begin
    case (multiply.pshift)
      2'd1: begin
        shifted_high = high_term << 14;
        shifted_low = low_term << 14;
      end
      2'd2: begin
        shifted_high = high_term << 17;
        shifted_low = low_term << 17;
      end
      2'd3: begin
        shifted_high = high_term << 34;
        shifted_low = low_term << 34;
      end
      default: begin
        shifted_high = high_term;
        shifted_low = low_term;
      end
    endcase
    case (multiply.addend)
      D_ACC:   term_z = accumulator[multiply_slot];
      D_BANK:  term_z = word_term;
      D_BANK7: term_z = word_term << 7;
      default: term_z = '0;
    endcase
  end

  // Subtract as the sum of both complements plus two
  assign term_x = multiply.sub ? ~shifted_high : shifted_high;
  assign term_y = multiply.sub ? ~shifted_low : shifted_low;
  assign save_sum = term_x ^ term_y ^ term_z;
  assign save_carry = {(term_x[38:0] & term_y[38:0]) | (term_x[38:0] & term_z[38:0]) | (term_y[38:0] & term_z[38:0]), multiply.sub};
  assign total = save_sum + save_carry + {39'b0, multiply.sub};

  // One clock gate a slot, open when that slot accumulates
  for (genvar held = 0; held < SLOTS; held++) begin : g_accumulator
    logic slot_clk;

    htd_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (!stall && multiply_active && multiply.accwe && multiply_slot == SLOT_BITS'(held)),
      .scan_mode (scan_mode),
      .gclk      (slot_clk)
    );

    logic [39:0] value;

    always_ff @(posedge slot_clk) begin
      value <= total;
    end

    assign accumulator[held] = value;
  end

  logic signed [39:0] sum_value;

  always_ff @(posedge sum_clk) begin
    sum_value <= total;
  end

  // Shift stage of the narrowing
  // A shift of -1 doubles the value exactly.
  logic signed [39:0] shifted;
  logic [39:0]        below_mask;
  logic               round_bit;
  logic               sticky;
  logic               round_up;

  assign shifted = sum.nshift < 0 ? sum_value <<< 1 : sum_value >>> sum.nshift[4:0];
  assign below_mask = (40'd1 << sum.nshift[4:0]) - 40'd1;
  assign round_bit = sum.nshift > 0 && sum_value[6'(sum.nshift[4:0]) - 6'd1];
  assign sticky = |(sum_value & (below_mask >> 1));
  assign round_up = !sum.floor && round_bit && (sticky || shifted[0]);

  logic signed [39:0] narrow_value;
  logic               narrow_round;

  // Load the narrowed value only for a command that emits or writes it
  logic value_clk;

  htd_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (!stall && sum_active && (sum.result.emit || sum.result.write)),
    .scan_mode (scan_mode),
    .gclk      (value_clk)
  );

  always_ff @(posedge value_clk) begin
    narrow_value <= shifted;
    narrow_round <= round_up;
  end

  // Round and saturate
  // A range is left when the bits above its sign differ from the sign.
  logic signed [39:0] rounded;
  logic               above_18;
  logic               above_24;
  logic               above_26;
  logic [31:0]        saturated;

  assign rounded = narrow_value + 40'(narrow_round);
  assign above_18 = rounded[39:17] != {23{rounded[39]}} || rounded[39:0] == {{23{1'b1}}, 17'b0};
  assign above_24 = rounded[39:23] != {17{rounded[39]}};
  assign above_26 = rounded[39] || rounded[38:26] != '0;

  always_comb begin
    saturated = rounded[31:0];
    case (narrow.sat)
      SAT_18: begin
        if (above_18) begin
          saturated = rounded[39] ? -32'sd131071 : 32'sd131071;
        end
      end
      SAT_S24: begin
        if (above_24) begin
          saturated = rounded[39] ? -32'sd8388608 : 32'sd8388607;
        end
      end
      SAT_U26: begin
        if (above_26) begin
          saturated = rounded[39] ? 32'd0 : 32'd67108863;
        end
      end
      default: begin
        saturated = rounded[31:0];
      end
    endcase
  end

  // Result bus register
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= narrow_active && narrow.emit;
    end
  end

  // Load the result fields only for a result that leaves
  logic result_clk;

  htd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (!stall && narrow_active && narrow.emit),
    .scan_mode (scan_mode),
    .gclk      (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tag <= narrow.tag;
    res_index <= narrow.index;
    res_row <= slot_row[narrow.slot];
    res_value <= saturated[25:0];
  end

  // Write bus, for the scaled targets of this lane
  logic [SLOT_BITS-1:0] bus_slot;
  logic                 bus_match;
  logic [AW-1:0]        bus_address;
  logic                 write_enable;
  logic [AW-1:0]        write_word_address;
  logic [31:0]          write_word;

  assign bus_slot = SLOT_BITS'(wb_target >> LANE_BITS);
  assign bus_match = wb_target[LANE_BITS-1:0] == LANE_BITS'(LANE);
  assign bus_address = AW'(TARGET) + AW'({bus_slot, 5'b0}) + AW'(wb_column);

  // The sequencer never lets a lane write meet a write-bus word
  always_comb begin
    write_enable = 1'b0;
    write_word_address = narrow.address;
    write_word = saturated;
    if (narrow_active && narrow.write) begin
      write_enable = 1'b1;
    end else if (wb_valid && bus_match) begin
      write_enable = 1'b1;
      write_word_address = bus_address;
      write_word = 32'($signed(wb_data));
    end
  end

  for (genvar bank = 0; bank < BANKS_PER_LANE; bank++) begin : g_write
    if (BANKS_PER_LANE == 1) begin : g_one
      assign bank_write_enable[bank] = write_enable;
    end else begin : g_two
      assign bank_write_enable[bank] = write_enable && write_word_address[AW-1] == 1'(bank);
    end
    assign bank_write_address[bank] = write_word_address[8:0];
    assign bank_write_data[bank] = write_word;
  end

endmodule
