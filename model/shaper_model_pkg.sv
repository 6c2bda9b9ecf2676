// Transaction-level reference model of the shaper, used by the testbench as its scoreboard
`timescale 1ns/1ps
package shaper_model_pkg;

  import shaper_pkg::*;

  typedef bit [DESC_W-1:0] desc_t;

  localparam bit [63:0] BLOCK_IDENTIFIER = 64'h0000_0000_5348_5052;
  localparam int RESET_QUANTUM_BYTES = 2048;
  localparam int FLOW_BUCKET_BYTES = 32767;
  localparam int LATENCY_LIMIT_CYCLES = 80;
  localparam int TOP_COUNTER_ENTRIES = 5;
  localparam int SLICE_COUNTER_ENTRIES = 12;
  localparam int LONGEST_PACKET_BYTES = 16384;

  // Errors are counted in one place; a class keeps the callers small
  class bench_log;
    static longint now_cycle = 0;
    static int error_count = 0;

    static function void error(string message);
      error_count++;
      $display("BENCH ERROR cycle %0d (%0t): %s", now_cycle, $time, message);
    endfunction
  endclass

  function automatic void report_error(string message);
    bench_log::error(message);
  endfunction

  // Field access
  function automatic int kind_of(desc_t d);
    /*verilator no_inline_task*/
    return int'(d[KIND_MSB:KIND_LSB]);
  endfunction

  function automatic int handle_of(desc_t d);
    /*verilator no_inline_task*/
    return int'(d[HANDLE_MSB:HANDLE_LSB]);
  endfunction

  function automatic int length_of(desc_t d);
    /*verilator no_inline_task*/
    int length;
    length = int'(d[LENGTH_MSB:LENGTH_LSB]);
    return length == 0 ? LONGEST_PACKET_BYTES : length;
  endfunction

  function automatic int slice_of(desc_t d);
    /*verilator no_inline_task*/
    return int'(d[SESSION_MSB:SESSION_MSB-2]);
  endfunction

  function automatic int flow_of(desc_t d);
    /*verilator no_inline_task*/
    return int'(d[FLOW_MSB:FLOW_LSB]);
  endfunction

  function automatic int class_of(desc_t d);
    /*verilator no_inline_task*/
    return int'(d[CLASS_MSB:CLASS_LSB]);
  endfunction

  function automatic string describe(desc_t d);
    /*verilator no_inline_task*/
    return $sformatf("kind %0d handle %0d slice %0d session %0d flow %0d class %0d len %0d (%032h)",
                     kind_of(d), handle_of(d), slice_of(d), int'(d[SESSION_MSB-3:SESSION_LSB]),
                     flow_of(d), class_of(d), int'(d[LENGTH_MSB:LENGTH_LSB]), d);
  endfunction

  function automatic string describe_config(desc_t d);
    /*verilator no_inline_task*/
    return $sformatf("tag %0d target %0d table %0d %s index %0d status %0d data %016h",
                     int'(d[TAG_MSB:TAG_LSB]), int'(d[TARGET_MSB:TARGET_LSB]), int'(d[TABLE_MSB:TABLE_LSB]),
                     d[WRITE_BIT] ? "write" : "read", int'(d[INDEX_MSB:INDEX_LSB]),
                     int'(d[STATUS_MSB:STATUS_LSB]), d[CONFIG_DATA_MSB:0]);
  endfunction

  // Rate codes in bytes per sched_clk cycle; 0 means no limit
  function automatic real rate_bytes_per_cycle(bit [7:0] code);
    /*verilator no_inline_task*/
    int exponent;
    int mantissa;
    exponent = int'(code[7:3]);
    mantissa = int'(code[2:0]);
    if (code == 0 || exponent >= 21)
      return 0.0;
    return real'(longint'(8 + mantissa) << exponent) / 8.0 / 16.0 / real'(UNIT_CYCLES);
  endfunction

  function automatic int session_bucket_bytes(bit [3:0] burst);
    /*verilator no_inline_task*/
    return burst <= 4 ? (1024 << burst) : FLOW_BUCKET_BYTES;
  endfunction

  // Flow table entry, data bits 35:0
  typedef struct packed {
    bit       enable;
    bit [8:0] session;
    bit [2:0] klass;
    bit       rqi;
    bit [5:0] qfi;
    bit [7:0] rate;
    bit [7:0] inverse_weight;
  } flow_config_t;

  // Session table entry, data bits 11:0
  typedef struct packed {
    bit [3:0] burst;
    bit [7:0] rate;
  } session_config_t;

  typedef enum int {
    FATE_QUEUED,
    FATE_UNSURE,
    FATE_TOP_DROP,
    FATE_SLICE_DROP
  } fate_t;

  class descriptor_record;
    desc_t     data;
    int        handle;
    int        slice;
    int        flow;
    int        session;
    int        klass;
    int        length;
    fate_t     fate;
    int        reason;
    longint    accepted;
    bit [7:0]  class_set;
    bit [63:0] qfi_set;
    bit [1:0]  rqi_set;
    bit        mismatch;
  endclass

  // What a reply must look like; data is checked exactly under care, and bits 31:0 against a range
  class reply_expect;
    desc_t     request;
    desc_t     fixed;
    bit [63:0] data;
    bit [63:0] care;
    bit        ranged;
    longint    low;
    longint    high;
    int        high_grows;
    longint    grow_base;
    longint    accepted;
  endclass

  typedef struct {
    longint cycle;
    longint accepted;
    int     kind;
    int     slice;
    int     flow;
    int     session;
    int     klass;
    int     length;
    int     handle;
    int     reason;
  } departure_t;

  class shaper_model;

    // Configuration
    flow_config_t    flow_config[SLICES][FLOWS_PER_SLICE];
    session_config_t session_config[SLICES][SESSIONS_PER_SLICE];
    bit [15:0]       quantum[SLICES][CLASSES];
    bit [63:0]       scratch;

    // Descriptors in flight
    descriptor_record by_handle[int];
    // Fixed arrays of queues lose entries in Verilator 5.046; associative arrays do not
    descriptor_record flow_queue[int][$];
    descriptor_record top_drops[$];
    reply_expect      replies[int][$];
    int               slice_outstanding[SLICES];
    int               unsure[SLICES];
    int               class_inflight[SLICES][CLASSES];

    // Knowledge that tests hand in
    bit held[SLICES][FLOWS_PER_SLICE];
    bit slot_strict[SLICES];
    bit session_limited_traffic[SLICES][SESSIONS_PER_SLICE];

    // Counters as ranges
    longint top_accepted;
    longint top_sent;
    longint top_bad_session;
    longint top_bad_kind;
    longint top_bad_target;
    longint accepted_base;
    longint sent_base;
    longint class_seen[SLICES][CLASSES];
    longint class_inflight_at_clear[SLICES][CLASSES];
    longint queued_low[SLICES];
    longint queued_high[SLICES];
    longint no_slot_low[SLICES];
    longint no_slot_high[SLICES];
    longint disabled_drops[SLICES];
    longint mismatch_low[SLICES];
    longint mismatch_high[SLICES];

    // Statistics since reset
    longint flow_bytes[SLICES][FLOWS_PER_SLICE];
    longint flow_packets[SLICES][FLOWS_PER_SLICE];
    longint slice_data_out[SLICES];
    longint data_out;
    longint drops_out;
    longint replies_out;
    longint inputs;
    int     max_latency;
    bit     log_enable;
    departure_t departures[$];
    longint last_reply_data[8];

    // Upper bound on bytes over any interval, as a bucket of burst plus slack
    bit     rate_check;
    bit     flow_credit_full[SLICES][FLOWS_PER_SLICE];
    real    flow_credit[SLICES][FLOWS_PER_SLICE];
    longint flow_credit_cycle[SLICES][FLOWS_PER_SLICE];
    bit     session_credit_full[SLICES][SESSIONS_PER_SLICE];
    real    session_credit[SLICES][SESSIONS_PER_SLICE];
    longint session_credit_cycle[SLICES][SESSIONS_PER_SLICE];

    function new();
      reset_all();
    endfunction

    // Everything back to reset values; descriptors inside are gone without notices
    function void reset_all();
      by_handle.delete();
      flow_queue.delete();
      top_drops.delete();
      replies.delete();
      for (int t = 0; t < 8; t++)
        last_reply_data[t] = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
          flow_config[s][f] = '0;
          held[s][f] = 0;
          flow_bytes[s][f] = 0;
          flow_packets[s][f] = 0;
          flow_credit[s][f] = 0.0;
          flow_credit_full[s][f] = 1;
          flow_credit_cycle[s][f] = 0;
        end
        for (int n = 0; n < SESSIONS_PER_SLICE; n++) begin
          session_config[s][n] = '0;
          session_limited_traffic[s][n] = 0;
          session_credit[s][n] = 0.0;
          session_credit_full[s][n] = 1;
          session_credit_cycle[s][n] = 0;
        end
        for (int c = 0; c < CLASSES; c++) begin
          quantum[s][c] = 16'(RESET_QUANTUM_BYTES);
          class_inflight[s][c] = 0;
          class_seen[s][c] = 0;
          class_inflight_at_clear[s][c] = 0;
        end
        slice_outstanding[s] = 0;
        unsure[s] = 0;
        slot_strict[s] = 0;
        queued_low[s] = 0;
        queued_high[s] = 0;
        no_slot_low[s] = 0;
        no_slot_high[s] = 0;
        disabled_drops[s] = 0;
        mismatch_low[s] = 0;
        mismatch_high[s] = 0;
        slice_data_out[s] = 0;
      end
      scratch = 0;
      top_accepted = 0;
      top_sent = 0;
      accepted_base = 0;
      sent_base = 0;
      top_bad_session = 0;
      top_bad_kind = 0;
      top_bad_target = 0;
      departures.delete();
    endfunction

    function int pending();
      int count;
      count = by_handle.num();
      foreach (replies[t])
        count += replies[t].size();
      return count;
    endfunction

    function int flow_outstanding(int s, int f);
      if (!flow_queue.exists(s * FLOWS_PER_SLICE + f))
        return 0;
      return flow_queue[s * FLOWS_PER_SLICE + f].size();
    endfunction

    // Input side, in arrival order
    function void accept(desc_t d, longint cycle);
      inputs++;
      top_accepted++;
      case (kind_of(d))
        int'(KIND_DATA): begin
          if (slice_of(d) >= SLICES)
            top_drop(d, cycle, int'(DROP_BAD_SESSION));
          else
            slice_data(d, cycle);
        end
        int'(KIND_CONFIG): config_request(d, cycle);
        default: top_drop(d, cycle, int'(DROP_BAD_KIND));
      endcase
    endfunction

    function descriptor_record new_record(desc_t d, longint cycle);
      descriptor_record record;
      record = new();
      record.data = d;
      record.handle = handle_of(d);
      record.slice = slice_of(d);
      record.flow = flow_of(d);
      record.length = length_of(d);
      record.accepted = cycle;
      record.reason = -1;
      if (by_handle.exists(record.handle))
        report_error($sformatf("testbench reused handle %0d while it is still inside", record.handle));
      by_handle[record.handle] = record;
      return record;
    endfunction

    function void top_drop(desc_t d, longint cycle, int reason);
      descriptor_record record;
      record = new_record(d, cycle);
      record.fate = FATE_TOP_DROP;
      record.reason = reason;
      top_drops.push_back(record);
      if (reason == int'(DROP_BAD_SESSION))
        top_bad_session++;
      else
        top_bad_kind++;
    endfunction

    function void slice_data(desc_t d, longint cycle);
      descriptor_record record;
      flow_config_t flow;
      int s;
      int f;
      record = new_record(d, cycle);
      s = record.slice;
      f = record.flow;
      flow = flow_config[s][f];
      record.session = int'(flow.session);
      record.klass = int'(flow.klass);
      record.mismatch = class_of(d) != int'(flow.klass);
      if (record.mismatch)
        mismatch_high[s]++;
      if (!flow.enable) begin
        record.fate = FATE_SLICE_DROP;
        record.reason = int'(DROP_FLOW_OFF);
        disabled_drops[s]++;
        return;
      end
      if (slice_outstanding[s] < DESCRIPTORS_PER_SLICE) begin
        record.fate = FATE_QUEUED;
        queued_low[s]++;
        queued_high[s]++;
        if (record.mismatch)
          mismatch_low[s]++;
      end else if (slot_strict[s] && unsure[s] == 0) begin
        record.fate = FATE_SLICE_DROP;
        record.reason = int'(DROP_NO_SLOT);
        no_slot_low[s]++;
        no_slot_high[s]++;
        return;
      end else begin
        record.fate = FATE_UNSURE;
        unsure[s]++;
        queued_high[s]++;
        no_slot_high[s]++;
      end
      record.class_set = 8'(1) << flow.klass;
      record.qfi_set = 64'(1) << flow.qfi;
      record.rqi_set = 2'(1) << flow.rqi;
      flow_queue[s * FLOWS_PER_SLICE + f].push_back(record);
      slice_outstanding[s]++;
      class_inflight[s][record.klass]++;
      if (rate_bytes_per_cycle(session_config[s][flow.session].rate) > 0.0)
        session_limited_traffic[s][flow.session] = 1;
    endfunction

    // Output side
    function void depart(desc_t d, longint cycle);
      bench_log::now_cycle = cycle;
      top_sent++;
      case (kind_of(d))
        int'(KIND_DATA): data_out_check(d, cycle);
        int'(KIND_CONFIG): reply_check(d, cycle);
        int'(KIND_DROP): drop_check(d, cycle);
        default: report_error($sformatf("reserved kind on desc_out: %s", describe(d)));
      endcase
    endfunction

    function void log_departure(descriptor_record record, int kind, longint cycle);
      departure_t entry;
      if (!log_enable)
        return;
      entry.cycle = cycle;
      entry.accepted = record.accepted;
      entry.kind = kind;
      entry.slice = record.fate == FATE_TOP_DROP ? -1 : record.slice;
      entry.flow = record.flow;
      entry.session = record.session;
      entry.klass = record.klass;
      entry.length = record.length;
      entry.handle = record.handle;
      entry.reason = record.reason;
      departures.push_back(entry);
    endfunction

    function void data_out_check(desc_t d, longint cycle);
      descriptor_record record;
      desc_t expected;
      desc_t stamp_mask;
      int s;
      int f;
      int rqos;
      int rqi_seen;
      int latency;
      if (!by_handle.exists(handle_of(d))) begin
        report_error($sformatf("data descriptor that is not inside the block (lost handle, duplicate or discarded by reset): %s",
                               describe(d)));
        return;
      end
      record = by_handle[handle_of(d)];
      s = record.slice;
      f = record.flow;
      if (record.fate != FATE_QUEUED && record.fate != FATE_UNSURE) begin
        report_error($sformatf("descriptor left as data but must be a drop notice with reason %0d: %s",
                               record.reason, describe(d)));
        by_handle.delete(record.handle);
        return;
      end

      // Per-flow order; a skipped head may only be one that turns into a no-slot drop
      while (flow_queue[s * FLOWS_PER_SLICE + f].size() > 0 && flow_queue[s * FLOWS_PER_SLICE + f][0] != record) begin
        descriptor_record skipped;
        skipped = flow_queue[s * FLOWS_PER_SLICE + f].pop_front();
        if (skipped.fate == FATE_UNSURE) begin
          resolve_unsure(skipped, 1);
          skipped.fate = FATE_SLICE_DROP;
          skipped.reason = int'(DROP_NO_SLOT);
        end else begin
          report_error($sformatf("flow order broken in slice %0d flow %0d: handle %0d (accepted cycle %0d) left before handle %0d (accepted cycle %0d)",
                                 s, f, record.handle, record.accepted, skipped.handle, skipped.accepted));
          flow_queue[s * FLOWS_PER_SLICE + f].push_front(skipped);
          break;
        end
      end
      if (flow_queue[s * FLOWS_PER_SLICE + f].size() > 0 && flow_queue[s * FLOWS_PER_SLICE + f][0] == record)
        void'(flow_queue[s * FLOWS_PER_SLICE + f].pop_front());
      else
        report_error($sformatf("data descriptor not found in its flow queue: %s", describe(d)));
      if (record.fate == FATE_UNSURE)
        resolve_unsure(record, 0);

      // Stamps: class, QFI and RQI from the flow, the rest as received
      stamp_mask = '0;
      stamp_mask[CLASS_MSB:CLASS_LSB] = '1;
      stamp_mask[QFI_MSB:QFI_LSB] = '1;
      stamp_mask[RQI_BIT] = 1'b1;
      expected = record.data;
      if ((d & ~stamp_mask) != (expected & ~stamp_mask))
        report_error($sformatf("data descriptor fields changed: got %032h expected %032h outside class/QFI/RQI (%s)",
                               d, expected, describe(d)));
      if (!record.class_set[class_of(d)])
        report_error($sformatf("class stamp %0d is not the flow's class (allowed mask %02h): %s",
                               class_of(d), record.class_set, describe(d)));
      if (!record.qfi_set[int'(d[QFI_MSB:QFI_LSB])])
        report_error($sformatf("QFI stamp %0d is not the flow's QFI (allowed mask %016h): %s",
                               int'(d[QFI_MSB:QFI_LSB]), record.qfi_set, describe(d)));
      rqos = int'(d[RQOS_MSB:RQOS_LSB]);
      rqi_seen = int'(d[RQI_BIT]);
      case (rqos)
        0, 3: if (rqi_seen != 0) report_error($sformatf("RQI must be 0 for reflective-QoS state %0d: %s", rqos, describe(d)));
        2: if (rqi_seen != 1) report_error($sformatf("RQI must be 1 for reflective-QoS state 2: %s", describe(d)));
        default: if (!record.rqi_set[rqi_seen]) report_error($sformatf("RQI must follow the flow's RQI for state 1: %s", describe(d)));
      endcase

      // Bookkeeping
      slice_outstanding[s]--;
      class_inflight[s][record.klass]--;
      class_seen[s][record.klass]++;
      flow_bytes[s][f] += record.length;
      flow_packets[s][f]++;
      slice_data_out[s]++;
      data_out++;
      latency = int'(cycle - record.accepted);
      if (latency > max_latency)
        max_latency = latency;
      rate_bound(record, cycle);
      log_departure(record, int'(KIND_DATA), cycle);
      by_handle.delete(record.handle);
    endfunction

    function void remove_queued(descriptor_record record);
      int key;
      key = record.slice * FLOWS_PER_SLICE + record.flow;
      for (int i = 0; i < flow_queue[key].size(); i++)
        if (flow_queue[key][i] == record) begin
          flow_queue[key].delete(i);
          break;
        end
    endfunction

    // An unsure descriptor turns out queued (dropped = 0) or dropped for no slot
    function void resolve_unsure(descriptor_record record, bit dropped);
      unsure[record.slice]--;
      if (dropped) begin
        queued_high[record.slice]--;
        no_slot_low[record.slice]++;
        slice_outstanding[record.slice]--;
        class_inflight[record.slice][record.klass]--;
      end else begin
        queued_low[record.slice]++;
        no_slot_high[record.slice]--;
        if (record.mismatch)
          mismatch_low[record.slice]++;
      end
      record.fate = dropped ? FATE_SLICE_DROP : FATE_QUEUED;
    endfunction

    function void drop_check(desc_t d, longint cycle);
      descriptor_record record;
      desc_t expected;
      int reason;
      reason = int'(d[REASON_MSB:REASON_LSB]);
      if (!by_handle.exists(handle_of(d))) begin
        report_error($sformatf("drop notice for a descriptor that is not inside the block: %s", describe(d)));
        return;
      end
      record = by_handle[handle_of(d)];
      expected = record.data;
      expected[KIND_MSB:KIND_LSB] = KIND_DROP;
      expected[REASON_MSB:REASON_LSB] = 2'(reason);
      if (d != expected)
        report_error($sformatf("drop notice is not the received descriptor: got %032h expected %032h", d, expected));
      case (record.fate)
        FATE_TOP_DROP: begin
          if (reason != record.reason)
            report_error($sformatf("drop reason %0d, expected %0d: %s", reason, record.reason, describe(d)));
          if (top_drops.size() == 0 || top_drops[0] != record)
            report_error($sformatf("drop notices of the top out of arrival order: handle %0d left before handle %0d",
                                   record.handle, top_drops.size() > 0 ? top_drops[0].handle : -1));
          foreach (top_drops[i])
            if (top_drops[i] == record) begin
              top_drops.delete(i);
              break;
            end
        end
        FATE_SLICE_DROP: begin
          if (reason != record.reason)
            report_error($sformatf("drop reason %0d, expected %0d: %s", reason, record.reason, describe(d)));
        end
        FATE_UNSURE: begin
          if (reason != int'(DROP_NO_SLOT))
            report_error($sformatf("drop reason %0d for a descriptor that could only be dropped for no slot: %s",
                                   reason, describe(d)));
          remove_queued(record);
          resolve_unsure(record, 1);
        end
        default: begin
          report_error($sformatf("descriptor dropped with reason %0d although its slice had fewer than 1,024 descriptors: %s",
                                 reason, describe(d)));
          remove_queued(record);
          slice_outstanding[record.slice]--;
          class_inflight[record.slice][record.klass]--;
        end
      endcase
      drops_out++;
      log_departure(record, int'(KIND_DROP), cycle);
      by_handle.delete(record.handle);
    endfunction

    // Configuration
    function reply_expect new_reply(desc_t d, longint cycle, int status);
      reply_expect reply;
      reply = new();
      reply.request = d;
      reply.fixed = d;
      reply.fixed[STATUS_MSB:STATUS_LSB] = 2'(status);
      reply.fixed[CONFIG_DATA_MSB:0] = '0;
      reply.care = '1;
      reply.data = '0;
      reply.accepted = cycle;
      return reply;
    endfunction

    function void config_request(desc_t d, longint cycle);
      int target;
      int table_id;
      int index;
      bit write;
      bit [63:0] data;
      reply_expect reply;
      target = int'(d[TARGET_MSB:TARGET_LSB]);
      table_id = int'(d[TABLE_MSB:TABLE_LSB]);
      index = int'(d[INDEX_MSB:INDEX_LSB]);
      write = d[WRITE_BIT];
      data = d[CONFIG_DATA_MSB:0];
      if (target == 6) begin
        top_bad_target++;
        reply = new_reply(d, cycle, int'(STATUS_BAD_TARGET));
      end else if (target == 7)
        reply = top_config(d, cycle, table_id, index, write, data);
      else
        reply = slice_config(d, cycle, target, table_id, index, write, data);
      replies[target].push_back(reply);
    endfunction

    function reply_expect top_config(desc_t d, longint cycle, int table_id, int index, bit write, bit [63:0] data);
      reply_expect reply;
      if (table_id == 0 && index == 0) begin
        reply = new_reply(d, cycle, write ? int'(STATUS_BUSY) : int'(STATUS_OK));
        reply.data = BLOCK_IDENTIFIER;
      end else if (table_id == 0 && index == 1) begin
        reply = new_reply(d, cycle, int'(STATUS_OK));
        if (write)
          scratch = data;
        reply.data = scratch;
      end else if (table_id == 1 && index < TOP_COUNTER_ENTRIES) begin
        reply = new_reply(d, cycle, int'(STATUS_OK));
        top_counter(reply, index, write);
      end else
        reply = new_reply(d, cycle, int'(STATUS_BAD_ADDRESS));
      return reply;
    endfunction

    // Counts of accepted and sent descriptors move while a request is on its way, so the reply may see later ones
    function void top_counter(reply_expect reply, int index, bit write);
      reply.ranged = 1;
      reply.care = 64'hffff_ffff_0000_0000;
      case (index)
        0: begin
          reply.low = write ? 0 : top_accepted - 1 - accepted_base;
          reply.high = write ? 0 : top_accepted - accepted_base;
          reply.high_grows = 1;
          reply.grow_base = top_accepted;
          if (write)
            accepted_base = top_accepted;
        end
        1: begin
          reply.low = write ? 0 : top_sent - sent_base;
          reply.high = write ? 0 : top_sent - sent_base;
          reply.high_grows = 2;
          reply.grow_base = top_sent;
          if (write)
            sent_base = top_sent;
        end
        2: begin
          reply.low = write ? 0 : top_bad_session;
          if (write)
            top_bad_session = 0;
        end
        3: begin
          reply.low = write ? 0 : top_bad_kind;
          if (write)
            top_bad_kind = 0;
        end
        default: begin
          reply.low = write ? 0 : top_bad_target;
          if (write)
            top_bad_target = 0;
        end
      endcase
      if (index >= 2)
        reply.high = reply.low;
      reply.low = reply.low & 64'hffff_ffff;
      reply.high = reply.high & 64'hffff_ffff;
    endfunction

    function bit backlog_known(int s, int f, output bit backlogged);
      backlogged = 0;
      if (flow_queue[s * FLOWS_PER_SLICE + f].size() == 0)
        return 1;
      if (held[s][f]) begin
        backlogged = 1;
        return 1;
      end
      return 0;
    endfunction

    function reply_expect slice_config(desc_t d, longint cycle, int s, int table_id, int index, bit write, bit [63:0] data);
      reply_expect reply;
      bit backlogged;
      bit known;
      case (table_id)
        0: begin
          if (index >= FLOWS_PER_SLICE)
            return new_reply(d, cycle, int'(STATUS_BAD_ADDRESS));
          reply = flow_write(d, cycle, s, index, write, data);
          known = backlog_known(s, index, backlogged);
          reply.data[36] = backlogged;
          reply.care[36] = known;
        end
        1: begin
          if (index >= SESSIONS_PER_SLICE)
            return new_reply(d, cycle, int'(STATUS_BAD_ADDRESS));
          reply = new_reply(d, cycle, int'(STATUS_OK));
          if (write) begin
            session_config[s][index] = session_config_t'(data[11:0]);
            session_credit_reset(s, index, cycle);
          end
          reply.data[11:0] = session_config[s][index];
          // A refilled session may stay parked until its calendar slot comes due
          reply.care[12] = !session_limited_traffic[s][index];
        end
        2: begin
          if (index >= CLASSES)
            return new_reply(d, cycle, int'(STATUS_BAD_ADDRESS));
          reply = new_reply(d, cycle, int'(STATUS_OK));
          if (write)
            quantum[s][index] = data[15:0];
          reply.data[15:0] = quantum[s][index];
        end
        3: begin
          if (index >= SLICE_COUNTER_ENTRIES)
            return new_reply(d, cycle, int'(STATUS_BAD_ADDRESS));
          reply = new_reply(d, cycle, int'(STATUS_OK));
          slice_counter(reply, s, index, write);
        end
        default: reply = new_reply(d, cycle, int'(STATUS_BAD_ADDRESS));
      endcase
      return reply;
    endfunction

    function reply_expect flow_write(desc_t d, longint cycle, int s, int f, bit write, bit [63:0] data);
      reply_expect reply;
      flow_config_t old_config;
      flow_config_t new_config;
      bit backlogged;
      bit known;
      int key;
      old_config = flow_config[s][f];
      new_config = flow_config_t'(data[35:0]);
      if (!write) begin
        reply = new_reply(d, cycle, int'(STATUS_OK));
        reply.data[35:0] = old_config;
        return reply;
      end
      known = backlog_known(s, f, backlogged);
      if (new_config.klass != old_config.klass || new_config.session != old_config.session) begin
        if (!known)
          report_error($sformatf("testbench asked to move slice %0d flow %0d while its backlog is unknown", s, f));
        if (backlogged) begin
          reply = new_reply(d, cycle, int'(STATUS_BUSY));
          reply.data[35:0] = old_config;
          return reply;
        end
      end

      // Queued descriptors may leave under either stamp
      key = s * FLOWS_PER_SLICE + f;
      for (int i = 0; i < flow_queue[key].size(); i++) begin
        flow_queue[key][i].class_set[new_config.klass] = 1'b1;
        flow_queue[key][i].qfi_set[new_config.qfi] = 1'b1;
        flow_queue[key][i].rqi_set[new_config.rqi] = 1'b1;
      end
      flow_config[s][f] = new_config;
      flow_credit_reset(s, f, cycle);
      reply = new_reply(d, cycle, int'(STATUS_OK));
      reply.data[35:0] = new_config;
      return reply;
    endfunction

    function void slice_counter(reply_expect reply, int s, int index, bit write);
      longint low;
      longint high;
      reply.ranged = 1;
      reply.care = 64'hffff_ffff_0000_0000;
      if (index < CLASSES) begin
        low = class_seen[s][index] - class_inflight_at_clear[s][index];
        high = class_seen[s][index] + class_inflight[s][index];
        if (write) begin
          class_seen[s][index] = 0;
          class_inflight_at_clear[s][index] = class_inflight[s][index];
          low = 0;
          high = 0;
        end
      end else begin
        case (index)
          8: begin
            low = queued_low[s];
            high = queued_high[s];
            if (write) begin
              queued_low[s] = 0;
              queued_high[s] = unsure[s];
            end
          end
          9: begin
            low = no_slot_low[s];
            high = no_slot_high[s];
            if (write) begin
              no_slot_low[s] = 0;
              no_slot_high[s] = unsure[s];
            end
          end
          10: begin
            low = disabled_drops[s];
            high = low;
            if (write)
              disabled_drops[s] = 0;
          end
          default: begin
            low = mismatch_low[s];
            high = mismatch_high[s];
            if (write) begin
              mismatch_low[s] = 0;
              mismatch_high[s] = 0;
            end
          end
        endcase
        if (write) begin
          low = 0;
          high = 0;
        end
      end
      if (low < 0)
        low = 0;
      reply.low = low & 64'hffff_ffff;
      reply.high = high & 64'hffff_ffff;
    endfunction

    function void reply_check(desc_t d, longint cycle);
      reply_expect reply;
      int target;
      longint value;
      longint high;
      target = int'(d[TARGET_MSB:TARGET_LSB]);
      if (!replies.exists(target) || replies[target].size() == 0) begin
        report_error($sformatf("reply that no request asked for: %s", describe_config(d)));
        return;
      end
      reply = replies[target].pop_front();
      replies_out++;
      last_reply_data[target] = longint'(d[CONFIG_DATA_MSB:0]);
      if (d[DESC_W-1:CONFIG_DATA_MSB+1] != reply.fixed[DESC_W-1:CONFIG_DATA_MSB+1]) begin
        report_error($sformatf("reply header: got %s, expected %s (replies of one target leave in request order)",
                               describe_config(d), describe_config(reply.fixed)));
        return;
      end
      if ((d[CONFIG_DATA_MSB:0] & reply.care) != (reply.data & reply.care))
        report_error($sformatf("reply data %016h, expected %016h under mask %016h: %s",
                               d[CONFIG_DATA_MSB:0], reply.data, reply.care, describe_config(reply.request)));
      if (reply.ranged) begin
        value = longint'(d[31:0]);
        high = reply.high;
        if (reply.high_grows == 1)
          high += top_accepted - reply.grow_base;
        if (reply.high_grows == 2)
          high += top_sent - 1 - reply.grow_base;
        if (value < reply.low || value > high)
          report_error($sformatf("counter reads %0d, expected %0d to %0d: %s",
                                 value, reply.low, high, describe_config(reply.request)));
      end
    endfunction

    // Bound checks start full; bursts from a held egress must have left before this is called
    function void start_rate_check(longint cycle);
      rate_check = 1;
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < FLOWS_PER_SLICE; f++)
          flow_credit_reset(s, f, cycle);
        for (int n = 0; n < SESSIONS_PER_SLICE; n++)
          session_credit_reset(s, n, cycle);
      end
    endfunction

    // Bucket bound: bytes over any interval stay within burst, rate and slack
    function void flow_credit_reset(int s, int f, longint cycle);
      flow_credit_full[s][f] = 1;
      flow_credit_cycle[s][f] = cycle;
    endfunction

    function void session_credit_reset(int s, int n, longint cycle);
      session_credit_full[s][n] = 1;
      session_credit_cycle[s][n] = cycle;
    endfunction

    // A packet may leave while the bound is not negative, as in the bucket itself; the slack is two time units
    // of refill granularity and 64 cycles of egress jitter
    function real credit_limit(real bucket_bytes, real rate);
      return bucket_bytes + rate * real'(2 * UNIT_CYCLES + 64);
    endfunction

    function void rate_bound(descriptor_record record, longint cycle);
      real rate;
      real limit;
      int s;
      int f;
      int n;
      s = record.slice;
      f = record.flow;
      n = record.session;
      if (!rate_check)
        return;
      rate = rate_bytes_per_cycle(flow_config[s][f].rate);
      if (rate > 0.0) begin
        limit = credit_limit(real'(FLOW_BUCKET_BYTES), rate);
        if (flow_credit_full[s][f])
          flow_credit[s][f] = limit;
        flow_credit_full[s][f] = 0;
        flow_credit[s][f] += rate * real'(cycle - flow_credit_cycle[s][f]);
        if (flow_credit[s][f] > limit)
          flow_credit[s][f] = limit;
        flow_credit_cycle[s][f] = cycle;
        if (flow_credit[s][f] < 0.0) begin
          report_error($sformatf("slice %0d flow %0d sent more than its MFBR bucket, rate and one packet allow (code %02h, %0.0f bytes over)",
                                 s, f, flow_config[s][f].rate, -flow_credit[s][f]));
          flow_credit_reset(s, f, cycle);
        end else
          flow_credit[s][f] -= real'(record.length);
      end
      rate = rate_bytes_per_cycle(session_config[s][n].rate);
      if (rate > 0.0) begin
        limit = credit_limit(real'(session_bucket_bytes(session_config[s][n].burst)), rate);
        if (session_credit_full[s][n])
          session_credit[s][n] = limit;
        session_credit_full[s][n] = 0;
        session_credit[s][n] += rate * real'(cycle - session_credit_cycle[s][n]);
        if (session_credit[s][n] > limit)
          session_credit[s][n] = limit;
        session_credit_cycle[s][n] = cycle;
        if (session_credit[s][n] < 0.0) begin
          report_error($sformatf("slice %0d session %0d sent more than its AMBR bucket, rate and one packet allow (code %02h, %0.0f bytes over)",
                                 s, n, session_config[s][n].rate, -session_credit[s][n]));
          session_credit_reset(s, n, cycle);
        end else
          session_credit[s][n] -= real'(record.length);
      end
    endfunction

    // At the end of a run every descriptor and request has been answered
    function void check_empty(string when);
      int shown;
      shown = 0;
      foreach (by_handle[h]) begin
        if (shown < 8)
          report_error($sformatf("%s: descriptor never left (accepted cycle %0d, fate %0d): %s",
                                 when, by_handle[h].accepted, by_handle[h].fate, describe(by_handle[h].data)));
        shown++;
      end
      foreach (replies[t])
        for (int i = 0; i < replies[t].size(); i++)
          if (shown++ < 16)
            report_error($sformatf("%s: no reply to request accepted at cycle %0d: %s",
                                   when, replies[t][i].accepted, describe_config(replies[t][i].request)));
    endfunction

  endclass

endpackage
