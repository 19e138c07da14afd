// Bank wrapper

module htd_bank (
  input  logic        clk,
  input  logic        enable_reset,
  input  logic        core_rst_n,
  input  logic        stall,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        sig_write,
  input  logic [8:0]  sig_address,
  input  logic [11:0] sig_data,
  output logic [31:0] read_data
);

  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        sig_pending;
  logic [8:0]  sig_address_q;
  logic [11:0] sig_data_q;
  logic        sig_port;
  logic        port_a_enable;
  logic        port_b_enable;
  logic [8:0]  port_b_address;
  logic [31:0] port_b_data;
  logic [31:0] port_a_data;

  // Clocks of the port registers and of the signature word
  logic port_clk;
  logic sig_clk;

  htd_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (!stall || enable_reset),
    .scan_mode (scan_mode),
    .gclk      (port_clk)
  );

  htd_clock_gate u_sig_gate (
    .clk       (clk),
    .enable    (sig_write),
    .scan_mode (scan_mode),
    .gclk      (sig_clk)
  );

  // Enables clear on a clock edge only
  // The halt that clears them is a register, so that its edge never falls inside an SRAM
  // write window.
  always_ff @(posedge port_clk) begin
    if (enable_reset) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  // Address and data registers beside the pins, loaded only for an access
  // Their gates follow the port gate, so they stop in a stalled cycle too.
  logic read_clk;
  logic write_clk;

  htd_clock_gate u_read_gate (
    .clk       (port_clk),
    .enable    (read_enable),
    .scan_mode (scan_mode),
    .gclk      (read_clk)
  );

  htd_clock_gate u_write_gate (
    .clk       (port_clk),
    .enable    (write_enable),
    .scan_mode (scan_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address_q <= read_address;
  end

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Signature word, outside the freeze
  // A signature word must not wait for the score port, or the ring would refuse the next word
  // for as long as the core is stalled, so it waits here for a cycle in which the pipeline
  // leaves port B idle: one without a pending lane write, or any stalled cycle. The sequencer
  // spaces its grants so that the word is written before the next one arrives.
  always_ff @(posedge clk) begin
    if (enable_reset) begin
      sig_pending <= 1'b0;
    end else if (sig_write) begin
      sig_pending <= 1'b1;
    end else if (sig_port) begin
      sig_pending <= 1'b0;
    end
  end

  always_ff @(posedge sig_clk) begin
    sig_address_q <= sig_address;
    sig_data_q <= sig_data;
  end

  assign sig_port = sig_pending && (!write_enable_q || stall);

  // Hold both ports off in a stalled cycle, while halted and while shifting
  // The halt also gates the enables after their registers, which clear only at the next edge.
  assign port_a_enable = read_enable_q && !stall && !enable_reset && !scan_en;
  assign port_b_enable = (sig_port || (write_enable_q && !stall)) && !enable_reset && !scan_en;
  assign port_b_address = sig_port ? sig_address_q : write_address_q;
  assign port_b_data = sig_port ? {20'b0, sig_data_q} : write_data_q;

  // Read register under the pins, loaded at the first free edge after a read
  // The SRAM holds its output between reads, so the register takes each word once.
  logic read_fresh;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (enable_reset) begin
      read_fresh <= 1'b0;
    end else if (port_a_enable) begin
      read_fresh <= 1'b1;
    end else if (!stall) begin
      read_fresh <= 1'b0;
    end
  end

  htd_clock_gate u_data_gate (
    .clk       (port_clk),
    .enable    (read_fresh),
    .scan_mode (scan_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= port_a_data;
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'b0),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (port_b_address),
    .B_DIN       (port_b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'b0),
    .B_BIST_DIN  (32'b0),
    .B_BIST_BM   (32'b0)
  );

  // Check that the ports never meet on one address
  // The checks wait for a known halt, which is unknown until the reset has been sampled.
  assert property (@(posedge clk) disable iff (enable_reset !== 1'b0)
                   !(port_a_enable && port_b_enable && read_address_q == port_b_address));

  // Check that a signature word is written before the next one arrives
  assert property (@(posedge clk) disable iff (enable_reset !== 1'b0) sig_write |-> !sig_pending || sig_port);

  // Check that the SRAM is idle while the core clears and for two edges before
  // The core reset reaches this wrapper for this check alone.
  logic sram_enabled;

  assign sram_enabled = port_a_enable || port_b_enable;

  assert property (@(posedge clk) disable iff (scan_mode)
                   !core_rst_n |-> !sram_enabled && !$past(sram_enabled, 1) && !$past(sram_enabled, 2));

endmodule
