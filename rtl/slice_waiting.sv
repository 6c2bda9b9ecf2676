// Waiting flows, two stacks per class: flows are pushed on one and popped from the other,
// and the two swap when the pop side runs empty, so every waiting flow gets an entry
// within one round. A pushed flow's link goes out in its own context write-back. Each class
// counts its rounds, so the eligible set can tell how many rounds a visit spanned. A round
// is a swap, or a jump of several at once when a popped flow owes more than its class can
// serve meanwhile. A jump credits every waiting flow of the class lazily: a flow on the pop
// side was pushed in the previous round, so its pusher stores its balance less the jumps of
// that round so far, and the pop adds the jumps since that round began.
module slice_waiting
  import shaper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        swap,

  input  logic        push_valid,
  input  logic [2:0]  push_class,
  input  logic [9:0]  push_flow,
  output logic [9:0]  push_link,
  output logic        push_link_valid,

  // Pop: choice in cycle 7, next flow from the popped context in cycle 9
  input  logic [7:0]  has_free,
  input  logic        pop_enable,
  output logic        pop_available,
  output logic [9:0]  pop_flow,
  input  logic        pop_take,
  input  logic        pop_link_strobe,
  input  logic [9:0]  pop_link,
  input  logic        pop_link_valid,

  // Jump of the popped flow's class
  input  logic                  jump_valid,
  input  logic [2:0]            jump_class,
  input  logic [JUMP_W-1:0]     jump_rounds,

  output logic [7:0]            waiting,
  output logic [8*ROUND_W-1:0]  rounds,
  output logic [8*JUMP_W-1:0]   jumps,
  output logic [8*JUMP_W-1:0]   jumped
);

  logic [9:0] push_top [8];
  logic [7:0] push_full;
  logic [9:0] pop_top [8];
  logic [7:0] pop_full;
  logic [2:0] pointer;
  logic [2:0] pop_class;
  logic [2:0] popped_class;
  logic [7:0] popping;
  logic [ROUND_W-1:0] round_count [8];
  logic [JUMP_W-1:0]  jump_count [8];
  logic [JUMP_W-1:0]  jump_last [8];

  function automatic logic [JUMP_W-1:0] saturate(input logic [JUMP_W:0] value);
    return value[JUMP_W] ? {JUMP_W{1'b1}} : value[JUMP_W-1:0];
  endfunction

  assign push_link = push_top[push_class];
  assign push_link_valid = push_full[push_class];

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      waiting[class_index] = push_full[class_index] || pop_full[class_index] || popping[class_index];
      rounds[class_index * ROUND_W +: ROUND_W] = round_count[class_index];
      jumps[class_index * JUMP_W +: JUMP_W] = jump_count[class_index];
    end
  end

  // Round robin over the classes that can take a waiting flow
  always_comb begin
    pop_available = 1'b0;
    pop_class = pointer;
    for (int step = 7; step >= 0; step--) begin
      logic [2:0] candidate;
      candidate = pointer + 3'(step);
      if (pop_full[candidate] && has_free[candidate]) begin
        pop_available = pop_enable;
        pop_class = candidate;
      end
    end
    pop_flow = pop_top[pop_class];
  end

  logic state_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (push_valid || pop_take || pop_link_strobe || swap || jump_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        push_top[class_index] <= 10'd0;
        pop_top[class_index] <= 10'd0;
        round_count[class_index] <= '0;
        jump_count[class_index] <= '0;
        jump_last[class_index] <= '0;
      end
      push_full <= 8'd0;
      pop_full <= 8'd0;
      pointer <= 3'd0;
      popped_class <= 3'd0;
      popping <= 8'd0;
    end else begin
      // Swap in cycle 5, when no push or pop is in progress
      if (swap) begin
        for (int class_index = 0; class_index < 8; class_index++) begin
          if (!pop_full[class_index] && push_full[class_index]) begin
            pop_top[class_index] <= push_top[class_index];
            pop_full[class_index] <= 1'b1;
            push_full[class_index] <= 1'b0;
            round_count[class_index] <= round_count[class_index] + 1'b1;
            jump_last[class_index] <= jump_count[class_index];
            jump_count[class_index] <= '0;
          end
        end
      end
      if (jump_valid) begin
        round_count[jump_class] <= round_count[jump_class] + ROUND_W'(jump_rounds);
        jump_count[jump_class] <= saturate({1'b0, jump_count[jump_class]} + {1'b0, jump_rounds});
      end
      if (push_valid) begin
        push_top[push_class] <= push_flow;
        push_full[push_class] <= 1'b1;
      end
      if (pop_take) begin
        popped_class <= pop_class;
        pointer <= pop_class + 3'd1;
        popping[pop_class] <= 1'b1;
      end
      if (pop_link_strobe) begin
        pop_top[popped_class] <= pop_link;
        pop_full[popped_class] <= pop_link_valid;
        popping[popped_class] <= 1'b0;
      end
    end
  end

  // Jumps since the previous round began, registered; a pop reads them two cycles after a
  // swap or a jump at the earliest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jumped <= '0;
    end else begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        jumped[class_index * JUMP_W +: JUMP_W] <= saturate({1'b0, jump_last[class_index]} + {1'b0, jump_count[class_index]});
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && swap))
    else $error("waiting push collides with the stack swap");

  assert property (@(posedge clk) disable iff (!rst_n) !(jump_valid && swap))
    else $error("waiting jump collides with the stack swap");

endmodule
