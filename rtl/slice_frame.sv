// Frame phase and time base of the slice
module slice_frame #(
  parameter int COPIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [9:0]  phase,
  output logic [15:0] now_copy [COPIES]
);

  localparam int SLOT_W = $clog2(shaper_pkg::SLOT_CYCLES);

  logic [SLOT_W-1:0] slot_cycle;
  logic [15:0]       now_slot;
  logic              slot_end;
  logic [15:0]       now_next;

  // One-hot phase of the 10-cycle frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 10'd1;
    end else begin
      phase <= {phase[8:0], phase[9]};
    end
  end

  // Slots of 32 cycles, eight to a time unit
  assign slot_end = slot_cycle == SLOT_W'(shaper_pkg::SLOT_CYCLES - 1);
  assign now_next = now_slot + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= '0;
      now_slot <= 16'd0;
    end else begin
      slot_cycle <= slot_cycle + 1'b1;
      if (slot_end) begin
        now_slot <= now_next;
      end
    end
  end

  // Copies of the counter for the bucket refills, each placed beside its unit. They load the
  // same value on the same edge, so every unit sees one time.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!rst_n) begin
        now_copy[copy] <= 16'd0;
      end else if (slot_end) begin
        now_copy[copy] <= now_next;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) now_copy[COPIES-1] == now_slot)
    else $error("slot counter copies differ");

endmodule
