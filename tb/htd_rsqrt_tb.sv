// Reciprocal square root testbench

module htd_rsqrt_tb;

  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY_LIMIT = 24;
  localparam int WATCHDOG_CYCLES = 3_000_000;
  localparam int REPORT_EVERY = 1000;
  localparam realtime PERIOD = 8.333;
  localparam logic [67:0] SENTINEL = {68{1'b1}};

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              stall = 1'b0;
  logic              start = 1'b0;
  logic [39:0]       value = '0;
  logic              busy;
  logic              done;
  logic [16:0]       result;
  logic signed [4:0] shift;

  logic [67:0] vectors [MAX_VECTORS];
  int          latency_of [MAX_VECTORS];
  int          vector_count = 0;
  int          errors = 0;
  int          checked = 0;
  int          worst_latency = 0;
  longint      cycles = 0;
  int          stall_percent = 0;
  bit          holding = 1'b0;
  logic [16:0] held_result;
  logic [4:0]  held_shift;

  htd_rsqrt dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .stall  (stall),
    .start  (start),
    .value  (value),
    .busy   (busy),
    .done   (done),
    .result (result),
    .shift  (shift)
  );

  always #(PERIOD / 2) clk = !clk;

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycles, message);
    end
  endtask

  function automatic bit draw_stall();
    return ($urandom_range(99) < stall_percent);
  endfunction

  // Advance one cycle and check the freeze
  task automatic tick();
    logic        was_busy;
    logic        was_done;
    logic [16:0] was_result;
    logic [4:0]  was_shift;
    logic        was_stall;
    was_busy = busy;
    was_done = done;
    was_result = result;
    was_shift = shift;
    was_stall = stall;
    @(negedge clk);
    cycles++;
    if (was_stall && rst_n) begin
      if (busy !== was_busy || done !== was_done || result !== was_result || shift !== was_shift) begin
        fail("outputs changed in a stalled cycle");
      end
    end else if (was_done === 1'b1 && done !== 1'b0) begin
      fail("done held for more than one cycle");
    end
    if (holding && (result !== held_result || shift !== held_shift)) begin
      fail($sformatf("result %h shift %h not held after done", result, shift));
    end
  endtask

  // Apply an asynchronous reset
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    start = 1'b0;
    stall = 1'b0;
    holding = 1'b0;
    #1;
    if (busy !== 1'b0 || done !== 1'b0) begin
      fail($sformatf("busy %b done %b during reset", busy, done));
    end
    repeat (length) tick();
    if (busy !== 1'b0 || done !== 1'b0) begin
      fail($sformatf("busy %b done %b at the end of reset", busy, done));
    end
    rst_n = 1'b1;
  endtask

  // Run one vector, optionally cut by a reset
  task automatic run_vector(input int index, input int gap, input int reset_after, output int latency);
    logic [67:0] vector;
    logic [39:0] operand;
    logic [16:0] expected_result;
    logic [7:0]  expected_shift;
    int          unstalled;
    vector = vectors[index];
    operand = vector[67:28];
    expected_result = vector[24:8];
    expected_shift = vector[7:0];
    latency = -1;

    // Idle between operations
    for (int idle = 0; idle < gap; idle++) begin
      stall = draw_stall();
      tick();
    end

    // Start in an unstalled cycle
    stall = draw_stall();
    while (stall) begin
      tick();
      stall = draw_stall();
    end
    start = 1'b1;
    value = operand;
    holding = 1'b0;
    tick();
    start = 1'b0;
    value = {8'($urandom()), 32'($urandom())};
    unstalled = 1;

    // Wait for done
    while (done !== 1'b1) begin
      if (busy !== 1'b1) begin
        fail($sformatf("vector %0d: busy %b before done", index, busy));
      end
      if (unstalled == reset_after) begin
        apply_reset(2);
        return;
      end
      if (unstalled > LATENCY_LIMIT) begin
        fail($sformatf("vector %0d: no done within %0d cycles", index, LATENCY_LIMIT));
        apply_reset(2);
        return;
      end
      stall = draw_stall();
      tick();
      if (!stall) begin
        unstalled++;
      end
    end
    latency = unstalled;

    // Check the result
    checked++;
    if (busy !== 1'b0) begin
      fail($sformatf("vector %0d: busy %b with done", index, busy));
    end
    if (result !== expected_result || {{3{shift[4]}}, shift} !== expected_shift) begin
      fail($sformatf("vector %0d input %h: result %h shift %h, expected %h %h", index, operand, result, shift, expected_result, expected_shift));
    end
    if (unstalled == reset_after) begin
      apply_reset(2);
      return;
    end
    holding = 1'b1;
    held_result = result;
    held_shift = shift;
  endtask

  initial begin
    string path;
    int    latency;

    // Load the vectors
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/rsqrt.hex";
    end
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = 'x;
    end
    $readmemh(path, vectors);
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== SENTINEL) begin
      if (vectors[vector_count][27:25] != 3'd0 || ^vectors[vector_count] === 1'bx) begin
        fail($sformatf("unreadable line %0d in %s", vector_count + 1, path));
        break;
      end
      vector_count++;
    end
    if (vector_count == 0 || vector_count == MAX_VECTORS || vectors[vector_count] !== SENTINEL) begin
      fail($sformatf("no vectors or no sentinel in %s", path));
      vector_count = 0;
    end
    $display("loaded %0d vectors from %s", vector_count, path);

    // Leave reset
    @(negedge clk);
    apply_reset(3);

    // Run every vector without stalls
    stall_percent = 0;
    for (int index = 0; index < vector_count; index++) begin
      run_vector(index, index % 3, 0, latency);
      latency_of[index] = latency;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if ((index + 1) % REPORT_EVERY == 0) begin
        $display("unstalled pass: %0d vectors, %0d errors", index + 1, errors);
      end
    end
    $display("unstalled pass done: %0d vectors, worst latency %0d cycles", vector_count, worst_latency);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("worst latency %0d above %0d cycles", worst_latency, LATENCY_LIMIT));
    end

    // Run every vector again under random stalls
    for (int index = 0; index < vector_count; index++) begin
      stall_percent = (index % 4) * 25;
      run_vector(index, $urandom_range(3), 0, latency);
      if (latency != latency_of[index]) begin
        fail($sformatf("vector %0d: unstalled latency %0d under stalls, %0d without", index, latency, latency_of[index]));
      end
      if ((index + 1) % REPORT_EVERY == 0) begin
        $display("stalled pass: %0d vectors, %0d errors", index + 1, errors);
      end
    end
    stall = 1'b0;
    $display("stalled pass done: %0d vectors", vector_count);

    // Reset in mid-operation, then start in the first cycle after it
    stall_percent = 0;
    for (int trial = 0; trial < 8 && trial + 1 < vector_count; trial++) begin
      int cut;
      cut = (trial < 4) ? trial + 1 : worst_latency - 7 + trial;
      run_vector(trial, 1, cut, latency);
      run_vector(trial + 1, 0, 0, latency);
      if (latency != latency_of[trial + 1]) begin
        fail($sformatf("latency %0d after a reset at cycle %0d, %0d before", latency, cut, latency_of[trial + 1]));
      end
    end
    $display("reset trials done");

    // Report
    if (vector_count > 0) begin
      $display("FIGURE rsqrt_latency %0d", worst_latency);
    end
    $display("checked %0d results, %0d errors in %0d cycles", checked, errors, cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
