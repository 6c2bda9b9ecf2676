// Stimulus for the shaper testbench: descriptors, requests, flow set-up and the feeder
`timescale 1ns/1ps
package shaper_stimulus_pkg;

  import shaper_pkg::*;
  import shaper_model_pkg::*;

  localparam int LENGTH_FIXED = 0;
  localparam int LENGTH_UNIFORM = 1;
  localparam int LENGTH_IMIX = 2;

  typedef struct {
    desc_t data;
    int    gap;
  } item_t;

  typedef struct {
    int session;
    int klass;
    int depth;
    int length_mode;
    int length_low;
    int length_high;
    bit feed;
  } tb_flow_t;

  // Slice that a descriptor or request goes to, or -1
  function automatic int slice_target(desc_t d);
    /*verilator no_inline_task*/
    if (kind_of(d) == int'(KIND_DATA) && slice_of(d) < SLICES)
      return slice_of(d);
    if (kind_of(d) == int'(KIND_CONFIG) && int'(d[TARGET_MSB:TARGET_LSB]) < SLICES)
      return int'(d[TARGET_MSB:TARGET_LSB]);
    return -1;
  endfunction

  function automatic bit [63:0] flow_word(int session, int klass, int inverse_weight, int rate, int qfi, int rqi, bit enable);
    /*verilator no_inline_task*/
    flow_config_t flow;
    flow.enable = enable;
    flow.session = 9'(session);
    flow.klass = 3'(klass);
    flow.rqi = 1'(rqi);
    flow.qfi = 6'(qfi);
    flow.rate = 8'(rate);
    flow.inverse_weight = 8'(inverse_weight);
    return {28'd0, flow};
  endfunction

  class shaper_stimulus;

    shaper_model model;
    item_t       in_queue[$];
    tb_flow_t    tb_flow[SLICES][FLOWS_PER_SLICE];
    bit [11:0]   tb_session[SLICES][SESSIONS_PER_SLICE];
    int          tb_pending[SLICES][FLOWS_PER_SLICE];
    // A one-dimensional array of queues loses entries in Verilator 5.046, so fixed arrays and counts are used
    int          feed_list[SLICES][FLOWS_PER_SLICE];
    int          feed_count[SLICES];
    int          feed_rotate[SLICES];
    bit          feeding;
    int          feed_next_slice;
    int          mismatch_percent;
    int          next_handle;
    int          next_tag;

    function new(shaper_model model);
      this.model = model;
      for (int s = 0; s < SLICES; s++) begin
        feed_rotate[s] = 0;
        feed_count[s] = 0;
        for (int n = 0; n < SESSIONS_PER_SLICE; n++)
          tb_session[s][n] = 0;
        for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
          tb_pending[s][f] = 0;
          tb_flow[s][f].depth = 0;
          tb_flow[s][f].feed = 0;
        end
      end
    endfunction

    function int new_handle();
      int handle;
      do begin
        handle = next_handle;
        next_handle = (next_handle + 1) % (1 << (HANDLE_MSB - HANDLE_LSB + 1));
      end while (model.by_handle.exists(handle));
      return handle;
    endfunction

    function int pick_length(int s, int f);
      int pick;
      case (tb_flow[s][f].length_mode)
        LENGTH_FIXED: return tb_flow[s][f].length_low;
        LENGTH_UNIFORM: return $urandom_range(tb_flow[s][f].length_high, tb_flow[s][f].length_low);
        default: begin
          pick = $urandom_range(11);
          return pick < 7 ? 64 : (pick < 11 ? 576 : 1500);
        end
      endcase
    endfunction

    function int mean_length(int s, int f);
      case (tb_flow[s][f].length_mode)
        LENGTH_FIXED: return tb_flow[s][f].length_low;
        LENGTH_UNIFORM: return (tb_flow[s][f].length_low + tb_flow[s][f].length_high) / 2;
        default: return 350;
      endcase
    endfunction

    function int longest_length(int s, int f);
      case (tb_flow[s][f].length_mode)
        LENGTH_FIXED: return tb_flow[s][f].length_low == 0 ? LONGEST_PACKET_BYTES : tb_flow[s][f].length_low;
        LENGTH_UNIFORM: return tb_flow[s][f].length_high;
        default: return 1500;
      endcase
    endfunction

    // Fields the block overwrites (QFI, RQI) are filled with noise
    function desc_t data_descriptor(int s, int f, int length);
      desc_t d;
      d = '0;
      d[KIND_MSB:KIND_LSB] = KIND_DATA;
      d[HANDLE_MSB:HANDLE_LSB] = 18'(new_handle());
      d[LENGTH_MSB:LENGTH_LSB] = 14'(length);
      d[SESSION_MSB:SESSION_LSB] = {3'(s), 9'(tb_flow[s][f].session)};
      d[FLOW_MSB:FLOW_LSB] = 10'(f);
      d[DSCP_MSB:DSCP_LSB] = 6'($urandom);
      d[CLASS_MSB:CLASS_LSB] = 3'(tb_flow[s][f].klass);
      if ($urandom_range(99) < mismatch_percent)
        d[CLASS_MSB:CLASS_LSB] = 3'($urandom);
      d[RQOS_MSB:RQOS_LSB] = 2'($urandom);
      d[QFI_MSB:QFI_LSB] = 6'($urandom);
      d[RQI_BIT] = 1'($urandom);
      return d;
    endfunction

    function void push(desc_t d, int gap = 0);
      item_t item;
      int s;
      item.data = d;
      item.gap = gap;
      in_queue.push_back(item);
      s = slice_target(d);
      if (kind_of(d) == int'(KIND_DATA) && s >= 0)
        tb_pending[s][flow_of(d)]++;
    endfunction

    // Called for every descriptor accepted on desc_in
    function void accepted(desc_t d);
      int s;
      s = slice_target(d);
      if (kind_of(d) == int'(KIND_DATA) && s >= 0)
        tb_pending[s][flow_of(d)]--;
    endfunction

    function void send_data(int s, int f, int length = -1, int gap = 0);
      push(data_descriptor(s, f, length < 0 ? pick_length(s, f) : length), gap);
    endfunction

    function desc_t config_descriptor(int target, int table_id, bit write, int index, bit [63:0] data);
      desc_t d;
      d = '0;
      d[KIND_MSB:KIND_LSB] = KIND_CONFIG;
      d[TAG_MSB:TAG_LSB] = 8'(next_tag);
      next_tag++;
      d[TARGET_MSB:TARGET_LSB] = 3'(target);
      d[TABLE_MSB:TABLE_LSB] = 3'(table_id);
      d[WRITE_BIT] = write;
      d[INDEX_MSB:INDEX_LSB] = 12'(index);
      d[CONFIG_DATA_MSB:0] = data;
      return d;
    endfunction

    function void config_op(int target, int table_id, bit write, int index, bit [63:0] data = 0, int gap = 0);
      push(config_descriptor(target, table_id, write, index, data), gap);
    endfunction

    function void setup_flow(int s, int f, int session, int klass, int inverse_weight = 1, int rate = 0,
                             bit enable = 1, int depth = 8, int length_mode = LENGTH_IMIX,
                             int length_low = 64, int length_high = 1500);
      config_op(s, 0, 1, f, flow_word(session, klass, inverse_weight, rate, $urandom_range(63), $urandom_range(1), enable));
      tb_flow[s][f].session = session;
      tb_flow[s][f].klass = klass;
      tb_flow[s][f].depth = depth;
      tb_flow[s][f].length_mode = length_mode;
      tb_flow[s][f].length_low = length_low;
      tb_flow[s][f].length_high = length_high;
      tb_flow[s][f].feed = 0;
    endfunction

    function void setup_session(int s, int n, int rate, int burst = 0);
      tb_session[s][n] = {4'(burst), 8'(rate)};
      config_op(s, 1, 1, n, {52'd0, tb_session[s][n]});
    endfunction

    function void feed_flow(int s, int f, bit on = 1);
      tb_flow[s][f].feed = on;
      if (on) begin
        for (int i = 0; i < feed_count[s]; i++)
          if (feed_list[s][i] == f)
            return;
        feed_list[s][feed_count[s]] = f;
        feed_count[s]++;
      end
    endfunction

    function void feed_clear();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < feed_count[s]; i++)
          tb_flow[s][feed_list[s][i]].feed = 0;
        feed_count[s] = 0;
      end
    endfunction

    // The fed flow of a slice that is furthest below its depth
    function int feed_pick(int s);
      int best;
      int best_fill;
      int count;
      int f;
      int fill;
      count = feed_count[s];
      best = -1;
      best_fill = 1 << 30;
      for (int k = 0; k < count; k++) begin
        f = feed_list[s][(k + feed_rotate[s]) % count];
        if (!tb_flow[s][f].feed)
          continue;
        fill = model.flow_outstanding(s, f) + tb_pending[s][f];
        if (fill >= tb_flow[s][f].depth)
          continue;
        fill = fill * 1024 / tb_flow[s][f].depth;
        if (fill < best_fill) begin
          best = f;
          best_fill = fill;
        end
      end
      if (count > 0)
        feed_rotate[s] = (feed_rotate[s] + 1) % count;
      return best;
    endfunction

    // Offers each slice in turn, so every slice sees traffic in every ten descriptors
    function void feed_step();
      bit found;
      int s;
      int f;
      if (!feeding)
        return;
      while (in_queue.size() < 3) begin
        found = 0;
        for (int k = 0; k < SLICES; k++) begin
          s = (feed_next_slice + k) % SLICES;
          f = feed_pick(s);
          if (f >= 0) begin
            send_data(s, f);
            feed_next_slice = (s + 1) % SLICES;
            found = 1;
            break;
          end
        end
        if (!found)
          break;
      end
    endfunction

    // Drop what the classifier had not offered yet; the descriptor on the wire stays until it is taken
    function void forget_offers(bit drive_valid, desc_t drive_data);
      int s;
      feeding = 0;
      feed_clear();
      in_queue.delete();
      for (int i = 0; i < SLICES; i++)
        for (int f = 0; f < FLOWS_PER_SLICE; f++)
          tb_pending[i][f] = 0;
      s = slice_target(drive_data);
      if (drive_valid && kind_of(drive_data) == int'(KIND_DATA) && s >= 0)
        tb_pending[s][flow_of(drive_data)] = 1;
    endfunction

    // Rate over a window of departures, against the exact long-term rate
    function void check_rate(string what, longint bytes, real rate, longint cycles, int max_length);
      real expected;
      real tolerance;
      expected = rate * real'(cycles);
      tolerance = real'(max_length) + 4.0 * rate * real'(UNIT_CYCLES);
      $display("  %s: %0d bytes in %0d cycles, expected %0.0f +- %0.0f (%0.2f%%)",
               what, bytes, cycles, expected, tolerance, 100.0 * (real'(bytes) - expected) / expected);
      if (real'(bytes) > expected + tolerance || real'(bytes) < expected - tolerance)
        report_error($sformatf("%s: rate off, %0d bytes in %0d cycles, expected %0.0f +- %0.0f",
                               what, bytes, cycles, expected, tolerance));
    endfunction

    // Bytes that one slice sent in a window, by flow or by class
    function void window_bytes(int s, longint from_cycle, longint to_cycle, bit by_class,
                               ref longint bytes[int], ref int max_length[int]);
      departure_t d;
      int key;
      bytes.delete();
      max_length.delete();
      foreach (model.departures[i]) begin
        d = model.departures[i];
        if (d.kind != int'(KIND_DATA) || d.slice != s || d.cycle < from_cycle || d.cycle > to_cycle)
          continue;
        key = by_class ? d.klass : d.flow;
        if (!bytes.exists(key)) begin
          bytes[key] = 0;
          max_length[key] = 0;
        end
        bytes[key] += d.length;
        if (d.length > max_length[key])
          max_length[key] = d.length;
      end
    endfunction

  endclass

endpackage
