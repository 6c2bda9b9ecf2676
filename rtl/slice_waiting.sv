// Waiting flows, two sides per class: flows are pushed on one and popped from the other,
// and the two swap when the pop side runs empty, so every waiting flow gets an entry
// within one round. A pushed flow's link goes out in its own context write-back, so each
// side is a set of stacks. A single stack would run every round in the reverse order of the
// round before; instead each side holds a stack for each quarter of a round, by the count of
// the previous round's pushes, and the pop side empties its quarters in order, so a flow's
// place in a round moves by a quarter of the round at most. Each class
// counts its rounds, so the eligible set can tell how many rounds a visit spanned. A round
// is a swap, or a jump of several at once when a popped flow owes more than its class can
// serve meanwhile. A jump credits every waiting flow of the class lazily: a flow on the pop
// side was pushed in the previous round, so its pusher stores its balance less the jumps of
// that round so far, and the pop adds the jumps since that round began. With two entries a
// class a parked session's flows can take no entry, so the stacks would hand its next turn to
// whichever of them the pop finds first; each class instead holds one of them aside, the one
// that parked its session least recently, and offers it again after a session release.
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
  input  logic        push_new,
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
  output logic        pop_from_hold,

  // One popped flow of a parked session held aside per class, offered again after a session release
  input  logic        hold_valid,
  input  logic [2:0]  hold_class,
  input  logic [9:0]  hold_flow,
  input  logic        session_released,
  output logic [7:0]  holding,
  output logic [7:0]  offering,

  // The two flows of each class that last parked their sessions, against the popped flow
  input  logic        parker_valid,
  input  logic [2:0]  parker_class,
  input  logic [9:0]  parker_flow,
  input  logic [2:0]  turn_class,
  input  logic [9:0]  turn_flow,
  input  logic        sat_last,
  output logic        served_last,
  output logic        rank_new,

  // Jump of the popped flow's class
  input  logic                  jump_valid,
  input  logic [2:0]            jump_class,
  input  logic [JUMP_W-1:0]     jump_rounds,

  output logic [7:0]            waiting,
  output logic [7:0]            stacked,
  output logic [8*ROUND_W-1:0]  rounds,
  output logic [8*JUMP_W-1:0]   jumps,
  output logic [8*JUMP_W-1:0]   jumps_round,
  output logic [8*JUMP_W-1:0]   jumped
);

  localparam int SEGMENTS = 4;
  localparam int SEGMENT_W = $clog2(SEGMENTS);
  localparam int COUNT_W = 11;
  localparam logic [SEGMENT_W-1:0] LAST = SEGMENT_W'(SEGMENTS - 1);

  logic [9:0] push_top [8][SEGMENTS];
  logic [SEGMENTS-1:0] push_full [8];
  logic [9:0] pop_top [8][SEGMENTS];
  logic [SEGMENTS-1:0] pop_full [8];
  logic [SEGMENT_W-1:0] push_segment [8];
  logic [COUNT_W-1:0] push_count [8];
  logic [COUNT_W-1:0] round_size [8];
  logic [SEGMENT_W-1:0] pop_segment [8];
  logic [SEGMENT_W-1:0] popped_segment;
  logic [2:0] pointer;
  logic [2:0] pop_class;
  logic [2:0] popped_class;
  logic [7:0] popping;
  logic [ROUND_W-1:0] round_count [8];
  logic [JUMP_W-1:0]  jump_count [8];
  logic [JUMP_W-1:0]  jump_last [8];
  logic [9:0] held [8];
  logic [7:0] held_full;
  logic [7:0] retry;
  logic       offer_held;
  logic [3:0] released_recently;

  function automatic logic [JUMP_W-1:0] saturate(input logic [JUMP_W:0] value);
    return value[JUMP_W] ? {JUMP_W{1'b1}} : value[JUMP_W-1:0];
  endfunction

  // A flow that comes back from idle or from the calendar has had no turn in the current
  // round, so it joins the end of it, on the last quarter of the pop side. A pop of that
  // quarter whose next flow arrives in the same cycle hands the push its link.
  logic new_behind_pop;

  assign new_behind_pop = pop_link_strobe && !pop_from_hold && popped_class == push_class
                          && popped_segment == LAST;

  always_comb begin
    if (push_new && new_behind_pop) begin
      push_link = pop_link;
      push_link_valid = pop_link_valid;
    end else if (push_new) begin
      push_link = pop_top[push_class][LAST];
      push_link_valid = pop_full[push_class][LAST];
    end else begin
      push_link = push_top[push_class][push_segment[push_class]];
      push_link_valid = push_full[push_class][push_segment[push_class]];
    end
  end

  // First quarter of each class's pop side that still holds flows
  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      pop_segment[class_index] = LAST;
      for (int segment = SEGMENTS - 1; segment >= 0; segment--) begin
        if (pop_full[class_index][segment]) begin
          pop_segment[class_index] = SEGMENT_W'(segment);
        end
      end
    end
  end

  // Part of the round that the next push of a class goes to
  function automatic logic [SEGMENT_W-1:0] part(input logic [COUNT_W-1:0] count, input logic [COUNT_W-1:0] size);
    logic [COUNT_W+SEGMENT_W-1:0] scaled;
    logic [COUNT_W+SEGMENT_W-1:0] boundary;
    logic [SEGMENT_W-1:0]         found;
    scaled = (COUNT_W+SEGMENT_W)'(count * SEGMENTS);
    boundary = '0;
    found = '0;
    for (int index = 1; index < SEGMENTS; index++) begin
      boundary = boundary + (COUNT_W+SEGMENT_W)'(size);
      if (scaled >= boundary) begin
        found = SEGMENT_W'(index);
      end
    end
    return found;
  endfunction

  logic [COUNT_W-1:0] pushed_count;

  assign pushed_count = push_count[push_class] + COUNT_W'(push_count[push_class] != '1);

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      waiting[class_index] = |push_full[class_index] || |pop_full[class_index] || popping[class_index] || held_full[class_index];
      stacked[class_index] = |push_full[class_index] || |pop_full[class_index] || held_full[class_index];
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
      if ((|pop_full[candidate] || (held_full[candidate] && retry[candidate])) && has_free[candidate]) begin
        pop_available = pop_enable;
        pop_class = candidate;
      end
    end
    offer_held = held_full[pop_class] && retry[pop_class];
    pop_flow = offer_held ? held[pop_class] : pop_top[pop_class][pop_segment[pop_class]];
  end

  assign holding = held_full;
  assign offering = held_full & (retry | {8{session_released || released_recently != 4'd0}});

  logic state_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (push_valid || pop_take || pop_link_strobe || swap || jump_valid || hold_valid || session_released),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          push_top[class_index][segment] <= 10'd0;
          pop_top[class_index][segment] <= 10'd0;
        end
        push_full[class_index] <= '0;
        pop_full[class_index] <= '0;
        push_segment[class_index] <= '0;
        push_count[class_index] <= '0;
        round_size[class_index] <= '0;
        round_count[class_index] <= '0;
        jump_count[class_index] <= '0;
        jump_last[class_index] <= '0;
        held[class_index] <= 10'd0;
      end
      held_full <= 8'd0;
      retry <= 8'd0;
      pop_from_hold <= 1'b0;
      pointer <= 3'd0;
      popped_class <= 3'd0;
      popped_segment <= '0;
      popping <= 8'd0;
    end else begin
      // Swap in cycle 5, when no push or pop is in progress
      if (swap) begin
        for (int class_index = 0; class_index < 8; class_index++) begin
          if (pop_full[class_index] == '0 && push_full[class_index] != '0) begin
            for (int segment = 0; segment < SEGMENTS; segment++) begin
              pop_top[class_index][segment] <= push_top[class_index][segment];
            end
            pop_full[class_index] <= push_full[class_index];
            push_full[class_index] <= '0;
            push_segment[class_index] <= '0;
            push_count[class_index] <= '0;
            round_size[class_index] <= push_count[class_index];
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
      if (push_valid && push_new) begin
        pop_top[push_class][LAST] <= push_flow;
        pop_full[push_class][LAST] <= 1'b1;
      end else if (push_valid) begin
        push_top[push_class][push_segment[push_class]] <= push_flow;
        push_full[push_class][push_segment[push_class]] <= 1'b1;
        push_count[push_class] <= pushed_count;
        push_segment[push_class] <= part(pushed_count, round_size[push_class]);
      end
      if (session_released) begin
        retry <= held_full;
      end
      if (pop_take) begin
        popped_class <= pop_class;
        popped_segment <= pop_segment[pop_class];
        pointer <= pop_class + 3'd1;
        popping[pop_class] <= 1'b1;
        pop_from_hold <= offer_held;
        if (offer_held) begin
          held_full[pop_class] <= 1'b0;
          retry[pop_class] <= 1'b0;
        end
      end
      if (pop_link_strobe) begin
        if (!pop_from_hold && !(push_valid && push_new && new_behind_pop)) begin
          pop_top[popped_class][popped_segment] <= pop_link;
          pop_full[popped_class][popped_segment] <= pop_link_valid;
        end
        popping[popped_class] <= 1'b0;
      end
      if (hold_valid) begin
        held[hold_class] <= hold_flow;
        held_full[hold_class] <= 1'b1;
        retry[hold_class] <= session_released || (released_recently != 4'd0);
      end
    end
  end

  // Parkers of each class, the later one sitting out once at the pop that finds it
  logic [9:0] parker_last [8];
  logic [9:0] parker_before [8];
  logic [7:0] last_full;
  logic [7:0] before_full;
  logic [7:0] last_sat;
  logic       last_match;

  assign last_match = last_full[turn_class] && parker_last[turn_class] == turn_flow;
  assign served_last = last_match && !last_sat[turn_class];
  assign rank_new = (ELIGIBLE_ENTRIES / 8 <= 2) && !last_match
                    && !(before_full[turn_class] && parker_before[turn_class] == turn_flow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        parker_last[class_index] <= 10'd0;
        parker_before[class_index] <= 10'd0;
      end
      last_full <= 8'd0;
      before_full <= 8'd0;
      last_sat <= 8'd0;
    end else begin
      if (sat_last) begin
        last_sat[turn_class] <= 1'b1;
      end
      if (parker_valid) begin
        last_sat[parker_class] <= 1'b0;
        if (!(last_full[parker_class] && parker_last[parker_class] == parker_flow)) begin
          parker_last[parker_class] <= parker_flow;
          parker_before[parker_class] <= parker_last[parker_class];
          last_full[parker_class] <= 1'b1;
          before_full[parker_class] <= last_full[parker_class];
        end
      end
    end
  end

  // A release between a pop's query and its hold must still offer the held flow again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_recently <= 4'd0;
    end else begin
      released_recently <= {released_recently[2:0], session_released};
    end
  end

  // Jumps since the previous round began, as a flow that joins the current round must store them
  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      jumps_round[class_index * JUMP_W +: JUMP_W] = saturate({1'b0, jump_last[class_index]} + {1'b0, jump_count[class_index]});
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

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(push_valid && push_new && popping[push_class] && popped_segment == LAST && !pop_from_hold
                     && popped_class == push_class && !pop_link_strobe))
    else $error("waiting newcomer pushed on a stack whose pop is in flight");

  assert property (@(posedge clk) disable iff (!rst_n) !(jump_valid && swap))
    else $error("waiting jump collides with the stack swap");

endmodule
