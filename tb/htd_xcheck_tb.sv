// Detector reset check in four states

`timescale 1ns / 1ps

module htd_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real RING_HALF_NS = 20.0;
  localparam real DRIVE_NS = 1.6;
  localparam real RING_DRIVE_NS = 5.0;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 400;
  localparam int PIXELS_SENT = 3;
  localparam int RESPONSE_WAIT = 16;
  localparam int CYCLE_LIMIT = 20000;
  localparam logic [9:0] ADDR_THRESHOLD0 = 10'h100;
  localparam logic [9:0] ADDR_LOADING = 10'h108;

  // Every input that may be unknown starts unknown, the resets too until they assert
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic smp_valid = 1'bx;
  logic smp_ready;
  logic [47:0] smp_data = 'x;
  logic smp_eop = 1'bx;
  logic smp_eob = 1'bx;
  logic scr_valid;
  logic scr_ready = 1'bx;
  logic [63:0] scr_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'bx;
  logic ring_in = 1'bx;
  logic ring_shift = 1'bx;
  logic ring_update = 1'bx;
  logic ring_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  htd dut (.*);

  int errors = 0;
  longint cycle = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int beats_taken = 0;
  int checked_edges = 0;
  int checked_ring_edges = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR [%0t] %s", $time, message);
  endfunction

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(7.3);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Check the control outputs at every falling edge once the reset has acted
  // The core reset is sampled on clock edges. It falls before the first edge here, so the
  // synchronizer is low from the second edge and the ports close on the third.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges >= 3 && !finished) begin
      checked_edges = checked_edges + 1;
      if ($isunknown({smp_ready, scr_valid}))
        fail($sformatf("smp_ready %b, scr_valid %b", smp_ready, scr_valid));
      if ($isunknown(scan_out)) fail($sformatf("scan_out %b", scan_out));
      if (rst_n !== 1'b1 && (smp_ready !== 1'b0 || scr_valid !== 1'b0))
        fail("a port is ready or valid while the core is in reset");
      if (scr_valid === 1'b1 && $isunknown(scr_data)) fail($sformatf("scr_data %h while valid", scr_data));
      // The first block has no statistics, so its beats carry the resync bit on the first beat alone
      if (scr_valid === 1'b1 && scr_ready === 1'b1) begin
        if (scr_data !== {1'b0, beats_taken == 0, 62'd0}) fail($sformatf("score beat %016h", scr_data));
        beats_taken = beats_taken + 1;
        $display("[%0t] score beat %0d taken: %016h", $time, beats_taken, scr_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) ring_reset_edges = ring_reset_edges + 1;
    if (ring_reset_edges >= 2 && !finished) begin
      checked_ring_edges = checked_ring_edges + 1;
      if ($isunknown(ring_out)) fail($sformatf("ring_out %b", ring_out));
    end
  end

  // Drive inputs a fixed time after the rising edge
  task automatic core_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  // Random back-pressure, known from the release on
  initial begin
    @(posedge rst_n);
    forever begin
      core_step();
      scr_ready = $urandom_range(3) != 0;
    end
  end

  // Shift a frame in and the previous contents out, with ring_in unknown between frames
  task automatic ring_frame(input logic [35:0] frame, output logic [35:0] previous);
    for (int i = 0; i < 36; i++) begin
      ring_shift = 1'b1;
      ring_in = frame[i];
      @(negedge ring_clk);
      previous[i] = ring_out;
      ring_step();
    end
    ring_shift = 1'b0;
    ring_in = 1'bx;
  endtask

  task automatic ring_access(input logic [35:0] frame, input logic [35:0] expected, input string what);
    logic [35:0] previous;
    ring_frame(frame, previous);
    ring_update = 1'b1;
    ring_step();
    ring_update = 1'b0;
    repeat (RESPONSE_WAIT) ring_step();
    ring_frame(36'd0, previous);
    if (previous !== expected) fail($sformatf("%s: response %09h, expected %09h", what, previous, expected));
    else $display("[%0t] %s answered %09h", $time, what, previous);
  endtask

  // Send one beat, with the data unknown while valid is low
  task automatic send_beat(input logic [47:0] data, input bit eop, input bit eob);
    smp_valid = 1'b1;
    smp_data = data;
    smp_eop = eop;
    smp_eob = eob;
    do @(negedge clk); while (smp_ready !== 1'b1);
    core_step();
    smp_valid = 1'b0;
    smp_data = 'x;
    smp_eop = 1'bx;
    smp_eob = 1'bx;
  endtask

  task automatic finish(input bit completed);
    finished = 1'b1;
    $display("xcheck: %0d core edges and %0d ring edges checked, %0d score beats, %0d errors", checked_edges,
             checked_ring_edges, beats_taken, errors);
    if (completed && errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  // watchdog
  initial begin
    wait (cycle > CYCLE_LIMIT);
    fail($sformatf("watchdog: %0d cycles", CYCLE_LIMIT));
    finish(1'b0);
  end

  initial begin
    $timeformat(-9, 0, " ns", 12);
    $display("xcheck: both resets asserted at 0.5 ns, every other input unknown but the scan controls");

    // assert both resets before the first clock edge
    #(0.5);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // release the ring, then the core
    repeat (4) ring_step();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) core_step();
    smp_valid = 1'b0;
    rst_n = 1'b1;
    $display("[%0t] resets released", $time);

    // idle
    repeat (IDLE_CYCLES) core_step();
    $display("[%0t] %0d idle cycles", $time, IDLE_CYCLES);

    // ring traffic
    ring_access({2'b01, ADDR_THRESHOLD0, 24'h00_0123}, {2'b10, ADDR_THRESHOLD0, 24'd0}, "threshold write");
    ring_access({2'b00, ADDR_THRESHOLD0, 24'd0}, {2'b10, ADDR_THRESHOLD0, 24'h00_0123}, "threshold read");
    ring_access({2'b00, ADDR_LOADING, 24'd0}, {2'b10, ADDR_LOADING, 24'h00_0040}, "loading read");

    // a sync beat and a few pixels
    core_step();
    send_beat('0, 1'b1, 1'b1);
    for (int p = 0; p < PIXELS_SENT; p++)
      for (int b = 0; b < 8; b++)
        send_beat({4{12'(100 * p + 4 * b + 7)}}, b == 7, 1'b0);
    $display("[%0t] %0d pixels sent", $time, PIXELS_SENT);

    // wait for their beats, then idle again
    wait (beats_taken == PIXELS_SENT);
    repeat (200) core_step();
    if (checked_ring_edges == 0 || checked_edges < IDLE_CYCLES) fail("too few edges checked");
    finish(1'b1);
  end

endmodule
