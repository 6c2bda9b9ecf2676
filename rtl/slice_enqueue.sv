// Enqueue pipeline: one descriptor or configuration request per frame, taken in cycle 1.
// A data descriptor reads its flow context, takes a descriptor slot and is appended to the
// flow's queue; a flow that was idle gets an entry with F = V + length x inverse weight,
// goes to the waiting stacks when its class has no room, or is parked when its bucket is
// still in debt. Drops and configuration replies leave in cycle 6. Configuration requests
// use the same context slots, so they take effect in arrival order with the data.
module slice_enqueue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [9:0]   phase,
  input  logic [15:0]  now_slot,
  input  logic [7:0]   drain_lag,

  // Ingress
  input  logic         ingress_valid,
  input  logic [127:0] ingress_data,
  input  logic         can_take,
  output logic         take,

  // Same-frame dequeue
  output logic         data_valid,
  output logic [9:0]   data_flow,
  output logic         append,
  output logic [9:0]   new_desc,
  output logic [13:0]  new_length,
  input  logic         dequeue_same_flow,

  // Flow context port
  output logic         fc_request,
  output logic         fc_request_write,
  output logic         fc_request_config,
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
  input  logic         free_available,
  output logic         allocate,
  input  logic [9:0]   allocated_desc,
  output logic         dq_request,
  output logic         dq_request_write,
  output logic [9:0]   dq_request_index,
  output logic [63:0]  dq_request_data,
  input  logic [63:0]  dq_read_data,

  // Calendar port
  output logic         cal_request,
  output logic         cal_request_write,
  output logic [7:0]   cal_request_index,
  output logic [31:0]  cal_request_data,
  input  logic [31:0]  cal_read_data,
  input  logic         cal_port_write,
  input  logic [7:0]   cal_port_index,
  input  logic [31:0]  cal_port_data,

  // Eligible set and waiting stacks
  output logic         query_valid,
  output logic [2:0]   query_class,
  output logic [8:0]   query_session,
  output logic         insert_valid,
  output logic [9:0]   insert_flow,
  output logic         insert_open,
  output logic         insert_unlimited,
  output logic [21:0]  insert_increment,
  input  logic         insert_accepted,
  output logic         push_valid,
  output logic [2:0]   push_class,
  output logic [9:0]   push_flow,
  input  logic [9:0]   push_link,
  input  logic         push_link_valid,
  input  logic [8*shaper_pkg::JUMP_W-1:0] jumps,
  output logic         parked_query_valid,
  output logic [8:0]   parked_query,
  input  logic         parked_answer,

  // Registers: class table and counters
  output logic         register_valid,
  output logic         register_write,
  output logic [2:0]   register_table,
  output logic [3:0]   register_index,
  output logic [15:0]  register_data,
  input  logic [31:0]  register_read,

  // Egress and counters
  output logic         out_valid,
  output logic         out_none,
  output logic [127:0] out_data,
  output logic [2:0]   out_class,
  output logic         count_queued,
  output logic         count_no_slot,
  output logic         count_disabled,
  output logic         count_mismatch,
  output logic           share_refill_start,
  output logic [19:0]    share_refill_tokens,
  output logic [7:0]     share_refill_code,
  output logic [14:0]    share_refill_last,
  output logic [19:0]    share_refill_bucket_max,
  output logic [18:0]    share_refill_debit,
  input  logic [19:0]    share_refill_result,
  input  logic           share_refill_negative,
  input  logic [14:0]    share_refill_stamp,

  // Park estimate, worked out by the dequeue
  output logic [19:0]  share_estimate_debt,
  output logic [2:0]   share_estimate_mantissa,
  output logic [4:0]   share_estimate_exponent,
  input  logic [23:0]  share_estimate_slots
);

  import shaper_pkg::*;

  // Decode of the ingress head (cycle 1)
  logic [1:0]  head_kind;
  logic [2:0]  head_table;
  logic [11:0] head_index;
  logic        head_flow_read;
  logic        head_session_read;

  assign head_kind = ingress_data[KIND_MSB:KIND_LSB];
  assign head_table = ingress_data[TABLE_MSB:TABLE_LSB];
  assign head_index = ingress_data[INDEX_MSB:INDEX_LSB];
  assign head_flow_read = (head_kind == KIND_DATA)
                          || (head_kind == KIND_CONFIG && head_table == 3'd0 && head_index < 12'(FLOWS_PER_SLICE));
  assign head_session_read = (head_kind == KIND_CONFIG && head_table == 3'd1
                              && head_index < 12'(SESSIONS_PER_SLICE));

  assign take = phase[1] && ingress_valid && can_take;

  // Item, held from cycle 2 to cycle 9
  logic [127:0] item;
  logic         active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item <= 128'd0;
      active <= 1'b0;
    end else begin
      if (take) begin
        item <= ingress_data;
      end
      if (phase[1]) begin
        active <= take;
      end else if (phase[9]) begin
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

  logic [1:0]  kind;
  logic [2:0]  table_number;
  logic        write;
  logic [11:0] index;
  logic [13:0] length;
  logic [9:0]  flow;
  logic        is_data;
  logic        is_config;
  logic        index_ok;

  assign kind = item[KIND_MSB:KIND_LSB];
  assign table_number = item[TABLE_MSB:TABLE_LSB];
  assign write = item[WRITE_BIT];
  assign index = item[INDEX_MSB:INDEX_LSB];
  assign length = item[LENGTH_MSB:LENGTH_LSB];
  assign is_data = (kind == KIND_DATA);
  assign is_config = (kind == KIND_CONFIG);
  assign flow = is_data ? item[FLOW_MSB:FLOW_LSB] : index[9:0];

  always_comb begin
    case (table_number)
      3'd0: index_ok = index < 12'(FLOWS_PER_SLICE);
      3'd1: index_ok = index < 12'(SESSIONS_PER_SLICE);
      3'd2: index_ok = index < 12'(CLASSES);
      3'd3: index_ok = index < 12'd12;
      default: index_ok = 1'b0;
    endcase
  end

  assign data_valid = active && is_data;
  assign data_flow = item[FLOW_MSB:FLOW_LSB];
  assign new_length = length;

  // Context reads (cycle 2)
  logic [127:0] flow_word;
  logic [11:0]  flow_place;
  logic         flow_touched;
  logic         flow_config_unused;
  logic [9:0]   flow_held;
  logic [63:0]  session_word;
  logic        session_held_unused;
  logic         session_touched_unused;
  logic         session_config_unused;
  logic [8:0]   session_held;

  slice_context_copy #(.WIDTH(128), .INDEX_W(10), .HELD_LSB(FC_CLASS_LSB), .HELD_W(12)) u_flow_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (at[3]),
    .capture_index  (flow),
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

  slice_context_copy #(.WIDTH(64), .INDEX_W(9)) u_session_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (at[3]),
    .capture_index  (index[8:0]),
    .read_data      (sc_read_data),
    .port_write     (sc_port_write),
    .port_index     (sc_port_index),
    .port_data      (sc_port_data),
    .port_config    (sc_port_config),
    .index          (session_held),
    .current        (session_word),
    .held           (session_held_unused),
    .touched        (session_touched_unused),
    .touched_config (session_config_unused)
  );

  logic [7:0]  flow_weight;
  logic [7:0]  flow_rate;
  logic [2:0]  flow_class;
  logic [8:0]  flow_session;
  logic        flow_enabled;
  logic        flow_backlogged;
  logic [19:0] flow_tokens_held;
  logic [FLOW_LAST_W-1:0] flow_last;

  assign flow_weight = flow_word[FC_WEIGHT_LSB +: 8];
  assign flow_rate = flow_word[FC_RATE_LSB +: 8];
  assign flow_class = flow_word[FC_CLASS_LSB +: 3];
  assign flow_session = flow_word[FC_SESSION_LSB +: 9];
  assign flow_enabled = flow_word[FC_ENABLE_BIT];
  assign flow_backlogged = flow_word[FC_BACKLOG_BIT];
  assign flow_tokens_held = flow_word[FC_TOKENS_LSB +: 20];
  assign flow_last = flow_word[FC_LAST_LSB +: FLOW_LAST_W];

  // Data decisions (cycle 3)
  logic       appending;
  logic       was_backlogged;
  logic       head_is_tail;
  logic       drop_disabled;
  logic       drop_no_slot;
  logic       drop_kind;

  assign allocate = at[3] && is_data && flow_enabled && free_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      appending <= 1'b0;
      was_backlogged <= 1'b0;
      head_is_tail <= 1'b0;
      drop_disabled <= 1'b0;
      drop_no_slot <= 1'b0;
      drop_kind <= 1'b0;
      new_desc <= 10'd0;
    end else if (at[3]) begin
      appending <= allocate;
      was_backlogged <= flow_backlogged;
      head_is_tail <= flow_word[FC_HEAD_LSB +: 10] == flow_word[FC_TAIL_LSB +: 10];
      drop_disabled <= is_data && !flow_enabled;
      drop_no_slot <= is_data && flow_enabled && !free_available;
      drop_kind <= kind == KIND_DROP || kind == KIND_RESERVED;
      new_desc <= allocated_desc;
    end else if (phase[1]) begin
      appending <= 1'b0;
    end
  end

  assign append = appending;

  // Refill, finish-time increment and park estimate (cycles 4 and 5)
  logic [19:0] held_tokens;
  logic [FLOW_LAST_W-1:0] held_last;
  logic [7:0]  held_rate;
  logic [7:0]  held_weight;

  // Fields as read, for the refill, the increment and the park estimate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_tokens <= 20'd0;
      held_last <= '0;
      held_rate <= 8'd0;
      held_weight <= 8'd0;
    end else if (at[3]) begin
      held_tokens <= flow_tokens_held;
      held_last <= flow_last;
      held_rate <= flow_rate;
      held_weight <= flow_weight;
    end
  end

  logic [19:0] refill_tokens;
  logic        refill_negative_unused;
  logic [FLOW_LAST_W-1:0] refill_stamp;

  // Only an append starts the refill. Other items never read the flow context, so the port
  // carries no word for them, and the result would be garbage that nothing writes back.
  assign share_refill_start = at[4] && appending;
  assign share_refill_tokens = held_tokens;
  assign share_refill_code = held_rate;
  assign share_refill_last = held_last;
  assign share_refill_bucket_max = FLOW_BUCKET_MAX;
  assign share_refill_debit = 19'd0;
  assign refill_tokens = share_refill_result;
  assign refill_negative_unused = share_refill_negative;
  assign refill_stamp = share_refill_stamp;

  logic [14:0] length_full;
  logic [7:0]  weight;
  logic [18:0] product_low;
  logic [17:0] product_high;
  logic [21:0] increment;
  logic        owed_valid;
  logic [15:0] since_last;
  logic [24:0] owed_left;
  logic [24:0] remaining;
  logic        park_due;

  assign length_full = length_bytes(length);
  assign weight = (held_weight == 8'd0) ? 8'd1 : held_weight;

  // The bucket of an idle flow in debt refills along a line from its stamp, so the debt is
  // repaid at the stamp plus the debt over the rate. The dequeue's estimate datapath takes the
  // debt in cycle 3, multiplies in cycle 4 and gives the slots in cycle 5, between its own uses.
  // Two tokens in the debt cover the dropped fractions.
  assign share_estimate_debt = 20'd2 - flow_tokens_held;
  assign share_estimate_mantissa = flow_rate[2:0];
  assign share_estimate_exponent = held_rate[7:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_low <= 19'd0;
      product_high <= 18'd0;
      owed_valid <= 1'b0;
      since_last <= 16'd0;
    end else if (at[4]) begin
      product_low <= length_full * weight[3:0];
      product_high <= 18'(length_full * weight[7:4]);
      owed_valid <= held_tokens[19] && rate_limited(held_rate);
      since_last <= {1'b0, FLOW_LAST_W'(now_slot[FLOW_LAST_W-1:0] - held_last)};
    end
  end

  // The park test is registered with the estimate, as the dequeue does with its own, so that
  // cycle 6 starts the insert from a flop.
  assign owed_left = {1'b0, share_estimate_slots} - {9'd0, since_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= 22'd0;
      remaining <= 25'd0;
      park_due <= 1'b0;
    end else if (at[5]) begin
      increment <= {3'd0, product_low} + {product_high, 4'd0};
      remaining <= owed_left;
      park_due <= owed_valid && !owed_left[24] && (owed_left != 25'd0);
    end
  end

  // Outcome of an append to an idle flow (cycle 6)
  logic        idle_append;
  logic        park;
  logic [7:0]  park_limit;
  logic [7:0]  park_slot;

  assign idle_append = appending && !was_backlogged;
  assign park = idle_append && park_due;
  assign park_limit = 8'(PARK_MAX_AHEAD) - drain_lag;
  assign park_slot = now_slot[7:0] + park_offset(remaining, park_limit);

  assign query_valid = at[5] && appending && !was_backlogged;
  // An idle flow's class and session change only by this pipeline, so the held copy serves
  assign query_class = flow_place[2:0];
  assign query_session = flow_place[11:3];
  assign insert_valid = at[6] && idle_append && !park;
  assign insert_flow = flow_held;
  assign insert_open = flow_word[FC_OPEN_BIT];
  assign insert_unlimited = !rate_limited(flow_rate);
  assign insert_increment = increment;
  assign push_valid = insert_valid && !insert_accepted;
  assign push_class = flow_place[2:0];
  assign push_flow = flow_held;

  logic       park_q;
  logic       pushed_q;
  logic [9:0] push_link_q;
  logic       push_link_valid_q;
  logic [7:0] park_slot_q;
  logic [BALANCE_W-1:0] push_balance_q;

  // A pushed idle flow owes nothing, less the jumps of the round that it joins
  logic [12:0]          pushed_jumps;
  logic [BALANCE_W-1:0] pushed_balance;

  assign pushed_jumps = quanta_units(13'(jumps[int'(flow_place[2:0]) * JUMP_W +: JUMP_W]));
  assign pushed_balance = (pushed_jumps >= 13'(1 << (BALANCE_W - 1))) ? {1'b1, {(BALANCE_W - 1){1'b0}}}
                                                                      : BALANCE_W'(13'd0 - pushed_jumps);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_q <= 1'b0;
      pushed_q <= 1'b0;
      push_link_q <= 10'd0;
      push_link_valid_q <= 1'b0;
      park_slot_q <= 8'd0;
      push_balance_q <= '0;
    end else if (at[6]) begin
      park_q <= park;
      pushed_q <= push_valid;
      push_link_q <= push_link;
      push_link_valid_q <= push_link_valid;
      park_slot_q <= park_slot;
      push_balance_q <= pushed_balance;
    end
  end

  // Configuration (cycles 3 to 6)
  logic        flow_config;
  logic        session_config;
  logic        register_config;
  logic        refused;
  logic [35:0] new_flow_config;
  logic [1:0]  status;
  logic [63:0] reply_data;

  assign flow_config = is_config && table_number == 3'd0 && index_ok;
  assign session_config = is_config && table_number == 3'd1 && index_ok;
  assign register_config = is_config && (table_number == 3'd2 || table_number == 3'd3) && index_ok;

  assign new_flow_config = item[35:0];
  assign refused = flow_config && write && flow_backlogged
                   && (new_flow_config[FC_CLASS_LSB +: 3] != flow_class
                       || new_flow_config[FC_SESSION_LSB +: 9] != flow_session);

  assign register_valid = at[3] && register_config;
  assign register_write = write;
  assign register_table = table_number;
  assign register_index = index[3:0];
  assign register_data = item[15:0];

  assign parked_query_valid = at[3];
  assign parked_query = index[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 2'd0;
      reply_data <= 64'd0;
    end else if (at[3]) begin
      if (!is_config) begin
        status <= STATUS_OK;
        reply_data <= 64'd0;
      end else if (!index_ok) begin
        status <= STATUS_BAD_ADDRESS;
        reply_data <= 64'd0;
      end else if (refused) begin
        status <= STATUS_BUSY;
        reply_data <= {27'd0, flow_backlogged, flow_word[35:0]};
      end else begin
        status <= STATUS_OK;
        case (table_number)
          3'd0: reply_data <= {27'd0, flow_backlogged, write ? new_flow_config : flow_word[35:0]};
          3'd1: reply_data <= {51'd0, parked_answer, write ? item[11:0] : session_word[11:0]};
          3'd2: reply_data <= {48'd0, write ? item[15:0] : register_read[15:0]};
          default: reply_data <= {32'd0, write ? 32'd0 : register_read};
        endcase
      end
    end
  end

  logic flow_write_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_write_config <= 1'b0;
    end else if (at[3]) begin
      flow_write_config <= flow_config && write && !refused;
    end
  end

  // Drop notice or reply (cycle 6)
  always_comb begin
    out_data = item;
    out_class = 3'd7;
    if (drop_disabled || drop_no_slot || drop_kind) begin
      out_data[KIND_MSB:KIND_LSB] = KIND_DROP;
      out_data[REASON_MSB:REASON_LSB] = drop_kind ? DROP_BAD_KIND : drop_no_slot ? DROP_NO_SLOT : DROP_FLOW_OFF;
      out_class = item[CLASS_MSB:CLASS_LSB];
    end else begin
      out_data[STATUS_MSB:STATUS_LSB] = status;
      out_data[96:64] = 33'd0;
      out_data[CONFIG_DATA_MSB:0] = reply_data;
    end
  end

  assign out_valid = at[6] && !appending;
  assign out_none = at[6] && appending;

  assign count_queued = at[6] && appending;
  assign count_no_slot = at[6] && drop_no_slot;
  assign count_disabled = at[6] && drop_disabled;
  assign count_mismatch = at[6] && appending && (item[CLASS_MSB:CLASS_LSB] != flow_class);

  // Calendar (read in cycle 7, write in cycle 0 of the next frame)
  logic [31:0] cal_word;
  logic        cal_held_unused;
  logic [7:0]  cal_held;
  logic        cal_touched_unused;
  logic        cal_config_unused;
  logic        cal_pending;

  slice_context_copy #(.WIDTH(32), .INDEX_W(8)) u_cal_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (at[8] && park_q),
    .capture_index  (park_slot_q),
    .read_data      (cal_read_data),
    .port_write     (cal_port_write),
    .port_index     (cal_port_index),
    .port_data      (cal_port_data),
    .port_config    (1'b0),
    .index          (cal_held),
    .current        (cal_word),
    .held           (cal_held_unused),
    .touched        (cal_touched_unused),
    .touched_config (cal_config_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_pending <= 1'b0;
    end else begin
      cal_pending <= at[8] && park_q;
    end
  end

  always_comb begin
    cal_request_data = cal_word;
    cal_request_data[CAL_FLOW_LSB +: 10] = flow_held;
    cal_request_data[CAL_FLOW_VALID_BIT] = 1'b1;
  end

  assign cal_request = (at[6] && park) || (at[9] && cal_pending);
  assign cal_request_write = at[9];
  assign cal_request_index = at[9] ? cal_held : park_slot;

  // Context reads in cycle 2; writes in cycles 7 (session) and 8 (flow)
  assign fc_request = (take && head_flow_read) || (at[8] && (appending || flow_write_config));
  assign fc_request_write = at[8];
  assign fc_request_config = at[8] && flow_write_config;
  assign fc_request_index = at[8] ? flow_held : ingress_data[KIND_MSB:KIND_LSB] == KIND_DATA
                            ? ingress_data[FLOW_MSB:FLOW_LSB] : ingress_data[INDEX_LSB +: 10];

  always_comb begin
    fc_request_data = flow_word;
    if (flow_write_config) begin
      fc_request_data[35:0] = new_flow_config;
      fc_request_data[FC_TOKENS_LSB +: 20] = FLOW_BUCKET_MAX;
      fc_request_data[FC_LAST_LSB +: FLOW_LAST_W] = now_slot[FLOW_LAST_W-1:0];
      fc_request_data[FC_OPEN_BIT] = 1'b0;
    end else begin
      fc_request_data[FC_TAIL_LSB +: 10] = new_desc;
      if (!was_backlogged) begin
        fc_request_data[FC_HEAD_LSB +: 10] = new_desc;
        fc_request_data[FC_HEAD_LEN_LSB +: 14] = length;
        fc_request_data[FC_BACKLOG_BIT] = 1'b1;
      end
      if (!flow_touched) begin
        fc_request_data[FC_TOKENS_LSB +: 20] = refill_tokens;
        fc_request_data[FC_LAST_LSB +: FLOW_LAST_W] = refill_stamp;
      end
      if (park_q) begin
        fc_request_data[FC_LINK_LSB +: 10] = cal_word[CAL_FLOW_LSB +: 10];
        fc_request_data[FC_LINK_VALID_BIT] = cal_word[CAL_FLOW_VALID_BIT];
      end else if (pushed_q) begin
        fc_request_data[FC_LINK_LSB +: 10] = push_link_q;
        fc_request_data[FC_LINK_VALID_BIT] = push_link_valid_q;
        fc_request_data[FC_BALANCE_LSB +: BALANCE_W] = push_balance_q;
      end
    end
  end

  logic session_write;

  assign session_write = session_config && write;
  assign sc_request = (take && head_session_read) || (at[6] && session_write);
  assign sc_request_write = at[6];
  assign sc_request_index = at[6] ? session_held : ingress_data[INDEX_LSB +: 9];

  always_comb begin
    sc_request_data = session_word;
    sc_request_data[11:0] = item[11:0];
    sc_request_data[SC_TOKENS_LSB +: 20] = session_bucket_size(item[11:8], item[7:0]);
    sc_request_data[SC_LAST_LSB +: 14] = now_slot[13:0];
  end

  // Descriptor queue: tail read (cycle 6), new descriptor (cycle 8), tail link (cycle 9)
  logic [63:0] tail_word;
  logic        link_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_word <= 64'd0;
    end else if (at[7]) begin
      tail_word <= dq_read_data;
    end
  end

  // The granted flow's only descriptor is freed by the dequeue, which takes the new one
  // from these registers instead, so its link is never written.
  assign link_tail = appending && was_backlogged && !(dequeue_same_flow && head_is_tail);

  always_comb begin
    dq_request = 1'b0;
    dq_request_write = 1'b0;
    dq_request_index = flow_word[FC_TAIL_LSB +: 10];
    dq_request_data = 64'd0;
    if (at[5] && appending && was_backlogged) begin
      dq_request = 1'b1;
    end else if (at[7] && appending) begin
      dq_request = 1'b1;
      dq_request_write = 1'b1;
      dq_request_index = new_desc;
      dq_request_data[DQ_HANDLE_LSB +: 18] = item[HANDLE_MSB:HANDLE_LSB];
      dq_request_data[DQ_DSCP_LSB +: 6] = item[DSCP_MSB:DSCP_LSB];
      dq_request_data[DQ_RQOS_LSB +: 2] = item[RQOS_MSB:RQOS_LSB];
      dq_request_data[DQ_SESSION_LSB +: 12] = item[SESSION_MSB:SESSION_LSB];
    end else if (at[8] && link_tail) begin
      dq_request = 1'b1;
      dq_request_write = 1'b1;
      dq_request_data = tail_word;
      dq_request_data[DQ_NEXT_LSB +: 10] = new_desc;
      dq_request_data[DQ_NEXT_LEN_LSB +: 14] = length;
    end
  end

endmodule
