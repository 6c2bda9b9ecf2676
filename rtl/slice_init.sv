// Reset sweep: after reset every bank of the flow, session and calendar memories is
// written in parallel with its idle word, 256 cycles in all
module slice_init (
  input  logic clk,
  input  logic rst_n,
  output logic sweeping,
  output logic [7:0] address,
  output logic done,
  output logic finished
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      address <= 8'd0;
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (sweeping) begin
        address <= address + 8'd1;
        if (address == 8'd255) begin
          sweeping <= 1'b0;
          done <= 1'b1;
          finished <= 1'b1;
        end
      end
    end
  end

endmodule
