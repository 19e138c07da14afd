// Reset synchronizer

module htd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  // Assert at once, release after two clock edges
  htd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Pass the reset port through in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
