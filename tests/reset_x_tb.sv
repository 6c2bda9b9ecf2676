// Four-state reset test: no control output of the top or the slices is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  import shaper_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 4000;

  logic sched_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic sched_rst_n = 1'b0;

  logic                        desc_in_valid = 1'b0;
  logic [DESC_W-1:0]           desc_in_data = '0;
  wire                         desc_in_ready;
  wire                         desc_out_valid;
  wire  [DESC_W-1:0]           desc_out_data;
  logic                        desc_out_ready = 1'b0;
  logic [BUS_DATA_W-1:0]       bus_in_data = '0;
  logic [BUS_SIDE_W-1:0]       bus_in_side = '0;
  wire  [BUS_DATA_W-1:0]       bus_out_data;
  wire  [BUS_SIDE_W-1:0]       bus_out_side;
  logic                        scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]  scan_in = '0;
  wire  [TOP_SCAN_CHAINS-1:0]  scan_out;

  shaper_top dut (
    .sched_clk      (sched_clk),
    .sched_rst_n    (sched_rst_n),
    .bus_clk        (bus_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .desc_in_ready  (desc_in_ready),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .desc_out_ready (desc_out_ready),
    .bus_in_data    (bus_in_data),
    .bus_in_side    (bus_in_side),
    .bus_out_data   (bus_out_data),
    .bus_out_side   (bus_out_side)
  );

  always #0.43475 sched_clk = ~sched_clk;
  always #0.3571 bus_clk = ~bus_clk;

  // Control outputs
  logic [2 * SLICES + 1:0] control;
  assign control = {dut.enq_ready, dut.deq_valid, desc_out_valid, desc_in_ready};

  function automatic string control_name(int bit_index);
    if (bit_index == 0) return "desc_in_ready";
    if (bit_index == 1) return "desc_out_valid";
    if (bit_index < 2 + SLICES) return $sformatf("u_slice_%0d.deq_valid", bit_index - 2);
    return $sformatf("u_slice_%0d.enq_ready", bit_index - 2 - SLICES);
  endfunction

  int unknown_cycles = 0;
  bit [2 * SLICES + 1:0] reported = '0;

  initial begin
    repeat (RESET_CYCLES) @(posedge sched_clk);
    #0.1 sched_rst_n = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge sched_clk);
      desc_out_ready = $urandom_range(1, 0);
      if ($isunknown(control)) begin
        unknown_cycles++;
        for (int bit_index = 0; bit_index < $bits(control); bit_index++) begin
          if ($isunknown(control[bit_index]) && !reported[bit_index]) begin
            reported[bit_index] = 1'b1;
            $display("RESET X: %s unknown %0d cycles after reset", control_name(bit_index), cycle);
          end
        end
      end
    end
    if (unknown_cycles == 0) begin
      $display("RESET X PASS: %0d control outputs known for %0d cycles after reset", $bits(control), RUN_CYCLES);
    end else begin
      $error("RESET X FAIL: control outputs unknown in %0d of %0d cycles", unknown_cycles, RUN_CYCLES);
    end
    $finish;
  end

endmodule
