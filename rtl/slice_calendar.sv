// Calendar of 256 slots of 32 cycles, each holding a list of parked flows and a list
// of parked sessions, both pushed at the head by the pipelines that park. The drain holds
// the lists of its current slot in registers and releases from them one flow (a second one
// when the waiting stacks leave the slots free) and one session per frame. An item that is
// still in debt is kept in the slot and written back with it when the drain moves on, so a
// wait longer than the calendar costs one more visit per turn. Parks always land at least
// two slots ahead of real time and never on the slot that is loaded, so the drain and the
// parks never touch the same word.
module slice_calendar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_cycle,
  input  logic         session_cycle,
  input  logic         release_cycle,
  input  logic         writeback_cycle,
  input  logic [15:0]  now_slot,
  input  logic         enable,
  output logic [7:0]   drain_lag,
  output logic [7:0]   drain_slot,

  // Flow releases
  output logic         release_start,
  output logic         flow_available,
  output logic [9:0]   flow_head,
  input  logic         release_link_strobe,
  input  logic [9:0]   release_link,
  input  logic         release_link_valid,
  input  logic         aux_link_strobe,
  input  logic [9:0]   aux_link,
  input  logic         aux_link_valid,
  input  logic         keep_valid,
  input  logic [9:0]   keep_flow,
  output logic [9:0]   keep_link,
  output logic         keep_link_valid,

  // Calendar port
  output logic         cal_request,
  output logic         cal_request_write,
  output logic [7:0]   cal_request_index,
  output logic [31:0]  cal_request_data,
  input  logic [31:0]  cal_read_data,

  // Session context port for session releases
  output logic         sc_request,
  output logic         sc_request_write,
  output logic [8:0]   sc_request_index,
  output logic [63:0]  sc_request_data,
  input  logic [63:0]  sc_read_data,
  input  logic         sc_port_write,
  input  logic [8:0]   sc_port_index,
  input  logic [63:0]  sc_port_data,
  input  logic         sc_port_config,

  // Release of a parked session
  output logic         unpark_valid,
  output logic [8:0]   unpark_session,
  output logic           share_refill_start,
  output logic [19:0]    share_refill_tokens,
  output logic [7:0]     share_refill_code,
  output logic [13:0]    share_refill_last,
  output logic [19:0]    share_refill_bucket_max,
  output logic [18:0]    share_refill_debit,
  input  logic [19:0]    share_refill_result,
  input  logic           share_refill_negative,
  input  logic [13:0]    share_refill_stamp
);

  import shaper_pkg::*;

  logic [15:0] drain_time;
  logic        flow_head_valid;
  logic [8:0]  session_head;
  logic        session_head_valid;
  logic [9:0]  kept_flow;
  logic        kept_flow_valid;
  logic [8:0]  kept_session;
  logic        kept_session_valid;
  logic        advance;
  logic        load_pending;
  logic        loading;

  logic [15:0] lag_full;
  assign lag_full = now_slot - drain_time;
  assign drain_lag = (lag_full > 16'(CALENDAR_SLOTS - 1)) ? 8'(CALENDAR_SLOTS - 1) : lag_full[7:0];
  assign drain_slot = drain_time[7:0];

  // Session release pipeline
  logic       session_start;
  logic [6:1] session_stage;
  logic [63:0] session_word;
  logic        session_held_unused;
  logic [8:0]  session_held;
  logic        session_touched;
  logic        session_config_unused;
  logic [19:0] session_tokens;
  logic        session_negative;
  logic [13:0] session_stamp;
  logic        session_keep;

  assign session_start = session_cycle && enable && session_head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_stage <= 6'd0;
    end else begin
      session_stage <= {session_stage[5:1], session_start};
    end
  end

  slice_context_copy #(.WIDTH(64), .INDEX_W(9)) u_session_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (session_stage[2]),
    .capture_index  (session_head),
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

  // Bucket fields as read, for the refill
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
    end else if (session_stage[2]) begin
      session_tokens_read <= session_word[SC_TOKENS_LSB +: 20];
      session_last_read <= session_word[SC_LAST_LSB +: 14];
      session_rate_read <= session_word[SC_RATE_LSB +: 8];
      session_size_read <= session_bucket_size(session_word[SC_BURST_LSB +: 4], session_word[SC_RATE_LSB +: 8]);
    end
  end

  assign share_refill_start = session_stage[3];
  assign share_refill_tokens = session_tokens_read;
  assign share_refill_code = session_rate_read;
  assign share_refill_last = session_last_read;
  assign share_refill_bucket_max = session_size_read;
  assign share_refill_debit = 19'd0;
  assign session_tokens = share_refill_result;
  assign session_negative = share_refill_negative;
  assign session_stamp = share_refill_stamp;

  assign session_keep = session_stage[5] && session_negative;

  assign sc_request = session_start || session_stage[5];
  assign sc_request_write = session_stage[5];
  assign sc_request_index = session_stage[5] ? session_held : session_head;

  always_comb begin
    sc_request_data = session_word;
    if (!session_touched) begin
      sc_request_data[SC_TOKENS_LSB +: 20] = session_tokens;
      sc_request_data[SC_LAST_LSB +: 14] = session_stamp;
    end
    if (session_negative) begin
      sc_request_data[SC_LINK_LSB +: 9] = kept_session;
      sc_request_data[SC_LINK_VALID_BIT] = kept_session_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpark_valid <= 1'b0;
      unpark_session <= 9'd0;
    end else begin
      unpark_valid <= session_stage[6] && !session_negative;
      unpark_session <= session_held;
    end
  end

  // Flow releases
  assign release_start = release_cycle && enable && flow_head_valid;
  assign flow_available = enable && flow_head_valid;
  assign keep_link = kept_flow;
  assign keep_link_valid = kept_flow_valid;

  // Drain: move on when both lists are empty and the slot lies in the past
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else if (release_cycle) begin
      advance <= enable && !flow_head_valid && !session_head_valid && (lag_full != 16'd0);
    end
  end

  assign cal_request = (writeback_cycle && advance) || (load_cycle && load_pending);
  assign cal_request_write = writeback_cycle;
  assign cal_request_index = drain_time[7:0];

  always_comb begin
    cal_request_data = 32'd0;
    cal_request_data[CAL_FLOW_LSB +: 10] = kept_flow;
    cal_request_data[CAL_FLOW_VALID_BIT] = kept_flow_valid;
    cal_request_data[CAL_SESSION_LSB +: 9] = kept_session;
    cal_request_data[CAL_SESSION_VALID_BIT] = kept_session_valid;
  end

  logic state_clk;
  logic state_update;

  assign loading = session_cycle && load_pending;
  assign state_update = (writeback_cycle && advance) || loading
                        || release_link_strobe || aux_link_strobe || keep_valid
                        || session_stage[2] || session_keep;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (state_update),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      drain_time <= 16'd0;
      flow_head <= 10'd0;
      flow_head_valid <= 1'b0;
      session_head <= 9'd0;
      session_head_valid <= 1'b0;
      kept_flow <= 10'd0;
      kept_flow_valid <= 1'b0;
      kept_session <= 9'd0;
      kept_session_valid <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      // Write-back of the drained slot, then load of the next one
      if (writeback_cycle && advance) begin
        kept_flow_valid <= 1'b0;
        kept_session_valid <= 1'b0;
        drain_time <= drain_time + 16'd1;
        load_pending <= 1'b1;
      end
      if (loading) begin
        load_pending <= 1'b0;
      end

      // Flow list
      if (loading) begin
        flow_head <= cal_read_data[CAL_FLOW_LSB +: 10];
        flow_head_valid <= cal_read_data[CAL_FLOW_VALID_BIT];
      end else if (release_link_strobe) begin
        flow_head <= release_link;
        flow_head_valid <= release_link_valid;
      end else if (aux_link_strobe) begin
        flow_head <= aux_link;
        flow_head_valid <= aux_link_valid;
      end

      // Session list
      if (loading) begin
        session_head <= cal_read_data[CAL_SESSION_LSB +: 9];
        session_head_valid <= cal_read_data[CAL_SESSION_VALID_BIT];
      end else if (session_stage[2]) begin
        session_head <= session_word[SC_LINK_LSB +: 9];
        session_head_valid <= session_word[SC_LINK_VALID_BIT];
      end

      // Items kept for the next turn of the calendar
      if (keep_valid) begin
        kept_flow <= keep_flow;
        kept_flow_valid <= 1'b1;
      end
      if (session_keep) begin
        kept_session <= session_held;
        kept_session_valid <= 1'b1;
      end
    end
  end

  // The drain never falls a whole calendar behind
  assert property (@(posedge clk) disable iff (!rst_n) lag_full < 16'd240)
    else $error("calendar drain lags real time by %0d slots", lag_full);

endmodule
