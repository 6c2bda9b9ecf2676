// Descriptor slots: a free stack linked through the descriptor words, and a count of slots
// never used, which hands out fresh slots after reset so that no memory sweep is needed.
module slice_descq (
  input  logic        clk,
  input  logic        rst_n,

  output logic        free_available,
  input  logic        allocate,
  output logic [9:0]  allocated_desc,
  input  logic        release_valid,
  input  logic [9:0]  release_desc,

  output logic        dq_request,
  output logic        dq_request_write,
  output logic [9:0]  dq_request_index,
  output logic [63:0] dq_request_data,
  input  logic [9:0]  next_free
);

  import shaper_pkg::*;

  logic [9:0]  stack_top;
  logic [10:0] stack_count;
  logic [10:0] fresh;
  logic [10:0] free_count;
  logic        pop_pending;
  logic        pop_capture;

  assign free_available = free_count != 11'd0;
  assign allocated_desc = (stack_count != 11'd0) ? stack_top : fresh[9:0];
  assign free_count = stack_count + (11'(DESCRIPTORS_PER_SLICE) - fresh);

  // Pop read in cycle 4 with the next slot in cycle 5; push write in cycle 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_top <= 10'd0;
      stack_count <= 11'd0;
      fresh <= 11'd0;
      pop_pending <= 1'b0;
      pop_capture <= 1'b0;
    end else begin
      pop_pending <= allocate && (stack_count != 11'd0);
      pop_capture <= pop_pending;
      if (allocate) begin
        if (stack_count != 11'd0) begin
          stack_count <= stack_count - 11'd1;
        end else begin
          fresh <= fresh + 11'd1;
        end
      end
      if (pop_capture) begin
        stack_top <= next_free;
      end
      if (release_valid) begin
        stack_top <= release_desc;
        stack_count <= stack_count + 11'd1;
      end
    end
  end

  assign dq_request = (allocate && (stack_count != 11'd0)) || release_valid;
  assign dq_request_write = release_valid;
  assign dq_request_index = release_valid ? release_desc : stack_top;

  always_comb begin
    dq_request_data = 64'd0;
    dq_request_data[DQ_NEXT_LSB +: 10] = stack_top;
  end

  // Slots are taken only when free and given back only when taken
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> free_available)
    else $error("descriptor slot taken with none free");
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> (free_count < 11'(DESCRIPTORS_PER_SLICE)))
    else $error("descriptor slot freed with all slots free");
  assert property (@(posedge clk) disable iff (!rst_n)
    (release_valid && stack_count != 11'd0) |-> (release_desc != stack_top))
    else $error("descriptor slot %0d freed twice", release_desc);
  assert property (@(posedge clk) disable iff (!rst_n) !(allocate && release_valid))
    else $error("descriptor allocation and release in one cycle");

endmodule
