// Waiting flows, two stacks per class: flows are pushed on one and popped from the other,
// and the two swap when the pop side runs empty, so every waiting flow gets an entry
// within one round. A pushed flow's link goes out in its own context write-back. Each class
// counts its swaps (rounds), so the eligible set can tell how many rounds a visit spanned.
module slice_waiting (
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

  output logic [7:0]  waiting,
  output logic [31:0] rounds
);

  logic [9:0] push_top [8];
  logic [7:0] push_full;
  logic [9:0] pop_top [8];
  logic [7:0] pop_full;
  logic [2:0] pointer;
  logic [2:0] pop_class;
  logic [2:0] popped_class;
  logic [3:0] round_count [8];

  assign push_link = push_top[push_class];
  assign push_link_valid = push_full[push_class];

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      waiting[class_index] = push_full[class_index] || pop_full[class_index];
      rounds[class_index * 4 +: 4] = round_count[class_index];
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
    .enable    (push_valid || pop_take || pop_link_strobe || swap),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        push_top[class_index] <= 10'd0;
        pop_top[class_index] <= 10'd0;
        round_count[class_index] <= 4'd0;
      end
      push_full <= 8'd0;
      pop_full <= 8'd0;
      pointer <= 3'd0;
      popped_class <= 3'd0;
    end else begin
      // Swap in cycle 5, when no push or pop is in progress
      if (swap) begin
        for (int class_index = 0; class_index < 8; class_index++) begin
          if (!pop_full[class_index] && push_full[class_index]) begin
            pop_top[class_index] <= push_top[class_index];
            pop_full[class_index] <= 1'b1;
            push_full[class_index] <= 1'b0;
            round_count[class_index] <= round_count[class_index] + 4'd1;
          end
        end
      end
      if (push_valid) begin
        push_top[push_class] <= push_flow;
        push_full[push_class] <= 1'b1;
      end
      if (pop_take) begin
        popped_class <= pop_class;
        pointer <= pop_class + 3'd1;
      end
      if (pop_link_strobe) begin
        pop_top[popped_class] <= pop_link;
        pop_full[popped_class] <= pop_link_valid;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && swap))
    else $error("waiting push collides with the stack swap");

endmodule
