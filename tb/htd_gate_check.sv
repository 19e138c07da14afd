// Clock gate load checks

`timescale 1ns / 1ps

// Fail when a register group changes after a clock edge at which its load condition did not hold. The group is
// sampled at every edge of the free-running clock, before that edge's loads, so a change between two samples
// belongs to the earlier edge. An asynchronous reset between the samples excuses the change.
module htd_gate_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1024
) (
  input logic             clk,
  input logic             rst_n,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] previous;
  bit primed = 1'b0;
  bit loaded = 1'b0;
  bit reset_seen = 1'b0;
  longint edges = 0;
  longint loads = 0;
  int failures = 0;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    edges = edges + 1;
    if (primed && !reset_seen && rst_n === 1'b1 && value !== previous && !loaded) begin
      failures = failures + 1;
      if (failures <= 3)
        $error("gate check: %s in %m changed after clock edge %0d, at which its load condition did not hold", NAME,
               edges - 1);
    end
    if (loaded) loads = loads + 1;
    previous = value;
    loaded = load === 1'b1;
    reset_seen = rst_n !== 1'b1;
    primed = 1'b1;
  end

  final $display("gate check: %s in %m, %0d loads in %0d clock edges, %0d unexplained changes", NAME, loads, edges,
                 failures);

endmodule

// Follow the last flag of a distance through the collector's stages, independently of the stage registers, so
// that the distance register's load condition does not rest on the flags that it checks
module htd_collect_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        stall,
  input logic [1:0]  op_q,
  input logic [1:0]  square_op,
  input logic [1:0]  product_op,
  input logic        last_q,
  input logic        scale_valid,
  input logic [23:0] res_rx,
  input logic [39:0] narrow_value,
  input logic        narrow_round
);

  localparam logic [1:0] CO_RX = 2'd1;

  logic square_last = 1'b0;
  logic product_last = 1'b0;
  logic accumulate_last = 1'b0;
  logic narrow_rx = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_last <= 1'b0;
      narrow_rx <= 1'b0;
    end else if (!stall) begin
      if (op_q != '0) square_last <= last_q;
      if (square_op != '0) product_last <= square_last;
      accumulate_last <= product_op == CO_RX && product_last;
      narrow_rx <= accumulate_last;
    end
  end

  htd_gate_check #(
    .NAME  ("collector narrow stage"),
    .WIDTH (41)
  ) u_narrow (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (!stall && (accumulate_last || scale_valid)),
    .value ({narrow_value, narrow_round})
  );

  htd_gate_check #(
    .NAME  ("collector distance"),
    .WIDTH (24)
  ) u_distance (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (!stall && narrow_rx),
    .value (res_rx)
  );

endmodule

// lane stages, narrowed value and result fields
bind htd_lane htd_gate_check #(.NAME("lane issue stage")) u_check_issue (
  .clk(clk), .rst_n(rst_n), .load(!stall && cmd_valid), .value(issue));
bind htd_lane htd_gate_check #(.NAME("lane access stage")) u_check_access (
  .clk(clk), .rst_n(rst_n), .load(!stall && issue_active), .value(access));
bind htd_lane htd_gate_check #(.NAME("lane operand stage")) u_check_operand (
  .clk(clk), .rst_n(rst_n), .load(!stall && access_active), .value(operand));
bind htd_lane htd_gate_check #(.NAME("lane multiply stage")) u_check_multiply (
  .clk(clk), .rst_n(rst_n), .load(!stall && operand_active), .value(multiply));
bind htd_lane htd_gate_check #(.NAME("lane sum stage")) u_check_sum (
  .clk(clk), .rst_n(rst_n), .load(!stall && multiply_active), .value(sum));
bind htd_lane htd_gate_check #(.NAME("lane narrow stage")) u_check_narrow (
  .clk(clk), .rst_n(rst_n), .load(!stall && sum_active), .value(narrow));
bind htd_lane htd_gate_check #(.NAME("lane narrowed value"), .WIDTH(41)) u_check_value (
  .clk(clk), .rst_n(rst_n), .load(!stall && sum_active && (sum.result.emit || sum.result.write)),
  .value({narrow_value, narrow_round}));
bind htd_lane htd_gate_check #(.NAME("lane result fields"), .WIDTH(39)) u_check_result (
  .clk(clk), .rst_n(rst_n), .load(!stall && narrow_active && narrow.emit),
  .value({res_tag, res_index, res_row, res_value}));

// collector stages
bind htd_collect htd_gate_check #(.NAME("collector square stage"), .WIDTH(29)) u_check_square (
  .clk(clk), .rst_n(rst_n), .load(!stall && op_q != '0),
  .value({square_operand, square_first, square_last, square_entry, square_target}));
bind htd_collect htd_gate_check #(.NAME("collector product stage"), .WIDTH(64)) u_check_product (
  .clk(clk), .rst_n(rst_n), .load(!stall && square_op != '0),
  .value({product_high, product_low, product_first, product_last, product_entry, product_target}));
bind htd_collect htd_gate_check #(.NAME("collector accumulator"), .WIDTH(40)) u_check_accumulator (
  .clk(clk), .rst_n(rst_n), .load(!stall && (product_op == 2'd1 || product_op == 2'd2)), .value(accumulator));
bind htd_collect htd_gate_check #(.NAME("collector scale stage"), .WIDTH(48)) u_check_scale (
  .clk(clk), .rst_n(rst_n), .load(!stall && product_op == 2'd3), .value({scaled, scale_entry, scale_target}));
bind htd_collect htd_gate_check #(.NAME("collector write bus"), .WIDTH(26)) u_check_write (
  .clk(clk), .rst_n(rst_n), .load(!stall && narrow_scale), .value({wb_target, wb_column, wb_data}));
bind htd_collect htd_collect_gate_check u_check_collect (.*);

// configuration registers
bind htd_cfg htd_gate_check #(.NAME("thresholds and loading"), .WIDTH(209)) u_check_registers (
  .clk(clk), .rst_n(rst_n), .load(register_write), .value({thresholds, loading}));
