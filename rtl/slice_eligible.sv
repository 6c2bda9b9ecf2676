// Eligible set: the flows that compete for grants, an eighth of the entries per class.
// The class chosen by DWRR is searched for its smallest finish time by a radix-4 tree in
// two stages; V of the class then becomes the granted finish time, and every entry of the
// class that lies behind V is raised to it so that masked entries never leave the window.
// Sessions are masked and unmasked by a match on all entries, and the parked state of every
// session is kept here so that an entry is inserted with the right mask in one step. Each
// entry also holds the end of its visit in virtual time, and a grant at or past it may hand
// the entry to a waiting flow.
module slice_eligible #(
  parameter int ENTRIES = 64,
  parameter int SELECT_COPIES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Selection: class from DWRR, valid in frame cycle 1
  input  logic                       select_valid,
  input  logic [2:0]                 select_class,
  input  logic [2:0]                 select_copy [SELECT_COPIES],
  output logic                       grant_next_valid,
  output logic [9:0]                 grant_next_flow,
  output logic [8:0]                 grant_next_session,
  output logic [9:0]                 grant_flow,
  output logic [8:0]                 grant_session,
  output logic [23:0]                grant_finish,
  output logic                       grant_spent,
  output logic [9:0]                 grant_balance,
  output logic [9:0]                 grant_waiting_balance,
  output logic                       grant_late,
  output logic [9:0]                 grant_late_balance,

  // Rewrite of the granted entry by the dequeue loop
  input  logic                       rewrite_valid,
  input  logic                       rewrite_keep,
  input  logic [23:0]                rewrite_finish,
  input  logic                       rewrite_unlimited,

  // Session park and release
  input  logic                       session_op_valid,
  input  logic                       session_op_park,
  input  logic [8:0]                 session_op_session,

  // Insert: query one cycle ahead, then insert
  input  logic                       query_valid,
  input  logic [2:0]                 query_class,
  input  logic [8:0]                 query_session,
  input  logic                       insert_valid,
  input  logic [9:0]                 insert_flow,
  input  logic                       insert_open,
  input  logic                       insert_unlimited,
  input  logic                       insert_popped,
  input  logic [21:0]                insert_increment,
  input  logic [23:0]                insert_budget,
  input  logic [shaper_pkg::JUMP_W-1:0] insert_jump,
  output logic                       insert_accepted,
  output logic                       insert_parked,

  // Masked entry to move out of a class that has waiting flows; rounds of the waiting stacks
  input  logic [7:0]                 waiting,
  input  logic [8*shaper_pkg::ROUND_W-1:0] rounds,
  input  logic [8*shaper_pkg::JUMP_W-1:0]  jumps,
  input  logic [8*shaper_pkg::JUMP_W-1:0]  jumps_round,
  output logic                       moveout_available,
  output logic [9:0]                 moveout_flow,
  output logic [8:0]                 moveout_session,
  input  logic                       moveout_take,

  // Parked state for configuration reads
  input  logic                       parked_query_valid,
  input  logic [8:0]                 parked_query,
  output logic                       parked_answer,

  output logic [7:0]                 present,
  output logic [7:0]                 has_free,
  output logic [7:0]                 relieved,
  output logic [7:0]                 relieved_unlimited,
  output logic [7:0]                 live,
  output logic [7:0]                 crowded
);

  import shaper_pkg::*;

  localparam int CLASS_ENTRIES = ENTRIES / 8;
  localparam int GROUPS = (CLASS_ENTRIES + 3) / 4;
  localparam int QUOTA = CLASS_ENTRIES / 4;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int SLOT_W = $clog2(CLASS_ENTRIES);
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int COUNT_W = $clog2(CLASS_ENTRIES + 1);
  localparam int TURNS_W = (COUNT_W > 2) ? COUNT_W : 2;
  localparam logic [TURNS_W-1:0] TURNS_MAX = '1;

  // Entries
  logic [23:0] finish [ENTRIES];
  logic [23:0] remaining [ENTRIES];
  logic [ROUND_W-1:0] round_stamp [ENTRIES];
  logic        unlimited [ENTRIES];
  logic [9:0]  flow [ENTRIES];
  logic [8:0]  session [ENTRIES];
  logic        valid [ENTRIES];
  logic        masked [ENTRIES];
  logic [TURNS_W-1:0] turns [ENTRIES];

  // Finish time of the last grant, per class
  logic [23:0] virtual_time [8];

  // Parked sessions
  logic [511:0] parked;

  // Modulo-2**24 order: a lies before b
  function automatic logic earlier(input logic [23:0] a, input logic [23:0] b);
    return (a - b) >= 24'h800000;
  endfunction

  // Class of an entry
  function automatic logic [2:0] class_of(input int entry);
    return 3'(entry / CLASS_ENTRIES);
  endfunction

  // ---------------------------------------------------------------------------
  // Selected class, muxed out of the set (cycles 1 to 3)

  logic [23:0] class_finish [CLASS_ENTRIES];
  logic [9:0]  class_flow [CLASS_ENTRIES];
  logic [8:0]  class_session [CLASS_ENTRIES];
  logic        class_valid [CLASS_ENTRIES];
  logic        class_candidate [CLASS_ENTRIES];

  // Each wide mux has its own copy of the class register (finish times, flow and session,
  // valid and mask, V), so no one flop drives them all
  always_comb begin
    for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
      class_finish[slot] = finish[int'(select_copy[0]) * CLASS_ENTRIES + slot];
      class_flow[slot] = flow[int'(select_copy[1]) * CLASS_ENTRIES + slot];
      class_session[slot] = session[int'(select_copy[1]) * CLASS_ENTRIES + slot];
      class_valid[slot] = valid[int'(select_copy[2]) * CLASS_ENTRIES + slot];
      class_candidate[slot] = class_valid[slot] && !masked[int'(select_copy[2]) * CLASS_ENTRIES + slot];
    end
  end

  // Stage 1: minimum of each group of four, lowest slot on a tie
  logic             group_valid_next [GROUPS];
  logic [1:0]       group_slot_next [GROUPS];
  logic             group_valid [GROUPS];
  logic [1:0]       group_slot [GROUPS];
  logic [23:0]      group_finish [GROUPS];
  logic [9:0]       group_flow [GROUPS];
  logic [8:0]       group_session [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_valid_next[group] = 1'b0;
      group_slot_next[group] = 2'd0;
      for (int member = 3; member >= 0; member--) begin
        if (group * 4 + member < CLASS_ENTRIES) begin
          logic wins;
          wins = class_candidate[group * 4 + member];
          for (int other = 0; other < 4; other++) begin
            if (other != member && group * 4 + other < CLASS_ENTRIES) begin
              if (class_candidate[group * 4 + other]) begin
                if (other < member) begin
                  wins = wins && earlier(class_finish[group * 4 + member], class_finish[group * 4 + other]);
                end else begin
                  wins = wins && !earlier(class_finish[group * 4 + other], class_finish[group * 4 + member]);
                end
              end
            end
          end
          if (wins) begin
            group_valid_next[group] = 1'b1;
            group_slot_next[group] = 2'(member);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_valid[group] <= 1'b0;
        group_slot[group] <= 2'd0;
        group_finish[group] <= 24'd0;
        group_flow[group] <= 10'd0;
        group_session[group] <= 9'd0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_valid[group] <= select_valid && group_valid_next[group];
        group_slot[group] <= group_slot_next[group];
        group_finish[group] <= class_finish[group * 4 + int'(group_slot_next[group])];
        group_flow[group] <= class_flow[group * 4 + int'(group_slot_next[group])];
        group_session[group] <= class_session[group * 4 + int'(group_slot_next[group])];
      end
    end
  end

  // Stage 2: minimum over the groups, registered as the grant
  logic [GROUP_W-1:0] best_group;
  logic [SLOT_W-1:0]  best_slot;
  logic [23:0]        best_finish;

  always_comb begin
    grant_next_valid = 1'b0;
    best_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      logic wins;
      wins = group_valid[group];
      for (int other = 0; other < GROUPS; other++) begin
        if (other != group && group_valid[other]) begin
          if (other < group) begin
            wins = wins && earlier(group_finish[group], group_finish[other]);
          end else begin
            wins = wins && !earlier(group_finish[other], group_finish[group]);
          end
        end
      end
      if (wins) begin
        grant_next_valid = 1'b1;
        best_group = GROUP_W'(group);
      end
    end
    best_slot = SLOT_W'(int'(best_group) * 4 + int'(group_slot[int'(best_group)]));
    best_finish = group_finish[int'(best_group)];
    grant_next_flow = group_flow[int'(best_group)];
    grant_next_session = group_session[int'(best_group)];
  end

  logic               raise_pending;
  logic [ENTRY_W-1:0] grant_entry;
  logic [2:0]         grant_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_entry <= '0;
      grant_class <= 3'd0;
      grant_flow <= 10'd0;
      grant_session <= 9'd0;
      grant_finish <= 24'd0;
      raise_pending <= 1'b0;
    end else begin
      raise_pending <= grant_next_valid;
      if (grant_next_valid) begin
        grant_entry <= ENTRY_W'(int'(select_class) * CLASS_ENTRIES + int'(best_slot));
        grant_class <= select_class;
        grant_flow <= grant_next_flow;
        grant_session <= grant_next_session;
        grant_finish <= best_finish;
      end
    end
  end

  // Visit of the grant (cycles 3 to 7), from registers only, so that the rotation in cycle 8
  // starts at a flop. The balance credits a quantum for every round that began while the flow
  // held its entry, since it missed that round's list, and debits what it overran, rounded to
  // the nearest unit. The rounds are read in cycle 6, after the swap of cycle 5.
  localparam logic [23:0] UNIT_HALF = 24'd1 << (BALANCE_UNIT_SHIFT - 1);
  localparam int OVERRUN_MAX = (1 << BALANCE_W) - 1;

  logic [3:0]          visit_stage;
  logic [23:0]         grant_remaining;
  logic [ROUND_W-1:0]  grant_round;
  logic [23:0]         overrun_rounded;
  logic [BALANCE_W-1:0] overrun;
  logic [ROUND_W-1:0]  missed;
  logic [12:0]         balance_wide;
  logic                grant_far;
  logic [23:0]         renew_remaining;

  function automatic logic [BALANCE_W-1:0] clamp_balance(input logic [12:0] value);
    if ($signed(value) < -$signed(13'(1 << (BALANCE_W - 1)))) begin
      return {1'b1, {(BALANCE_W - 1){1'b0}}};
    end else if ($signed(value) >= $signed(13'(1 << (BALANCE_W - 1)))) begin
      return {1'b0, {(BALANCE_W - 1){1'b1}}};
    end else begin
      return value[BALANCE_W-1:0];
    end
  endfunction

  assign overrun_rounded = (UNIT_HALF - grant_remaining) >> BALANCE_UNIT_SHIFT;
  assign missed = rounds[int'(grant_class) * ROUND_W +: ROUND_W] - grant_round;
  assign balance_wide = quanta_units(13'(missed)) - 13'(overrun);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_stage <= 4'd0;
      grant_remaining <= 24'd0;
      grant_round <= '0;
      grant_spent <= 1'b0;
      overrun <= '0;
      grant_balance <= '0;
      grant_waiting_balance <= '0;
      grant_far <= 1'b0;
      renew_remaining <= 24'd0;
    end else begin
      visit_stage <= {visit_stage[2:0], raise_pending};
      if (raise_pending) begin
        grant_remaining <= remaining[grant_entry];
        grant_round <= round_stamp[grant_entry];
      end
      if (visit_stage[0]) begin
        grant_spent <= !earlier(24'd0, grant_remaining);
        grant_far <= !earlier(24'd0, grant_remaining) && (24'd0 - grant_remaining) >= 24'h200000;
        overrun <= (overrun_rounded > 24'(OVERRUN_MAX)) ? BALANCE_W'(OVERRUN_MAX) : overrun_rounded[BALANCE_W-1:0];
      end
      if (visit_stage[2]) begin
        grant_waiting_balance <= clamp_balance(balance_wide - quanta_units(13'(jumps[int'(grant_class) * JUMP_W +: JUMP_W])));
        if (!grant_spent) begin
          grant_balance <= '0;
        end else begin
          grant_balance <= clamp_balance(balance_wide);
        end
      end
      if (visit_stage[3]) begin
        renew_remaining <= VISIT_QUANTUM + (24'($signed(grant_balance)) << BALANCE_UNIT_SHIFT);
      end
    end
  end

  // Late join. A visit that spanned the end of a round missed that round's list, and from 24
  // entries the flow joins the current round at its end with the rounds it missed less this
  // one, so that it is not a visit behind until it sends a double one. A swap shows as more
  // rounds missed than jumps since the previous round began; jumps in that round ahead of the
  // insert can hide one, and the flow then waits for the next round as before.
  if (CLASS_ENTRIES > 2) begin : g_late
    logic [JUMP_W-1:0] since;

    assign since = jumps_round[int'(grant_class) * JUMP_W +: JUMP_W];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_late <= 1'b0;
        grant_late_balance <= '0;
      end else if (visit_stage[2]) begin
        grant_late <= missed > ROUND_W'(since);
        grant_late_balance <= clamp_balance(balance_wide - quanta_units(13'(since) + 13'd1));
      end
    end
  end else begin : g_no_late
    assign grant_late = 1'b0;
    assign grant_late_balance = '0;
  end

  // A spent entry that is kept starts its next visit at once, with its balance, when no flow
  // waits. Otherwise it stays spent and rotates at its next chance, and its limit keeps what
  // it overran, so that a flow left alone while its class is refilled pays for the extra
  // grants. Only an overrun of 2**21 moves the limit up to the grant's finish time. An entry
  // holds its limit as what remains of its visit beyond its finish time, so that a raise of the
  // finish time moves the limit with it.
  logic       renew;
  logic       floor_limit;

  assign renew = grant_spent && !waiting[grant_class];
  assign floor_limit = grant_far && !renew;

  // V of the class moves to each grant
  logic time_clk;

  clock_gate u_time_gate (
    .clk       (clk),
    .enable    (grant_next_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        virtual_time[class_index] <= 24'd0;
      end
    end else begin
      virtual_time[select_class] <= best_finish;
    end
  end

  // Raise (cycles 3 and 4): every entry of the granted class behind the new V is moved up to it,
  // with its limit, so that the raise takes nothing from its visit. The flows of a parked session all
  // fall behind V and would tie, and the lowest slot would win every time, so each entry counts
  // the parks of its session since it was last served and is raised that much less than
  // TURNS_MAX beyond V, and so is every entry of the session when it is released, however far
  // ahead its finish time had stayed. The count reaches the class's entries, so it never ties
  // two of one session's flows that hold entries, and they take their turns in order. A flow
  // popped from the waiting stacks comes in at one park, ahead of the flow that the calendar
  // brings back.

  // The compare of cycle 3 is registered and the entries are written in cycle 4, so that the
  // entries' clock gates open on a flop. A gate enable closes about 200 ps before a data input
  // in the layout. Nothing else writes a finish time or round in cycle 4 but a session release,
  // which writes the same value, and the rounds hold from cycle 3 to cycle 5.
  logic        raise [CLASS_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
        raise[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
        raise[slot] <= raise_pending && class_valid[slot] && earlier(class_finish[slot], virtual_time[select_copy[3]]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Insert: the query finds a free slot and, for a flow whose session is parked, checks the
  // session's share of the class, a quarter of its entries. Only masked entries are limited,
  // since they hold room that no grant frees; the flows of a busy session may fill the class
  // and compete by finish time. With two entries a class takes no masked insert at all.

  logic                 query_room;
  logic                 query_parked;
  logic [SLOT_W-1:0]    query_slot;
  logic                 answer_room;
  logic                 answer_parked;
  logic [SLOT_W-1:0]    answer_slot;
  logic [2:0]           answer_class;
  logic [8:0]           answer_session;
  logic                 query_session_open;
  logic                 answer_session_open;

  always_comb begin
    logic [COUNT_W-1:0] same_session;
    logic               free_found;
    same_session = '0;
    query_session_open = 1'b0;
    free_found = 1'b0;
    query_slot = '0;
    for (int slot = CLASS_ENTRIES - 1; slot >= 0; slot--) begin
      if (!valid[int'(query_class) * CLASS_ENTRIES + slot]) begin
        free_found = 1'b1;
        query_slot = SLOT_W'(slot);
      end
    end
    for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
      if (valid[int'(query_class) * CLASS_ENTRIES + slot]
          && session[int'(query_class) * CLASS_ENTRIES + slot] == query_session) begin
        same_session = same_session + COUNT_W'(1);
        query_session_open = query_session_open || (unlimited[int'(query_class) * CLASS_ENTRIES + slot]
                                                    && !masked[int'(query_class) * CLASS_ENTRIES + slot]);
      end
    end
    query_room = free_found && ((int'(same_session) < QUOTA) || !query_parked);
  end

  // A park or release of the queried session in the query's cycle counts
  assign query_parked = (session_op_valid && session_op_session == query_session) ? session_op_park
                                                                                 : parked[query_session];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_room <= 1'b0;
      answer_parked <= 1'b0;
      answer_slot <= '0;
      answer_class <= 3'd0;
      answer_session <= 9'd0;
      answer_session_open <= 1'b0;
    end else begin
      answer_room <= query_valid && query_room;
      answer_parked <= query_parked;
      answer_slot <= query_slot;
      answer_class <= query_class;
      answer_session <= query_session;
      answer_session_open <= query_session_open;
    end
  end

  logic [ENTRY_W-1:0] insert_entry;
  logic [23:0]        insert_finish;
  logic [23:0]        insert_remaining;
  logic [23:0]        rewrite_remaining;
  logic               insert_masked;
  logic [8:0]         lookup_session;
  logic               lookup_parked;

  // One read port on the parked sessions, shared by inserts and configuration reads
  assign lookup_session = parked_query_valid ? parked_query : answer_session;
  assign lookup_parked = parked[lookup_session];
  assign parked_answer = lookup_parked;

  assign insert_accepted = insert_valid && answer_room;
  assign insert_parked = answer_parked;
  assign insert_entry = ENTRY_W'(int'(answer_class) * CLASS_ENTRIES + int'(answer_slot));
  assign insert_finish = virtual_time[answer_class] + {2'b00, insert_increment};
  assign insert_remaining = insert_budget - {2'b00, insert_increment};
  assign rewrite_remaining = (renew ? renew_remaining : floor_limit ? 24'd0 : grant_remaining)
                             + grant_finish - rewrite_finish;

  // A park or release of the same session in this cycle wins over the stored state
  always_comb begin
    if (session_op_valid && session_op_session == answer_session) begin
      insert_masked = session_op_park;
    end else begin
      insert_masked = lookup_parked;
    end
  end

  // ---------------------------------------------------------------------------
  // Move-out candidate, registered every cycle

  logic               moveout_found;
  logic [ENTRY_W-1:0] moveout_pick;
  logic [ENTRY_W-1:0] moveout_entry;

  // Only a full class with fewer than two unmasked entries gives up a masked entry. Beside two
  // or more a waiting flow gets its turn when a spent one rotates, and a move-out there
  // mostly hands the entry to the same session's parker just before its release, while the
  // moved-out flow comes back a slot late. The entry that has missed the fewest parks goes, as
  // its flow was served most recently.
  logic [ENTRIES-1:0] moveout_candidate;
  logic [7:0]         rotating;

  // Two unmasked entries
  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      logic seen;
      seen = 1'b0;
      rotating[class_index] = 1'b0;
      for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
        if (valid[class_index * CLASS_ENTRIES + slot] && !masked[class_index * CLASS_ENTRIES + slot]) begin
          rotating[class_index] = rotating[class_index] || seen;
          seen = 1'b1;
        end
      end
    end
  end

  logic [TURNS_MAX:0] moveout_turns_seen;
  logic [TURNS_W-1:0] moveout_turns;

  always_comb begin
    moveout_turns_seen = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      moveout_candidate[entry] = valid[entry] && masked[entry] && waiting[class_of(entry)]
                                 && !has_free[class_of(entry)] && !rotating[class_of(entry)];
      if (moveout_candidate[entry]) begin
        moveout_turns_seen[turns[entry]] = 1'b1;
      end
    end
    moveout_turns = TURNS_MAX;
    for (int count = TURNS_MAX; count >= 0; count--) begin
      if (moveout_turns_seen[count]) begin
        moveout_turns = TURNS_W'(count);
      end
    end
    moveout_found = 1'b0;
    moveout_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (moveout_candidate[entry] && turns[entry] == moveout_turns) begin
        moveout_found = 1'b1;
        moveout_pick = ENTRY_W'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moveout_available <= 1'b0;
      moveout_entry <= '0;
      moveout_flow <= 10'd0;
      moveout_session <= 9'd0;
    end else begin
      moveout_available <= moveout_found && !moveout_take;
      moveout_entry <= moveout_pick;
      moveout_flow <= flow[moveout_pick];
      moveout_session <= session[moveout_pick];
    end
  end

  // A moved-out flow keeps the parks it had missed, one flow a class, so that it does not come
  // back from the calendar as if it had just been served and go out again at the next move-out.
  // It went to its session's due slot, so if it comes back masked the session has parked again
  // while it was out, and that park counts as missed too.
  logic [9:0]         kept_flow [8];
  logic [TURNS_W-1:0] kept_turns [8];
  logic [7:0]         kept_valid;
  logic               insert_kept;
  logic [TURNS_W-1:0] kept_missed;
  logic [TURNS_W-1:0] insert_turns;
  logic               kept_clk;

  assign insert_kept = kept_valid[answer_class] && kept_flow[answer_class] == insert_flow;
  assign kept_missed = (insert_masked && kept_turns[answer_class] != TURNS_MAX) ? kept_turns[answer_class] + 1'b1
                                                                               : kept_turns[answer_class];
  assign insert_turns = (insert_kept && kept_missed > TURNS_W'(insert_popped))
                        ? kept_missed : TURNS_W'(insert_popped);

  clock_gate u_kept_gate (
    .clk       (clk),
    .enable    (moveout_take || insert_accepted),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        kept_flow[class_index] <= 10'd0;
        kept_turns[class_index] <= '0;
      end
      kept_valid <= 8'd0;
    end else begin
      if (insert_accepted && insert_kept) begin
        kept_valid[answer_class] <= 1'b0;
      end
      if (moveout_take) begin
        kept_flow[class_of(int'(moveout_entry))] <= moveout_flow;
        kept_turns[class_of(int'(moveout_entry))] <= turns[moveout_entry];
        kept_valid[class_of(int'(moveout_entry))] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates, one clock gate per entry

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic rewrite_hit;
    logic free_hit;
    logic insert_hit;
    logic session_hit;
    logic raise_hit;
    logic update;
    logic entry_clk;
    logic [23:0] lifted;

    assign rewrite_hit = rewrite_valid && (grant_entry == ENTRY_W'(entry));
    assign free_hit = moveout_take && (moveout_entry == ENTRY_W'(entry));
    assign insert_hit = insert_accepted && (insert_entry == ENTRY_W'(entry));
    assign session_hit = session_op_valid && valid[entry] && (session[entry] == session_op_session);
    assign raise_hit = raise[entry % CLASS_ENTRIES] && (select_copy[3] == class_of(entry));
    assign update = rewrite_hit || free_hit || insert_hit || raise_hit || session_hit;

    logic [23:0] entry_finish;
    logic [23:0] entry_remaining;
    logic [ROUND_W-1:0] entry_round;
    logic        entry_unlimited;
    logic [TURNS_W-1:0] entry_turns;
    logic [9:0]  entry_flow;
    logic [8:0]  entry_session;
    logic        entry_valid;
    logic        entry_masked;

    assign lifted = virtual_time[class_of(entry)] + 24'(TURNS_MAX - entry_turns);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (update),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_finish <= 24'd0;
        entry_remaining <= 24'd0;
        entry_round <= '0;
        entry_unlimited <= 1'b0;
        entry_turns <= '0;
        entry_flow <= 10'd0;
        entry_session <= 9'd0;
        entry_valid <= 1'b0;
        entry_masked <= 1'b0;
      end else if (rewrite_hit) begin
        entry_finish <= rewrite_finish;
        entry_valid <= rewrite_keep;
        entry_unlimited <= rewrite_unlimited;
        entry_turns <= '0;
        entry_remaining <= rewrite_remaining;
        if (renew) begin
          entry_round <= rounds[int'(class_of(entry)) * ROUND_W +: ROUND_W];
        end
      end else if (free_hit) begin
        entry_valid <= 1'b0;
      end else if (insert_hit) begin
        entry_finish <= insert_finish;
        entry_remaining <= insert_remaining;
        entry_round <= rounds[int'(class_of(entry)) * ROUND_W +: ROUND_W] + ROUND_W'(insert_jump);
        entry_unlimited <= (insert_open || (insert_unlimited && answer_session_open)) && !insert_masked;
        entry_turns <= insert_turns;
        entry_flow <= insert_flow;
        entry_session <= answer_session;
        entry_valid <= 1'b1;
        entry_masked <= insert_masked;
      end else begin
        if (raise_hit) begin
          entry_finish <= lifted;
          entry_round <= rounds[int'(class_of(entry)) * ROUND_W +: ROUND_W];
        end
        if (session_hit) begin
          entry_masked <= session_op_park;
          if (session_op_park && grant_entry != ENTRY_W'(entry) && entry_turns != TURNS_MAX) begin
            entry_turns <= entry_turns + 1'b1;
          end
          if (!session_op_park) begin
            entry_finish <= lifted;
          end
          entry_round <= rounds[int'(class_of(entry)) * ROUND_W +: ROUND_W];
        end
      end
    end

    assign finish[entry] = entry_finish;
    assign remaining[entry] = entry_remaining;
    assign round_stamp[entry] = entry_round;
    assign unlimited[entry] = entry_unlimited;
    assign flow[entry] = entry_flow;
    assign session[entry] = entry_session;
    assign valid[entry] = entry_valid;
    assign masked[entry] = entry_masked;
    assign turns[entry] = entry_turns;
  end

  // Parked sessions, gated in groups of 64
  for (genvar group = 0; group < 8; group++) begin : g_parked
    logic        parked_clk;
    logic [63:0] group_parked;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (session_op_valid && session_op_session[8:6] == 3'(group)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (parked_clk)
    );

    always_ff @(posedge parked_clk) begin
      if (!rst_n) begin
        group_parked <= 64'd0;
      end else begin
        group_parked[session_op_session[5:0]] <= session_op_park;
      end
    end

    assign parked[group * 64 +: 64] = group_parked;
  end


  // Class summaries
  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      present[class_index] = 1'b0;
      has_free[class_index] = 1'b0;
      for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
        if (valid[class_index * CLASS_ENTRIES + slot] && !masked[class_index * CLASS_ENTRIES + slot]) begin
          present[class_index] = 1'b1;
        end
        if (!valid[class_index * CLASS_ENTRIES + slot]) begin
          has_free[class_index] = 1'b1;
        end
      end
    end
  end

  // Rotation guards, from the state of cycle 7, which nothing that acts on unmasked entries
  // changes before the rotation in cycle 8. A granted flow may hand its entry on while another
  // entry of its class is unmasked. A flow that can never park (flow and session unlimited)
  // needs another such entry beside it, as judged at that entry's last grant or, for a
  // newcomer, at its own flow's last grant, since it is the only entry sure of a grant in every
  // frame, and the waiting flows may belong to parked sessions. A newcomer whose own bucket is
  // unlimited also counts where an open entry of its session is in the class: the session
  // is unlimited then, though the newcomer's bit may date from before the session was.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relieved <= 8'd0;
      relieved_unlimited <= 8'd0;
    end else begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        logic present_other;
        logic unlimited_other;
        present_other = 1'b0;
        unlimited_other = 1'b0;
        for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
          if (valid[class_index * CLASS_ENTRIES + slot] && !masked[class_index * CLASS_ENTRIES + slot]
              && grant_entry != ENTRY_W'(class_index * CLASS_ENTRIES + slot)) begin
            present_other = 1'b1;
            unlimited_other = unlimited_other || unlimited[class_index * CLASS_ENTRIES + slot];
          end
        end
        relieved[class_index] <= present_other;
        relieved_unlimited[class_index] <= unlimited_other;
      end
    end
  end

  // A class is live while one of its unmasked entries has visit left. A popped flow in debt
  // sits out only beside such an entry; with none, every waiting flow of the class is owed
  // rounds, and the pop takes them at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 8'd0;
    end else begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        logic any;
        any = 1'b0;
        for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
          if (valid[class_index * CLASS_ENTRIES + slot] && !masked[class_index * CLASS_ENTRIES + slot]
              && !remaining[class_index * CLASS_ENTRIES + slot][23]
              && |remaining[class_index * CLASS_ENTRIES + slot][22:0]) begin
            any = 1'b1;
          end
        end
        live[class_index] <= any;
      end
    end
  end

  // A class is crowded while it holds two or more unmasked entries. Only the sizes with a
  // second pop a frame use it.
  if (CLASS_ENTRIES > 2) begin : g_crowded
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crowded <= 8'd0;
      end else begin
        for (int class_index = 0; class_index < 8; class_index++) begin
          logic one;
          logic two;
          one = 1'b0;
          two = 1'b0;
          for (int slot = 0; slot < CLASS_ENTRIES; slot++) begin
            if (valid[class_index * CLASS_ENTRIES + slot] && !masked[class_index * CLASS_ENTRIES + slot]) begin
              two = two || one;
              one = 1'b1;
            end
          end
          crowded[class_index] <= two;
        end
      end
    end
  end else begin : g_no_crowded
    assign crowded = 8'd0;
  end

  // ---------------------------------------------------------------------------
  // Every valid entry lies within [V, V + 2**22] of its class, except in the two cycles
  // after a grant, before the raise has acted.

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_window
    logic [23:0] ahead;
    assign ahead = finish[entry] - virtual_time[class_of(entry)];
    assert property (@(posedge clk) disable iff (!rst_n)
      (valid[entry] && !raise_pending && !visit_stage[0]) |-> (ahead <= 24'h400000))
      else $error("entry %0d: finish time outside the window of its class", entry);
  end

endmodule
