// North input stage: port flops and the input FIFO
// desc_in_ready comes straight from a flop, so it is set one cycle ahead and
// must leave room for every transfer that can still land: the captured one,
// the one this cycle's ready admits, and one more admitted by the next ready.
// The ready flop is cleared by the port reset, one cycle before the rest.
module top_input_stage
  import shaper_pkg::*;
(
  input  logic              clk,
  input  logic              port_rst_n,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              desc_in_valid,
  input  logic [DESC_W-1:0] desc_in_data,
  output logic              desc_in_ready,

  input  logic              pop,
  output logic [DESC_W-1:0] head_data,
  output logic              empty
);

  localparam int COUNT_W = $clog2(INPUT_FIFO_DEPTH + 1);

  logic              ready_q;
  logic              transfer;
  logic              capture_valid_q;
  logic [DESC_W-1:0] capture_data_q;
  logic [COUNT_W-1:0] fifo_count;
  logic [COUNT_W+1:0] committed;
  logic              ready_next;
  logic              capture_clk;

  // Port flops
  assign transfer = desc_in_valid & ready_q;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (transfer),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data_q <= desc_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= transfer;
    end
  end

  // Input FIFO
  top_fifo #(
    .WIDTH (DESC_W),
    .DEPTH (INPUT_FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (capture_valid_q),
    .push_data (capture_data_q),
    .pop       (pop),
    .head_data (head_data),
    .count     (fifo_count)
  );

  assign empty = (fifo_count == '0);

  // Ready with room for the transfers in flight
  assign committed = (COUNT_W+2)'(fifo_count) + (COUNT_W+2)'(capture_valid_q) + (COUNT_W+2)'(ready_q);
  assign ready_next = rst_n & (committed < (COUNT_W+2)'(INPUT_FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign desc_in_ready = ready_q;

endmodule
