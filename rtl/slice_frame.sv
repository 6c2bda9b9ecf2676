// Frame phase and time base of the slice
module slice_frame (
  input  logic        clk,
  input  logic        rst_n,
  output logic [9:0]  phase,
  output logic [15:0] now_unit
);

  logic [7:0] unit_cycle;

  // One-hot phase of the 10-cycle frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 10'd1;
    end else begin
      phase <= {phase[8:0], phase[9]};
    end
  end

  // Time units of 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_cycle <= 8'd0;
      now_unit <= 16'd0;
    end else begin
      unit_cycle <= unit_cycle + 8'd1;
      if (unit_cycle == 8'(shaper_pkg::SLOT_CYCLES - 1)) begin
        now_unit <= now_unit + 16'd1;
      end
    end
  end

endmodule
