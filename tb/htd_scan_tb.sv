// Scan shift testbench

`timescale 1ns/1ps

module htd_scan_tb;

  localparam int  CHAINS      = 8;
  localparam real HALF_PERIOD = 20.0;

  // The lockup latch holds chain 7's last core bit while clk is high, so the
  // ring clock may rise up to half a period late. It rises a quarter period
  // late here: without the latch chain 7 would come out one bit short.
  localparam real RING_LAG = 10.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        ring_out;
  logic        smp_ready;
  logic        scr_valid;
  logic [63:0] scr_data;

  htd dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_data    (48'd0),
    .smp_eop     (1'b0),
    .smp_eob     (1'b0),
    .smp_ready   (smp_ready),
    .scr_valid   (scr_valid),
    .scr_ready   (1'b0),
    .scr_data    (scr_data)
  );

  // Clocks at the shift rate
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(RING_LAG);
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  bit observed [CHAINS][];
  int longest;
  int shortest;
  int bits;
  int cycles;
  int errors;

  // Read the chain list: chain, length, inversion
  task automatic read_list();
    string path;
    int file;
    int chain;
    int count;
    int flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $fatal(1, "no chain list");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $fatal(1, "no chain list");
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, count, flip) != 3 || chain != i || count < 1) begin
        $display("SCAN FAIL: line %0d of %s is not chain %0d, a length and an inversion", i + 1, path, i);
        $fatal(1, "no chain list");
      end
      length[i] = count;
      inverted[i] = flip[0];
    end
    $fclose(file);
  endtask

  // Find the length at which a chain's output follows its input over at least half the pattern
  function automatic int follows_at(int chain);
    for (int delay = 0; delay <= cycles - bits / 2; delay++) begin
      bit same;
      same = 1'b1;
      for (int k = 0; k < bits && k + delay < cycles; k++) begin
        if ((observed[chain][k + delay] ^ inverted[chain]) != pattern[chain][k]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    read_list();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = length[0];
    shortest = length[0];
    foreach (length[i]) begin
      if (length[i] > longest) longest = length[i];
      if (length[i] < shortest) shortest = length[i];
    end
    bits = 2 * longest + 1;
    cycles = bits + longest;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[bits];
      observed[i] = new[cycles];
      foreach (pattern[i][k]) pattern[i][k] = 1'($urandom());
    end
    $display("scan: %0d chains of %0d to %0d flip-flops, %0d pattern bits a chain, %0d shift cycles, seed %0d",
             CHAINS, shortest, longest, bits, cycles, seed);

    // Shift: drive on the falling edge of clk, sample before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) scan_in[i] = cycle < bits ? pattern[i][cycle] : 1'($urandom());
      #(HALF_PERIOD - 1.0);
      for (int i = 0; i < CHAINS; i++) observed[i][cycle] = scan_out[i];
      if (cycle % 1000 == 999) $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Check every pattern bit at its chain's length
    errors = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int k = 0; k < bits; k++) begin
        if ((observed[i][k + length[i]] ^ inverted[i]) != pattern[i][k]) begin
          wrong++;
          if (first < 0) first = k;
        end
      end
      if (wrong == 0) begin
        $display("scan: chain %0d: %0d bits out of scan_out[%0d] after %0d cycles, all as shifted in",
                 i, bits, i, length[i]);
      end else begin
        int delay;
        errors++;
        delay = follows_at(i);
        $display("scan: chain %0d: %0d of %0d bits wrong after the listed length of %0d, first at bit %0d; %s",
                 i, wrong, bits, length[i], first,
                 delay < 0 ? "the output follows the input at no length"
                           : $sformatf("the output follows the input at a length of %0d", delay));
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits each checked at the listed lengths", CHAINS, bits);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $fatal(1, "scan chains broken");
    end
  end

endmodule
