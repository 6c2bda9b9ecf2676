// Release of one flow from a list: the calendar slot being drained, or (pop mode) a waiting
// stack. The flow context is read, the bucket refilled, and the flow then gets an entry
// (masked if its session is parked), goes to the waiting stacks when its class has no
// room, or, still in debt, is kept in the drained slot until the calendar comes round.
// A popped flow is credited the rounds that its class has jumped since it was pushed. One
// that is still a whole quantum or more in debt sits out a round, a quantum less in debt,
// while its class has room for that (live): an entry with visit left, or from 24 entries also
// two unmasked entries. Otherwise it takes the rounds it owes at once for the whole class (a
// jump) and goes in. A popped flow that finds its session parked is shown to the stacks, which
// may hold it aside for its session's next turn instead of taking it back. The flow that last
// parked its session sits out once when popped, and so does every flow of a session whose held
// flow is being offered.
module slice_release
  import shaper_pkg::*;
#(
  parameter int WRITE_DELAY = 5,
  parameter bit POPS = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  now_slot,

  input  logic         start,
  input  logic         start_pop,
  input  logic [9:0]   start_flow,

  // Flow context port
  output logic         fc_request,
  output logic         fc_request_write,
  output logic [9:0]   fc_request_index,
  output logic [127:0] fc_request_data,
  input  logic [127:0] fc_read_data,
  input  logic         fc_port_write,
  input  logic [9:0]   fc_port_index,
  input  logic [127:0] fc_port_data,
  input  logic         fc_port_config,

  // Next flow of the list
  output logic         link_strobe,
  output logic         link_pop,
  output logic [9:0]   link,
  output logic         link_valid,

  // Eligible set, waiting stacks, calendar
  output logic         query_valid,
  output logic [2:0]   query_class,
  output logic [8:0]   query_session,
  output logic         insert_valid,
  output logic [9:0]   insert_flow,
  output logic         insert_open,
  output logic         insert_unlimited,
  output logic         insert_popped,
  output logic [21:0]  insert_increment,
  output logic [23:0]  insert_budget,
  input  logic         insert_accepted,
  input  logic         insert_parked,
  input  logic         served_last,
  input  logic [7:0]   stacked,
  input  logic         hold_next,
  input  logic         from_hold,
  input  logic         offering,
  output logic         hold_seen,
  output logic         hold_valid,
  output logic [2:0]   hold_class,
  output logic [9:0]   hold_flow,
  output logic         sat_last,
  input  logic [7:0]   live,
  input  logic [8*JUMP_W-1:0] jumps,
  input  logic [8*JUMP_W-1:0] jumped,
  output logic         jump_valid,
  output logic [2:0]   jump_class,
  output logic [JUMP_W-1:0] jump_rounds,
  output logic         push_valid,
  output logic [2:0]   push_class,
  output logic [9:0]   push_flow,
  input  logic [9:0]   push_link,
  input  logic         push_link_valid,
  output logic         keep_valid,
  output logic [9:0]   keep_flow,
  input  logic [9:0]   keep_link,
  input  logic         keep_link_valid,
  output logic           share_refill_start,
  output logic [19:0]    share_refill_tokens,
  output logic [7:0]     share_refill_code,
  output logic [14:0]    share_refill_last,
  output logic [19:0]    share_refill_bucket_max,
  output logic [18:0]    share_refill_debit,
  input  logic [19:0]    share_refill_result,
  input  logic           share_refill_negative,
  input  logic [14:0]    share_refill_stamp
);

  import shaper_pkg::*;

  // Stage valid bits after the start
  logic [WRITE_DELAY:1] stage;
  logic                 pop_mode;
  logic                 popping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      popping <= 1'b0;
    end else begin
      stage <= {stage[WRITE_DELAY-1:1], start};
      if (start) begin
        popping <= start_pop;
      end
    end
  end

  // A worker that never pops keeps none of the pop's logic
  assign pop_mode = POPS && popping;

  logic [9:0] start_flow_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_flow_held <= 10'd0;
    end else if (start) begin
      start_flow_held <= start_flow;
    end
  end

  // Context copy
  logic [127:0] flow_word;
  logic [11:0]  flow_place;
  logic [9:0]   flow_held;
  logic         flow_touched;
  logic         flow_config_unused;

  slice_context_copy #(.WIDTH(128), .INDEX_W(10), .HELD_LSB(FC_CLASS_LSB), .HELD_W(12)) u_flow_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (stage[2]),
    .capture_index  (start_flow_held),
    .read_data      (fc_read_data),
    .port_write     (fc_port_write),
    .port_index     (fc_port_index),
    .port_data      (fc_port_data),
    .port_config    (fc_port_config),
    .index          (flow_held),
    .current        (flow_word),
    .held           (flow_place),
    .touched        (flow_touched),
    .touched_config (flow_config_unused)
  );

  assign link_strobe = stage[2];
  assign link_pop = pop_mode;
  assign link = flow_word[FC_LINK_LSB +: 10];
  assign link_valid = flow_word[FC_LINK_VALID_BIT];

  // Refill and increment
  logic [7:0]  flow_weight;
  logic [7:0]  weight;
  logic [14:0] head_bytes;
  logic [19:0] refill_tokens;
  logic        refill_negative;
  logic [FLOW_LAST_W-1:0] refill_stamp;
  logic [18:0] product_low;
  logic [17:0] product_high;
  logic [21:0] increment;

  // Fields as read, for the refill, the increment and the visit budget
  logic [19:0]          tokens_read;
  logic [FLOW_LAST_W-1:0] last_read;
  logic [7:0]           rate_read;
  logic [BALANCE_W-1:0] balance_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_read <= 20'd0;
      last_read <= '0;
      rate_read <= 8'd0;
      flow_weight <= 8'd0;
      head_bytes <= 15'd0;
      balance_read <= '0;
    end else if (stage[2]) begin
      tokens_read <= flow_word[FC_TOKENS_LSB +: 20];
      last_read <= flow_word[FC_LAST_LSB +: FLOW_LAST_W];
      rate_read <= flow_word[FC_RATE_LSB +: 8];
      flow_weight <= flow_word[FC_WEIGHT_LSB +: 8];
      head_bytes <= length_bytes(flow_word[FC_HEAD_LEN_LSB +: 14]);
      balance_read <= flow_word[FC_BALANCE_LSB +: BALANCE_W];
    end
  end

  // Visit budget: a quantum plus the balance, negative after a large overrun. A popped flow's
  // balance is what its pusher stored plus the rounds jumped since its round began.
  localparam logic [12:0] BALANCE_QUANTUM = 13'(VISIT_QUANTUM_UNITS);

  function automatic logic [BALANCE_W-1:0] clamp_balance(input logic [12:0] value);
    if ($signed(value) < -$signed(13'(1 << (BALANCE_W - 1)))) begin
      return {1'b1, {(BALANCE_W - 1){1'b0}}};
    end else if ($signed(value) >= $signed(13'(1 << (BALANCE_W - 1)))) begin
      return {1'b0, {(BALANCE_W - 1){1'b1}}};
    end else begin
      return value[BALANCE_W-1:0];
    end
  endfunction

  logic [12:0]       balance_now;
  logic [12:0]       balance_kept;
  logic [12:0]       owed;
  logic [12:0]       owed_whole;
  logic [12:0]       owed_jump;
  logic [23:0]       budget;
  logic [23:0]       jump_budget;
  logic              owes_round;
  logic [JUMP_W-1:0] owed_rounds;

  assign balance_now = 13'($signed(balance_read))
                       + ((pop_mode && !from_hold) ? quanta_units(13'(jumped[int'(flow_place[2:0]) * JUMP_W +: JUMP_W]))
                                                   : 13'd0);
  assign owed = 13'd0 - balance_now;
  assign owed_whole = whole_quanta(owed);
  assign owed_jump = (owed_whole > 13'((1 << JUMP_W) - 1)) ? 13'((1 << JUMP_W) - 1) : owed_whole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget <= 24'd0;
      jump_budget <= 24'd0;
      owes_round <= 1'b0;
      owed_rounds <= '0;
      balance_kept <= 13'd0;
    end else if (stage[3]) begin
      budget <= VISIT_QUANTUM + (24'($signed(clamp_balance(balance_now))) << BALANCE_UNIT_SHIFT);
      jump_budget <= VISIT_QUANTUM + (24'($signed(balance_now + quanta_units(owed_jump))) << BALANCE_UNIT_SHIFT);
      owes_round <= $signed(balance_now) <= -$signed(BALANCE_QUANTUM);
      owed_rounds <= JUMP_W'(owed_jump);
      balance_kept <= balance_now;
    end
  end

  assign weight = (flow_weight == 8'd0) ? 8'd1 : flow_weight;

  assign share_refill_start = stage[3];
  assign share_refill_tokens = tokens_read;
  assign share_refill_code = rate_read;
  assign share_refill_last = last_read;
  assign share_refill_bucket_max = FLOW_BUCKET_MAX;
  assign share_refill_debit = 19'd0;
  assign refill_tokens = share_refill_result;
  assign refill_negative = share_refill_negative;
  assign refill_stamp = share_refill_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_low <= 19'd0;
      product_high <= 18'd0;
      increment <= 22'd0;
    end else begin
      if (stage[3]) begin
        product_low <= head_bytes * weight[3:0];
        product_high <= 18'(head_bytes * weight[7:4]);
      end
      if (stage[4]) begin
        increment <= {3'd0, product_low} + {product_high, 4'd0};
      end
    end
  end

  // Turn hints of a popped flow, registered a cycle ahead of the outcome
  logic turn_last;
  logic turn_next;
  logic turn_offering;
  logic turn_stacked;
  logic turn_from_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_last <= 1'b0;
      turn_next <= 1'b0;
      turn_offering <= 1'b0;
      turn_stacked <= 1'b0;
      turn_from_hold <= 1'b0;
    end else if (stage[4]) begin
      turn_last <= served_last;
      turn_next <= hold_next;
      turn_offering <= offering;
      turn_stacked <= stacked[flow_place[2:0]];
      turn_from_hold <= from_hold;
    end
  end

  // Outcome (stage 5)
  logic decide;
  logic keep;
  logic skip;

  assign decide = stage[5];
  assign keep = !pop_mode && refill_negative;
  logic jump;

  assign skip = pop_mode && ((owes_round && live[flow_place[2:0]])
                             || (!insert_parked && turn_stacked
                                 && (turn_last || (turn_offering && !turn_from_hold))));
  assign jump = pop_mode && owes_round && !live[flow_place[2:0]];

  assign query_valid = stage[4];
  // Class and session of a listed flow never change, so the held copy serves
  assign query_class = flow_place[2:0];
  assign query_session = flow_place[11:3];
  assign insert_valid = decide && !keep && !skip;
  assign insert_flow = flow_held;
  assign insert_open = flow_word[FC_OPEN_BIT];
  assign insert_unlimited = !rate_limited(flow_word[FC_RATE_LSB +: 8]);
  assign insert_popped = pop_mode;
  assign insert_increment = increment;
  assign insert_budget = jump ? jump_budget : budget;
  assign jump_valid = decide && jump && insert_accepted;
  assign jump_class = flow_place[2:0];
  assign jump_rounds = owed_rounds;
  assign hold_seen = decide && pop_mode && !skip && !insert_accepted && insert_parked;
  assign hold_valid = hold_seen && turn_next;
  assign hold_class = flow_place[2:0];
  assign sat_last = decide && skip && turn_last;
  assign hold_flow = flow_held;
  assign push_valid = decide && !keep && (skip || !insert_accepted) && !hold_valid;
  assign push_class = flow_place[2:0];
  assign push_flow = flow_held;
  assign keep_valid = decide && keep;
  assign keep_flow = flow_held;

  logic                 write_needed;
  logic                 link_change;
  logic [9:0]           new_link;
  logic                 new_link_valid;
  logic                 balance_change;
  logic [BALANCE_W-1:0] new_balance;

  assign write_needed = !pop_mode || push_valid || hold_valid;
  assign link_change = keep_valid || push_valid;
  assign new_link = keep_valid ? keep_link : push_link;
  assign new_link_valid = keep_valid ? keep_link_valid : push_link_valid;
  // A pushed flow keeps its balance less the jumps of the round that it joins. A popped flow
  // that sits out, or finds no room, has lost its turn in the round and is credited a quantum
  // for it, though not beyond a quantum in all. From 24 entries one that finds its own session
  // parked is credited only up to a balance of zero, as a parked flow keeps only a debt.
  // Otherwise a flow whose packets cost more than a quantum comes back from its session's park
  // a packet ahead of its share.
  localparam bit PARKED_DEBT_ONLY = ELIGIBLE_ENTRIES > 16;

  logic [12:0] balance_turned;
  logic        parked_turn;

  assign balance_change = push_valid || hold_valid;
  assign parked_turn = PARKED_DEBT_ONLY && insert_parked;

  assign balance_turned = !pop_mode ? balance_kept
                          : skip ? balance_kept + BALANCE_QUANTUM
                          : ($signed(balance_kept) >= $signed(BALANCE_QUANTUM)) ? balance_kept
                          : ($signed(balance_kept) >= 0) ? (parked_turn ? balance_kept : BALANCE_QUANTUM)
                          : (parked_turn && $signed(balance_kept) >= -$signed(BALANCE_QUANTUM)) ? 13'd0
                          : balance_kept + BALANCE_QUANTUM;
  assign new_balance = hold_valid ? clamp_balance(balance_kept)
                       : clamp_balance(balance_turned - quanta_units(13'(jumps[int'(flow_place[2:0]) * JUMP_W +: JUMP_W])));

  // Write-back, in the decision cycle or held for a later slot
  logic                 write_now;
  logic                 write_link_change;
  logic [9:0]           write_link;
  logic                 write_link_valid;
  logic                 write_balance_change;
  logic [BALANCE_W-1:0] write_balance;

  if (WRITE_DELAY == 5) begin : g_write_at_decision
    assign write_now = decide && write_needed;
    assign write_link_change = link_change;
    assign write_link = new_link;
    assign write_link_valid = new_link_valid;
    assign write_balance_change = balance_change;
    assign write_balance = new_balance;
  end else begin : g_write_later
    logic                 write_needed_q;
    logic                 link_change_q;
    logic [9:0]           new_link_q;
    logic                 new_link_valid_q;
    logic                 balance_change_q;
    logic [BALANCE_W-1:0] new_balance_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_needed_q <= 1'b0;
        link_change_q <= 1'b0;
        new_link_q <= 10'd0;
        new_link_valid_q <= 1'b0;
        balance_change_q <= 1'b0;
        new_balance_q <= '0;
      end else if (decide) begin
        write_needed_q <= write_needed;
        link_change_q <= link_change;
        new_link_q <= new_link;
        new_link_valid_q <= new_link_valid;
        balance_change_q <= balance_change;
        new_balance_q <= new_balance;
      end
    end

    assign write_now = stage[WRITE_DELAY] && write_needed_q;
    assign write_link_change = link_change_q;
    assign write_link = new_link_q;
    assign write_link_valid = new_link_valid_q;
    assign write_balance_change = balance_change_q;
    assign write_balance = new_balance_q;
  end

  assign fc_request = start || write_now;
  assign fc_request_write = write_now;
  assign fc_request_index = write_now ? flow_held : start_flow;

  always_comb begin
    fc_request_data = flow_word;
    if (!pop_mode && !flow_touched) begin
      fc_request_data[FC_TOKENS_LSB +: 20] = refill_tokens;
      fc_request_data[FC_LAST_LSB +: FLOW_LAST_W] = refill_stamp;
    end
    if (write_link_change) begin
      fc_request_data[FC_LINK_LSB +: 10] = write_link;
      fc_request_data[FC_LINK_VALID_BIT] = write_link_valid;
    end
    if (write_balance_change) begin
      fc_request_data[FC_BALANCE_LSB +: BALANCE_W] = write_balance;
    end
  end

endmodule
