// Configuration ring

module htd_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_level,
  input  logic        halt,
  output logic        frame_valid,
  output logic        frame_write,
  output logic [9:0]  frame_addr,
  output logic [23:0] frame_data,
  input  logic        frame_done,
  input  logic        frame_refused,
  input  logic [23:0] frame_rdata
);

  // Ring domain
  logic [35:0] segment;
  logic        request;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [23:0] hold_data;
  logic        acknowledge_ring;
  logic        blocked_ring;
  logic        in_progress;
  logic        overrun;
  logic        update_accepted;
  logic        update_refused;
  logic [23:0] refusal;

  // Core domain
  logic        request_core;
  logic        acknowledge;
  logic        blocked;
  logic        busy;
  logic        request_lost;
  logic        frame_take;

  // Synchronize the acknowledge and the core reset state
  htd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  htd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_blocked_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (blocked),
    .q     (blocked_ring)
  );

  // Take an update only when both handshake levels are low
  assign in_progress = request || acknowledge_ring;
  assign update_accepted = ring_update && !ring_shift && !in_progress;

  // Refuse an update at once after an overrun or while the core is in reset
  assign update_refused = update_accepted && (overrun || blocked_ring);
  assign refusal = {20'd0, overrun, 2'd0, blocked_ring};

  // Note a shift or an update that lands inside a frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun <= 1'b0;
    end else if ((ring_shift || ring_update) && in_progress) begin
      overrun <= 1'b1;
    end else if (update_accepted) begin
      overrun <= 1'b0;
    end
  end

  // Shift segment and request
  // A response load wins over a shift in the same cycle. A core that is
  // in reset, or that has not yet seen the request drop since its reset,
  // is answered at once instead of being waited for.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= 36'd0;
      request <= 1'b0;
    end else if (request && acknowledge_ring) begin
      segment <= {1'b1, frame_refused, hold_addr, frame_rdata};
      request <= 1'b0;
    end else if (request && blocked_ring) begin
      segment <= {1'b1, 1'b1, hold_addr, 24'd1};
      request <= 1'b0;
    end else if (ring_shift) begin
      segment <= {ring_in, segment[35:1]};
    end else if (update_refused) begin
      segment <= {1'b1, 1'b1, segment[33:24], refusal};
    end else if (update_accepted) begin
      request <= 1'b1;
    end
  end

  assign ring_out = segment[0];

  // Hold the frame for the core
  // No reset, and no load while the ring reset is asserted, so that a ring
  // reset never changes a frame that the core may be taking.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && update_accepted && !update_refused) begin
      hold_write <= segment[34];
      hold_addr <= segment[33:24];
      hold_data <= segment[23:0];
    end
  end

  // Synchronize the request into the core domain
  // Reset to 1, so that right after a core reset no request is seen low
  // before the true level has passed both stages.
  htd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Block requests after a core reset until the request is seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b1;
    end else if (!request_core) begin
      blocked <= 1'b0;
    end
  end

  // Take the held frame on a new request, unless halted
  assign frame_take = request_core && !acknowledge && !busy && !blocked && !halt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_write <= 1'b0;
      frame_addr <= 10'd0;
      frame_data <= 24'd0;
    end else begin
      frame_valid <= frame_take;
      if (frame_take) begin
        frame_write <= hold_write;
        frame_addr <= hold_addr;
        frame_data <= hold_data;
      end
    end
  end

  // Acknowledge the frame once it is done
  // A request that drops while its frame runs was withdrawn by a ring
  // reset. Its frame still completes whole but is not acknowledged, so an
  // acknowledge always answers the request that is up. No frame is
  // acknowledged once the core reset has been sampled, so that a frame still
  // in progress then is refused as in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request_lost <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (frame_take) begin
        busy <= 1'b1;
        request_lost <= 1'b0;
      end else if (frame_done) begin
        busy <= 1'b0;
      end else if (busy && !request_core) begin
        request_lost <= 1'b1;
      end

      if (frame_done) begin
        acknowledge <= request_core && !request_lost && rst_n_level;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
