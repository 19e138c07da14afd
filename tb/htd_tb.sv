// Detector top-level testbench

`timescale 1ns / 1ps

module htd_tb;

  localparam int IN_DEPTH = 16384;
  localparam int EVENT_DEPTH = 4096;
  localparam int OUT_DEPTH = 4096;
  localparam int SCHEDULE_DEPTH = 16;
  localparam int ERROR_LIMIT = 20;
  localparam int IDLE_LIMIT = 60000;
  localparam int POLL_CYCLES = 1024;
  localparam int RESPONSE_WAIT = 16;
  localparam int STARVE_CYCLES = 3000;
  localparam int STARVE_MARGIN = 1000;
  localparam real RING_DRIVE_NS = 5.0;

  localparam logic [51:0] IN_END = '1;
  localparam logic [59:0] EVENT_END = '1;
  localparam logic [63:0] OUT_END = '1;
  localparam logic [31:0] SCHEDULE_END = '1;
  localparam logic [63:0] RESET_MARK = 64'h8000_0000_0000_0001;

  localparam logic [9:0] ADDR_THRESHOLD0 = 10'h100;
  localparam logic [9:0] ADDR_FRAMING = 10'h10B;
  localparam logic [9:0] ADDR_CYCLES = 10'h10C;
  localparam logic [9:0] ADDR_STALLS = 10'h10D;
  localparam logic [9:0] ADDR_WAITS = 10'h10E;
  localparam logic [9:0] ADDR_IDENT = 10'h10F;
  localparam logic [9:0] ADDR_BLOCKS = 10'h110;

  localparam int EVENT_RING = 1;
  localparam int EVENT_CORE_RESET = 2;
  localparam int EVENT_RING_RESET = 3;
  localparam int EVENT_DRAIN = 4;

  // run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  real period_ns = 8.333;
  real drive_ns = 1.6;
  real ring_phase_ns = 0.0;
  bit workload = 1'b0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [47:0] smp_data = '0;
  logic smp_eop = 1'b0;
  logic smp_eob = 1'b0;
  logic scr_valid;
  logic scr_ready = 1'b0;
  logic [63:0] scr_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  htd dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_eop(smp_eop),
    .smp_eob(smp_eob),
    .scr_valid(scr_valid),
    .scr_ready(scr_ready),
    .scr_data(scr_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [51:0] in_mem [IN_DEPTH];
  logic [59:0] event_mem [EVENT_DEPTH];
  logic [63:0] out_mem [OUT_DEPTH];
  logic [31:0] schedule_mem [SCHEDULE_DEPTH];
  int in_count = 0;
  int event_count = 0;
  int out_count = 0;
  string out_path = "";

  // random streams
  int unsigned sample_random = 1;
  int unsigned score_random = 1;
  int unsigned ring_random = 1;
  int unsigned clock_random = 1;

  // results
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 0;

  // reset state
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int ring_low_edges = 0;
  bit core_acted = 1'b0;
  bit ring_acted = 1'b0;
  int core_generation = 0;

  // score checker
  int out_pointer = 0;
  int segment_start = 0;
  int segment_matched = 0;
  int beats_seen = 0;
  int last_pixel_beats = 0;
  int core_resets = 0;
  bit scr_hold = 1'b0;
  logic [63:0] scr_held = '0;
  int scr_hold_generation = 0;
  longint ready_low_cycles = 0;

  // sample driver and framing tracker
  bit smp_hold = 1'b0;
  bit beat_presented = 1'b0;
  bit beat_in_flight = 1'b0;
  logic [49:0] smp_held = '0;
  int accepted_beats = 0;
  bit track_discard = 1'b1;
  int track_beat = 0;
  int track_pixel = 0;
  int track_pixels = 0;
  int track_framing = 0;

  // ring master
  realtime ring_aligned_at = -1.0;
  realtime core_aligned_at = -1.0;
  realtime core_edge_at = -1.0;
  realtime ring_edge_at = -1.0;
  bit ring_busy = 1'b0;
  bit pending_valid = 1'b0;
  logic [35:0] pending_response = '0;
  string pending_what = "";
  int ring_accesses = 0;

  // configuration registers as written
  logic [23:0] threshold_written [8];
  logic [23:0] loading_written = 24'h000040;

  // block accounting
  int lanes = 0;
  int unstalled = 0;
  int blocks_checked = 0;
  longint stall_total = 0;
  int block_cycles_max = -1;
  int blocks_accounted = 0;
  longint block_starts [$];
  bit ready_forced = 1'b0;
  int starved_block = 0;

  // helpers

  function automatic int unsigned draw(inout int unsigned state, input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return range == 0 ? 0 : state % range;
  endfunction

  function automatic int unsigned seed_stream(input int unsigned base, input int unsigned salt);
    int unsigned state;
    state = base * 32'h9E37_79B9 + salt * 32'h85EB_CA6B + 32'h2545_F491;
    if (state == 0) state = 32'h1234_5678;
    return state;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT) $display("ERROR [%0t] %s", $time, message);
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  function automatic string describe_beat(input logic [63:0] beat);
    return $sformatf("rx %0d score %0d index %0d flags %02h last %0d valid %0d clamped %0d resync %0d top %0d",
                     beat[23:0], $signed(beat[47:24]), beat[50:48], beat[58:51], beat[59], beat[60], beat[61],
                     beat[62], beat[63]);
  endfunction

  function automatic string ring_name(input logic [9:0] address);
    case (address)
      10'h108: return "loading";
      10'h109: return "commit";
      10'h10A: return "status";
      10'h10B: return "framing";
      10'h10C: return "cycles";
      10'h10D: return "stalls";
      10'h10E: return "waits";
      10'h10F: return "ident";
      10'h110: return "blocks";
      default: begin
        if (address < 10'h100) return $sformatf("signature %0d band %0d", address[7:5], address[4:0]);
        if (address < 10'h108) return $sformatf("threshold %0d", address[2:0]);
        return $sformatf("address %03h", address);
      end
    endcase
  endfunction

  // load vectors

  task automatic load_file(input string path, output bit present);
    int handle;
    handle = $fopen(path, "r");
    present = handle != 0;
    if (present) $fclose(handle);
    else fail($sformatf("missing vector file %s", path));
  endtask

  task automatic load_vectors();
    string stem;
    bit present;
    stem = {"tests/cases/", test_name};
    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = IN_END;
    for (int i = 0; i < EVENT_DEPTH; i++) event_mem[i] = EVENT_END;
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = OUT_END;
    for (int i = 0; i < SCHEDULE_DEPTH; i++) schedule_mem[i] = SCHEDULE_END;

    load_file({stem, ".in.hex"}, present);
    if (present) $readmemh({stem, ".in.hex"}, in_mem);
    load_file({stem, ".ev.hex"}, present);
    if (present) $readmemh({stem, ".ev.hex"}, event_mem);
    out_path = {stem, ".out.hex"};
    load_file(out_path, present);
    if (present) $readmemh(out_path, out_mem);
    load_file("tests/cases/schedule.hex", present);
    if (present) $readmemh("tests/cases/schedule.hex", schedule_mem);

    in_count = -1;
    for (int i = 0; i < IN_DEPTH && in_count < 0; i++) if (in_mem[i] === IN_END) in_count = i;
    event_count = -1;
    for (int i = 0; i < EVENT_DEPTH && event_count < 0; i++) if (event_mem[i] === EVENT_END) event_count = i;
    out_count = -1;
    for (int i = 0; i < OUT_DEPTH && out_count < 0; i++) if (out_mem[i] === OUT_END) out_count = i;
    if (in_count < 0) fail("input beats: no end line");
    if (event_count < 0) fail("events: no end line");
    if (out_count < 0) fail("score beats: no end line");
    if (in_count < 0) in_count = 0;
    if (event_count < 0) event_count = 0;
    if (out_count < 0) out_count = 0;
    for (int i = 0; i < in_count; i++)
      if ($isunknown(in_mem[i]) || in_mem[i][51] || in_mem[i][48]) fail($sformatf("input beat %0d malformed", i));
    for (int i = 1; i < event_count; i++)
      if (event_mem[i][59:40] < event_mem[i - 1][59:40]) fail($sformatf("event %0d out of order", i));
    $display("vectors: %0d input beats, %0d events, %0d score lines", in_count, event_count, out_count);
  endtask

  function automatic int schedule_cycles(input int lane_count);
    for (int i = 0; i < SCHEDULE_DEPTH; i++)
      if (!$isunknown(schedule_mem[i]) && schedule_mem[i] !== SCHEDULE_END && int'(schedule_mem[i][31:24]) == lane_count)
        return int'(schedule_mem[i][23:0]);
    return 0;
  endfunction

  // clocks

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (clk) core_edge_at = $realtime;
    end
  endtask

  task automatic run_ring_clock();
    real jitter;
    #(ring_phase_ns);
    forever begin
      jitter = (real'(draw(clock_random, 301)) - 150.0) / 1000.0;
      ring_clk = 1'b1;
      ring_edge_at = $realtime;
      #(20.0 + jitter);
      jitter = (real'(draw(clock_random, 301)) - 150.0) / 1000.0;
      ring_clk = 1'b0;
      #(20.0 + jitter);
    end
  endtask

  // Drive inputs a fixed delay after the rising edge and sample outputs at the falling edge, so that no
  // input changes at an edge that the design samples, in RTL and in netlists alike.
  task automatic core_align();
    @(posedge clk);
    #(drive_ns);
    core_aligned_at = $realtime;
  endtask

  task automatic ring_align();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_aligned_at = $realtime;
  endtask

  // score port

  function automatic void check_segment_length(input int segment_end, input string where);
    if (segment_end - segment_start != track_pixels)
      fail($sformatf("%s: %s lists %0d beats in this segment, the sample framing gives %0d complete pixels",
                     where, out_path, segment_end - segment_start, track_pixels));
  endfunction

  function automatic void check_score_beat(input logic [63:0] seen);
    logic [63:0] expected;
    note_progress();
    beats_seen = beats_seen + 1;
    if (seen[63] !== 1'b0) fail($sformatf("score beat %0d: bit 63 is not zero (%016h)", beats_seen - 1, seen));
    if (seen[60] === 1'b0 && (seen[58:0] !== 59'd0 || seen[61] !== 1'b0))
      fail($sformatf("score beat %0d: fields set without statistics (%016h)", beats_seen - 1, seen));
    if (out_pointer >= out_count) begin
      fail($sformatf("score beat %0d: %016h after the last expected beat", beats_seen - 1, seen));
      return;
    end
    expected = out_mem[out_pointer];
    if (expected == RESET_MARK) begin
      fail($sformatf("score beat %0d: %016h beyond the beats expected before core reset %0d",
                     beats_seen - 1, seen, core_resets + 1));
      return;
    end
    if (seen !== expected)
      fail($sformatf("score beat %0d (%s line %0d): expected %016h, seen %016h\n  expected %s\n  seen     %s",
                     beats_seen - 1, out_path, out_pointer + 1, expected, seen, describe_beat(expected),
                     describe_beat(seen)));
    out_pointer = out_pointer + 1;
    segment_matched = segment_matched + 1;
    if (expected[59]) begin
      last_pixel_beats = last_pixel_beats + 1;
      $display("[%0t] block end: score beat %0d carries the last pixel, statistics valid %0d", $time,
               beats_seen - 1, expected[60]);
    end
  endfunction

  // core port monitor: a transfer takes place at the next rising edge
  always @(negedge clk) begin : core_monitor
    cycle = cycle + 1;
    if (rst_n !== 1'b1) core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges >= 2) core_acted = 1'b1;
    if (core_acted && !finished) begin
      assert (!$isunknown({smp_ready, scr_valid}))
      else fail($sformatf("unknown value on smp_ready (%b) or scr_valid (%b)", smp_ready, scr_valid));
      if (rst_n !== 1'b1) begin
        assert (smp_ready === 1'b0) else fail("smp_ready high while the core is in reset");
        assert (scr_valid === 1'b0) else fail("scr_valid high while the core is in reset");
      end
      if (scr_hold && scr_hold_generation == core_generation)
        assert (scr_valid === 1'b1 && scr_data === scr_held)
        else fail($sformatf("score beat %016h withdrawn or changed to %016h (valid %b) before it was taken",
                            scr_held, scr_data, scr_valid));
      if (smp_hold)
        assert (smp_valid === 1'b1 && {smp_eob, smp_eop, smp_data} === smp_held)
        else fail("sample beat withdrawn or changed before it was taken");
      if (scr_valid === 1'b1 && scr_ready === 1'b1) check_score_beat(scr_data);
      scr_hold = scr_valid === 1'b1 && scr_ready !== 1'b1;
      scr_held = scr_data;
      scr_hold_generation = core_generation;
      smp_hold = smp_valid === 1'b1 && smp_ready !== 1'b1;
      smp_held = {smp_eob, smp_eop, smp_data};
      if (scr_ready !== 1'b1) ready_low_cycles = ready_low_cycles + 1;
    end
  end

  // ring port monitor
  always @(negedge ring_clk) begin : ring_monitor
    if (ring_rst_n !== 1'b1) ring_reset_edges = ring_reset_edges + 1;
    if (ring_reset_edges >= 2) ring_acted = 1'b1;
    if (ring_acted && !finished) begin
      assert (!$isunknown(ring_out)) else fail("unknown value on ring_out");
      if (ring_rst_n !== 1'b1 && ring_low_edges >= 1)
        assert (ring_out === 1'b0) else fail("ring_out high while the ring is in reset");
    end
    ring_low_edges = ring_rst_n !== 1'b1 ? ring_low_edges + 1 : 0;
  end

  // score port back-pressure
  task automatic run_score_ready();
    int remaining;
    bit open;
    int percent;
    remaining = 0;
    open = 1'b1;
    percent = 100;
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (remaining == 0) begin
        open = !open;
        if (workload) begin
          remaining = open ? 1000 + draw(score_random, 15000) : 1500 + draw(score_random, 3500);
          percent = open ? 90 : 0;
        end else if (open) begin
          remaining = 50 + draw(score_random, 4000);
          percent = 50 + draw(score_random, 51);
        end else begin
          remaining = draw(score_random, 8) == 0 ? 1000 + draw(score_random, 2000) : 1 + draw(score_random, 400);
          percent = draw(score_random, 4) == 0 ? 10 : 0;
        end
      end
      remaining = remaining - 1;
      scr_ready = (draw(score_random, 100) < percent) || ready_forced;
    end
  endtask

  // sample port

  function automatic void track_sample(input bit eop, input bit eob);
    bit error;
    if (track_discard) begin
      if (eob) track_discard = 1'b0;
      track_beat = 0;
      track_pixel = 0;
      return;
    end
    error = (eop != (track_beat == 7)) || (eob != (track_beat == 7 && track_pixel == 127));
    if (error) begin
      track_framing = track_framing + 1;
      $display("[%0t] sample beat %0d: framing error %0d (eop %0d eob %0d at beat %0d of pixel %0d)", $time,
               accepted_beats - 1, track_framing, eop, eob, track_beat, track_pixel);
      if (track_pixel > 0 && block_starts.size() > 0) void'(block_starts.pop_back());
      track_discard = !eob;
      track_beat = 0;
      track_pixel = 0;
    end else if (track_beat == 7) begin
      if (track_pixel == 0) block_starts.push_back(cycle);
      track_pixels = track_pixels + 1;
      track_beat = 0;
      track_pixel = track_pixel == 127 ? 0 : track_pixel + 1;
    end else begin
      track_beat = track_beat + 1;
    end
  endfunction

  function automatic int sample_gap();
    int unsigned roll;
    roll = draw(sample_random, 1000);
    if (roll < 700) return 0;
    if (roll < 960) return 1 + draw(sample_random, 4);
    if (roll < 995 || workload) return 5 + draw(sample_random, 40);
    return 100 + draw(sample_random, 400);
  endfunction

  task automatic present_beat(input int index);
    smp_data = in_mem[index][47:0];
    smp_eop = in_mem[index][49];
    smp_eob = in_mem[index][50];
    smp_valid = 1'b1;
  endtask

  task automatic complete_beat(input int index);
    do @(negedge clk); while (smp_ready !== 1'b1);
    core_align();
    smp_valid = 1'b0;
    accepted_beats = accepted_beats + 1;
    note_progress();
    track_sample(in_mem[index][49], in_mem[index][50]);
    beat_in_flight = 1'b0;
  endtask

  // Hold the sample port idle in mid-block, with the score port open, so that the lanes must wait.
  task automatic starve_lanes();
    starved_block = last_pixel_beats + 1;
    $display("[%0t] sample port idle for %0d cycles in block %0d", $time, STARVE_CYCLES, starved_block);
    ready_forced = 1'b1;
    repeat (STARVE_CYCLES) core_align();
    ready_forced = 1'b0;
  endtask

  task automatic send_beat(input int index, input bit presented);
    int gap;
    if (presented) begin
      while (beat_in_flight) @(posedge clk);
      return;
    end
    gap = sample_gap();
    if (test_name == "smoke" && starved_block == 0 && !track_discard && track_pixel == 64 && track_beat == 0) begin
      starve_lanes();
      gap = 0;
    end
    if (core_aligned_at != $realtime) core_align();
    repeat (gap) core_align();
    present_beat(index);
    complete_beat(index);
  endtask

  // configuration ring

  task automatic ring_acquire();
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_align();
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  task automatic ring_shift_frame(input logic [35:0] frame, output logic [35:0] previous);
    if (ring_aligned_at != $realtime) ring_align();
    for (int i = 0; i < 36; i++) begin
      ring_shift = 1'b1;
      ring_in = frame[i];
      @(negedge ring_clk);
      previous[i] = ring_out;
      ring_align();
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_pulse_update();
    ring_update = 1'b1;
    ring_align();
    ring_update = 1'b0;
    repeat (RESPONSE_WAIT) ring_align();
    ring_accesses = ring_accesses + 1;
    note_progress();
  endtask

  task automatic ring_check_previous(input logic [35:0] previous);
    if (pending_valid && previous !== pending_response)
      fail($sformatf("ring response to %s: expected %09h, seen %09h", pending_what, pending_response, previous));
    pending_valid = 1'b0;
  endtask

  // Shift a frame in while the previous response shifts out, so that consecutive frames cost no extra shifts.
  task automatic ring_request(input logic [35:0] frame, input logic [35:0] response, input string what);
    logic [35:0] previous;
    ring_shift_frame(frame, previous);
    ring_check_previous(previous);
    ring_pulse_update();
    pending_valid = 1'b1;
    pending_response = response;
    pending_what = what;
  endtask

  task automatic ring_flush();
    logic [35:0] previous;
    if (pending_valid) begin
      ring_shift_frame(36'd0, previous);
      ring_check_previous(previous);
    end
  endtask

  task automatic ring_read(input logic [9:0] address, input bit core_in_reset, output logic [23:0] data);
    logic [35:0] response;
    ring_flush();
    ring_shift_frame({2'b00, address, 24'd0}, response);
    ring_pulse_update();
    ring_shift_frame(36'd0, response);
    if (response[35:24] !== {1'b1, core_in_reset, address})
      fail($sformatf("ring read of %s: response header %03h, expected %03h", ring_name(address), response[35:24],
                     {1'b1, core_in_reset, address}));
    data = response[23:0];
  endtask

  function automatic logic [35:0] write_response(input logic [9:0] address);
    return {2'b10, address, 24'd0};
  endfunction

  function automatic void note_write(input logic [9:0] address, input logic [23:0] data);
    if (address >= 10'h100 && address < 10'h108) threshold_written[address[2:0]] = data;
    if (address == 10'h108) loading_written = {7'd0, data[16:0]};
  endfunction

  function automatic void reset_registers();
    for (int k = 0; k < 8; k++) threshold_written[k] = 24'h7FFFFF;
    loading_written = 24'h000040;
  endfunction

  task automatic ring_write(input logic [9:0] address, input logic [23:0] data);
    note_write(address, data);
    ring_request({2'b01, address, data}, write_response(address),
                 $sformatf("write %s <= %06h", ring_name(address), data));
  endtask

  // events

  task automatic apply_ring_event(input logic [35:0] payload);
    logic [9:0] address;
    address = payload[33:24];
    ring_acquire();
    if (payload[34])
      ring_write(address, payload[23:0]);
    else
      ring_request({2'b00, address, 24'd0}, {2'b10, address, payload[23:0]},
                   $sformatf("read %s", ring_name(address)));
    ring_release();
  endtask

  task automatic apply_core_reset(input int index, input bit present);
    logic [23:0] data;
    logic [35:0] previous;
    int hold;
    ring_acquire();
    ring_flush();

    // Hand the core a threshold write just before the reset, which must answer it with the core-in-reset bit
    if (test_name == "reset_core") begin
      ring_shift_frame({2'b01, ADDR_THRESHOLD0, ~threshold_written[0]}, previous);
      ring_update = 1'b1;
      ring_align();
      ring_update = 1'b0;
      pending_valid = 1'b1;
      pending_response = {2'b11, ADDR_THRESHOLD0, 24'd0};
      pending_what = "threshold write in progress at a core reset";
      ring_accesses = ring_accesses + 1;
    end
    core_align();
    #(period_ns * (0.05 + 0.2 * real'(draw(sample_random, 1000)) / 1000.0));
    rst_n = 1'b0;
    core_generation = core_generation + 1;
    core_resets = core_resets + 1;
    $display("[%0t] core reset %0d before sample beat %0d (beat %0d of a pixel), %0d score beats seen", $time,
             core_resets, index, track_beat, beats_seen);

    // restart the score segment after the reset mark
    begin
      int mark;
      mark = -1;
      for (int i = out_pointer; i < out_count && mark < 0; i++) if (out_mem[i] == RESET_MARK) mark = i;
      if (mark < 0) begin
        fail($sformatf("core reset %0d: %s has no reset mark left", core_resets, out_path));
        mark = out_count - 1;
      end else begin
        check_segment_length(mark, $sformatf("core reset %0d", core_resets));
      end
      $display("[%0t] core reset %0d: %0d of %0d beats of the segment were emitted", $time, core_resets,
               segment_matched, mark - segment_start);
      out_pointer = mark + 1;
      segment_start = out_pointer;
      segment_matched = 0;
    end
    track_discard = 1'b1;
    track_beat = 0;
    track_pixel = 0;
    track_pixels = 0;
    track_framing = 0;
    last_pixel_beats = 0;
    blocks_checked = 0;
    block_starts.delete();
    reset_registers();

    // hold the next beat valid through the release
    core_align();
    if (present) begin
      present_beat(index);
      beat_in_flight = 1'b1;
      fork
        complete_beat(index);
      join_none
    end
    beat_presented = present;
    if (test_name == "reset_core") begin
      repeat (RESPONSE_WAIT) ring_align();
      ring_read(ADDR_IDENT, 1'b1, data);
      if (data !== 24'd0) fail($sformatf("ring read during core reset returned data %06h", data));
      else $display("[%0t] ring read during core reset answered core in reset", $time);
    end else begin
      hold = 4 + draw(sample_random, 40);
      repeat (hold) @(posedge clk);
    end
    core_align();
    #(period_ns * (0.05 + 0.2 * real'(draw(sample_random, 1000)) / 1000.0));
    rst_n = 1'b1;
    ring_release();
    note_progress();
  endtask

  task automatic assert_ring_reset();
    #(1.0 + real'(draw(ring_random, 12)));
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
  endtask

  // Release between a rising and a falling edge, so that a frame can start shifting at the next rising edge.
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(RING_DRIVE_NS + real'(draw(ring_random, 10)));
    ring_rst_n = 1'b1;
    ring_aligned_at = $realtime;
  endtask

  // Time from a moment to the next rising edge of the core clock
  function automatic real core_edge_gap(input realtime moment);
    real since;
    since = moment - core_edge_at;
    while (since >= period_ns) since = since - period_ns;
    return period_ns - since;
  endfunction

  // Reset the ring shortly after an update: the write lands whole or not at all. With early set, the reset
  // comes before any core clock edge has sampled the request where the phase of the clocks allows it, and
  // otherwise just after the first such edge, so that the core takes a request that is then withdrawn.
  task automatic reset_after_update(input logic [23:0] value, input bit early);
    logic [23:0] other;
    logic [23:0] data;
    logic [35:0] previous;
    realtime taken_at;
    other = value ^ (early ? 24'h0F3C5A : 24'h30C3A5);
    ring_shift_frame({2'b01, ADDR_THRESHOLD0, other}, previous);

    // The two clocks keep nearly the same phase for many cycles, so wait for a ring edge at least 2 ns
    // ahead of a core edge
    if (early)
      for (int tries = 0; tries < 5 && core_edge_gap(ring_edge_at + 40.0) < 2.0; tries++) ring_align();
    ring_update = 1'b1;
    @(posedge ring_clk);
    taken_at = $realtime;
    #(0.5);
    ring_update = 1'b0;
    if (core_edge_at > taken_at) begin
      $display("[%0t] ring reset after the first core edge that sampled the update", $time);
    end else if (early && core_edge_at + period_ns - $realtime > 1.0) begin
      $display("[%0t] ring reset before any core edge sampled the update", $time);
    end else begin
      @(posedge clk);
      #(1.0);
      $display("[%0t] ring reset 1 ns after the first core edge that sampled the update", $time);
    end
    ring_rst_n = 1'b0;
    repeat (3) ring_align();
    release_ring_reset();
    repeat (RESPONSE_WAIT + 4) ring_align();
    ring_read(ADDR_THRESHOLD0, 1'b0, data);
    if (data !== value && data !== other)
      fail($sformatf("ring reset after an update left threshold 0 at %06h, expected %06h or %06h", data, value,
                     other));
    else if (data == other) $display("[%0t] ring reset after an update: the write landed whole", $time);
    else $display("[%0t] ring reset after an update: the write was dropped whole", $time);
    if (data !== value) begin
      ring_write(ADDR_THRESHOLD0, value);
      ring_flush();
    end
  endtask

  // Cut a frame in mid-shift, offer an update in reset, and start the next frame at the first rising edge after
  // the release. That frame is the next event when it is a ring frame at the same beat, else a read.
  task automatic apply_ring_reset(input int index, inout int pointer);
    logic [23:0] value;
    logic [35:0] previous;
    logic [59:0] next;
    logic [35:0] frame;
    logic [35:0] response;
    string what;
    int cut;
    ring_acquire();
    ring_read(ADDR_THRESHOLD0, 1'b0, value);
    if (test_name == "reset_ring") begin
      reset_after_update(value, 1'b1);
      reset_after_update(value, 1'b0);
    end

    cut = 1 + draw(ring_random, 35);
    for (int i = 0; i < cut; i++) begin
      ring_shift = 1'b1;
      ring_in = value[i % 24] ^ i[0];
      ring_align();
    end
    assert_ring_reset();
    $display("[%0t] ring reset after %0d of 36 frame bits", $time, cut);
    repeat (2) ring_align();
    ring_update = 1'b1;
    ring_align();
    ring_update = 1'b0;
    ring_shift = 1'b1;
    ring_align();
    ring_shift = 1'b0;
    repeat (draw(ring_random, 4)) ring_align();

    next = pointer + 1 < event_count ? event_mem[pointer + 1] : EVENT_END;
    if (int'(next[59:40]) == index && int'(next[39:36]) == EVENT_RING) begin
      pointer = pointer + 1;
      if (next[34]) note_write(next[33:24], next[23:0]);
      frame = {1'b0, next[34:24], next[34] ? next[23:0] : 24'd0};
      response = {2'b10, next[33:24], next[34] ? 24'd0 : next[23:0]};
      what = {next[34] ? string'("write ") : string'("read "), ring_name(next[33:24]), " after a ring reset"};
    end else begin
      frame = {2'b00, ADDR_THRESHOLD0, 24'd0};
      response = {2'b10, ADDR_THRESHOLD0, value};
      what = "read threshold 0 after a ring reset";
    end
    release_ring_reset();
    ring_shift_frame(frame, previous);
    if (previous !== 36'd0) fail($sformatf("ring segment holds %09h after a ring reset", previous));
    ring_pulse_update();
    ring_shift_frame(36'd0, previous);
    if (previous !== response) fail($sformatf("%s: expected %09h, seen %09h", what, response, previous));
    else $display("[%0t] %s in the first ring cycle after the release: %09h", $time, what, previous);
    ring_release();
  endtask

  task automatic apply_drain();
    longint start;
    start = cycle;
    while (segment_matched < track_pixels && cycle - start < IDLE_LIMIT) @(posedge clk);
    if (segment_matched < track_pixels)
      fail($sformatf("drain: %0d of %0d score beats after %0d cycles", segment_matched, track_pixels, IDLE_LIMIT));
  endtask

  task automatic apply_events(input int index, inout int pointer);
    logic [59:0] entry;
    while (pointer < event_count && int'(event_mem[pointer][59:40]) <= index && !finished) begin
      entry = event_mem[pointer];
      case (int'(entry[39:36]))
        EVENT_RING: apply_ring_event(entry[35:0]);
        EVENT_CORE_RESET: begin
          bit last;
          last = pointer + 1 >= event_count || int'(event_mem[pointer + 1][59:40]) != index;
          // A beat without smp_eob is dropped in discard whenever it arrives, so it may be taken before the
          // events that follow at its index.
          apply_core_reset(index, index < in_count && (last || !in_mem[index][50]));
        end
        EVENT_RING_RESET: apply_ring_reset(index, pointer);
        EVENT_DRAIN: apply_drain();
        default: fail($sformatf("event %0d: unknown kind %0d", pointer, entry[39:36]));
      endcase
      pointer = pointer + 1;
    end
  endtask

  // block accounting

  task automatic check_block();
    logic [23:0] blocks;
    logic [23:0] cycles;
    logic [23:0] stalls;
    logic [23:0] waits;
    int measured;
    longint span;
    ring_read(ADDR_BLOCKS, 1'b0, blocks);
    if (int'(blocks) == blocks_checked) return;
    if (int'(blocks) != blocks_checked + 1) begin
      fail($sformatf("blocks register reads %0d, expected %0d", blocks, blocks_checked + 1));
      blocks_checked = int'(blocks);
      return;
    end
    ring_read(ADDR_CYCLES, 1'b0, cycles);
    ring_read(ADDR_STALLS, 1'b0, stalls);
    ring_read(ADDR_WAITS, 1'b0, waits);
    blocks_checked = blocks_checked + 1;
    blocks_accounted = blocks_accounted + 1;
    measured = int'(cycles) - int'(stalls);
    stall_total = stall_total + longint'(stalls);
    if (measured > block_cycles_max) block_cycles_max = measured;
    if (cycles !== 24'(unstalled) + stalls)
      fail($sformatf("block %0d: cycles %0d, expected %0d unstalled + %0d stalls = %0d", blocks_checked, cycles,
                     unstalled, stalls, unstalled + int'(stalls)));

    // The span starts after the first pixel is complete and ends before the blocks register counts it.
    if (block_starts.size() == 0) begin
      fail($sformatf("block %0d accounted without a first pixel", blocks_checked));
    end else begin
      span = cycle - block_starts.pop_front();
      if (longint'(cycles) + longint'(waits) > span)
        fail($sformatf("block %0d: cycles %0d + waits %0d exceed the %0d cycles since its first pixel", blocks_checked,
                       cycles, waits, span));
    end
    if (blocks_checked == starved_block && int'(waits) < STARVE_CYCLES - STARVE_MARGIN)
      fail($sformatf("block %0d: waits %0d after the sample port was idle for %0d cycles", blocks_checked, waits,
                     STARVE_CYCLES));
    $display("[%0t] block %0d accounted: cycles %0d = %0d unstalled + %0d stalls, waits %0d", $time,
             blocks_checked, cycles, measured, stalls, waits);
  endtask

  task automatic run_accounting();
    int generation;
    forever begin
      @(posedge clk);
      if (last_pixel_beats > blocks_checked && !finished) begin
        generation = core_generation;
        repeat (POLL_CYCLES) @(posedge clk);
        ring_acquire();
        if (generation == core_generation && last_pixel_beats > blocks_checked) check_block();
        ring_release();
      end
    end
  endtask

  // Write unmapped addresses that would alias the thresholds and the loading if an address bit were lost, then
  // read every writable register back.
  task automatic check_registers();
    logic [23:0] data;
    ring_acquire();
    ring_write(10'h300, 24'h5A5A5A);
    ring_write(10'h308, 24'h1A5A5A);
    ring_write(10'h3FF, 24'hFFFFFF);
    ring_write(10'h111, 24'h123456);
    for (int k = 0; k < 8; k++) begin
      ring_read(ADDR_THRESHOLD0 + 10'(k), 1'b0, data);
      if (data !== threshold_written[k])
        fail($sformatf("threshold %0d reads %06h, written %06h", k, data, threshold_written[k]));
    end
    ring_read(10'h108, 1'b0, data);
    if (data !== loading_written) fail($sformatf("loading reads %06h, written %06h", data, loading_written));
    ring_read(10'h300, 1'b0, data);
    if (data !== 24'd0) fail($sformatf("unmapped address 300 reads %06h", data));
    ring_read(10'h3FF, 1'b0, data);
    if (data !== 24'd0) fail($sformatf("unmapped address 3ff reads %06h", data));
    ring_release();
  endtask

  // watchdog

  task automatic finish_run(input bit completed);
    if (finished) return;
    finished = 1'b1;
    if (workload && completed) begin
      if (blocks_accounted == 0) fail("no block was accounted, so the workload has no figures");
      $display("FIGURE block_cycles %0d", block_cycles_max);
      $display("FIGURE stall_cycles %0d", stall_total);
      $display("FIGURE lanes %0d", lanes);
    end
    $display("run test=%s,seed=%0d: %0d sample beats, %0d score beats, %0d ring frames, %0d blocks accounted, %0d stalls, %0d core cycles, %0d errors",
             test_name, seed, accepted_beats, beats_seen, ring_accesses, blocks_accounted, stall_total, cycle, errors);
    if (completed && errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic run_watchdog();
    forever begin
      @(posedge clk);
      if (errors >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", errors);
        finish_run(1'b0);
      end
      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d sample beats, %0d of %0d score lines)",
                       IDLE_LIMIT, accepted_beats, in_count, out_pointer, out_count));
        finish_run(1'b0);
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
        finish_run(1'b0);
      end
    end
  endtask

  // run

  task automatic run();
    logic [23:0] ident;
    logic [23:0] framing;
    int event_pointer;
    longint start;

    $timeformat(-9, 0, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 1.0 || period_ns > 1000.0) begin
      $display("ERROR period_ns %f out of range", period_ns);
      period_ns = 8.333;
      errors = errors + 1;
    end
    drive_ns = 0.2 * period_ns;
    workload = test_name == "workload";
    sample_random = seed_stream(seed, 1);
    score_random = seed_stream(seed, 2);
    ring_random = seed_stream(seed, 3);
    clock_random = seed_stream(seed, 4);
    ring_phase_ns = real'(draw(clock_random, 40000)) / 1000.0;
    $display("run test=%s,seed=%0d: clk %.3f ns, ring_clk 40 ns from %.3f ns", test_name, seed, period_ns,
             ring_phase_ns);

    load_vectors();
    reset_registers();
    cycle_limit = 200 * longint'(in_count) + 60000 * (longint'(in_count) / 1024 + 3) + 600 * longint'(event_count);

    fork
      run_core_clock();
      run_ring_clock();
      run_watchdog();
    join_none

    // reset both domains
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(RING_DRIVE_NS + real'(draw(ring_random, 10)));
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    fork
      run_score_ready();
      run_accounting();
    join_none
    repeat (4) @(posedge ring_clk);

    // identify
    ring_acquire();
    ring_read(ADDR_IDENT, 1'b0, ident);
    ring_release();
    lanes = int'(ident[7:0]);
    if (ident[23:8] !== 16'h4801 || lanes < 4 || lanes > 8) fail($sformatf("ident reads %06h", ident));
    unstalled = schedule_cycles(lanes);
    if (unstalled <= 0) fail($sformatf("schedule.hex gives no unstalled count for %0d lanes", lanes));
    $display("[%0t] ident %06h: %0d lanes, %0d unstalled cycles a block", $time, ident, lanes, unstalled);
    if (errors > 0) return;
    note_progress();

    // stream
    event_pointer = 0;
    for (int index = 0; index < in_count && !finished; index++) begin
      beat_presented = 1'b0;
      apply_events(index, event_pointer);
      send_beat(index, beat_presented);
      if (index % 1024 == 1023) $display("[%0t] %0d of %0d sample beats sent", $time, index + 1, in_count);
    end
    apply_events(in_count, event_pointer);
    if (event_pointer < event_count) fail($sformatf("%0d events lie beyond the last beat", event_count - event_pointer));
    @(posedge clk);
    ring_acquire();
    ring_flush();
    ring_release();
    $display("[%0t] all %0d sample beats sent", $time, accepted_beats);

    // finish
    check_segment_length(out_count, "end of run");
    start = cycle;
    while (out_pointer < out_count && cycle - start < 4 * IDLE_LIMIT) @(posedge clk);
    if (out_pointer < out_count)
      fail($sformatf("%0d of %0d score lines checked after %0d cycles", out_pointer, out_count, cycle - start));
    start = cycle;
    while (blocks_checked < last_pixel_beats && cycle - start < 4 * IDLE_LIMIT) @(posedge clk);
    if (blocks_checked < last_pixel_beats)
      fail($sformatf("%0d of %0d blocks accounted after %0d cycles", blocks_checked, last_pixel_beats, cycle - start));
    repeat (3000) @(posedge clk);
    check_registers();
    ring_acquire();
    ring_read(ADDR_FRAMING, 1'b0, framing);
    ring_release();
    if (int'(framing) != track_framing)
      fail($sformatf("framing register reads %0d, the sample framing gives %0d", framing, track_framing));
    if (stall_total > ready_low_cycles + 2 * blocks_accounted)
      fail($sformatf("%0d stalls reported with scr_ready low for only %0d cycles", stall_total, ready_low_cycles));
    if (workload && stall_total == 0) fail("workload: back-pressure never stalled the lanes");
    finish_run(1'b1);
  endtask

  initial begin
    run();
    finish_run(1'b0);
  end

endmodule
