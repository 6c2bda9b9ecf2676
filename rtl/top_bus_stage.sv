// One register stage of the pass-through bus
module top_bus_stage
  import shaper_pkg::*;
(
  input  logic                  bus_clk,
  input  logic [BUS_DATA_W-1:0] data_in,
  input  logic [BUS_SIDE_W-1:0] side_in,
  output logic [BUS_DATA_W-1:0] data_out,
  output logic [BUS_SIDE_W-1:0] side_out
);

  // No reset, so the two-cycle latency holds through a scheduler reset
  always_ff @(posedge bus_clk) begin
    data_out <= data_in;
    side_out <= side_in;
  end

endmodule
