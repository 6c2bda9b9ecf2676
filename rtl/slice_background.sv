// Background work, one step per frame: a masked entry of a class that has waiting flows is
// moved to its session's calendar slot, or else one flow and one session context are
// swept. A move-out never follows a move-out, so the sweep passes every context at least
// once in 2,048 frames. The sweep refills a context whose stamp is old, so that no elapsed time ever
// aliases, and leaves a context alone when another pipeline wrote it meanwhile.
module slice_background (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         step,
  input  logic [15:0]  now_slot,
  input  logic         enable,
  input  logic [7:0]   drain_slot,
  input  logic [7:0]   drain_lag,

  // Masked entry to move out
  input  logic         moveout_available,
  input  logic [9:0]   moveout_flow,
  input  logic [8:0]   moveout_session,
  output logic         moveout_take,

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

  // Calendar port
  output logic         cal_request,
  output logic         cal_request_write,
  output logic [7:0]   cal_request_index,
  output logic [31:0]  cal_request_data,
  input  logic [31:0]  cal_read_data,
  input  logic         cal_port_write,
  input  logic [7:0]   cal_port_index,
  input  logic [31:0]  cal_port_data,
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
  input  logic [13:0]    share_session_refill_stamp
);

  import shaper_pkg::*;

  // One step from cycle 6 to cycle 6 of the next frame
  logic [9:1]  stage;
  logic        moving;
  logic [9:0]  sweep_flow;
  logic [8:0]  sweep_session;
  logic [9:0]  step_flow;
  logic [8:0]  step_session;
  logic        start;
  logic        move;

  assign start = step && enable;
  assign move = moveout_available && !moving;
  assign moveout_take = start && move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 9'd0;
      moving <= 1'b0;
      sweep_flow <= 10'd0;
      sweep_session <= 9'd0;
      step_flow <= 10'd0;
      step_session <= 9'd0;
    end else begin
      stage <= {stage[8:1], start};
      if (start) begin
        moving <= move;
        step_flow <= move ? moveout_flow : sweep_flow;
        step_session <= move ? moveout_session : sweep_session;
        if (!move) begin
          sweep_flow <= sweep_flow + 10'd1;
          sweep_session <= sweep_session + 9'd1;
        end
      end
    end
  end

  // Flow context: read in cycle 7, write in cycle 6 of the next frame
  logic [127:0] flow_word;
  logic        flow_held_unused;
  logic [9:0]   flow_held;
  logic         flow_touched;
  logic         flow_config_unused;

  slice_context_copy #(.WIDTH(128), .INDEX_W(10)) u_flow_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (stage[2]),
    .capture_index  (step_flow),
    .read_data      (fc_read_data),
    .port_write     (fc_port_write),
    .port_index     (fc_port_index),
    .port_data      (fc_port_data),
    .port_config    (fc_port_config),
    .index          (flow_held),
    .current        (flow_word),
    .held           (flow_held_unused),
    .touched        (flow_touched),
    .touched_config (flow_config_unused)
  );

  logic [19:0] flow_tokens;
  logic        flow_negative_unused;
  logic [FLOW_LAST_W-1:0] flow_stamp;
  logic        flow_old;

  // Bucket fields as read, for the refills
  logic [19:0] flow_tokens_read;
  logic [FLOW_LAST_W-1:0] flow_last_read;
  logic [7:0]  flow_rate_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_tokens_read <= 20'd0;
      flow_last_read <= '0;
      flow_rate_read <= 8'd0;
    end else if (stage[2]) begin
      flow_tokens_read <= flow_word[FC_TOKENS_LSB +: 20];
      flow_last_read <= flow_word[FC_LAST_LSB +: FLOW_LAST_W];
      flow_rate_read <= flow_word[FC_RATE_LSB +: 8];
    end
  end

  assign share_flow_refill_start = stage[3];
  assign share_flow_refill_tokens = flow_tokens_read;
  assign share_flow_refill_code = flow_rate_read;
  assign share_flow_refill_last = flow_last_read;
  assign share_flow_refill_bucket_max = FLOW_BUCKET_MAX;
  assign share_flow_refill_debit = 19'd0;
  assign flow_tokens = share_flow_refill_result;
  assign flow_negative_unused = share_flow_refill_negative;
  assign flow_stamp = share_flow_refill_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_old <= 1'b0;
    end else if (stage[3]) begin
      flow_old <= FLOW_LAST_W'(now_slot[FLOW_LAST_W-1:0] - flow_last_read) >= FLOW_LAST_W'(SWEEP_REFILL_SLOTS);
    end
  end

  // Session context: read in cycle 0, write in cycle 5 of the next frame
  logic [63:0] session_word;
  logic        session_held_unused;
  logic [8:0]  session_held;
  logic        session_touched;
  logic        session_config_unused;
  logic [19:0] session_tokens;
  logic        session_negative_unused;
  logic [13:0] session_stamp;
  logic        session_old;

  slice_context_copy #(.WIDTH(64), .INDEX_W(9)) u_session_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (stage[5]),
    .capture_index  (step_session),
    .read_data      (sc_read_data),
    .port_write     (sc_port_write),
    .port_index     (sc_port_index),
    .port_data      (sc_port_data),
    .port_config    (sc_port_config),
    .index          (session_held),
    .current        (session_word),
    .held           (session_held_unused),
    .touched        (session_touched),
    .touched_config (session_config_unused)
  );

  logic [19:0] session_tokens_read;
  logic [13:0] session_last_read;
  logic [7:0]  session_rate_read;
  logic [19:0] session_size_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_tokens_read <= 20'd0;
      session_last_read <= 14'd0;
      session_rate_read <= 8'd0;
      session_size_read <= 20'd0;
    end else if (stage[5]) begin
      session_tokens_read <= session_word[SC_TOKENS_LSB +: 20];
      session_last_read <= session_word[SC_LAST_LSB +: 14];
      session_rate_read <= session_word[SC_RATE_LSB +: 8];
      session_size_read <= session_bucket_size(session_word[SC_BURST_LSB +: 4], session_word[SC_RATE_LSB +: 8]);
    end
  end

  assign share_session_refill_start = stage[6];
  assign share_session_refill_tokens = session_tokens_read;
  assign share_session_refill_code = session_rate_read;
  assign share_session_refill_last = session_last_read;
  assign share_session_refill_bucket_max = session_size_read;
  assign share_session_refill_debit = 19'd0;
  assign session_tokens = share_session_refill_result;
  assign session_negative_unused = share_session_refill_negative;
  assign session_stamp = share_session_refill_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_old <= 1'b0;
    end else if (stage[6]) begin
      session_old <= (now_slot[13:0] - session_last_read) >= 14'(SWEEP_REFILL_SLOTS);
    end
  end

  // Move-out: the session's slot, clamped to the parking window (cycle 2 of the next frame)
  logic [7:0] ahead;
  logic [8:0] remaining;
  logic [7:0] park_limit;
  logic [7:0] park_slots;
  logic [7:0] park_slots_q;
  logic [7:0] park_slot;
  logic [7:0] park_slot_next;

  assign ahead = session_word[SC_DUE_LSB +: 8] - drain_slot;
  assign remaining = {1'b0, ahead} - {1'b0, drain_lag};

  always_comb begin
    park_limit = 8'(PARK_MAX_AHEAD) - drain_lag;
    if (remaining[8] || remaining[7:0] < 8'(PARK_MIN_SLOTS)) begin
      park_slots = 8'(PARK_MIN_SLOTS);
    end else if (remaining[7:0] > park_limit) begin
      park_slots = park_limit;
    end else begin
      park_slots = remaining[7:0];
    end
  end

  assign park_slot_next = now_slot[7:0] + park_slots_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_slots_q <= 8'd0;
      park_slot <= 8'd0;
    end else begin
      if (stage[6]) begin
        park_slots_q <= park_slots;
      end
      if (stage[7]) begin
        park_slot <= park_slot_next;
      end
    end
  end

  logic [31:0] cal_word;
  logic        cal_held_unused;
  logic [7:0]  cal_index_unused;
  logic        cal_touched_unused;
  logic        cal_config_unused;

  slice_context_copy #(.WIDTH(32), .INDEX_W(8)) u_cal_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (stage[9] && moving),
    .capture_index  (park_slot),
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

  // Requests
  logic flow_write;
  logic session_write;

  assign flow_write = stage[9] && (moving || (!flow_touched && flow_old));
  assign session_write = stage[8] && !moving && !session_touched && session_old;

  assign fc_request = start || flow_write;
  assign fc_request_write = flow_write;
  assign fc_request_index = flow_write ? flow_held : (move ? moveout_flow : sweep_flow);

  always_comb begin
    fc_request_data = flow_word;
    if (moving) begin
      fc_request_data[FC_LINK_LSB +: 10] = cal_word[CAL_FLOW_LSB +: 10];
      fc_request_data[FC_LINK_VALID_BIT] = cal_word[CAL_FLOW_VALID_BIT];
    end else begin
      fc_request_data[FC_TOKENS_LSB +: 20] = flow_tokens;
      fc_request_data[FC_LAST_LSB +: FLOW_LAST_W] = flow_stamp;
    end
  end

  assign sc_request = stage[3] || session_write;
  assign sc_request_write = session_write;
  assign sc_request_index = session_write ? session_held : step_session;

  always_comb begin
    sc_request_data = session_word;
    sc_request_data[SC_TOKENS_LSB +: 20] = session_tokens;
    sc_request_data[SC_LAST_LSB +: 14] = session_stamp;
  end

  assign cal_request = (stage[7] && moving) || (stage[9] && moving);
  assign cal_request_write = stage[9];
  assign cal_request_index = stage[7] ? park_slot_next : park_slot;

  always_comb begin
    cal_request_data = cal_word;
    cal_request_data[CAL_FLOW_LSB +: 10] = flow_held;
    cal_request_data[CAL_FLOW_VALID_BIT] = 1'b1;
  end

endmodule
