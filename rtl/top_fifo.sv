// Small flop FIFO with a registered occupancy count
// Each entry has a clock gate of its own, so the storage needs no hold
// multiplexer: the kit's flops have only QN, and an enabled bit took a
// flop, an inverter and a multiplexer.
module top_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             empty;
  logic             full;

  // Storage
  // The gates are not opened by the reset, so every entry keeps its value
  // exactly as an enabled register would.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_ptr == PTR_W'(e)),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[e] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      case ({push, pop})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  assign head_data = entries[read_ptr];
  assign empty = (count == '0);
  assign full = (count == COUNT_W'(DEPTH));

  // Checks
  push_not_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !full);
  pop_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> !empty);

endmodule
