// Multiply-accumulate lane

module htd_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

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

  // Signature word from the ring
  input  logic        sig_write,
  input  logic [2:0]  sig_lane,
  input  logic [9:0]  sig_address,
  input  logic [11:0] sig_data,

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
  output logic [BANKS_PER_LANE-1:0]       bank_sig_write,
  output logic [8:0]                      bank_sig_address,
  output logic [11:0]                     bank_sig_data,
  input  logic [BANKS_PER_LANE-1:0][31:0] bank_read_data
);

  localparam int BANKS_PER_LANE = 8 / LANES;
  localparam int SLOTS = 32 / LANES;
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

  localparam logic signed [39:0] MAX18 = 40'sd131071;
  localparam logic signed [39:0] MIN18 = -40'sd131071;
  localparam logic signed [39:0] MAXS24 = 40'sd8388607;
  localparam logic signed [39:0] MINS24 = -40'sd8388608;
  localparam logic signed [39:0] MAXU26 = 40'sd67108863;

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

  // Decode the command
  logic [4:0]    row;
  logic [AW-1:0] base;
  logic          condition;
  logic          active;
  logic [AW-1:0] offset_base;
  logic [AW-1:0] offset;
  logic [AW-1:0] address;
  logic [AW-1:0] write_address;
  logic [2:0]    addend;
  logic [SLOTS-1:0] match_mask;
  logic          emit;
  logic signed [5:0] narrow_shift;
  logic [SLOTS-1:0][4:0] slot_shift;
  logic signed [4:0] row_shift;

  assign row = slot_row[cmd_slot[$clog2(SLOTS)-1:0]];
  assign base = slot_base[cmd_slot[$clog2(SLOTS)-1:0]];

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
  assign row_shift = cmd_zadd ? $signed(slot_shift[cmd_slot[$clog2(SLOTS)-1:0]]) : 5'sd0;
  assign narrow_shift = $signed({1'b0, cmd_nshift}) + 6'(row_shift);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign match_mask[slot] = cmd_valid && cmd_latch == L_ROWMATCH && slot_row[slot] == cmd_cidx;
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

  // Fields that travel with a command down the pipeline
  typedef struct packed {
    logic [2:0]        slot;
    logic              bank;
    logic [1:0]        asel;
    logic [1:0]        bsel;
    logic              mul;
    logic [1:0]        pshift;
    logic              sub;
    logic [2:0]        addend;
    logic              accwe;
    logic signed [5:0] nshift;
    logic              floor;
    logic [1:0]        sat;
    logic              write;
    logic [AW-1:0]     address;
    logic              emit;
    logic [2:0]        tag;
    logic [4:0]        index;
    logic [4:0]        row;
    logic              latch_shift;
    logic              latch_bank;
  } stage_t;

  stage_t decoded;
  stage_t issue;
  stage_t access;
  stage_t operand;
  stage_t multiply;
  stage_t sum;
  stage_t narrow;

  assign decoded = '{
    slot:        cmd_slot,
    bank:        address[AW-1],
    asel:        cmd_asel,
    bsel:        cmd_bsel,
    mul:         cmd_mul,
    pshift:      cmd_pshift,
    sub:         cmd_sub,
    addend:      addend,
    accwe:       cmd_accwe,
    nshift:      narrow_shift,
    floor:       cmd_floor,
    sat:         cmd_sat,
    write:       cmd_write,
    address:     write_address,
    emit:        emit,
    tag:         cmd_tag,
    index:       cmd_index,
    row:         row,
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

  always_ff @(posedge clk or negedge rst_n) begin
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
    end else if (!stall) begin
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

  // Issue, access while the bank reads, operand while the read register holds the word
  always_ff @(posedge clk) begin
    if (!stall) begin
      issue <= decoded;
      access <= issue;
      operand <= access;
      multiply <= operand;
      sum <= multiply;
      narrow <= sum;
    end
  end

  // Operand bus register
  logic signed [17:0] bus_q;

  always_ff @(posedge clk) begin
    if (!stall) begin
      bus_q <= bus_value;
    end
  end

  // Multiply stage
  logic [SLOTS-1:0][16:0] local_operand;
  logic [SLOTS-1:0][1:0]  local_high;
  logic [31:0]            read_word;
  logic [16:0]            slot_local;
  logic [1:0]             slot_high;
  logic signed [17:0]     operand_a;
  logic signed [17:0]     operand_b;
  logic signed [26:0]     partial_high;
  logic signed [26:0]     partial_low;
  logic signed [39:0]     bank_addend;

  if (BANKS_PER_LANE == 1) begin : g_word_one
    assign read_word = bank_read_data[0];
  end else begin : g_word_two
    assign read_word = bank_read_data[operand.bank];
  end

  assign slot_local = local_operand[operand.slot[$clog2(SLOTS)-1:0]];
  assign slot_high = local_high[operand.slot[$clog2(SLOTS)-1:0]];

  always_comb begin
    case (operand.asel)
      S_BANK: operand_a = $signed(read_word[17:0]);
      S_LOC:  operand_a = operand_match[operand.slot[$clog2(SLOTS)-1:0]] ? bus_q : $signed({1'b0, slot_local});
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
  assign bank_addend = operand.addend == D_BANK7 ? 40'($signed(read_word)) <<< 7 : 40'($signed(read_word));

  // Latch row operands
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (operand_match[slot]) begin
          local_operand[slot] <= bus_q[16:0];
        end
      end
      if (operand_active && operand.latch_shift) begin
        slot_shift[operand.slot[$clog2(SLOTS)-1:0]] <= read_word[4:0];
      end
      if (operand_active && operand.latch_bank) begin
        local_operand[operand.slot[$clog2(SLOTS)-1:0]] <= read_word[16:0];
        local_high[operand.slot[$clog2(SLOTS)-1:0]] <= read_word[18:17];
      end
    end
  end

  logic signed [26:0] multiply_high;
  logic signed [26:0] multiply_low;
  logic signed [39:0] multiply_bank;

  always_ff @(posedge clk) begin
    if (!stall) begin
      multiply_high <= partial_high;
      multiply_low <= partial_low;
      multiply_bank <= bank_addend;
    end
  end

  // Accumulate stage
  logic [SLOTS-1:0][39:0] accumulator;
  logic [39:0]            high_term;
  logic [39:0]            low_term;
  logic [39:0]            shifted_high;
  logic [39:0]            shifted_low;
  logic [39:0]            term_x;
  logic [39:0]            term_y;
  logic [39:0]            term_z;
  logic [39:0]            save_sum;
  logic [39:0]            save_carry;
  logic [39:0]            total;

  assign high_term = 40'(multiply_high) << 9;
  assign low_term = 40'(multiply_low);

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
      D_ACC:   term_z = accumulator[multiply.slot[$clog2(SLOTS)-1:0]];
      D_BANK:  term_z = multiply_bank;
      D_BANK7: term_z = multiply_bank;
      default: term_z = '0;
    endcase
  end

  // Subtract as the sum of both complements plus two
  assign term_x = multiply.sub ? ~shifted_high : shifted_high;
  assign term_y = multiply.sub ? ~shifted_low : shifted_low;
  assign save_sum = term_x ^ term_y ^ term_z;
  assign save_carry = {(term_x[38:0] & term_y[38:0]) | (term_x[38:0] & term_z[38:0]) | (term_y[38:0] & term_z[38:0]), multiply.sub};
  assign total = save_sum + save_carry + {39'b0, multiply.sub};

  logic signed [39:0] sum_value;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (multiply_active && multiply.accwe) begin
        accumulator[multiply.slot[$clog2(SLOTS)-1:0]] <= total;
      end
      sum_value <= total;
    end
  end

  // Shift stage of the narrowing
  logic signed [39:0] shifted;
  logic [39:0]        below_mask;
  logic               round_bit;
  logic               sticky;
  logic               round_up;

  // A shift of -1 doubles the value exactly
  assign shifted = sum.nshift < 0 ? sum_value <<< 1 : sum_value >>> sum.nshift[4:0];
  assign below_mask = (40'd1 << sum.nshift[4:0]) - 40'd1;
  assign round_bit = sum.nshift > 0 && sum_value[6'(sum.nshift[4:0]) - 6'd1];
  assign sticky = |(sum_value & (below_mask >> 1));
  assign round_up = !sum.floor && round_bit && (sticky || shifted[0]);

  logic signed [39:0] narrow_value;
  logic               narrow_round;

  always_ff @(posedge clk) begin
    if (!stall) begin
      narrow_value <= shifted;
      narrow_round <= round_up;
    end
  end

  // Round and saturate
  logic signed [39:0] rounded;
  logic signed [39:0] saturated;

  assign rounded = narrow_value + 40'(narrow_round);

  always_comb begin
    saturated = rounded;
    case (narrow.sat)
      SAT_18: begin
        if (rounded > MAX18) begin
          saturated = MAX18;
        end
        if (rounded < MIN18) begin
          saturated = MIN18;
        end
      end
      SAT_S24: begin
        if (rounded > MAXS24) begin
          saturated = MAXS24;
        end
        if (rounded < MINS24) begin
          saturated = MINS24;
        end
      end
      SAT_U26: begin
        if (rounded > MAXU26) begin
          saturated = MAXU26;
        end
        if (rounded < 0) begin
          saturated = '0;
        end
      end
      default: saturated = rounded;
    endcase
  end

  // Result bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (!stall) begin
      res_valid <= narrow_active && narrow.emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      res_tag <= narrow.tag;
      res_index <= narrow.index;
      res_row <= narrow.row;
      res_value <= saturated[25:0];
    end
  end

  // Signature words, outside the freeze
  logic       sig_write_q;
  logic [9:0] sig_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_write_q <= 1'b0;
    end else begin
      sig_write_q <= sig_write && sig_lane == 3'(LANE);
    end
  end

  always_ff @(posedge clk) begin
    if (sig_write) begin
      sig_address_q <= sig_address;
      bank_sig_data <= sig_data;
    end
  end

  assign bank_sig_address = sig_address_q[8:0];

  for (genvar bank = 0; bank < BANKS_PER_LANE; bank++) begin : g_sig
    if (BANKS_PER_LANE == 1) begin : g_one
      assign bank_sig_write[bank] = sig_write_q;
    end else begin : g_two
      assign bank_sig_write[bank] = sig_write_q && sig_address_q[9] == 1'(bank);
    end
  end

  // Write bus
  logic [$clog2(SLOTS)-1:0] bus_slot;
  logic                    bus_match;
  logic [AW-1:0]           bus_address;
  logic                    write_enable;
  logic [AW-1:0]           write_word_address;
  logic [31:0]             write_word;

  // Take the scaled target words of this lane's own targets
  assign bus_slot = $clog2(SLOTS)'(wb_target >> LANE_BITS);
  assign bus_match = wb_target[LANE_BITS-1:0] == LANE_BITS'(LANE);
  assign bus_address = AW'(TARGET) + AW'({bus_slot, 5'b0}) + AW'(wb_column);

  // The sequencer never lets a lane write meet a write-bus word
  always_comb begin
    write_enable = 1'b0;
    write_word_address = narrow.address;
    write_word = saturated[31:0];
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
