// Idle activity testbench

`timescale 1ns / 1ps

module htd_idle_tb;

  localparam int BANDS = 32;
  localparam int BEATS = BANDS / 4;
  localparam int PIXELS = 128;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_DRIVE_NS = 5.0;
  localparam logic [9:0] ADDR_BLOCKS = 10'h110;

  real period_ns = 8.333;
  real window_from_ns = 600000.0;
  real window_ns = 40000.0;
  int unsigned seed = 1;
  int errors = 0;
  int score_beats = 0;
  bit in_window = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [47:0] smp_data = '0;
  logic smp_eop = 1'b0;
  logic smp_eob = 1'b0;
  logic scr_valid;
  logic scr_ready = 1'b1;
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
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .smp_eop     (smp_eop),
    .smp_eob     (smp_eob),
    .scr_valid   (scr_valid),
    .scr_ready   (scr_ready),
    .scr_data    (scr_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  initial forever #(period_ns / 2.0) clk = ~clk;
  initial forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  // Count score beats, and check that none leaves in the window
  always @(posedge clk) begin
    if (scr_valid === 1'b1 && scr_ready) begin
      score_beats++;
      if (in_window) fail("a score beat left in the idle window");
    end
    if (in_window && smp_ready !== 1'b1) fail("the sample port was not ready in the idle window");
  end

  // Present one beat and wait until it is taken
  task automatic send_beat(input logic [47:0] data, input bit eop, input bit eob);
    @(posedge clk);
    #(0.2 * period_ns);
    smp_valid = 1'b1;
    smp_data = data;
    smp_eop = eop;
    smp_eob = eob;
    do @(posedge clk); while (smp_ready !== 1'b1);
    #(0.2 * period_ns);
    smp_valid = 1'b0;
    smp_eop = 1'b0;
    smp_eob = 1'b0;
  endtask

  // Shift a frame in, least significant bit first, and return what came out
  task automatic ring_shift_frame(input logic [35:0] frame, output logic [35:0] previous);
    for (int i = 0; i < 36; i++) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_shift = 1'b1;
      ring_in = frame[i];
      @(negedge ring_clk);
      previous[i] = ring_out;
    end
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // Read a register: shift the request, update, wait for the frame to end, shift the response out
  task automatic ring_read(input logic [9:0] address, output logic [23:0] data);
    logic [35:0] response;
    ring_shift_frame({2'b00, address, 24'd0}, response);
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_update = 1'b0;
    repeat (16) @(posedge ring_clk);
    ring_shift_frame('0, response);
    if (response[35:34] !== 2'b10 || response[33:24] !== address)
      fail($sformatf("ring read of %03h answered %09h", address, response));
    data = response[23:0];
  endtask

  initial begin
    logic [23:0] blocks;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("idle: clk %.3f ns, window from %.0f ns for %.0f ns", period_ns, window_from_ns, window_ns);

    // Hold both resets high until the synchronizers release, so that the first reset falls on a core out of reset
    // from any start state, as at power-up
    repeat (4) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Reset both domains
    repeat (4) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // End the discard after reset with a lone end-of-block beat, then send one block
    send_beat('0, 1'b1, 1'b1);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        send_beat({$urandom_range(4095), $urandom_range(4095), $urandom_range(4095), $urandom_range(4095)},
                  beat == BEATS - 1, beat == BEATS - 1 && pixel == PIXELS - 1);
      end
    end
    $display("[%0t] one block of %0d pixels sent", $time, PIXELS);

    // Wait until the factor update of that block has ended
    do begin
      #(20000.0);
      ring_read(ADDR_BLOCKS, blocks);
    end while (blocks == 24'd0 && $realtime < window_from_ns);
    $display("[%0t] blocks done %0d, %0d score beats", $time, blocks, score_beats);
    if (blocks != 24'd1) fail($sformatf("blocks done reads %0d before the window, not 1", blocks));
    if (score_beats != PIXELS) fail($sformatf("%0d score beats before the window, not %0d", score_beats, PIXELS));
    if ($realtime >= window_from_ns) fail("the core was not idle before the window");

    // Record the idle window
    #(window_from_ns - $realtime);
    in_window = 1'b1;
    $display("[%0t] idle window starts", $time);
    #(window_ns);
    in_window = 1'b0;
    $display("FIGURE idle_from_ns %.0f", window_from_ns);
    $display("FIGURE idle_to_ns %.0f", window_from_ns + window_ns);
    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL");
    $finish(0);
  end

endmodule
