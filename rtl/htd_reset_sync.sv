// Reset synchronizer

module htd_reset_sync #(
  // Sample the reset port on clock edges and clear through a delay chain
  parameter bit EDGE_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_level,
  output logic halt
);

  logic level;
  logic released;

  // Assert at once, or on edges only, and release after two clock edges
  htd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (EDGE_ASSERT ? 1'b1 : rst_n_in),
    .d     (EDGE_ASSERT ? rst_n_in : 1'b1),
    .q     (level)
  );

  // Halt one edge after the level falls, and clear two edges after the halt
  // The halt closes the ports and the SRAM enables before any register that
  // drives them is cleared, and opens them one edge after the release.
  if (EDGE_ASSERT) begin : g_edge
    logic delay_first;
    logic delay_second;

    always_ff @(posedge clk) begin
      delay_first <= level;
      delay_second <= delay_first;
      released <= delay_second;
      halt <= !(level && released);
    end
  end else begin : g_port
    assign released = level;
    assign halt = 1'b0;
  end

  // Pass the reset port through in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : released;
  assign rst_n_level = scan_mode ? rst_n_in : level;

endmodule
