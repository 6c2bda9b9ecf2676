// Egress buffer toward the top, sent against credits. Each pipeline that may send reserves
// a place when it starts, so the buffer never overflows while the top holds the credits.
// Every descriptor leaves with the rank hint: the highest class behind it in the buffer or
// eligible in the slice.
module slice_egress #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reservations at the start of a frame
  input  logic         reserve_dequeue,
  input  logic         reserve_enqueue,
  output logic         grant_dequeue,
  output logic         grant_enqueue,
  input  logic         cancel_dequeue,
  input  logic         cancel_enqueue,

  input  logic         dequeue_valid,
  input  logic [127:0] dequeue_data,
  input  logic [2:0]   dequeue_class,
  input  logic         enqueue_valid,
  input  logic [127:0] enqueue_data,
  input  logic [2:0]   enqueue_class,
  input  logic [7:0]   eligible_classes,

  output logic         deq_valid,
  output logic [127:0] deq_data,
  input  logic         deq_ready
);

  import shaper_pkg::*;

  localparam int POINTER_W = $clog2(DEPTH);

  logic [127:0]         buffer_data [DEPTH];
  logic [2:0]           buffer_class [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   held;
  logic [POINTER_W:0]   reserved;
  logic [2:0]           credits;
  logic                 credit_return;
  logic                 turn_enqueue;

  // Reservations: the dequeue loop asks in cycle 0 and the enqueue pipeline in cycle 1.
  // When the enqueue pipeline was refused, the last place is kept for it.
  logic [POINTER_W+1:0] room;

  assign room = (POINTER_W+2)'(DEPTH) - {1'b0, held} - {1'b0, reserved};
  assign grant_dequeue = reserve_dequeue
                         && (room >= (POINTER_W+2)'(2) || (room == (POINTER_W+2)'(1) && !turn_enqueue));
  assign grant_enqueue = reserve_enqueue && (room != '0);

  // Buffer
  logic send;
  logic arriving;

  assign send = (held != '0) && (credits != 3'd0);
  assign arriving = dequeue_valid || enqueue_valid;

  logic buffer_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (dequeue_valid || enqueue_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      for (int place = 0; place < DEPTH; place++) begin
        buffer_data[place] <= 128'd0;
        buffer_class[place] <= 3'd0;
      end
    end else begin
      buffer_data[write_pointer] <= dequeue_valid ? dequeue_data : enqueue_data;
      buffer_class[write_pointer] <= dequeue_valid ? dequeue_class : enqueue_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      held <= '0;
      reserved <= '0;
      credits <= 3'(DEQ_CREDITS);
      credit_return <= 1'b0;
      turn_enqueue <= 1'b0;
    end else begin
      credit_return <= deq_ready;
      write_pointer <= write_pointer + POINTER_W'(arriving);
      if (send) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      held <= held + (POINTER_W+1)'(arriving) - (POINTER_W+1)'(send);
      reserved <= reserved + (POINTER_W+1)'(grant_dequeue) + (POINTER_W+1)'(grant_enqueue)
                  - (POINTER_W+1)'(dequeue_valid) - (POINTER_W+1)'(enqueue_valid)
                  - (POINTER_W+1)'(cancel_dequeue) - (POINTER_W+1)'(cancel_enqueue);
      credits <= credits + 3'(credit_return) - 3'(send);
      if (reserve_enqueue) begin
        turn_enqueue <= !grant_enqueue;
      end
    end
  end

  // Rank hint: classes behind the one that leaves, and the eligible classes
  logic [7:0] behind;
  logic [2:0] hint;

  always_comb begin
    behind = eligible_classes;
    for (int place = 1; place < DEPTH; place++) begin
      if ((POINTER_W+1)'(place) < held) begin
        behind[buffer_class[read_pointer + POINTER_W'(place)]] = 1'b1;
      end
    end
    hint = 3'd0;
    for (int class_index = 0; class_index < 8; class_index++) begin
      if (behind[class_index]) begin
        hint = 3'(class_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
      deq_data <= 128'd0;
    end else begin
      deq_valid <= send;
      if (send) begin
        deq_data <= buffer_data[read_pointer];
        deq_data[HINT_MSB:HINT_LSB] <= hint;
      end
    end
  end

  // Both pipelines deliver in different cycles
  assert property (@(posedge clk) disable iff (!rst_n) !(dequeue_valid && enqueue_valid))
    else $error("two descriptors into the egress buffer in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) (held + reserved) <= (POINTER_W+1)'(DEPTH))
    else $error("egress buffer overrun");
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 3'(DEQ_CREDITS))
    else $error("more dequeue credits returned than sent");

endmodule
