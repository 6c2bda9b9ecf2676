// Dequeue loop: one grant per frame, from the grant in cycle 2 to the rewrite of its entry
// in cycle 8, so that a flow can win in back-to-back frames. The flow and session contexts
// are read in cycle 3 and the head descriptor in cycle 5; buckets are refilled and debited,
// the next finish time is the old one plus the next length times the inverse weight, and
// the flow is then reinserted, handed to the waiting stacks, parked with or without its
// session, or retired. The write-back of both contexts and the calendar word lands in
// cycle 1 of the next frame. An enqueue to the granted flow in the same frame counts first:
// its flow is compared with the grant in cycle 2 and a one-descriptor flow takes the new
// descriptor from the enqueue's registers.
module slice_dequeue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [9:0]   phase,
  input  logic [15:0]  now_slot,
  input  logic [7:0]   drain_lag,

  // Eligible set
  input  logic         grant_next_valid,
  input  logic [9:0]   grant_next_flow,
  input  logic [8:0]   grant_next_session,
  input  logic [9:0]   grant_flow,
  input  logic [8:0]   grant_session,
  input  logic [23:0]  grant_finish,
  input  logic [2:0]   grant_class,
  input  logic [9:0]   grant_balance,
  input  logic [9:0]   grant_waiting_balance,
  output logic         rewrite_valid,
  output logic         rewrite_keep,
  output logic [23:0]  rewrite_finish,
  output logic         rewrite_unlimited,
  output logic         park_session_valid,
  output logic [8:0]   park_session,
  input  logic         release_busy,
  output logic         near_release_valid,
  output logic [8:0]   near_release_session,
  input  logic [7:0]   waiting,
  output logic         grant_leaves,

  // Enqueue in the same frame
  input  logic         enq_data_valid,
  input  logic [9:0]   enq_flow,
  input  logic         enq_append,
  input  logic [9:0]   enq_new_desc,
  input  logic [13:0]  enq_new_length,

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

  // Session context port
  output logic         sc_request,
  output logic         sc_request_write,
  output logic [8:0]   sc_request_index,
  output logic [63:0]  sc_request_data,
  input  logic [63:0]  sc_read_data,
  input  logic         sc_port_write,
  input  logic [8:0]   sc_port_index,
  input  logic [63:0]  sc_port_data,
  input  logic         sc_port_config,

  // Descriptor queue
  output logic         dq_request,
  output logic [9:0]   dq_request_index,
  input  logic [61:0]  dq_read_data,
  output logic         free_push,
  output logic [9:0]   free_push_desc,

  // Calendar port
  output logic         cal_request,
  output logic         cal_request_write,
  output logic [7:0]   cal_request_index,
  output logic [31:0]  cal_request_data,
  input  logic [31:0]  cal_read_data,
  input  logic         cal_port_write,
  input  logic [7:0]   cal_port_index,
  input  logic [31:0]  cal_port_data,

  // Waiting stacks
  output logic         push_valid,
  output logic [2:0]   push_class,
  output logic [9:0]   push_flow,
  input  logic [9:0]   push_link,
  input  logic         push_link_valid,

  // DWRR debit
  output logic         debit_valid,
  output logic [2:0]   debit_class,
  output logic [14:0]  debit_length,

  // Egress and counters
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [2:0]   out_class,
  output logic         same_flow,
  output logic           share_flow_refill_start,
  output logic [19:0]    share_flow_refill_tokens,
  output logic [7:0]     share_flow_refill_code,
  output logic [14:0]    share_flow_refill_last,
  output logic [19:0]    share_flow_refill_bucket_max,
  output logic [18:0]    share_flow_refill_debit,
  input  logic [19:0]    share_flow_refill_result,
  input  logic           share_flow_refill_negative,
  input  logic [14:0]    share_flow_refill_stamp,
  output logic           share_session_refill_start,
  output logic [19:0]    share_session_refill_tokens,
  output logic [7:0]     share_session_refill_code,
  output logic [13:0]    share_session_refill_last,
  output logic [19:0]    share_session_refill_bucket_max,
  output logic [18:0]    share_session_refill_debit,
  input  logic [19:0]    share_session_refill_result,
  input  logic           share_session_refill_negative,
  input  logic [13:0]    share_session_refill_stamp,

  // The enqueue's park estimate, worked out by the flow's estimate datapath
  input  logic [19:0]  enq_estimate_debt,
  input  logic [2:0]   enq_estimate_mantissa,
  input  logic [4:0]   enq_estimate_exponent,
  output logic [23:0]  enq_estimate_slots
);

  import shaper_pkg::*;

  // Loop in flight from cycle 3 to cycle 0 of the next frame
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      same_flow <= 1'b0;
    end else begin
      if (phase[2]) begin
        active <= grant_next_valid;
        same_flow <= grant_next_valid && enq_data_valid && (grant_next_flow == enq_flow);
      end else if (phase[0]) begin
        active <= 1'b0;
      end
    end
  end

  logic at [10];
  always_comb begin
    for (int cycle = 0; cycle < 10; cycle++) begin
      at[cycle] = active && phase[cycle];
    end
  end

  // Context reads (cycle 3)
  assign fc_request = (phase[2] && grant_next_valid) || at[0];
  assign fc_request_write = at[0];
  assign sc_request = (phase[2] && grant_next_valid) || at[0];
  assign sc_request_write = at[0];
  assign fc_request_index = at[0] ? grant_flow : grant_next_flow;
  assign sc_request_index = at[0] ? grant_session : grant_next_session;

  logic [127:0] flow_word;
  logic        flow_held_unused;
  logic         flow_touched_unused;
  logic         flow_touched_config;
  logic [9:0]   flow_held;
  logic [63:0]  session_word;
  logic        session_held_unused;
  logic         session_touched_unused;
  logic         session_touched_config;
  logic [8:0]   session_held;

  slice_context_copy #(.WIDTH(128), .INDEX_W(10)) u_flow_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (at[4]),
    .capture_index  (grant_flow),
    .read_data      (fc_read_data),
    .port_write     (fc_port_write),
    .port_index     (fc_port_index),
    .port_data      (fc_port_data),
    .port_config    (fc_port_config),
    .index          (flow_held),
    .current        (flow_word),
    .held           (flow_held_unused),
    .touched        (flow_touched_unused),
    .touched_config (flow_touched_config)
  );

  slice_context_copy #(.WIDTH(64), .INDEX_W(9)) u_session_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (at[4]),
    .capture_index  (grant_session),
    .read_data      (sc_read_data),
    .port_write     (sc_port_write),
    .port_index     (sc_port_index),
    .port_data      (sc_port_data),
    .port_config    (sc_port_config),
    .index          (session_held),
    .current        (session_word),
    .held           (session_held_unused),
    .touched        (session_touched_unused),
    .touched_config (session_touched_config)
  );

  // Flow and session fields
  logic [7:0]  flow_weight;
  logic [7:0]  flow_rate;
  logic [5:0]  flow_qfi;
  logic        flow_rqi;
  logic [2:0]  flow_class;
  logic [9:0]  flow_head;
  logic [9:0]  flow_tail;
  logic [13:0] flow_head_length;
  logic [14:0] head_bytes;
  logic [7:0]  session_rate;
  logic [3:0]  session_burst;

  assign flow_weight = flow_word[FC_WEIGHT_LSB +: 8];
  assign flow_rate = flow_word[FC_RATE_LSB +: 8];
  assign flow_qfi = flow_word[FC_QFI_LSB +: 6];
  assign flow_rqi = flow_word[FC_RQI_BIT];
  assign flow_class = flow_word[FC_CLASS_LSB +: 3];
  assign flow_head = flow_word[FC_HEAD_LSB +: 10];
  assign flow_tail = flow_word[FC_TAIL_LSB +: 10];
  assign flow_head_length = flow_word[FC_HEAD_LEN_LSB +: 14];
  assign head_bytes = length_bytes(flow_head_length);
  assign session_rate = session_word[SC_RATE_LSB +: 8];
  assign session_burst = session_word[SC_BURST_LSB +: 4];

  // Bucket fields as read, for the refill and the park estimate from cycle 5 on
  logic [19:0] flow_tokens_read;
  logic [FLOW_LAST_W-1:0] flow_last_read;
  logic [7:0]  flow_rate_read;
  logic [7:0]  flow_weight_read;
  logic [14:0] head_bytes_read;
  logic [19:0] session_tokens_read;
  logic [13:0] session_last_read;
  logic [7:0]  session_rate_read;
  logic [19:0] session_size_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_tokens_read <= 20'd0;
      flow_last_read <= '0;
      flow_rate_read <= 8'd0;
      flow_weight_read <= 8'd0;
      head_bytes_read <= 15'd0;
      session_tokens_read <= 20'd0;
      session_last_read <= 14'd0;
      session_rate_read <= 8'd0;
      session_size_read <= 20'd0;
    end else if (at[4]) begin
      flow_tokens_read <= flow_word[FC_TOKENS_LSB +: 20];
      flow_last_read <= flow_word[FC_LAST_LSB +: FLOW_LAST_W];
      flow_rate_read <= flow_rate;
      flow_weight_read <= flow_weight;
      head_bytes_read <= head_bytes;
      session_tokens_read <= session_word[SC_TOKENS_LSB +: 20];
      session_last_read <= session_word[SC_LAST_LSB +: 14];
      session_rate_read <= session_rate;
      session_size_read <= session_bucket_size(session_burst, session_rate);
    end
  end

  // Head descriptor read (cycle 5)
  assign dq_request = at[4];
  assign dq_request_index = flow_head;

  logic head_is_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_is_tail <= 1'b0;
    end else if (at[5]) begin
      head_is_tail <= (flow_head == flow_tail);
    end
  end

  // Refill and debit of both buckets (cycles 5 and 6)
  logic [19:0] flow_tokens;
  logic        flow_negative;
  logic [FLOW_LAST_W-1:0] flow_stamp;
  logic [19:0] session_tokens;
  logic        session_negative;
  logic [13:0] session_stamp;

  assign share_flow_refill_start = at[5];
  assign share_flow_refill_tokens = flow_tokens_read;
  assign share_flow_refill_code = flow_rate_read;
  assign share_flow_refill_last = flow_last_read;
  assign share_flow_refill_bucket_max = FLOW_BUCKET_MAX;
  assign share_flow_refill_debit = {head_bytes_read, 4'd0};
  assign flow_tokens = share_flow_refill_result;
  assign flow_negative = share_flow_refill_negative;
  assign flow_stamp = share_flow_refill_stamp;

  assign share_session_refill_start = at[5];
  assign share_session_refill_tokens = session_tokens_read;
  assign share_session_refill_code = session_rate_read;
  assign share_session_refill_last = session_last_read;
  assign share_session_refill_bucket_max = session_size_read;
  assign share_session_refill_debit = {head_bytes_read, 4'd0};
  assign session_tokens = share_session_refill_result;
  assign session_negative = share_session_refill_negative;
  assign session_stamp = share_session_refill_stamp;

  // Park estimate, in parallel with the refill. From its stamp the bucket grows along a
  // line, so the debt is repaid at the stamp plus the debt over the rate; a session bucket
  // that is capped now starts from full. Two tokens cover the fractions dropped by the two
  // refills in between.
  logic [20:0] flow_owed;
  logic [20:0] session_owed;
  logic [20:0] session_capped_owed;
  logic [15:0] flow_since;
  logic [13:0] session_since;

  assign flow_owed = {2'b00, head_bytes_read, 4'd0} + 21'd2 - {flow_tokens_read[19], flow_tokens_read};
  assign session_owed = {2'b00, head_bytes_read, 4'd0} + 21'd2 - {session_tokens_read[19], session_tokens_read};
  assign session_capped_owed = {2'b00, head_bytes_read, 4'd0} + 21'd1 - {1'b0, session_size_read};
  assign flow_since = {1'b0, FLOW_LAST_W'(now_slot[FLOW_LAST_W-1:0] - flow_last_read)};
  assign session_since = now_slot[13:0] - session_last_read;

  logic [19:0] estimate_debt;
  logic [19:0] session_debt;
  logic [19:0] session_capped_debt;
  logic [12:0] estimate_factor;
  logic [12:0] session_factor;
  logic [15:0] flow_age;
  logic [13:0] session_age;
  logic [32:0] estimate_scaled;
  logic [23:0] estimate_slots;
  logic [32:0] session_scaled;
  logic [32:0] session_capped_scaled;
  logic [24:0] flow_remaining;
  logic [24:0] session_remaining;
  logic [24:0] session_capped_remaining;

  // The flow's multiplier and shifter also serve the enqueue, which loads its debt in cycle 3,
  // multiplies in cycle 4 and takes the slots in cycle 5, ahead of the flow's own use in
  // cycles 5 to 7. The frame phase alone chooses the user.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_debt <= 20'd0;
      estimate_factor <= 13'd0;
      estimate_scaled <= 33'd0;
    end else begin
      if (phase[5]) begin
        estimate_debt <= flow_owed[20] ? 20'd0 : flow_owed[19:0];
        estimate_factor <= wait_factor(flow_rate_read[2:0]);
      end else if (phase[3]) begin
        estimate_debt <= enq_estimate_debt;
        estimate_factor <= wait_factor(enq_estimate_mantissa);
      end
      if (phase[4] || phase[6]) begin
        estimate_scaled <= {13'd0, estimate_debt} * {20'd0, estimate_factor};
      end
    end
  end

  assign estimate_slots = wait_slots(estimate_scaled, phase[7] ? flow_rate_read[7:3] : enq_estimate_exponent);
  assign enq_estimate_slots = estimate_slots;

  // The factor of the mantissa is registered with the debts, so that the multiply starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_debt <= 20'd0;
      session_capped_debt <= 20'd0;
      session_factor <= 13'd0;
      flow_age <= 16'd0;
      session_age <= 14'd0;
      session_scaled <= 33'd0;
      session_capped_scaled <= 33'd0;
      flow_remaining <= 25'd0;
      session_remaining <= 25'd0;
      session_capped_remaining <= 25'd0;
    end else begin
      if (at[5]) begin
        session_debt <= session_owed[20] ? 20'd0 : session_owed[19:0];
        session_capped_debt <= session_capped_owed[20] ? 20'd0 : session_capped_owed[19:0];
        session_factor <= wait_factor(session_rate_read[2:0]);
        flow_age <= flow_since;
        session_age <= session_since;
      end
      if (at[6]) begin
        session_scaled <= {13'd0, session_debt} * {20'd0, session_factor};
        session_capped_scaled <= {13'd0, session_capped_debt} * {20'd0, session_factor};
      end
      if (at[7]) begin
        flow_remaining <= {1'b0, estimate_slots} - {9'd0, flow_age};
        session_remaining <= {1'b0, wait_slots(session_scaled, session_rate_read[7:3])} - {11'd0, session_age};
        session_capped_remaining <= {1'b0, wait_slots(session_capped_scaled, session_rate_read[7:3])};
      end
    end
  end

  // Deficit debit
  assign debit_valid = at[5];
  assign debit_class = grant_class;
  assign debit_length = head_bytes_read;

  // Descriptor fields (cycle 6) and free-list push of the head
  logic [17:0] desc_handle;
  logic [5:0]  desc_dscp;
  logic [1:0]  desc_rqos;
  logic [11:0] desc_session;
  logic [9:0]  desc_next;
  logic [13:0] desc_next_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_handle <= 18'd0;
      desc_dscp <= 6'd0;
      desc_rqos <= 2'd0;
      desc_session <= 12'd0;
      desc_next <= 10'd0;
      desc_next_length <= 14'd0;
    end else if (at[6]) begin
      desc_handle <= dq_read_data[DQ_HANDLE_LSB +: 18];
      desc_dscp <= dq_read_data[DQ_DSCP_LSB +: 6];
      desc_rqos <= dq_read_data[DQ_RQOS_LSB +: 2];
      desc_session <= dq_read_data[DQ_SESSION_LSB +: 12];
      desc_next <= dq_read_data[DQ_NEXT_LSB +: 10];
      desc_next_length <= dq_read_data[DQ_NEXT_LEN_LSB +: 14];
    end
  end

  assign free_push = at[6];
  assign free_push_desc = flow_head;

  // Decisions (cycle 7)
  logic        appended;
  logic        retire;
  logic [9:0]  next_desc;
  logic [13:0] next_length;
  logic [14:0] next_bytes;
  logic [7:0]  weight;

  assign appended = same_flow && enq_append;
  assign retire = head_is_tail && !appended;
  assign next_desc = head_is_tail ? enq_new_desc : desc_next;
  assign next_length = head_is_tail ? enq_new_length : desc_next_length;
  assign next_bytes = length_bytes(next_length);
  assign weight = (flow_weight_read == 8'd0) ? 8'd1 : flow_weight_read;

  // The granted flow leaves its entry at cycle 8 when it retires, parks or rotates. The waiting
  // stacks learn it in cycle 7, so that a pop chosen then refills the entry in the next frame.
  assign grant_leaves = at[7] && (retire || flow_negative || session_negative || waiting[grant_class]);

  logic        retire_q;
  logic        flow_short;
  logic        session_short;
  logic [9:0]  next_desc_q;
  logic [13:0] next_length_q;
  logic [23:0] finish_low;
  logic [17:0] product_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 1'b0;
      flow_short <= 1'b0;
      session_short <= 1'b0;
      next_desc_q <= 10'd0;
      next_length_q <= 14'd0;
      finish_low <= 24'd0;
      product_high <= 18'd0;
    end else if (at[7]) begin
      retire_q <= retire;
      flow_short <= flow_negative;
      session_short <= session_negative;
      next_desc_q <= next_desc;
      next_length_q <= next_length;
      finish_low <= grant_finish + {5'd0, 19'(next_bytes * weight[3:0])};
      product_high <= 18'(next_bytes * weight[7:4]);
    end
  end

  // Outcome (cycle 8)
  logic        backlogged_after;
  logic        park_flow;
  logic        rotate;
  logic [7:0]  park_slots;
  logic [7:0]  park_slot;
  logic [7:0]  park_limit;
  logic        near_park;

  assign backlogged_after = !retire_q;
  assign park_flow = backlogged_after && (flow_short || (session_short && !near_park));
  assign rotate = backlogged_after && !park_flow && waiting[grant_class];

  assign rewrite_valid = at[8];
  assign rewrite_keep = backlogged_after && !park_flow && !rotate;
  // The granted finish time is added to the low product in cycle 7, so cycle 8 adds two terms
  assign rewrite_finish = finish_low + {2'b00, product_high, 4'd0};

  assign park_session_valid = at[8] && session_short;
  assign park_session = grant_session;

  assign push_valid = at[8] && rotate;
  assign push_class = grant_class;
  assign push_flow = grant_flow;

  // Due slot: the session's wait, or the later of the two when both are short, placed by
  // park_offset between two slots ahead of real time and 254 ahead of the drain (the limit is a
  // cycle old, which only moves it back)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_limit <= 8'd0;
    end else begin
      park_limit <= 8'(PARK_MAX_AHEAD) - drain_lag;
    end
  end

  // The latest of the waits that apply, from three compares side by side: the session's
  // two estimates when it is short, and the flow's when it is short or alone. The offset of
  // each is taken beside the compares, so only the choice waits for them.
  logic line_after_capped;
  logic line_after_flow;
  logic capped_after_flow;
  logic take_line;
  logic take_capped;
  logic [7:0] line_offset;
  logic [7:0] capped_offset;
  logic [7:0] flow_offset;

  assign line_after_capped = $signed(session_remaining) > $signed(session_capped_remaining);
  assign line_after_flow = $signed(session_remaining) > $signed(flow_remaining);
  assign capped_after_flow = $signed(session_capped_remaining) > $signed(flow_remaining);
  assign take_line = session_short && line_after_capped && (!flow_short || line_after_flow);
  assign take_capped = session_short && !line_after_capped && (!flow_short || capped_after_flow);
  assign line_offset = park_offset(session_remaining, park_limit);
  assign capped_offset = park_offset(session_capped_remaining, park_limit);
  assign flow_offset = park_offset(flow_remaining, park_limit);

  always_comb begin
    if (take_line) begin
      park_slots = line_offset;
    end else if (take_capped) begin
      park_slots = capped_offset;
    end else begin
      park_slots = flow_offset;
    end
    park_slot = now_slot[7:0] + park_slots;
  end

  logic       park_any;
  logic       park_flow_q;
  logic       park_session_q;
  logic       session_due_q;
  logic       rotate_q;
  logic [9:0] rotate_link;
  logic       rotate_link_valid;
  logic [7:0] park_slot_q;

  assign park_any = park_flow || (session_short && !near_park);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_flow_q <= 1'b0;
      park_session_q <= 1'b0;
      session_due_q <= 1'b0;
      rotate_q <= 1'b0;
      rotate_link <= 10'd0;
      rotate_link_valid <= 1'b0;
      park_slot_q <= 8'd0;
    end else if (at[8]) begin
      park_flow_q <= park_flow;
      park_session_q <= session_short && !near_park;
      session_due_q <= session_short;
      rotate_q <= rotate;
      rotate_link <= push_link;
      rotate_link_valid <= push_link_valid;
      park_slot_q <= park_slot;
    end
  end

  // A flow that parks its session owes one quantum more, so that when it comes back it sits out
  // once and the session's other flows take their turns first; the sit-out credits it back
  logic [BALANCE_W-1:0] owed_balance;
  logic [BALANCE_W:0]   parker_debt;
  logic [BALANCE_W-1:0] parker_balance;

  assign owed_balance = grant_balance[BALANCE_W-1] ? grant_balance : '0;
  assign parker_debt = {owed_balance[BALANCE_W-1], owed_balance} - (BALANCE_W + 1)'(VISIT_QUANTUM_UNITS);
  assign parker_balance = (parker_debt[BALANCE_W] && !parker_debt[BALANCE_W-1]) ? {1'b1, {(BALANCE_W - 1){1'b0}}}
                                                                             : parker_debt[BALANCE_W-1:0];

  // Near parks. A session whose debt is repaid within a few slot boundaries waits here instead
  // of in the calendar, and is released at the boundary itself, one session a cycle, with the
  // granted flow kept in its entry under the session's mask. The calendar's drain takes up to
  // two slots to release a session and its flow, and a small bucket that refills a slot's worth
  // meanwhile would overflow.
  logic [NEAR_PARKS-1:0] near_valid;
  logic [8:0]            near_session [NEAR_PARKS];
  logic [7:0]            near_due [NEAR_PARKS];
  logic                  near_room;
  logic [$clog2(NEAR_PARKS)-1:0] near_free;
  logic                  near_ready;
  logic [$clog2(NEAR_PARKS)-1:0] near_pick;

  // The wait itself must be short, since park_offset folds a long wait into the calendar
  logic near_wait;

  assign near_wait = take_line ? ($signed(session_remaining) <= $signed(25'(NEAR_PARK_SLOTS)))
                               : ($signed(session_capped_remaining) <= $signed(25'(NEAR_PARK_SLOTS)));
  assign near_park = session_short && !flow_short && near_wait && (park_slots <= 8'(NEAR_PARK_SLOTS)) && near_room;

  always_comb begin
    near_room = 1'b0;
    near_free = '0;
    near_ready = 1'b0;
    near_pick = '0;
    for (int index = NEAR_PARKS - 1; index >= 0; index--) begin
      if (!near_valid[index]) begin
        near_room = 1'b1;
        near_free = index[$clog2(NEAR_PARKS)-1:0];
      end
      if (near_valid[index] && (now_slot[7:0] - near_due[index]) < 8'd128) begin
        near_ready = 1'b1;
        near_pick = index[$clog2(NEAR_PARKS)-1:0];
      end
    end
  end

  assign near_release_valid = near_ready && !release_busy && !park_session_valid;
  assign near_release_session = near_session[near_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= '0;
      for (int index = 0; index < NEAR_PARKS; index++) begin
        near_session[index] <= 9'd0;
        near_due[index] <= 8'd0;
      end
    end else begin
      if (near_release_valid) begin
        near_valid[near_pick] <= 1'b0;
      end
      if (at[8] && near_park) begin
        near_valid[near_free] <= 1'b1;
        near_session[near_free] <= grant_session;
        near_due[near_free] <= park_slot;
      end
    end
  end

  // Calendar read (cycle 9) and write (cycle 1 of the next frame)
  logic [31:0] cal_word;
  logic        cal_held_unused;
  logic [7:0]  cal_index_unused;
  logic        cal_touched_unused;
  logic        cal_config_unused;
  logic [31:0] cal_new;

  slice_context_copy #(.WIDTH(32), .INDEX_W(8)) u_cal_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (at[0] && (park_flow_q || park_session_q)),
    .capture_index  (park_slot_q),
    .read_data      (cal_read_data),
    .port_write     (cal_port_write),
    .port_index     (cal_port_index),
    .port_data      (cal_port_data),
    .port_config    (1'b0),
    .index          (cal_index_unused),
    .current        (cal_word),
    .held           (cal_held_unused),
    .touched        (cal_touched_unused),
    .touched_config (cal_config_unused)
  );

  always_comb begin
    cal_new = cal_word;
    if (park_flow_q) begin
      cal_new[CAL_FLOW_LSB +: 10] = grant_flow;
      cal_new[CAL_FLOW_VALID_BIT] = 1'b1;
    end
    if (park_session_q) begin
      cal_new[CAL_SESSION_LSB +: 9] = grant_session;
      cal_new[CAL_SESSION_VALID_BIT] = 1'b1;
    end
  end

  assign cal_request = (at[8] && park_any) || (at[0] && (park_flow_q || park_session_q));
  assign cal_request_write = at[0];
  assign cal_request_index = at[0] ? park_slot_q : park_slot;
  assign cal_request_data = cal_new;

  // Whether the flow can never park, with both of its buckets unlimited (cycle 7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_unlimited <= 1'b0;
    end else if (at[7]) begin
      rewrite_unlimited <= !rate_limited(flow_rate_read) && !rate_limited(session_rate_read);
    end
  end

  // Write-back words
  logic [FLOW_LAST_W-1:0] flow_stamp_q;
  logic [19:0] flow_tokens_q;
  logic [13:0] session_stamp_q;
  logic [19:0] session_tokens_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_stamp_q <= '0;
      flow_tokens_q <= 20'd0;
      session_stamp_q <= 14'd0;
      session_tokens_q <= 20'd0;
    end else if (at[7]) begin
      flow_stamp_q <= flow_stamp;
      flow_tokens_q <= flow_tokens;
      session_stamp_q <= session_stamp;
      session_tokens_q <= session_tokens;
    end
  end

  always_comb begin
    fc_request_data = flow_word;
    fc_request_data[FC_BACKLOG_BIT] = backlogged_after;
    fc_request_data[FC_OPEN_BIT] = rewrite_unlimited;
    if (backlogged_after) begin
      fc_request_data[FC_HEAD_LSB +: 10] = next_desc_q;
      fc_request_data[FC_HEAD_LEN_LSB +: 14] = next_length_q;
    end
    if (!flow_touched_config) begin
      fc_request_data[FC_TOKENS_LSB +: 20] = flow_tokens_q;
      fc_request_data[FC_LAST_LSB +: FLOW_LAST_W] = flow_stamp_q;
    end
    if (park_flow_q) begin
      fc_request_data[FC_LINK_LSB +: 10] = cal_word[CAL_FLOW_LSB +: 10];
      fc_request_data[FC_LINK_VALID_BIT] = cal_word[CAL_FLOW_VALID_BIT];
    end else if (rotate_q) begin
      fc_request_data[FC_LINK_LSB +: 10] = rotate_link;
      fc_request_data[FC_LINK_VALID_BIT] = rotate_link_valid;
    end
    // A parked flow keeps only a debt, since it comes back without waiting for a round
    if (rotate_q) begin
      fc_request_data[FC_BALANCE_LSB +: BALANCE_W] = grant_waiting_balance;
    end else if (park_flow_q && park_session_q) begin
      fc_request_data[FC_BALANCE_LSB +: BALANCE_W] = parker_balance;
    end else if (park_flow_q && grant_balance[BALANCE_W-1]) begin
      fc_request_data[FC_BALANCE_LSB +: BALANCE_W] = grant_balance;
    end else begin
      fc_request_data[FC_BALANCE_LSB +: BALANCE_W] = '0;
    end

    sc_request_data = session_word;
    if (!session_touched_config) begin
      sc_request_data[SC_TOKENS_LSB +: 20] = session_tokens_q;
      sc_request_data[SC_LAST_LSB +: 14] = session_stamp_q;
    end
    if (session_due_q) begin
      sc_request_data[SC_DUE_LSB +: 8] = park_slot_q;
    end
    if (park_session_q) begin
      sc_request_data[SC_LINK_LSB +: 9] = cal_word[CAL_SESSION_LSB +: 9];
      sc_request_data[SC_LINK_VALID_BIT] = cal_word[CAL_SESSION_VALID_BIT];
    end
  end

  // Departure (cycle 8)
  logic rqi_out;

  always_comb begin
    case (desc_rqos)
      2'd1: rqi_out = flow_rqi;
      2'd2: rqi_out = 1'b1;
      default: rqi_out = 1'b0;
    endcase
    out_data = 128'd0;
    out_data[KIND_MSB:KIND_LSB] = KIND_DATA;
    out_data[HANDLE_MSB:HANDLE_LSB] = desc_handle;
    out_data[LENGTH_MSB:LENGTH_LSB] = flow_head_length;
    out_data[SESSION_MSB:SESSION_LSB] = desc_session;
    out_data[FLOW_MSB:FLOW_LSB] = grant_flow;
    out_data[DSCP_MSB:DSCP_LSB] = desc_dscp;
    out_data[CLASS_MSB:CLASS_LSB] = flow_class;
    out_data[RQOS_MSB:RQOS_LSB] = desc_rqos;
    out_data[QFI_MSB:QFI_LSB] = flow_qfi;
    out_data[RQI_BIT] = rqi_out;
  end

  assign out_valid = at[8];
  assign out_class = flow_class;

  // The held copies always follow the granted flow and session
  assert property (@(posedge clk) disable iff (!rst_n) at[8] |-> (flow_held == grant_flow && session_held == grant_session))
    else $error("dequeue copies do not hold the granted flow");

endmodule
