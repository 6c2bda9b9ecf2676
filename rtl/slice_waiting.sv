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
// that round so far, and the pop adds the jumps since that round began. A parked session's
// flows that find its share of the class taken go back on the stacks, which alone would
// then choose its next flow. Each class therefore keeps two lanes, each
// following one parked session: the flow that last parked it, and the flow that comes next
// after that one in flow-number order, which is held aside and offered at the release.
// With EARLY_POPS a second pop is chosen in cycle 4 for the calendar's worker when it has no
// flow to release. It takes plain stack flows only and never offers a held flow. A flow whose
// visit spanned the end of a round then also joins the current round, as a newcomer does.
module slice_waiting
  import shaper_pkg::*;
#(
  parameter bit EARLY_POPS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        swap,

  input  logic        push_valid,
  input  logic [2:0]  push_class,
  input  logic [9:0]  push_flow,
  input  logic        push_new,
  input  logic        push_late,
  output logic        push_late_taken,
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
  input  logic        early_cycle,
  input  logic        pop_early,
  output logic [7:0]  early_taken,

  // Parked sessions' turns: parkers, the popped flow against them, and the held flows
  input  logic        parker_valid,
  input  logic [2:0]  parker_class,
  input  logic [8:0]  parker_session,
  input  logic [9:0]  parker_flow,
  input  logic [2:0]  turn_class,
  input  logic [8:0]  turn_session,
  input  logic [9:0]  turn_flow,
  input  logic        turn_early,
  input  logic        sat_last,
  output logic        served_last,
  output logic        hold_next,
  output logic        offering,
  input  logic        hold_seen,
  input  logic        hold_valid,
  input  logic [2:0]  hold_class,
  input  logic [9:0]  hold_flow,
  input  logic        session_released,
  input  logic [8:0]  released_session,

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

  // A flow whose visit spanned the end of a round joins the current one too, unless a pop of
  // that quarter is in flight, whose next flow would overwrite it
  logic push_joins;

  assign push_late_taken = EARLY_POPS && push_late
                           && !(popping[push_class] && popped_class == push_class && popped_segment == LAST
                                && !pop_from_hold && !pop_link_strobe);
  assign push_joins = push_new || push_late_taken;

  always_comb begin
    if (push_joins && new_behind_pop) begin
      push_link = pop_link;
      push_link_valid = pop_link_valid;
    end else if (push_joins) begin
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

  // Round robin over the classes that can take a waiting flow. The early pop leaves a class
  // alone while its held flow is due, since that flow goes in ahead of the stacks.
  logic early;

  assign early = EARLY_POPS && pop_early;

  always_comb begin
    pop_available = 1'b0;
    pop_class = pointer;
    for (int step = 7; step >= 0; step--) begin
      logic [2:0] candidate;
      logic       due;
      candidate = pointer + 3'(step);
      due = held_full[candidate] && retry[candidate];
      if (((|pop_full[candidate] && !(early && due)) || (due && !early)) && has_free[candidate]) begin
        pop_available = pop_enable;
        pop_class = candidate;
      end
    end
    offer_held = held_full[pop_class] && retry[pop_class] && !early;
    pop_flow = offer_held ? held[pop_class] : pop_top[pop_class][pop_segment[pop_class]];
  end

  // Class of the frame's early pop, whose insert is still to come when the pop of cycle 7
  // looks for room
  if (EARLY_POPS) begin : g_early
    logic       taken;
    logic [2:0] taken_class;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= 1'b0;
        taken_class <= 3'd0;
      end else if (early_cycle) begin
        taken <= pop_take;
        taken_class <= pop_class;
      end
    end

    assign early_taken = {7'd0, taken} << taken_class;
  end else begin : g_no_early
    assign early_taken = 8'd0;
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
      end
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
      if (push_valid && push_joins) begin
        pop_top[push_class][LAST] <= push_flow;
        pop_full[push_class][LAST] <= 1'b1;
      end else if (push_valid) begin
        push_top[push_class][push_segment[push_class]] <= push_flow;
        push_full[push_class][push_segment[push_class]] <= 1'b1;
        push_count[push_class] <= pushed_count;
        push_segment[push_class] <= part(pushed_count, round_size[push_class]);
      end
      if (pop_take) begin
        popped_class <= pop_class;
        popped_segment <= pop_segment[pop_class];
        pointer <= pop_class + 3'd1;
        popping[pop_class] <= 1'b1;
        pop_from_hold <= offer_held;
      end
      if (pop_link_strobe) begin
        if (!pop_from_hold && !(push_valid && push_joins && new_behind_pop)) begin
          pop_top[popped_class][popped_segment] <= pop_link;
          pop_full[popped_class][popped_segment] <= pop_link_valid;
        end
        popping[popped_class] <= 1'b0;
      end
    end
  end

  // Lanes of parked sessions, two a class. A lane follows one session: its last parker, which
  // sits out once when a pop finds it, and the nearest flow after the parker in flow-number
  // order, wrapping, that a pop has found while the session is parked. The first such flow is
  // held at once, since the session may return before the stacks go round. A nearer one found
  // later cannot replace it, because the pop writes back only the popped flow's context, so the
  // held flow is offered early and goes back on the stacks, and the nearer one is held when the
  // pop reaches it again.

  logic [1:0] lane_valid [8];
  logic [8:0] lane_session [8][2];
  logic [9:0] lane_parker [8][2];
  logic [1:0] lane_sat [8];
  logic [9:0] lane_next [8][2];
  logic [1:0] lane_known [8];
  logic [1:0] lane_held [8];
  logic [1:0] lane_retry [8];
  logic [9:0] lane_flow [8][2];
  logic [7:0] lane_recent;

  // Held flows as the pop sees them, the first lane's first
  logic [7:0] offer_lane;

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      logic [1:0] offered;
      offered = lane_held[class_index] & lane_retry[class_index];
      offer_lane[class_index] = !offered[0];
      held_full[class_index] = |lane_held[class_index];
      retry[class_index] = |offered;
      held[class_index] = lane_flow[class_index][offer_lane[class_index]];
    end
  end

  // Popped flow against its session's lane
  logic [1:0] turn_hit;
  logic       turn_found;
  logic       turn_lane;
  logic [9:0] turn_distance;
  logic [9:0] next_distance;
  logic       turn_nearer;

  assign turn_hit[0] = lane_valid[turn_class][0] && lane_session[turn_class][0] == turn_session;
  assign turn_hit[1] = lane_valid[turn_class][1] && lane_session[turn_class][1] == turn_session;
  assign turn_found = |turn_hit;
  assign turn_lane = turn_hit[1];
  assign turn_distance = turn_flow - lane_parker[turn_class][turn_lane] - 10'd1;
  assign next_distance = lane_next[turn_class][turn_lane] - lane_parker[turn_class][turn_lane] - 10'd1;
  assign turn_nearer = !lane_known[turn_class][turn_lane] || turn_distance < next_distance;

  // The outcome of a pop comes a cycle after its query, and only the outcome's own writes move a
  // lane's session, parker or next flow in between, so the lane and the compares are registered
  // for the writes.
  logic turn_found_q;
  logic turn_lane_q;
  logic turn_nearer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_found_q <= 1'b0;
      turn_lane_q <= 1'b0;
      turn_nearer_q <= 1'b0;
    end else begin
      turn_found_q <= turn_found;
      turn_lane_q <= turn_lane;
      turn_nearer_q <= turn_nearer;
    end
  end

  assign served_last = turn_found && lane_parker[turn_class][turn_lane] == turn_flow
                       && !lane_sat[turn_class][turn_lane];
  // The early pop never offers a held flow, and the pop of cycle 7 may have set the flag for
  // its own flow by the early pop's query
  logic turn_held;

  assign turn_held = pop_from_hold && !(EARLY_POPS && turn_early);

  assign hold_next = turn_found
                    && (turn_held ? lane_known[turn_class][turn_lane] && lane_next[turn_class][turn_lane] == turn_flow
                                      : !lane_held[turn_class][turn_lane]
                                        && (turn_nearer || lane_next[turn_class][turn_lane] == turn_flow));
  assign offering = turn_found && lane_held[turn_class][turn_lane]
                    && (lane_retry[turn_class][turn_lane] || session_released || released_recently != 4'd0);

  // Lane of a parker: its session's own, or else one that holds no flow, the older first
  logic [1:0] parker_hit;
  logic       parker_lane;
  logic       parker_take;
  logic       older;

  // The parker is the grant, which holds still from cycle 2, and only a parker takes a lane, so
  // the session match is registered a cycle ahead of the park.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parker_hit <= 2'd0;
    end else begin
      parker_hit[0] <= lane_valid[parker_class][0] && lane_session[parker_class][0] == parker_session;
      parker_hit[1] <= lane_valid[parker_class][1] && lane_session[parker_class][1] == parker_session;
    end
  end

  assign older = !lane_recent[parker_class];
  assign parker_lane = (parker_hit != 2'd0) ? parker_hit[1]
                       : !lane_held[parker_class][older] ? older : !older;
  assign parker_take = (parker_hit != 2'd0) || !lane_held[parker_class][parker_lane];

  logic lane_clk;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (parker_valid || sat_last || hold_seen || session_released || pop_take),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        lane_valid[class_index] <= 2'd0;
        lane_sat[class_index] <= 2'd0;
        lane_known[class_index] <= 2'd0;
        lane_held[class_index] <= 2'd0;
        lane_retry[class_index] <= 2'd0;
        for (int lane = 0; lane < 2; lane++) begin
          lane_session[class_index][lane] <= 9'd0;
          lane_parker[class_index][lane] <= 10'd0;
          lane_next[class_index][lane] <= 10'd0;
          lane_flow[class_index][lane] <= 10'd0;
        end
      end
      lane_recent <= 8'd0;
    end else begin
      if (sat_last && turn_found_q) begin
        lane_sat[turn_class][turn_lane_q] <= 1'b1;
      end
      if (parker_valid && parker_take) begin
        lane_valid[parker_class][parker_lane] <= 1'b1;
        lane_session[parker_class][parker_lane] <= parker_session;
        lane_parker[parker_class][parker_lane] <= parker_flow;
        lane_sat[parker_class][parker_lane] <= 1'b0;
        lane_recent[parker_class] <= parker_lane;
        lane_next[parker_class][parker_lane] <= lane_flow[parker_class][parker_lane];
        lane_known[parker_class][parker_lane] <= lane_held[parker_class][parker_lane];
      end
      if (hold_seen && turn_found_q && !turn_held && turn_nearer_q) begin
        lane_next[turn_class][turn_lane_q] <= turn_flow;
        lane_known[turn_class][turn_lane_q] <= 1'b1;
      end
      for (int class_index = 0; class_index < 8; class_index++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (session_released && lane_valid[class_index][lane] && lane_session[class_index][lane] == released_session) begin
            lane_retry[class_index][lane] <= 1'b1;
          end
        end
      end
      if (hold_seen && turn_found_q && !turn_held && turn_nearer_q && lane_held[turn_class][turn_lane_q]) begin
        lane_retry[turn_class][turn_lane_q] <= 1'b1;
      end
      if (hold_valid) begin
        lane_held[hold_class][turn_lane_q] <= 1'b1;
        lane_flow[hold_class][turn_lane_q] <= hold_flow;
        lane_retry[hold_class][turn_lane_q] <= session_released || released_recently != 4'd0;
      end
      if (pop_take && offer_held) begin
        lane_held[pop_class][offer_lane[pop_class]] <= 1'b0;
        lane_retry[pop_class][offer_lane[pop_class]] <= 1'b0;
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
  // swap or a jump at the earliest. The early pop jumps in cycle 9, one cycle before the pop of
  // cycle 7 reads them, so with early pops the register takes the jump of its own cycle.
  if (EARLY_POPS) begin : g_jumped_ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        jumped <= '0;
      end else begin
        for (int class_index = 0; class_index < 8; class_index++) begin
          logic [JUMP_W-1:0] last;
          logic [JUMP_W-1:0] count;
          last = jump_last[class_index];
          count = jump_count[class_index];
          if (swap && pop_full[class_index] == '0 && push_full[class_index] != '0) begin
            last = jump_count[class_index];
            count = '0;
          end
          if (jump_valid && jump_class == 3'(class_index)) begin
            count = saturate({1'b0, count} + {1'b0, jump_rounds});
          end
          jumped[class_index * JUMP_W +: JUMP_W] <= saturate({1'b0, last} + {1'b0, count});
        end
      end
    end
  end else begin : g_jumped
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        jumped <= '0;
      end else begin
        for (int class_index = 0; class_index < 8; class_index++) begin
          jumped[class_index * JUMP_W +: JUMP_W] <= saturate({1'b0, jump_last[class_index]} + {1'b0, jump_count[class_index]});
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && swap))
    else $error("waiting push collides with the stack swap");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(push_valid && push_joins && popping[push_class] && popped_segment == LAST && !pop_from_hold
                     && popped_class == push_class && !pop_link_strobe))
    else $error("waiting newcomer pushed on a stack whose pop is in flight");

  assert property (@(posedge clk) disable iff (!rst_n) !(jump_valid && swap))
    else $error("waiting jump collides with the stack swap");

endmodule
