// Shared sizes and descriptor layout
`ifndef SHAPER_ELIGIBLE_ENTRIES
`define SHAPER_ELIGIBLE_ENTRIES 16
`endif

package shaper_pkg;

  // Block shape
  localparam int SLICES = 6;
  localparam int DESC_W = 128;
  localparam int BUS_DATA_W = 512;
  localparam int BUS_SIDE_W = 64;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 6;
  localparam int TOP_SCHED_CHAINS = 4;
  localparam int TOP_BUS_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCHED_CHAINS + TOP_BUS_CHAINS;

  // Slice sizes
  localparam int SESSIONS_PER_SLICE = 512;
  localparam int FLOWS_PER_SLICE = 1024;
  localparam int DESCRIPTORS_PER_SLICE = 1024;
  localparam int CLASSES = 8;
  localparam int FRAME_CYCLES = 10;
  localparam int CALENDAR_SLOTS = 256;
  localparam int UNIT_CYCLES = 256;
  localparam int SLOT_CYCLES = 32;

  // Link credits
  localparam int ENQ_CREDITS = 4;
  localparam int DEQ_CREDITS = 4;

  // Descriptor kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Data descriptor fields
  localparam int KIND_MSB = 127;
  localparam int KIND_LSB = 126;
  localparam int HANDLE_MSB = 125;
  localparam int HANDLE_LSB = 108;
  localparam int LENGTH_MSB = 107;
  localparam int LENGTH_LSB = 94;
  localparam int SESSION_MSB = 93;
  localparam int SESSION_LSB = 82;
  localparam int FLOW_MSB = 81;
  localparam int FLOW_LSB = 72;
  localparam int DSCP_MSB = 71;
  localparam int DSCP_LSB = 66;
  localparam int CLASS_MSB = 65;
  localparam int CLASS_LSB = 63;
  localparam int RQOS_MSB = 62;
  localparam int RQOS_LSB = 61;
  localparam int QFI_MSB = 60;
  localparam int QFI_LSB = 55;
  localparam int RQI_BIT = 54;
  localparam int REASON_MSB = 53;
  localparam int REASON_LSB = 52;
  localparam int HINT_MSB = 50;
  localparam int HINT_LSB = 48;

  // Drop notice reasons
  localparam logic [1:0] DROP_BAD_SESSION = 2'd0;
  localparam logic [1:0] DROP_BAD_KIND = 2'd1;
  localparam logic [1:0] DROP_NO_SLOT = 2'd2;
  localparam logic [1:0] DROP_FLOW_OFF = 2'd3;

  // Config request and reply fields
  localparam int TAG_MSB = 125;
  localparam int TAG_LSB = 118;
  localparam int TARGET_MSB = 117;
  localparam int TARGET_LSB = 115;
  localparam int TABLE_MSB = 114;
  localparam int TABLE_LSB = 112;
  localparam int WRITE_BIT = 111;
  localparam int INDEX_MSB = 110;
  localparam int INDEX_LSB = 99;
  localparam int STATUS_MSB = 98;
  localparam int STATUS_LSB = 97;
  localparam int CONFIG_DATA_MSB = 63;

  localparam logic [2:0] TARGET_TOP = 3'd7;

  // Config reply status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_TARGET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  // Top buffer depths
  // A slice takes one descriptor in 10 cycles and the enqueue bus reaches a
  // waiting slice within 6, so two places per slice stall the input only when
  // a slice is offered more than one descriptor in 10 cycles.
  localparam int INPUT_FIFO_DEPTH = 4;
  localparam int SKID_DEPTH = 2;
  localparam int TOP_QUEUE_DEPTH = 4;
  localparam int ARRIVAL_DEPTH = DEQ_CREDITS;

  // Top queue requests
  localparam logic [1:0] TOP_OP_DROP_SESSION = 2'd0;
  localparam logic [1:0] TOP_OP_DROP_KIND = 2'd1;
  localparam logic [1:0] TOP_OP_BAD_TARGET = 2'd2;
  localparam logic [1:0] TOP_OP_REGISTERS = 2'd3;

  // Top configuration tables
  localparam logic [2:0] TOP_TABLE_REGISTERS = 3'd0;
  localparam logic [2:0] TOP_TABLE_COUNTERS = 3'd1;
  localparam int TOP_COUNTERS = 5;
  localparam logic [63:0] BLOCK_ID = 64'h0000_0000_5348_5052;

  // Merge rank of a held reply
  localparam logic [2:0] REPLY_RANK = 3'd7;

  // Eligible set size: a multiple of 8 from 16 to 96
  localparam int ELIGIBLE_ENTRIES = `SHAPER_ELIGIBLE_ENTRIES;

  // Flow context word; bits 35:0 match table 0
  localparam int FC_WEIGHT_LSB = 0;
  localparam int FC_RATE_LSB = 8;
  localparam int FC_QFI_LSB = 16;
  localparam int FC_RQI_BIT = 22;
  localparam int FC_CLASS_LSB = 23;
  localparam int FC_SESSION_LSB = 26;
  localparam int FC_ENABLE_BIT = 35;
  localparam int FC_BACKLOG_BIT = 36;
  localparam int FC_HEAD_LSB = 37;
  localparam int FC_TAIL_LSB = 47;
  localparam int FC_HEAD_LEN_LSB = 57;
  localparam int FC_TOKENS_LSB = 71;
  localparam int FC_LAST_LSB = 91;
  localparam int FC_OPEN_BIT = 106;
  localparam int FC_LINK_LSB = 107;
  localparam int FC_LINK_VALID_BIT = 117;

  // Session context word; bits 11:0 match table 1
  localparam int SC_RATE_LSB = 0;
  localparam int SC_BURST_LSB = 8;
  localparam int SC_TOKENS_LSB = 12;
  localparam int SC_LAST_LSB = 32;
  localparam int SC_DUE_LSB = 46;
  localparam int SC_LINK_LSB = 54;
  localparam int SC_LINK_VALID_BIT = 63;

  // Descriptor queue word
  localparam int DQ_HANDLE_LSB = 0;
  localparam int DQ_DSCP_LSB = 18;
  localparam int DQ_RQOS_LSB = 24;
  localparam int DQ_SESSION_LSB = 26;
  localparam int DQ_NEXT_LSB = 38;
  localparam int DQ_NEXT_LEN_LSB = 48;

  // Calendar word
  localparam int CAL_FLOW_LSB = 0;
  localparam int CAL_FLOW_VALID_BIT = 10;
  localparam int CAL_SESSION_LSB = 11;
  localparam int CAL_SESSION_VALID_BIT = 20;

  // Token buckets, in sixteenths of a byte
  localparam int FLOW_LAST_W = 15;
  localparam int SESSION_LAST_W = 14;
  localparam logic [19:0] FLOW_BUCKET_MAX = 20'd524272;
  localparam int SWEEP_REFILL_SLOTS = 8192;

  // Calendar, in slots of SLOT_CYCLES
  localparam int PARK_MIN_SLOTS = 1;
  localparam int PARK_MAX_AHEAD = 254;
  localparam int NEAR_PARKS = 4;
  localparam int NEAR_PARK_SLOTS = 4;

  // Visits to the eligible set: a flow keeps its entry for one quantum of virtual time while
  // others wait. Its balance (a quantum for each round it missed while in the set, less what
  // it overran) is kept in the flow context's spare bits, signed, in units of 64.
  // The quantum is 4,096 / (entries a class) rounded down to units of 64, not below 512, and 1,536 with two
  // entries a class.
  // A visit collects a quantum for every round it spans, and with few waiting flows it spans
  // several, so a large quantum lets shares stray by many packets. Two entries a class need a
  // full-size packet's worth, since the stacks refill them at one pop a frame, and no more,
  // since the stacks hand out a flow two visits in a row at the turn of a round.
  localparam int BALANCE_UNIT_SHIFT = 6;
  localparam int VISIT_QUANTUM_UNITS = (ELIGIBLE_ENTRIES / 8 <= 2) ? 24
                                      : (64 / (ELIGIBLE_ENTRIES / 8) > 8) ? 64 / (ELIGIBLE_ENTRIES / 8) : 8;
  localparam logic [23:0] VISIT_QUANTUM = 24'(VISIT_QUANTUM_UNITS) << BALANCE_UNIT_SHIFT;
  localparam int BALANCE_W = 10;
  localparam int FC_BALANCE_LSB = 118;
  localparam int ROUND_W = 6;
  localparam int JUMP_W = 6;
  localparam int QUANTUM_SHIFT = $clog2(VISIT_QUANTUM_UNITS);

  // Quanta to units of 64 and back. With a quantum of 24 units, a debt is divided by 8 and then by 3, as a
  // multiply by 43 / 2**7, which is exact below 128; larger debts than 1,023 units never occur. A quantum of
  // another size that is no power of two (21, 12, 10 or 9 units) divides by a multiply with the reciprocal
  // rounded up to 20 bits, which is exact for every 13-bit debt.
  localparam bit QUANTUM_POWER_OF_TWO = (VISIT_QUANTUM_UNITS & (VISIT_QUANTUM_UNITS - 1)) == 0;
  localparam int QUANTUM_RECIPROCAL = ((1 << 20) + VISIT_QUANTUM_UNITS - 1) / VISIT_QUANTUM_UNITS;

  function automatic logic [12:0] quanta_units(input logic [12:0] count);
    return 13'(count * 13'(VISIT_QUANTUM_UNITS));
  endfunction

  function automatic logic [12:0] whole_quanta(input logic [12:0] units);
    if (VISIT_QUANTUM_UNITS == 24) begin
      return (units[12:10] != 3'd0) ? 13'((1 << JUMP_W) - 1) : 13'((14'(units[9:3]) * 14'd43) >> 7);
    end else if (QUANTUM_POWER_OF_TWO) begin
      return units >> QUANTUM_SHIFT;
    end else begin
      return 13'((38'(units) * 38'(QUANTUM_RECIPROCAL)) >> 20);
    end
  endfunction

  // Memory frame slots: the cycle of the frame in which each access is on the macro
  localparam int FC_REL_WRITE = 0;
  localparam int FC_DEQ_WRITE = 1;
  localparam int FC_ENQ_READ = 2;
  localparam int FC_DEQ_READ = 3;
  localparam int FC_AUX_WRITE = 4;
  localparam int FC_REL_READ = 5;
  localparam int FC_BKG_WRITE = 6;
  localparam int FC_BKG_READ = 7;
  localparam int FC_AUX_READ = 8;
  localparam int FC_ENQ_WRITE = 9;

  localparam int SC_BKG_READ = 0;
  localparam int SC_DEQ_WRITE = 1;
  localparam int SC_ENQ_READ = 2;
  localparam int SC_DEQ_READ = 3;
  localparam int SC_SREL_READ = 4;
  localparam int SC_BKG_WRITE = 5;
  localparam int SC_ENQ_WRITE = 7;
  localparam int SC_SREL_WRITE = 9;

  localparam int DQ_FREE_POP_READ = 4;
  localparam int DQ_DEQ_READ = 5;
  localparam int DQ_ENQ_TAIL_READ = 6;
  localparam int DQ_FREE_PUSH_WRITE = 7;
  localparam int DQ_ENQ_WRITE = 8;
  localparam int DQ_ENQ_TAIL_WRITE = 9;

  localparam int CAL_ENQ_WRITE = 0;
  localparam int CAL_DEQ_WRITE = 1;
  localparam int CAL_DRAIN_READ = 2;
  localparam int CAL_BKG_READ = 4;
  localparam int CAL_BKG_WRITE = 6;
  localparam int CAL_ENQ_READ = 7;
  localparam int CAL_DRAIN_WRITE = 8;
  localparam int CAL_DEQ_READ = 9;

  // Rate code: no limit for code 0 and for exponents of 21 and above
  function automatic logic rate_limited(input logic [7:0] code);
    return (code != 8'd0) && (code[7:3] < 5'd21);
  endfunction

  // Session bucket size from the burst code
  function automatic logic [19:0] session_bucket_max(input logic [3:0] burst);
    logic [19:0] size;
    case (burst)
      4'd0: size = 20'd16384;
      4'd1: size = 20'd32768;
      4'd2: size = 20'd65536;
      4'd3: size = 20'd131072;
      4'd4: size = 20'd262144;
      default: size = 20'd524272;
    endcase
    return size;
  endfunction

  // Session bucket as refilled: the burst size, but at least three refills of the rate. The
  // slot grain and a calendar release up to two refills late would otherwise cap away part of
  // the rate of a fast session with a small bucket.
  function automatic logic [19:0] session_bucket_size(input logic [3:0] burst, input logic [7:0] code);
    logic [19:0] size;
    logic [20:0] refills;
    size = session_bucket_max(burst);
    refills = 21'd0;
    if (rate_limited(code) && code[7:3] >= 5'd15) begin
      refills = 21'(6'd3 * {2'd0, 4'd8 + {1'b0, code[2:0]}}) << (code[7:3] - 5'd6);
    end
    if (refills > 21'd524272) begin
      refills = 21'd524272;
    end
    return (refills > {1'b0, size}) ? refills[19:0] : size;
  endfunction

  // Length field to bytes: 0 stands for 16,384
  function automatic logic [14:0] length_bytes(input logic [13:0] length);
    return (length == 14'd0) ? 15'd16384 : {1'b0, length};
  endfunction

  // Slots until a debt of tokens is repaid, ceil(64 * debt / ((8 + m) * 2**e)), in two steps: the
  // debt times 8 / (8 + m) in 2**-12 (the factor rounded up), then shifted down and rounded up to
  // whole slots. The estimate is never short, and long by at most one slot plus 0.022% of the wait.
  function automatic logic [12:0] wait_factor(input logic [2:0] mantissa);
    logic [12:0] factor;
    case (mantissa)
      3'd0: factor = 13'd4096;
      3'd1: factor = 13'd3641;
      3'd2: factor = 13'd3277;
      3'd3: factor = 13'd2979;
      3'd4: factor = 13'd2731;
      3'd5: factor = 13'd2521;
      3'd6: factor = 13'd2341;
      default: factor = 13'd2185;
    endcase
    return factor;
  endfunction

  function automatic logic [23:0] wait_slots(input logic [32:0] scaled, input logic [4:0] exponent);
    logic [5:0]  shift;
    logic [32:0] whole;
    logic [32:0] rest;
    shift = {1'b0, exponent} + 6'd9;
    whole = scaled >> shift;
    rest = scaled & ~({33{1'b1}} << shift);
    return whole[23:0] + {23'd0, rest != 33'd0};
  endfunction

  // Slots from now to the due slot of a park. A wait shorter than the minimum takes the minimum.
  // A wait that fits the parking window lands on its own slot. A longer one lands on the slot that
  // it reaches modulo the calendar, where it is kept turn by turn until it is repaid, or, when that
  // slot falls outside the window, on the minimum, which makes it at most the lag plus three slots late.
  function automatic logic [7:0] park_offset(input logic [24:0] remaining, input logic [7:0] limit);
    logic fits;
    fits = !remaining[24] && (remaining[23:1] != 23'd0) && (remaining[7:0] >= 8'(PARK_MIN_SLOTS))
           && (remaining[7:0] <= limit);
    return fits ? remaining[7:0] : 8'(PARK_MIN_SLOTS);
  endfunction

endpackage
