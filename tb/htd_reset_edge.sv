// Reset edge check

`timescale 1ns / 1ps

module htd_reset_edge (
  input logic clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic core_rst_n,
  input logic ring_core_rst_n,
  input logic blocked
);

  int clk_edges = 0;
  int core_falls = 0;
  int ring_falls = 0;
  bit rst_n_rose = 1'b0;
  bit ring_rst_n_rose = 1'b0;
  logic blocked_before = 1'b0;

  always @(posedge clk) clk_edges = clk_edges + 1;

  // sample the ring block flag between clock edges
  always @(negedge clk) blocked_before = blocked;

  // The ring block flag resets to 1 and is 0 in a core out of reset. It must turn 1 with the falling reset,
  // before the next clock edge, so that the change comes from the asynchronous reset and not from a clock edge
  // on a reset held low.
  always @(negedge core_rst_n) begin
    int edges;
    core_falls = core_falls + 1;
    edges = clk_edges;
    if (core_falls == 1) begin
      #0.01;
      if (blocked_before !== 1'b0 || blocked !== 1'b1 || clk_edges != edges)
        $error("reset edge: the first core reset fell at clk edge %0d, but the ring block flag went from %b to %b with %0d clk edges between",
               edges, blocked_before, blocked, clk_edges - edges);
      else
        $display("[%0t] reset edge: the first core reset fell at clk edge %0d and set the ring block flag before the next edge",
                 $time, edges);
    end
  end

  always @(negedge ring_core_rst_n) begin
    ring_falls = ring_falls + 1;
    if (ring_falls == 1) $display("[%0t] reset edge: the first ring reset fell", $time);
  end

  // require a falling reset in each domain before its port first releases
  always @(posedge rst_n) begin
    if (!rst_n_rose && core_falls == 0) $error("reset edge: rst_n released with no falling edge of the core reset");
    rst_n_rose = 1'b1;
  end

  always @(posedge ring_rst_n) begin
    if (!ring_rst_n_rose && ring_falls == 0)
      $error("reset edge: ring_rst_n released with no falling edge of the ring reset");
    ring_rst_n_rose = 1'b1;
  end

endmodule

bind htd htd_reset_edge u_reset_edge (
  .clk             (clk),
  .rst_n           (rst_n),
  .ring_rst_n      (ring_rst_n),
  .core_rst_n      (core_rst_n),
  .ring_core_rst_n (ring_core_rst_n),
  .blocked         (u_ring.blocked)
);
