// Detector top-level testbench

`timescale 1ns / 1ps

module htd_tb;

  localparam int IN_DEPTH = 16384;
  localparam int EVENT_DEPTH = 4096;
  localparam int OUT_DEPTH = 4096;
  localparam int SCHEDULE_DEPTH = 16;
  localparam int IDLE_LIMIT = 60000;
  localparam int POLL_CYCLES = 1024;
  localparam int RESPONSE_WAIT = 16;
  localparam int RESEND_LIMIT = 40;
  localparam int STARVE_CYCLES = 3000;
  localparam int STARVE_MARGIN = 1000;
  localparam real RING_DRIVE_NS = 5.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_LEAD_NS = 0.5;

  // Ring clock edges with both resets high before the first reset. The core synchronizer releases on the
  // fifth clk edge and the ring synchronizer on the second ring_clk edge, so four ring edges cover both.
  localparam int POWER_UP_RING_EDGES = 4;

  // core reset edges, counted from the fall and from the rise of rst_n
  localparam int RESET_LOW_MIN = 8;
  localparam int CLOSED_FROM = 4;
  localparam int OPEN_EARLIEST = 6;
  localparam int OPEN_LATEST = 7;

  // core held in its commit copy
  // The last result of a block arrives at most a pixel and the lane and score latencies after the beat before
  // it was presented, and the margin covers those latencies.
  localparam int HOLD_MARGIN = 40;
  localparam int RELEASE_CYCLES = 4;
  localparam int TAKE_CYCLES = 4;
  localparam int BUSY_REFUSALS = 4;

  localparam logic [51:0] IN_END = '1;
  localparam logic [59:0] EVENT_END = '1;
  localparam logic [63:0] OUT_END = '1;
  localparam logic [79:0] SCHEDULE_END = '1;
  localparam logic [63:0] RESET_MARK = 64'h8000_0000_0000_0001;

  // score beats by flag count
  localparam int FLAGS_NONE = 0;
  localparam int FLAGS_ONE = 1;
  localparam int FLAGS_SEVERAL = 2;

  localparam logic [9:0] ADDR_THRESHOLD0 = 10'h100;
  localparam logic [9:0] ADDR_COMMIT = 10'h109;
  localparam logic [9:0] ADDR_FRAMING = 10'h10B;
  localparam logic [9:0] ADDR_CYCLES = 10'h10C;
  localparam logic [9:0] ADDR_STALLS = 10'h10D;
  localparam logic [9:0] ADDR_WAITS = 10'h10E;
  localparam logic [9:0] ADDR_IDENT = 10'h10F;
  localparam logic [9:0] ADDR_BLOCKS = 10'h110;
  localparam logic [23:0] THRESHOLD_RESET = 24'h7FFFFF;

  localparam int EVENT_RING = 1;
  localparam int EVENT_CORE_RESET = 2;
  localparam int EVENT_RING_RESET = 3;
  localparam int EVENT_DRAIN = 4;
  localparam int EVENT_TIMED_RING = 5;

  // refusal reasons, response bits 23:0
  localparam logic [23:0] REASON_IN_RESET = 24'h000001;
  localparam logic [23:0] REASON_BUSY = 24'h000002;
  localparam logic [23:0] REASON_LOCKED = 24'h000004;
  localparam logic [23:0] REASON_OVERRUN = 24'h000008;

  // expected outcome of a ring frame
  localparam int EXPECT_DONE = 0;
  localparam int EXPECT_READ = 1;
  localparam int EXPECT_LOCKED = 2;
  localparam int EXPECT_IN_RESET = 3;
  localparam int EXPECT_RELEASE = 4;
  localparam int EXPECT_ANY = 5;
  localparam int EXPECT_CUT = 6;

  // verdict on a response
  localparam int RING_OK = 0;
  localparam int RING_RESEND = 1;
  localparam int RING_RESEND_BOTH = 2;

  typedef struct {
    logic [35:0] frame;
    logic [35:0] response;
    int outcome;
    int provoke;
    bit in_finalize;
    bit at_release;
    int tries;
    string what;
  } ring_item_t;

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
  logic [79:0] schedule_mem [SCHEDULE_DEPTH];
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
  int error_limit = 20;
  bit finished = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 0;
  longint power_up_cycles = 0;

  // core reset edges
  bit core_low = 1'b0;
  bit releasing = 1'b0;
  bit monitor_on = 1'b0;
  int fall_edges = 0;
  int rise_edges = 0;
  longint rise_cycle = 0;
  int ring_reset_edges = 0;
  int ring_low_edges = 0;
  bit ring_acted = 1'b0;
  int core_generation = 0;
  int busy_lane_resets = 0;
  int timed_resets = 0;

  // score checker
  int out_pointer = 0;
  int segment_start = 0;
  int segment_matched = 0;
  int beats_seen = 0;
  int last_pixel_beats = 0;
  longint last_beat_cycle = -1;
  int core_resets = 0;
  bit scr_hold = 1'b0;
  logic [63:0] scr_held = '0;
  longint ready_low_cycles = 0;
  int flags_listed [3] = '{0, 0, 0};
  int flags_compared [3] = '{0, 0, 0};
  int lone_listed [8] = '{default: 0};
  int lone_compared [8] = '{default: 0};

  // sample driver and framing tracker
  bit smp_hold = 1'b0;
  bit beat_presented = 1'b0;
  bit beat_in_flight = 1'b0;
  bit offered_in_reset = 1'b0;
  logic [49:0] smp_held = '0;
  int accepted_beats = 0;
  bit track_discard = 1'b1;
  int track_beat = 0;
  int track_pixel = 0;
  int track_pixels = 0;
  int track_framing = 0;

  // ring host
  realtime ring_aligned_at = -1.0;
  realtime core_aligned_at = -1.0;
  realtime core_edge_at = -1.0;
  realtime ring_edge_at = -1.0;
  bit ring_busy = 1'b0;
  ring_item_t ring_queue [$];
  ring_item_t pending;
  bit pending_valid = 1'b0;
  ring_item_t overrun_victim;
  bit overrun_armed = 1'b0;
  logic [35:0] segment_echo = '0;
  bit echo_valid = 1'b0;
  logic [23:0] read_data = '0;
  logic [23:0] ident_value = '0;
  int ring_accesses = 0;
  int ring_events = 0;
  int timed_frames = 0;

  // refusals seen
  int busy_refusals = 0;
  int locked_refusals = 0;
  int locked_expected = 0;
  int reset_refusals = 0;
  int release_refusals = 0;
  int overrun_refusals = 0;
  int overruns_provoked = 0;

  // score beats held to stall the core in its commit copy
  bit busy_arm = 1'b0;
  bit busy_holding = 1'b0;
  int busy_target = 0;
  longint hold_released_at = -1;
  int busy_window_index = -1;
  int busy_windows = 0;
  bit busy_window_open = 1'b0;
  int busy_window_start = 0;
  int window_refusals = 0;
  int window_refusals_least = -1;
  int hold_event_index = -1;

  // configuration registers as written
  logic [23:0] threshold_written [8];
  logic [23:0] loading_written = 24'h000040;

  // block accounting
  int lanes = 0;
  int unstalled = 0;
  int pixel_cycles = 0;
  int copy_cycles = 0;
  int finalize_cycles = 0;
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
    if (errors <= error_limit) $display("ERROR [%0t] %s", $time, message);
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  function automatic string describe_beat(input logic [63:0] beat);
    return $sformatf("rx %0d score %0d index %0d flags %02h last %0d valid %0d clamped %0d resync %0d top %0d",
                     beat[23:0], $signed(beat[47:24]), beat[50:48], beat[58:51], beat[59], beat[60], beat[61],
                     beat[62], beat[63]);
  endfunction

  function automatic int flag_class(input logic [63:0] beat);
    int count;
    count = $countones(beat[58:51]);
    return count > 1 ? FLAGS_SEVERAL : count;
  endfunction

  // Give the flag that stands alone in a beat, or -1
  function automatic int lone_flag(input logic [63:0] beat);
    if ($countones(beat[58:51]) != 1) return -1;
    for (int k = 0; k < 8; k++) if (beat[51 + k]) return k;
    return -1;
  endfunction

  function automatic string flag_class_name(input int class_index);
    case (class_index)
      FLAGS_NONE: return "no flag";
      FLAGS_ONE: return "one flag";
      default: return "several flags";
    endcase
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

    // Check bit 63 of every expected beat and sort the beats by flag count.
    for (int i = 0; i < out_count; i++) begin
      if (out_mem[i] == RESET_MARK) continue;
      if (out_mem[i][63] !== |out_mem[i][58:51])
        fail($sformatf("%s line %0d: bit 63 of %016h is not the OR of its flags", out_path, i + 1, out_mem[i]));
      flags_listed[flag_class(out_mem[i])] = flags_listed[flag_class(out_mem[i])] + 1;
      if (lone_flag(out_mem[i]) >= 0) lone_listed[lone_flag(out_mem[i])] = lone_listed[lone_flag(out_mem[i])] + 1;
    end
    for (int i = 0; i < in_count; i++)
      if ($isunknown(in_mem[i]) || in_mem[i][51] || in_mem[i][48]) fail($sformatf("input beat %0d malformed", i));
    for (int i = 1; i < event_count; i++)
      if (event_mem[i][59:40] < event_mem[i - 1][59:40]) fail($sformatf("event %0d out of order", i));
    $display("vectors: %0d input beats, %0d events, %0d score lines", in_count, event_count, out_count);
  endtask

  // Take the unstalled block, pixel, commit copy and finalize cycles of a lane count
  task automatic load_schedule(input int lane_count);
    for (int i = 0; i < SCHEDULE_DEPTH; i++)
      if (!$isunknown(schedule_mem[i]) && schedule_mem[i] !== SCHEDULE_END && int'(schedule_mem[i][79:72]) == lane_count)
      begin
        unstalled = int'(schedule_mem[i][71:48]);
        pixel_cycles = int'(schedule_mem[i][47:32]);
        copy_cycles = int'(schedule_mem[i][31:16]);
        finalize_cycles = int'(schedule_mem[i][15:0]);
      end
  endtask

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
    if (seen[63] !== |seen[58:51])
      fail($sformatf("score beat %0d: bit 63 is %b with flags %08b, it must be their OR (%016h)", beats_seen - 1,
                     seen[63], seen[58:51], seen));
    if (seen[60] === 1'b0 && (seen[58:0] !== 59'd0 || seen[61] !== 1'b0))
      fail($sformatf("score beat %0d: fields set without statistics (%016h)", beats_seen - 1, seen));
    if (seen[59] === 1'b1) last_beat_cycle = cycle;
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
    flags_compared[flag_class(seen)] = flags_compared[flag_class(seen)] + 1;
    if (lone_flag(seen) >= 0) lone_compared[lone_flag(seen)] = lone_compared[lone_flag(seen)] + 1;
    out_pointer = out_pointer + 1;
    segment_matched = segment_matched + 1;
    if (expected[59]) begin
      last_pixel_beats = last_pixel_beats + 1;
      $display("[%0t] block end: score beat %0d carries the last pixel, statistics valid %0d", $time,
               beats_seen - 1, expected[60]);
    end
  endfunction

  // Skip the beats that a core reset cut off and restart the checker after the reset mark.
  function automatic void restart_segment();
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
  endfunction

  // count clk edges from each fall and rise of rst_n
  always @(posedge clk) begin : reset_edges
    if (rst_n !== 1'b1) begin
      if (!core_low) fall_edges = 0;
      core_low = 1'b1;
      fall_edges = fall_edges + 1;
    end else begin
      if (core_low) begin
        if (fall_edges < RESET_LOW_MIN)
          fail($sformatf("rst_n was low for only %0d clk edges, at least %0d are needed", fall_edges,
                         RESET_LOW_MIN));
        rise_edges = 0;
        releasing = core_resets > 0;
      end
      core_low = 1'b0;
      rise_edges = rise_edges + 1;
    end
  end

  // Check the core ports at the falling edge, for a transfer at the next rising edge. The ports must be closed
  // from edge k + 1 after rst_n falls, which is at most the fourth edge, and after a core reset in mid-traffic
  // until the fifth edge after rst_n rises, and open at the seventh. A held score beat may only be withdrawn once
  // the third edge has passed.
  always @(negedge clk) begin : core_monitor
    bit closed;
    bit settling;
    cycle = cycle + 1;
    settling = core_low && fall_edges < CLOSED_FROM;
    closed = (core_low && !settling) || (!core_low && releasing && rise_edges < OPEN_EARLIEST);
    if (core_low && !settling) monitor_on = 1'b1;
    if (monitor_on && !finished) begin
      if (!settling)
        assert (!$isunknown({smp_ready, scr_valid}))
        else fail($sformatf("unknown value on smp_ready (%b) or scr_valid (%b)", smp_ready, scr_valid));
      if (closed) begin
        assert (smp_ready === 1'b0)
        else fail($sformatf("smp_ready high %0d clk edges after rst_n %s", core_low ? fall_edges : rise_edges,
                            core_low ? "fell" : "rose"));
        assert (scr_valid === 1'b0)
        else fail($sformatf("scr_valid high %0d clk edges after rst_n %s", core_low ? fall_edges : rise_edges,
                            core_low ? "fell" : "rose"));
      end
      if (!core_low && releasing && rise_edges == OPEN_LATEST)
        assert (smp_ready === 1'b1)
        else fail($sformatf("smp_ready still low %0d clk edges after rst_n rose", OPEN_LATEST));
      if (scr_hold && !(core_low && fall_edges >= CLOSED_FROM - 1))
        assert (scr_valid === 1'b1 && scr_data === scr_held)
        else fail($sformatf("score beat %016h withdrawn or changed to %016h (valid %b) before it was taken",
                            scr_held, scr_data, scr_valid));
      if (smp_hold)
        assert (smp_valid === 1'b1 && {smp_eob, smp_eop, smp_data} === smp_held)
        else fail("sample beat withdrawn or changed before it was taken");
      if (scr_valid === 1'b1 && scr_ready === 1'b1) check_score_beat(scr_data);
      scr_hold = scr_valid === 1'b1 && scr_ready !== 1'b1;
      scr_held = scr_data;
      smp_hold = smp_valid === 1'b1 && smp_ready !== 1'b1;
      smp_held = {smp_eob, smp_eop, smp_data};
      if (scr_ready !== 1'b1) ready_low_cycles = ready_low_cycles + 1;
    end
    if (!core_low && rise_edges > OPEN_LATEST) releasing = 1'b0;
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
    bit taken;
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
      taken = draw(score_random, 100) < percent;

      // hold ready low from the beat before the last of a block for the signature-busy window
      if (busy_arm && segment_matched >= busy_target) begin
        busy_arm = 1'b0;
        busy_holding = 1'b1;
      end
      scr_ready = ready_forced || (taken && !busy_holding);
    end
  endtask

  // Hold scr_ready low from the beat before the last of a block, so that the output queue is full when the last
  // result arrives and the stall freezes the core at the start of its factor update. The hold is armed as the
  // block's 127th pixel starts, before its beat can have been taken.
  function automatic void arm_hold();
    busy_target = track_pixels;
    busy_arm = 1'b1;
    $display("[%0t] scr_ready to be held low from score beat %0d of the segment", $time, busy_target);
  endfunction

  function automatic void release_hold(input string what);
    if (!busy_holding && !busy_arm) return;
    busy_arm = 1'b0;
    busy_holding = 1'b0;
    hold_released_at = cycle;
    $display("[%0t] scr_ready free again after %s", $time, what);
  endfunction

  // Wait until the beat before the last is held at the port, and then until the last result must have stalled
  // the core. Fail when the hold was never armed, since the stall then cannot happen.
  task automatic hold_in_copy(input string what);
    longint start;
    longint held_at;
    start = cycle;
    if (!busy_arm && !busy_holding) begin
      fail($sformatf("%s: scr_ready was not held from the beat before the last of the block", what));
      return;
    end
    while (!(busy_holding && segment_matched == busy_target && scr_valid === 1'b1) && cycle - start < IDLE_LIMIT
           && !finished)
      @(posedge clk);
    held_at = cycle;
    if (segment_matched != busy_target || scr_valid !== 1'b1)
      fail($sformatf("%s: the beat before the last of the block never reached the port", what));
    while (cycle < (held_at > start ? held_at : start) + pixel_cycles + HOLD_MARGIN && !finished) @(posedge clk);
    $display("[%0t] %s: beat before the last held at the port from cycle %0d, core stalled by cycle %0d", $time,
             what, held_at, cycle);
  endtask

  // Read commit while the core is held. Pending still set shows that the stall froze the core before its commit
  // copy ended.
  task automatic check_commit_pending(input string what);
    logic [23:0] data;
    ring_read(ADDR_COMMIT, 1'b0, data);
    if (data !== 24'd1)
      fail($sformatf("%s: commit reads %06h while the core is held stalled, so its commit copy had already ended",
                     what, data));
    else
      $display("[%0t] %s: commit still pending while the core is held stalled in its commit copy", $time, what);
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
    if (offered_in_reset) begin
      offered_in_reset = 1'b0;
      if (core_low || rise_edges + 1 > OPEN_LATEST + 1)
        fail($sformatf("sample beat offered through a core reset taken only at edge %0d after rst_n rose",
                       rise_edges + 1));
      else
        $display("[%0t] sample beat offered through a core reset taken at edge %0d after rst_n rose", $time,
                 rise_edges + 1);
    end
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

  function automatic ring_item_t make_item(input logic [35:0] frame, input logic [35:0] response, input int outcome,
                                           input string what);
    ring_item_t item;
    item.frame = frame;
    item.response = response;
    item.outcome = outcome;
    item.provoke = 0;
    item.in_finalize = 1'b0;
    item.at_release = 1'b0;
    item.tries = 0;
    item.what = what;
    return item;
  endfunction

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

  // Raise ring_update at once, clear of the next ring edge, and lower it after the edge that takes it.
  task automatic ring_update_now(output longint taken_cycle);
    if ($realtime - ring_edge_at > RING_PERIOD_NS - 2.0) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_update = 1'b1;
    @(posedge ring_clk);
    taken_cycle = cycle;
    #(RING_DRIVE_NS);
    ring_aligned_at = $realtime;
    ring_update = 1'b0;
  endtask

  function automatic string ring_expectation(input ring_item_t item);
    case (item.outcome)
      EXPECT_READ: return $sformatf("expected a read response with header %03h", {2'b10, item.frame[33:24]});
      EXPECT_LOCKED: return $sformatf("expected %09h (commit pending)", {2'b11, item.frame[33:24], REASON_LOCKED});
      EXPECT_IN_RESET: return $sformatf("expected %09h (core in reset)", {2'b11, item.frame[33:24], REASON_IN_RESET});
      EXPECT_CUT: return $sformatf("expected %09h (executed) or %09h (core in reset)", {2'b10, item.frame[33:24], 24'd0},
                                   {2'b11, item.frame[33:24], REASON_IN_RESET});
      default: return $sformatf("expected %09h", item.response);
    endcase
  endfunction

  // Judge the response of the pending frame, which has just been shifted out. Signature busy and, just after a
  // core reset, core in reset ask for the frame again; an overrun refusal asks for the frame of the overrun and
  // the refused one again. Every other refusal, and every other response, fails unless it was expected.
  function automatic int ring_judge(input logic [35:0] seen);
    logic [9:0] address;
    logic [23:0] reason;
    bit refused;
    if (echo_valid && seen !== segment_echo)
      fail($sformatf("ring segment returned %09h where %09h had been shifted in", seen, segment_echo));
    echo_valid = 1'b0;
    if (!pending_valid) return RING_OK;
    pending_valid = 1'b0;
    address = pending.frame[33:24];
    refused = seen[35:34] === 2'b11 && seen[33:24] === address;
    reason = seen[23:0];

    if (pending.outcome == EXPECT_ANY) return RING_OK;
    if (overrun_armed) begin
      overrun_armed = 1'b0;
      if (refused && reason === REASON_OVERRUN) begin
        overrun_refusals = overrun_refusals + 1;
        $display("[%0t] ring overrun refused %s with %09h, sending both frames again", $time, pending.what, seen);
        return RING_RESEND_BOTH;
      end
      fail($sformatf("ring response to %s after an overrun: expected %09h, seen %09h", pending.what,
                     {2'b11, address, REASON_OVERRUN}, seen));
      return RING_OK;
    end

    case (pending.outcome)
      EXPECT_READ: begin
        if (seen[35:24] === {2'b10, address}) begin
          read_data = seen[23:0];
          return RING_OK;
        end
      end
      EXPECT_LOCKED: begin
        if (refused && reason === REASON_LOCKED) begin
          locked_refusals = locked_refusals + 1;
          return RING_OK;
        end
      end
      EXPECT_IN_RESET: begin
        if (refused && reason === REASON_IN_RESET) begin
          reset_refusals = reset_refusals + 1;
          return RING_OK;
        end
      end
      EXPECT_CUT: begin
        if (refused && reason === REASON_IN_RESET) begin
          reset_refusals = reset_refusals + 1;
          $display("[%0t] %s answered as in reset", $time, pending.what);
          return RING_OK;
        end
        if (seen === {2'b10, address, 24'd0}) begin
          $display("[%0t] %s answered as executed, before the reset cleared it", $time, pending.what);
          return RING_OK;
        end
      end
      default: begin
        if (seen === pending.response) return RING_OK;
        if (pending.outcome == EXPECT_RELEASE && refused && reason === REASON_IN_RESET) begin
          release_refusals = release_refusals + 1;
          $display("[%0t] %s refused as in reset, sending it again", $time, pending.what);
          return RING_RESEND;
        end
        if (refused && reason === REASON_BUSY && pending.frame[34] && address < 10'h100) begin
          busy_refusals = busy_refusals + 1;
          if (busy_window_open && busy_refusals - busy_window_start >= BUSY_REFUSALS)
            release_hold($sformatf("%0d signature-busy refusals", BUSY_REFUSALS));
          return RING_RESEND;
        end
      end
    endcase
    fail($sformatf("ring response to %s: %s, seen %09h", pending.what, ring_expectation(pending), seen));
    return RING_OK;
  endfunction

  // Put the refused frame back at the head of the queue, behind the frame of the overrun where there was one.
  function automatic void ring_requeue(input int verdict);
    ring_item_t again;
    again = pending;
    again.tries = again.tries + 1;
    again.provoke = 0;
    again.in_finalize = 1'b0;
    again.at_release = 1'b0;
    if (again.tries > RESEND_LIMIT) begin
      fail($sformatf("%s still refused after %0d resends", again.what, RESEND_LIMIT));
      return;
    end
    ring_queue.push_front(again);
    if (verdict == RING_RESEND_BOTH) begin
      again = overrun_victim;
      again.provoke = 0;
      again.tries = 0;
      ring_queue.push_front(again);
    end
  endfunction

  // The core resumed at most RELEASE_CYCLES after the hold was released, with at most the whole commit copy left,
  // and takes a frame at most TAKE_CYCLES after the ring edge of its update. Its finalize therefore starts by
  // cycle RELEASE_CYCLES + copy_cycles after the release and runs at least until cycle finalize_cycles.
  function automatic void check_in_finalize(input string what, input longint taken);
    longint first;
    longint last;
    first = RELEASE_CYCLES + copy_cycles;
    last = finalize_cycles;
    if (taken < first || taken + TAKE_CYCLES > last)
      fail($sformatf("%s: update taken %0d clk cycles after the hold was released, outside the finalize, which spans cycles %0d to %0d after it at %0d lanes",
                     what, taken, first, last, lanes));
    else
      $display("[%0t] %s: update taken %0d clk cycles after the hold was released, inside the finalize (cycles %0d to %0d)",
               $time, what, taken, first, last);
  endfunction

  // Hand the frame in the segment to the core. A provoked overrun adds a second update or a shift two ring
  // cycles later, while the frame is still in progress, and its response is then left unchecked. Every update
  // is followed by the 16 ring cycles that a frame may take.
  task automatic ring_update_item(input ring_item_t item);
    longint taken;
    longint due;
    if (item.at_release) release_core_reset();
    if (item.in_finalize) begin
      release_hold("the commit copy");
      due = hold_released_at + RELEASE_CYCLES + (copy_cycles + finalize_cycles) / 2;
      while (cycle < due && !finished) @(posedge clk);
    end
    if (item.at_release || item.in_finalize) begin
      ring_update_now(taken);
      if (item.at_release)
        $display("[%0t] %s: update taken %0d clk cycles after rst_n rose", $time, item.what, taken - rise_cycle);
      else
        check_in_finalize(item.what, taken - hold_released_at);
    end else begin
      ring_update = 1'b1;
      ring_align();
      ring_update = 1'b0;
    end
    if (item.provoke != 0) begin
      ring_align();
      if (item.provoke == 1) begin
        ring_update = 1'b1;
      end else begin
        ring_shift = 1'b1;
        ring_in = 1'b0;
      end
      ring_align();
      ring_update = 1'b0;
      ring_shift = 1'b0;
      overruns_provoked = overruns_provoked + 1;
      $display("[%0t] ring overrun provoked by a second %s two ring cycles after the update of %s", $time,
               item.provoke == 1 ? string'("update") : string'("shift"), item.what);
    end
    repeat (RESPONSE_WAIT) ring_align();
    ring_accesses = ring_accesses + 1;
    note_progress();
    pending = item;
    pending_valid = 1'b1;
    if (item.provoke != 0) begin
      overrun_victim = item;
      overrun_armed = 1'b1;
      pending.outcome = EXPECT_ANY;
    end
  endtask

  // Send the queued frames in order. Each frame is shifted in while the response of the one before shifts out,
  // so that consecutive frames cost no extra shifts, and a frame that must be sent again goes before the rest.
  task automatic ring_run();
    logic [35:0] seen;
    ring_item_t item;
    int verdict;
    while (ring_queue.size() > 0 && !finished) begin
      item = ring_queue[0];
      ring_shift_frame(item.frame, seen);
      verdict = ring_judge(seen);
      if (verdict != RING_OK) begin
        ring_requeue(verdict);
        segment_echo = item.frame;
        echo_valid = 1'b1;
      end else begin
        void'(ring_queue.pop_front());
        ring_update_item(item);
      end
    end
  endtask

  task automatic ring_send(input ring_item_t item);
    ring_queue.push_back(item);
    ring_run();
  endtask

  // Shift the last response out, leaving zeros in the segment.
  task automatic ring_flush();
    logic [35:0] seen;
    int verdict;
    while (pending_valid && !finished) begin
      ring_shift_frame(36'd0, seen);
      verdict = ring_judge(seen);
      segment_echo = '0;
      echo_valid = 1'b1;
      if (verdict != RING_OK) begin
        ring_requeue(verdict);
        ring_run();
      end
    end
  endtask

  // Forget the segment after a ring reset, which clears it.
  function automatic void ring_cleared();
    pending_valid = 1'b0;
    overrun_armed = 1'b0;
    segment_echo = '0;
    echo_valid = 1'b1;
  endfunction

  task automatic ring_read(input logic [9:0] address, input bit core_in_reset, output logic [23:0] data);
    ring_send(make_item({2'b00, address, 24'd0}, '0, core_in_reset ? EXPECT_IN_RESET : EXPECT_READ,
                        $sformatf("read %s", ring_name(address))));
    read_data = 'x;
    ring_flush();
    data = read_data;
  endtask

  function automatic void note_write(input logic [9:0] address, input logic [23:0] data);
    if (address >= 10'h100 && address < 10'h108) threshold_written[address[2:0]] = data;
    if (address == 10'h108) loading_written = {7'd0, data[16:0]};
  endfunction

  function automatic void reset_registers();
    for (int k = 0; k < 8; k++) threshold_written[k] = THRESHOLD_RESET;
    loading_written = 24'h000040;
  endfunction

  task automatic ring_write(input logic [9:0] address, input logic [23:0] data);
    note_write(address, data);
    ring_send(make_item({2'b01, address, data}, {2'b10, address, 24'd0}, EXPECT_DONE,
                        $sformatf("write %s <= %06h", ring_name(address), data)));
  endtask

  // events

  function automatic ring_item_t event_item(input logic [35:0] payload);
    logic [9:0] address;
    address = payload[33:24];
    if (!payload[34])
      return make_item({2'b00, address, 24'd0}, {2'b10, address, payload[23:0]}, EXPECT_DONE,
                       $sformatf("read %s", ring_name(address)));
    if (payload[35]) begin
      locked_expected = locked_expected + 1;
      return make_item({2'b01, address, payload[23:0]}, '0, EXPECT_LOCKED,
                       $sformatf("write %s <= %06h (locked)", ring_name(address), payload[23:0]));
    end
    note_write(address, payload[23:0]);
    return make_item({2'b01, address, payload[23:0]}, {2'b10, address, 24'd0}, EXPECT_DONE,
                     $sformatf("write %s <= %06h", ring_name(address), payload[23:0]));
  endfunction

  // In ring_busy, precede some ring events with a read of ident and a second update or shift while it is in
  // progress, alternately, away from block ends and from frames whose timing matters.
  function automatic bit at_block_end();
    return !track_discard && track_pixels >= 2 && track_pixel == 0 && track_beat == 0;
  endfunction

  function automatic int overrun_due(input logic [35:0] payload, input bit timed);
    if (test_name != "ring_busy" || timed || payload[35] || at_block_end()) return 0;
    if (draw(ring_random, 12) != 0) return 0;
    return 1 + (overruns_provoked % 2);
  endfunction

  task automatic apply_ring_event(input int index, input logic [35:0] payload, input bit timed);
    ring_item_t item;
    ring_item_t probe;
    int provoke;
    ring_events = ring_events + 1;
    item = event_item(payload);
    provoke = overrun_due(payload, timed);
    if (timed) begin
      item.in_finalize = 1'b1;
      timed_frames = timed_frames + 1;
    end
    ring_acquire();
    if (timed) begin
      hold_in_copy(item.what);
      check_commit_pending(item.what);
    end
    if (provoke != 0) begin
      probe = make_item({2'b00, ADDR_IDENT, 24'd0}, {2'b10, ADDR_IDENT, ident_value}, EXPECT_DONE, "read ident");
      probe.provoke = provoke;
      ring_queue.push_back(probe);
    end
    ring_send(item);

    // resend both frames before the next beat, because the model applies the event at this beat
    if (provoke != 0) ring_flush();
    ring_release();
  endtask

  // In ring_busy, send the signature writes placed right after a block's last beat while the core is held
  // stalled in its commit copy, where no signature word gets a write slot. The first write then waits for its
  // slot, and every later one is refused until the hold is released after BUSY_REFUSALS refusals.
  function automatic bit busy_window_due(input int index, input logic [59:0] entry);
    if (test_name != "ring_busy" || busy_window_index == index || !at_block_end()) return 0;
    return busy_window_entry(entry);
  endfunction

  function automatic bit busy_window_entry(input logic [59:0] entry);
    return int'(entry[39:36]) == EVENT_RING && entry[34] && !entry[35] && entry[33:24] < 10'h100;
  endfunction

  task automatic apply_busy_window(input int index, inout int pointer);
    int refusals;
    int words;
    busy_window_index = index;
    busy_windows = busy_windows + 1;
    ring_acquire();
    hold_in_copy("signature-busy window");

    words = 0;
    while (pointer < event_count && int'(event_mem[pointer][59:40]) == index &&
           int'(event_mem[pointer][39:36]) == EVENT_RING) begin
      ring_events = ring_events + 1;
      ring_queue.push_back(event_item(event_mem[pointer][35:0]));
      pointer = pointer + 1;
      words = words + 1;
    end
    busy_window_start = busy_refusals;
    busy_window_open = 1'b1;
    ring_run();
    busy_window_open = 1'b0;
    release_hold("the signature-busy window");
    refusals = busy_refusals - busy_window_start;
    window_refusals = window_refusals + refusals;
    if (window_refusals_least < 0 || refusals < window_refusals_least) window_refusals_least = refusals;
    if (refusals < BUSY_REFUSALS)
      fail($sformatf("ring_busy: %0d signature-busy refusals while the core was held in its commit copy, at least %0d expected",
                     refusals, BUSY_REFUSALS));
    $display("[%0t] signature-busy window: %0d frames sent back to back, %0d refused as signature busy and sent again",
             $time, words, refusals);
    ring_release();
  endtask

  // Arm the hold as the 127th pixel of a block starts when a timed event follows the block's last beat: a core
  // reset into the commit copy, a frame into the finalize or a signature-busy window.
  function automatic bit hold_due(input int index, input int pointer);
    logic [59:0] entry;
    if (track_discard || track_pixel != 126 || track_beat != 0 || busy_arm || busy_holding) return 0;
    for (int i = pointer; i < event_count && int'(event_mem[i][59:40]) <= index + 16; i++) begin
      entry = event_mem[i];
      if (int'(entry[59:40]) != index + 16) continue;
      if (int'(entry[39:36]) == EVENT_CORE_RESET && entry[0]) return 1;
      if (int'(entry[39:36]) == EVENT_TIMED_RING) return 1;
      if (test_name == "ring_busy" && busy_window_entry(entry)) return 1;
    end
    return 0;
  endfunction

  // Drop rst_n half a nanosecond before a rising edge, the latest moment at which the synchronizer still takes
  // it at that edge, or at a random point of the cycle.
  task automatic drive_core_reset(input logic level, input bit late);
    if (late) begin
      @(posedge clk);
      #(period_ns - RESET_LEAD_NS);
    end else begin
      core_align();
      #(period_ns * (0.05 + 0.2 * real'(draw(sample_random, 1000)) / 1000.0));
    end
    rst_n = level;
  endtask

  task automatic release_core_reset();
    drive_core_reset(1'b1, test_name == "reset_core");
    rise_cycle = cycle;
    while (!(rst_n === 1'b1 && !core_low && rise_edges >= OPEN_LATEST)) @(posedge clk);
    #(0.1);
  endtask

  // Reset the core in mid-traffic. Score beats may still be taken up to the fourth edge after rst_n falls, and
  // are checked against the beats before the reset mark until then. The next sample beat and a read of
  // threshold 0 are made ready during the reset and go out in the first cycle after it.
  task automatic apply_core_reset(input int index, input bit present, input bit timed);
    ring_item_t item;
    logic [35:0] seen;
    bit late;
    ring_acquire();
    ring_flush();

    // hand the core a threshold write just before the reset, which is answered either way and then undone
    if (test_name == "reset_core" && !timed) begin
      item = make_item({2'b01, ADDR_THRESHOLD0, ~threshold_written[0]}, '0, EXPECT_CUT,
                       "threshold write in progress at a core reset");
      ring_shift_frame(item.frame, seen);
      void'(ring_judge(seen));
      ring_update = 1'b1;
      ring_align();
      ring_update = 1'b0;
      pending = item;
      pending_valid = 1'b1;
      ring_accesses = ring_accesses + 1;
    end

    // time the reset into the commit copy
    if (timed) begin
      timed_resets = timed_resets + 1;
      hold_in_copy("core reset");
      check_commit_pending("core reset");
    end
    late = timed || test_name == "reset_core";
    if (!track_discard && track_pixel > 0) busy_lane_resets = busy_lane_resets + 1;
    drive_core_reset(1'b0, late);
    if (timed && !(busy_holding && scr_valid === 1'b1 && scr_ready === 1'b0))
      fail("core reset: the core was no longer held stalled in its commit copy when rst_n fell");
    core_generation = core_generation + 1;
    core_resets = core_resets + 1;
    $display("[%0t] core reset %0d before sample beat %0d (beat %0d of pixel %0d), rst_n falls %s, %0d score beats seen",
             $time, core_resets, index, track_beat, track_pixel,
             late ? "0.5 ns before a clk edge" : "in mid-cycle", beats_seen);

    // follow the segment until the ports have closed
    repeat (CLOSED_FROM) @(posedge clk);
    if (timed) release_hold("a core reset in the commit copy");
    restart_segment();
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
      offered_in_reset = 1'b1;
      fork
        complete_beat(index);
      join_none
    end
    beat_presented = present;

    // read ident in reset, then read threshold 0 at once after the release
    if (test_name == "reset_core") begin
      repeat (RESPONSE_WAIT) ring_align();
      ring_send(make_item({2'b00, ADDR_IDENT, 24'd0}, '0, EXPECT_IN_RESET, "read ident during a core reset"));
    end
    item = make_item({2'b00, ADDR_THRESHOLD0, 24'd0}, {2'b10, ADDR_THRESHOLD0, THRESHOLD_RESET}, EXPECT_RELEASE,
                     "read threshold 0 after a core reset");
    item.at_release = 1'b1;
    ring_send(item);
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
    ring_cleared();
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
    void'(ring_judge(previous));

    // The two clocks keep nearly the same phase for many cycles, so wait for a ring edge at least 2 ns
    // ahead of a core edge
    if (early)
      for (int tries = 0; tries < 5 && core_edge_gap(ring_edge_at + RING_PERIOD_NS) < 2.0; tries++) ring_align();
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
    logic [59:0] next;
    ring_item_t item;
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
      ring_events = ring_events + 1;
      item = event_item(next[35:0]);
    end else begin
      item = make_item({2'b00, ADDR_THRESHOLD0, 24'd0}, {2'b10, ADDR_THRESHOLD0, value}, EXPECT_DONE,
                       "read threshold 0");
    end
    item.what = {item.what, " after a ring reset"};
    release_ring_reset();
    $display("[%0t] %s shifted in from the first ring cycle after the release", $time, item.what);
    ring_send(item);
    ring_flush();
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
      if (busy_window_due(index, entry)) begin
        apply_busy_window(index, pointer);
        continue;
      end
      case (int'(entry[39:36]))
        EVENT_RING: apply_ring_event(index, entry[35:0], 1'b0);
        EVENT_TIMED_RING: apply_ring_event(index, entry[35:0], 1'b1);
        EVENT_CORE_RESET: begin
          bit last;
          last = pointer + 1 >= event_count || int'(event_mem[pointer + 1][59:40]) != index;
          // A beat without smp_eob is dropped in discard whenever it arrives, so it may be taken before the
          // events that follow at its index.
          apply_core_reset(index, index < in_count && (last || !in_mem[index][50]), entry[0]);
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

  // Fail a run whose case did not reach the situation that it was written for.
  task automatic check_coverage();
    int listed_resets;
    int listed_frames;
    listed_resets = 0;
    listed_frames = 0;
    for (int i = 0; i < event_count; i++) begin
      if (int'(event_mem[i][39:36]) == EVENT_CORE_RESET && event_mem[i][0]) listed_resets = listed_resets + 1;
      if (int'(event_mem[i][39:36]) == EVENT_TIMED_RING) listed_frames = listed_frames + 1;
    end
    if (timed_resets != listed_resets)
      fail($sformatf("%0d core resets timed into a copy, %0d listed", timed_resets, listed_resets));
    if (timed_frames != listed_frames)
      fail($sformatf("%0d ring frames timed into a finalize, %0d listed", timed_frames, listed_frames));
    if (locked_refusals != locked_expected)
      fail($sformatf("%0d writes refused as commit pending, %0d expected", locked_refusals, locked_expected));
    if (test_name == "reset_core" && busy_lane_resets == 0) fail("reset_core: no core reset fell in mid-block");
    if (test_name == "reset_core" && timed_resets == 0) fail("reset_core: no core reset was timed into a copy");
    if (test_name == "commit_lock" && (locked_expected == 0 || timed_frames == 0))
      fail("commit_lock: the case has no refused write or no frame timed into a finalize");
    if (test_name == "ring_busy") begin
      if (overrun_refusals == 0) fail("ring_busy: no overrun was provoked and refused");
      if (busy_windows == 0) fail("ring_busy: no signature-busy window took place");
      $display("ring_busy: %0d overrun refusals, %0d signature-busy refusals in %0d stall windows, at least %0d in each",
               overrun_refusals, window_refusals, busy_windows, window_refusals_least);
    end

    // Fail a flag count that the case lists but the run never compared.
    for (int k = FLAGS_NONE; k <= FLAGS_SEVERAL; k++)
      if (flags_listed[k] > 0 && flags_compared[k] == 0)
        fail($sformatf("%s lists %0d beats with %s, none was seen and compared", out_path, flags_listed[k],
                       flag_class_name(k)));

    // Fail lone_flags unless each flag stood alone in a compared beat, which a fault of bit 63 needs to show.
    if (test_name == "lone_flags")
      for (int k = 0; k < 8; k++)
        if (lone_compared[k] == 0)
          fail($sformatf("lone_flags: no compared beat has flag %0d as its only flag (%0d listed)", k,
                         lone_listed[k]));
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
    $display("ring: %0d updates, resent %0d as signature busy and %0d as in reset after a release, %0d overruns provoked and refused %0d times, %0d refused as commit pending (%0d expected), %0d as in reset",
             ring_accesses, busy_refusals, release_refusals, overruns_provoked, overrun_refusals, locked_refusals,
             locked_expected, reset_refusals);
    $display("flags: %0d compared beats with no flag, %0d with one, %0d with several (%0d, %0d and %0d listed)",
             flags_compared[FLAGS_NONE], flags_compared[FLAGS_ONE], flags_compared[FLAGS_SEVERAL],
             flags_listed[FLAGS_NONE], flags_listed[FLAGS_ONE], flags_listed[FLAGS_SEVERAL]);
    $display("lone flags 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d compared beats (%0d %0d %0d %0d %0d %0d %0d %0d listed)",
             lone_compared[0], lone_compared[1], lone_compared[2], lone_compared[3], lone_compared[4],
             lone_compared[5], lone_compared[6], lone_compared[7], lone_listed[0], lone_listed[1], lone_listed[2],
             lone_listed[3], lone_listed[4], lone_listed[5], lone_listed[6], lone_listed[7]);
    $display("run test=%s,seed=%0d: %0d sample beats, %0d score beats, %0d ring frames, %0d blocks accounted, %0d stalls, %0d core cycles, %0d errors",
             test_name, seed, accepted_beats, beats_seen, ring_events, blocks_accounted, stall_total, cycle, errors);
    if (completed && errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic run_watchdog();
    forever begin
      @(posedge clk);
      if (errors >= error_limit) begin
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
    void'($value$plusargs("error_limit=%d", error_limit));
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

    // Hold both resets high until each synchronizer has released, so that the first reset falls on a core that
    // is out of reset, as at power-up. Its synchronized reset starts low in a two-state simulation and would
    // otherwise never fall.
    repeat (POWER_UP_RING_EDGES) @(posedge ring_clk);
    @(posedge clk);
    power_up_cycles = cycle;
    $display("[%0t] both synchronizers released after %0d clk cycles, asserting the first reset", $time,
             power_up_cycles);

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
    ident_value = ident;
    lanes = int'(ident[7:0]);
    if (ident[23:8] !== 16'h4801 || lanes < 4 || lanes > 8) fail($sformatf("ident reads %06h", ident));
    load_schedule(lanes);
    if (unstalled <= 0 || pixel_cycles <= 0 || copy_cycles <= 0 || finalize_cycles <= copy_cycles)
      fail($sformatf("schedule.hex gives no usable schedule for %0d lanes", lanes));
    $display("[%0t] ident %06h: %0d lanes, %0d unstalled cycles a block, pixel %0d, commit copy %0d, finalize %0d",
             $time, ident, lanes, unstalled, pixel_cycles, copy_cycles, finalize_cycles);
    if (errors > 0) return;
    note_progress();

    // stream
    event_pointer = 0;
    for (int index = 0; index < in_count && !finished; index++) begin
      beat_presented = 1'b0;
      apply_events(index, event_pointer);
      if (index == hold_event_index && (busy_arm || busy_holding)) begin
        fail($sformatf("scr_ready held for a timed event at sample beat %0d that did not take place", index));
        release_hold("a missed timed event");
      end
      if (hold_due(index, event_pointer)) begin
        hold_event_index = index + 16;
        arm_hold();
      end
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
    check_coverage();
    finish_run(1'b1);
  endtask

  initial begin
    run();
    finish_run(1'b0);
  end

endmodule
