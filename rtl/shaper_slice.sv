// One slice of the shaper: 512 sessions, 1,024 QoS flows and 1,024 queued descriptors,
// one enqueue and one dequeue every frame of 10 cycles. Each memory has a fixed schedule
// in the frame with one slot per access; every unit presents its request in the cycle
// before its slot, the requests are merged here and registered in front of the macros.
// A unit that holds a context word watches the writes on its memory's port, so it always
// writes back the latest word with only its own fields changed.
module shaper_slice #(
  parameter int ELIGIBLE_ENTRIES = shaper_pkg::ELIGIBLE_ENTRIES
) (
  input  logic         sched_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         enq_valid,
  input  logic [127:0] enq_data,
  output logic         enq_ready,
  output logic         deq_valid,
  output logic [127:0] deq_data,
  input  logic         deq_ready
);

  import shaper_pkg::*;

  logic clk;
  assign clk = sched_clk;

  // Scan chains are stitched in the layout
  logic [5:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 6'd0;

  // ---------------------------------------------------------------------------
  // Local reset

  // rst_n is registered once more here, in one copy per unit, so that no unit's reset tree
  // starts at the port. Every copy loads on the same edge, so the units leave reset together.
  localparam int RST_PORTS = 0;
  localparam int RST_FRAME = 1;
  localparam int RST_INGRESS = 2;
  localparam int RST_EGRESS = 3;
  localparam int RST_ELIGIBLE = 4;
  localparam int RST_DWRR = 5;
  localparam int RST_WAITING = 6;
  localparam int RST_CALENDAR = 7;
  localparam int RST_RELEASE = 8;
  localparam int RST_AUX = 9;
  localparam int RST_DESCQ = 10;
  localparam int RST_ENQUEUE = 11;
  localparam int RST_DEQUEUE = 12;
  localparam int RST_BACKGROUND = 13;
  localparam int RST_COUNTERS = 14;
  localparam int RST_COPIES = 15;

  logic [RST_COPIES-1:0] unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= {RST_COPIES{rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Frame, reset sweep

  // Time unit copies, one per unit with a bucket refill
  localparam int NOW_CALENDAR = 0;
  localparam int NOW_RELEASE = 1;
  localparam int NOW_AUX = 2;
  localparam int NOW_ENQUEUE = 3;
  localparam int NOW_DEQUEUE = 4;
  localparam int NOW_BACKGROUND = 5;
  localparam int NOW_COPIES = 6;

  logic [9:0]  phase;
  logic [15:0] now_copy [NOW_COPIES];
  logic        sweeping;
  logic [7:0]  sweep_address;
  logic        ready;
  logic        sweep_finished;

  // Refill requests and results of the units
  logic [13:0] background_session_refill_last;
  logic [13:0] background_session_refill_stamp;
  logic [13:0] calendar_refill_last;
  logic [13:0] calendar_refill_stamp;
  logic [13:0] dequeue_session_refill_last;
  logic [13:0] dequeue_session_refill_stamp;
  logic [13:0] session_all_stamp [3];
  logic [14:0] aux_refill_last;
  logic [14:0] aux_refill_stamp;
  logic [14:0] background_flow_refill_last;
  logic [14:0] background_flow_refill_stamp;
  logic [14:0] dequeue_flow_refill_last;
  logic [14:0] dequeue_flow_refill_stamp;
  logic [14:0] enqueue_refill_last;
  logic [14:0] enqueue_refill_stamp;
  logic [14:0] flow_all_stamp [5];
  logic [19:0] enqueue_estimate_debt;
  logic [2:0]  enqueue_estimate_mantissa;
  logic [4:0]  enqueue_estimate_exponent;
  logic [23:0] enqueue_estimate_slots;
  logic [14:0] release_refill_last;
  logic [14:0] release_refill_stamp;
  logic [18:0] aux_refill_debit;
  logic [18:0] background_flow_refill_debit;
  logic [18:0] background_session_refill_debit;
  logic [18:0] calendar_refill_debit;
  logic [18:0] dequeue_flow_refill_debit;
  logic [18:0] dequeue_session_refill_debit;
  logic [18:0] enqueue_refill_debit;
  logic [18:0] release_refill_debit;
  logic [19:0] aux_refill_bucket_max;
  logic [19:0] aux_refill_result;
  logic [19:0] aux_refill_tokens;
  logic [19:0] background_flow_refill_bucket_max;
  logic [19:0] background_flow_refill_result;
  logic [19:0] background_flow_refill_tokens;
  logic [19:0] background_session_refill_bucket_max;
  logic [19:0] background_session_refill_result;
  logic [19:0] background_session_refill_tokens;
  logic [19:0] calendar_refill_bucket_max;
  logic [19:0] calendar_refill_result;
  logic [19:0] calendar_refill_tokens;
  logic [19:0] dequeue_flow_refill_bucket_max;
  logic [19:0] dequeue_flow_refill_result;
  logic [19:0] dequeue_flow_refill_tokens;
  logic [19:0] dequeue_session_refill_bucket_max;
  logic [19:0] dequeue_session_refill_result;
  logic [19:0] dequeue_session_refill_tokens;
  logic [19:0] enqueue_refill_bucket_max;
  logic [19:0] enqueue_refill_result;
  logic [19:0] enqueue_refill_tokens;
  logic [19:0] flow_all_result [5];
  logic [19:0] release_refill_bucket_max;
  logic [19:0] release_refill_result;
  logic [19:0] release_refill_tokens;
  logic [19:0] session_all_result [3];
  logic [7:0] aux_refill_code;
  logic [7:0] background_flow_refill_code;
  logic [7:0] background_session_refill_code;
  logic [7:0] calendar_refill_code;
  logic [7:0] dequeue_flow_refill_code;
  logic [7:0] dequeue_session_refill_code;
  logic [7:0] enqueue_refill_code;
  logic [7:0] release_refill_code;
  logic aux_refill_negative;
  logic aux_refill_start;
  logic background_flow_refill_negative;
  logic background_flow_refill_start;
  logic background_session_refill_negative;
  logic background_session_refill_start;
  logic calendar_refill_negative;
  logic calendar_refill_start;
  logic dequeue_flow_refill_negative;
  logic dequeue_flow_refill_start;
  logic dequeue_session_refill_negative;
  logic dequeue_session_refill_start;
  logic enqueue_refill_negative;
  logic enqueue_refill_start;
  logic flow_all_negative [5];
  logic release_refill_negative;
  logic release_refill_start;
  logic session_all_negative [3];

  slice_frame #(.COPIES(NOW_COPIES)) u_frame (
    .clk      (clk),
    .rst_n    (unit_rst_n[RST_FRAME]),
    .phase    (phase),
    .now_copy (now_copy)
  );

  slice_init u_init (
    .clk      (clk),
    .rst_n    (unit_rst_n[RST_FRAME]),
    .sweeping (sweeping),
    .address  (sweep_address),
    .done     (ready),
    .finished (sweep_finished)
  );

  // ---------------------------------------------------------------------------
  // Memory ports: requests, snoop view and read data

  // Flow context
  logic         deq_fc_request, enq_fc_request, rel_fc_request, aux_fc_request, bkg_fc_request;
  logic         deq_fc_write, enq_fc_write, rel_fc_write, aux_fc_write, bkg_fc_write;
  logic [9:0]   deq_fc_index, enq_fc_index, rel_fc_index, aux_fc_index, bkg_fc_index;
  logic [127:0] deq_fc_data, enq_fc_data, rel_fc_data, aux_fc_data, bkg_fc_data;
  logic         enq_fc_config;

  logic         fc_port_valid;
  logic         fc_port_write;
  logic [9:0]   fc_port_index;
  logic [127:0] fc_port_data;
  logic         fc_port_config;
  logic [3:0]   fc_port_select;
  logic [1:0]   fc_read_bank;
  logic [127:0] fc_bank_data [4];
  logic [127:0] fc_read_data;
  logic         fc_snoop;

  // Session context
  logic         deq_sc_request, enq_sc_request, srel_sc_request, bkg_sc_request;
  logic         deq_sc_write, enq_sc_write, srel_sc_write, bkg_sc_write;
  logic [8:0]   deq_sc_index, enq_sc_index, srel_sc_index, bkg_sc_index;
  logic [63:0]  deq_sc_data, enq_sc_data, srel_sc_data, bkg_sc_data;

  logic         sc_port_valid;
  logic         sc_port_write;
  logic [8:0]   sc_port_index;
  logic [63:0]  sc_port_data;
  logic         sc_port_config;
  logic [1:0]   sc_port_select;
  logic         sc_read_bank;
  logic [63:0]  sc_bank_data [2];
  logic [63:0]  sc_read_data;
  logic         sc_snoop;

  // Descriptor queue
  logic         deq_dq_request, enq_dq_request, free_dq_request;
  logic         enq_dq_write, free_dq_write;
  logic [9:0]   deq_dq_index, enq_dq_index, free_dq_index;
  logic [63:0]  enq_dq_data, free_dq_data;

  logic         dq_port_write;
  logic [9:0]   dq_port_index;
  logic [63:0]  dq_port_data;
  logic [3:0]   dq_port_select;
  logic [1:0]   dq_read_bank;
  logic [63:0]  dq_bank_data [4];
  logic [63:0]  dq_read_data;

  // Calendar
  logic         deq_cal_request, enq_cal_request, drain_cal_request, bkg_cal_request;
  logic         deq_cal_write, enq_cal_write, drain_cal_write, bkg_cal_write;
  logic [7:0]   deq_cal_index, enq_cal_index, drain_cal_index, bkg_cal_index;
  logic [31:0]  deq_cal_data, enq_cal_data, drain_cal_data, bkg_cal_data;

  logic         cal_port_valid;
  logic         cal_port_write;
  logic [7:0]   cal_port_index;
  logic [31:0]  cal_port_data;
  logic [31:0]  cal_read_data;
  logic         cal_snoop;

  // Idle words written by the reset sweep
  logic [127:0] flow_idle_word;
  logic [63:0]  session_idle_word;

  always_comb begin
    flow_idle_word = 128'd0;
    flow_idle_word[FC_TOKENS_LSB +: 20] = FLOW_BUCKET_MAX;
    session_idle_word = 64'd0;
    session_idle_word[SC_TOKENS_LSB +: 20] = session_bucket_max(4'd0);
  end

  // Port registers: the schedule gives each cycle to at most one request
  always_ff @(posedge clk) begin
    if (!unit_rst_n[RST_PORTS]) begin
      fc_port_valid <= 1'b0;
      fc_port_write <= 1'b0;
      fc_port_index <= 10'd0;
      fc_port_data <= 128'd0;
      fc_port_config <= 1'b0;
      fc_port_select <= 4'd0;
      sc_port_valid <= 1'b0;
      sc_port_write <= 1'b0;
      sc_port_index <= 9'd0;
      sc_port_data <= 64'd0;
      sc_port_config <= 1'b0;
      sc_port_select <= 2'd0;
      dq_port_write <= 1'b0;
      dq_port_index <= 10'd0;
      dq_port_data <= 64'd0;
      dq_port_select <= 4'd0;
      cal_port_valid <= 1'b0;
      cal_port_write <= 1'b0;
      cal_port_index <= 8'd0;
      cal_port_data <= 32'd0;
    end else if (sweeping) begin
      fc_port_valid <= 1'b1;
      fc_port_write <= 1'b1;
      fc_port_index <= {2'd0, sweep_address};
      fc_port_data <= flow_idle_word;
      fc_port_config <= 1'b0;
      fc_port_select <= 4'hF;
      sc_port_valid <= 1'b1;
      sc_port_write <= 1'b1;
      sc_port_index <= {1'b0, sweep_address};
      sc_port_data <= session_idle_word;
      sc_port_config <= 1'b0;
      sc_port_select <= 2'h3;
      dq_port_write <= 1'b0;
      dq_port_index <= 10'd0;
      dq_port_data <= 64'd0;
      dq_port_select <= 4'd0;
      cal_port_valid <= 1'b1;
      cal_port_write <= 1'b1;
      cal_port_index <= sweep_address;
      cal_port_data <= 32'd0;
    end else begin
      fc_port_valid <= deq_fc_request || enq_fc_request || rel_fc_request || aux_fc_request || bkg_fc_request;
      fc_port_write <= (deq_fc_request && deq_fc_write) || (enq_fc_request && enq_fc_write)
                       || (rel_fc_request && rel_fc_write) || (aux_fc_request && aux_fc_write)
                       || (bkg_fc_request && bkg_fc_write);
      fc_port_index <= ({10{deq_fc_request}} & deq_fc_index) | ({10{enq_fc_request}} & enq_fc_index)
                       | ({10{rel_fc_request}} & rel_fc_index) | ({10{aux_fc_request}} & aux_fc_index)
                       | ({10{bkg_fc_request}} & bkg_fc_index);
      fc_port_data <= ({128{deq_fc_request}} & deq_fc_data) | ({128{enq_fc_request}} & enq_fc_data)
                      | ({128{rel_fc_request}} & rel_fc_data) | ({128{aux_fc_request}} & aux_fc_data)
                      | ({128{bkg_fc_request}} & bkg_fc_data);
      fc_port_config <= enq_fc_request && enq_fc_config;
      for (int bank = 0; bank < 4; bank++) begin
        fc_port_select[bank] <= (deq_fc_request && deq_fc_index[9:8] == 2'(bank))
                                || (enq_fc_request && enq_fc_index[9:8] == 2'(bank))
                                || (rel_fc_request && rel_fc_index[9:8] == 2'(bank))
                                || (aux_fc_request && aux_fc_index[9:8] == 2'(bank))
                                || (bkg_fc_request && bkg_fc_index[9:8] == 2'(bank));
      end

      sc_port_valid <= deq_sc_request || enq_sc_request || srel_sc_request || bkg_sc_request;
      sc_port_write <= (deq_sc_request && deq_sc_write) || (enq_sc_request && enq_sc_write)
                       || (srel_sc_request && srel_sc_write) || (bkg_sc_request && bkg_sc_write);
      sc_port_index <= ({9{deq_sc_request}} & deq_sc_index) | ({9{enq_sc_request}} & enq_sc_index)
                       | ({9{srel_sc_request}} & srel_sc_index) | ({9{bkg_sc_request}} & bkg_sc_index);
      sc_port_data <= ({64{deq_sc_request}} & deq_sc_data) | ({64{enq_sc_request}} & enq_sc_data)
                      | ({64{srel_sc_request}} & srel_sc_data) | ({64{bkg_sc_request}} & bkg_sc_data);
      sc_port_config <= enq_sc_request && enq_sc_write;
      for (int bank = 0; bank < 2; bank++) begin
        sc_port_select[bank] <= (deq_sc_request && deq_sc_index[8] == 1'(bank))
                                || (enq_sc_request && enq_sc_index[8] == 1'(bank))
                                || (srel_sc_request && srel_sc_index[8] == 1'(bank))
                                || (bkg_sc_request && bkg_sc_index[8] == 1'(bank));
      end

      dq_port_write <= (enq_dq_request && enq_dq_write) || (free_dq_request && free_dq_write);
      dq_port_index <= ({10{deq_dq_request}} & deq_dq_index) | ({10{enq_dq_request}} & enq_dq_index)
                       | ({10{free_dq_request}} & free_dq_index);
      dq_port_data <= ({64{enq_dq_request}} & enq_dq_data) | ({64{free_dq_request}} & free_dq_data);
      for (int bank = 0; bank < 4; bank++) begin
        dq_port_select[bank] <= (deq_dq_request && deq_dq_index[9:8] == 2'(bank))
                                || (enq_dq_request && enq_dq_index[9:8] == 2'(bank))
                                || (free_dq_request && free_dq_index[9:8] == 2'(bank));
      end

      cal_port_valid <= deq_cal_request || enq_cal_request || drain_cal_request || bkg_cal_request;
      cal_port_write <= (deq_cal_request && deq_cal_write) || (enq_cal_request && enq_cal_write)
                        || (drain_cal_request && drain_cal_write) || (bkg_cal_request && bkg_cal_write);
      cal_port_index <= ({8{deq_cal_request}} & deq_cal_index) | ({8{enq_cal_request}} & enq_cal_index)
                        | ({8{drain_cal_request}} & drain_cal_index) | ({8{bkg_cal_request}} & bkg_cal_index);
      cal_port_data <= ({32{deq_cal_request}} & deq_cal_data) | ({32{enq_cal_request}} & enq_cal_data)
                       | ({32{drain_cal_request}} & drain_cal_data) | ({32{bkg_cal_request}} & bkg_cal_data);
    end
  end

  // Bank of the read in flight, for the read data in the next cycle
  always_ff @(posedge clk) begin
    if (!unit_rst_n[RST_PORTS]) begin
      fc_read_bank <= 2'd0;
      sc_read_bank <= 1'b0;
      dq_read_bank <= 2'd0;
    end else begin
      fc_read_bank <= fc_port_index[9:8];
      sc_read_bank <= sc_port_index[8];
      dq_read_bank <= dq_port_index[9:8];
    end
  end

  assign fc_read_data = fc_bank_data[fc_read_bank];
  assign sc_read_data = sc_bank_data[sc_read_bank];
  assign dq_read_data = dq_bank_data[dq_read_bank];

  assign fc_snoop = fc_port_valid && fc_port_write && !sweeping;
  assign sc_snoop = sc_port_valid && sc_port_write && !sweeping;
  assign cal_snoop = cal_port_valid && cal_port_write && !sweeping;

  // Macros
  sram_256x128 u_flow_ctx_sram_0 (
    .clk (clk), .select (fc_port_select[0]), .write (fc_port_write), .address (fc_port_index[7:0]),
    .write_data (fc_port_data), .read_data (fc_bank_data[0])
  );
  sram_256x128 u_flow_ctx_sram_1 (
    .clk (clk), .select (fc_port_select[1]), .write (fc_port_write), .address (fc_port_index[7:0]),
    .write_data (fc_port_data), .read_data (fc_bank_data[1])
  );
  sram_256x128 u_flow_ctx_sram_2 (
    .clk (clk), .select (fc_port_select[2]), .write (fc_port_write), .address (fc_port_index[7:0]),
    .write_data (fc_port_data), .read_data (fc_bank_data[2])
  );
  sram_256x128 u_flow_ctx_sram_3 (
    .clk (clk), .select (fc_port_select[3]), .write (fc_port_write), .address (fc_port_index[7:0]),
    .write_data (fc_port_data), .read_data (fc_bank_data[3])
  );

  sram_256x64 u_desc_sram_0 (
    .clk (clk), .select (dq_port_select[0]), .write (dq_port_write), .address (dq_port_index[7:0]),
    .write_data (dq_port_data), .read_data (dq_bank_data[0])
  );
  sram_256x64 u_desc_sram_1 (
    .clk (clk), .select (dq_port_select[1]), .write (dq_port_write), .address (dq_port_index[7:0]),
    .write_data (dq_port_data), .read_data (dq_bank_data[1])
  );
  sram_256x64 u_desc_sram_2 (
    .clk (clk), .select (dq_port_select[2]), .write (dq_port_write), .address (dq_port_index[7:0]),
    .write_data (dq_port_data), .read_data (dq_bank_data[2])
  );
  sram_256x64 u_desc_sram_3 (
    .clk (clk), .select (dq_port_select[3]), .write (dq_port_write), .address (dq_port_index[7:0]),
    .write_data (dq_port_data), .read_data (dq_bank_data[3])
  );

  sram_256x64 u_session_sram_0 (
    .clk (clk), .select (sc_port_select[0]), .write (sc_port_write), .address (sc_port_index[7:0]),
    .write_data (sc_port_data), .read_data (sc_bank_data[0])
  );
  sram_256x64 u_session_sram_1 (
    .clk (clk), .select (sc_port_select[1]), .write (sc_port_write), .address (sc_port_index[7:0]),
    .write_data (sc_port_data), .read_data (sc_bank_data[1])
  );

  sram_256x32 u_calendar_sram (
    .clk (clk), .select (cal_port_valid), .write (cal_port_write), .address (cal_port_index),
    .write_data (cal_port_data), .read_data (cal_read_data)
  );

  // ---------------------------------------------------------------------------
  // Units

  // Ingress and egress
  logic         ingress_valid;
  logic [127:0] ingress_data;
  logic         enq_take;
  logic         enq_can_take;
  logic         deq_may_grant;
  logic         deq_reserved;
  logic         deq_cancel;

  logic         deq_out_valid;
  logic [127:0] deq_out_data;
  logic [2:0]   deq_out_class;
  logic         enq_out_valid;
  logic         enq_out_none;
  logic [127:0] enq_out_data;
  logic [2:0]   enq_out_class;

  logic [7:0]   present;
  logic [7:0]   relieved;
  logic [7:0]   relieved_unlimited;
  logic [7:0]   has_free;
  logic [7:0]   waiting;
  logic [8*ROUND_W-1:0] rounds;
  logic [8*JUMP_W-1:0]  jumps;
  logic [8*JUMP_W-1:0]  jumped;
  logic [8*JUMP_W-1:0]  jumps_round;
  logic [7:0]           live;
  logic [7:0]           crowded;
  logic                 jump_valid;
  logic [2:0]           jump_class;
  logic [JUMP_W-1:0]    jump_rounds;

  slice_ingress u_ingress (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_INGRESS]),
    .scan_en        (scan_en),
    .enq_valid      (enq_valid),
    .enq_data       (enq_data),
    .enq_ready      (enq_ready),
    .ready_to_start (sweep_finished),
    .head_valid     (ingress_valid),
    .head_data      (ingress_data),
    .take           (enq_take)
  );

  always_ff @(posedge clk) begin
    if (!unit_rst_n[RST_EGRESS]) begin
      deq_reserved <= 1'b0;
    end else if (phase[0]) begin
      deq_reserved <= deq_may_grant;
    end else if (phase[2]) begin
      deq_reserved <= 1'b0;
    end
  end

  slice_egress u_egress (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_EGRESS]),
    .scan_en          (scan_en),
    .reserve_dequeue  (phase[0] && ready),
    .reserve_enqueue  (phase[1] && ready && ingress_valid),
    .grant_dequeue    (deq_may_grant),
    .grant_enqueue    (enq_can_take),
    .cancel_dequeue   (deq_cancel),
    .cancel_enqueue   (enq_out_none),
    .dequeue_valid    (deq_out_valid),
    .dequeue_data     (deq_out_data),
    .dequeue_class    (deq_out_class),
    .enqueue_valid    (enq_out_valid),
    .enqueue_data     (enq_out_data),
    .enqueue_class    (enq_out_class),
    .eligible_classes (present | waiting),
    .deq_valid        (deq_valid),
    .deq_data         (deq_data),
    .deq_ready        (deq_ready)
  );

  // Eligible set and DWRR
  logic              select_valid;
  logic [2:0]        select_class;
  logic [2:0]        select_copy [4];
  logic              grant_next_valid;
  logic [9:0]        grant_next_flow;
  logic [8:0]        grant_next_session;
  logic [9:0]        grant_flow;
  logic [8:0]        grant_session;
  logic [23:0]       grant_finish;
  logic              grant_spent;
  logic [9:0]        grant_balance;
  logic [9:0]        grant_waiting_balance;
  logic              grant_late;
  logic [9:0]        grant_late_balance;
  logic [9:0]        rotate_balance;
  logic              push_late_taken;
  logic              rewrite_valid;
  logic              rewrite_keep;
  logic [23:0]       rewrite_finish;
  logic              rewrite_unlimited;
  logic              park_session_valid;
  logic [8:0]        park_session;
  logic              unpark_valid;
  logic [8:0]        unpark_session;
  logic              near_release_valid;
  logic [8:0]        near_release_session;

  logic              enq_query_valid, rel_query_valid, aux_query_valid;
  logic [2:0]        enq_query_class, rel_query_class, aux_query_class;
  logic [8:0]        enq_query_session, rel_query_session, aux_query_session;
  logic              enq_insert_valid, rel_insert_valid, aux_insert_valid;
  logic [9:0]        enq_insert_flow, rel_insert_flow, aux_insert_flow;
  logic              enq_insert_open, rel_insert_open, aux_insert_open;
  logic              enq_insert_unlimited, rel_insert_unlimited, aux_insert_unlimited;
  logic              rel_insert_popped, aux_insert_popped;
  logic [21:0]       enq_insert_increment, rel_insert_increment, aux_insert_increment;
  logic [23:0]       rel_insert_budget, aux_insert_budget;
  logic              insert_accepted;
  logic              insert_parked;

  logic              moveout_available;
  logic [9:0]        moveout_flow;
  logic [8:0]        moveout_session;
  logic              moveout_take;
  logic              parked_query_valid;
  logic [8:0]        parked_query;
  logic              parked_answer;

  assign deq_cancel = phase[2] && deq_reserved && !grant_next_valid;

  // Session park (cycle 8) and release (cycle 0) act on the set one cycle later, in
  // cycles 9 and 1, from registers: the match and the 512-way decode then start at a flop
  logic       session_op_valid;
  logic       session_op_park;
  logic [8:0] session_op_session;

  always_ff @(posedge clk) begin
    if (!unit_rst_n[RST_ELIGIBLE]) begin
      session_op_valid <= 1'b0;
      session_op_park <= 1'b0;
      session_op_session <= 9'd0;
    end else begin
      session_op_valid <= park_session_valid || unpark_valid || near_release_valid;
      session_op_park <= park_session_valid;
      session_op_session <= park_session_valid ? park_session : unpark_valid ? unpark_session : near_release_session;
    end
  end

  slice_eligible #(.ENTRIES(ELIGIBLE_ENTRIES), .SELECT_COPIES(4)) u_eligible (
    .clk                (clk),
    .rst_n              (unit_rst_n[RST_ELIGIBLE]),
    .scan_en            (scan_en),
    .select_valid       (select_valid),
    .select_class       (select_class),
    .select_copy        (select_copy),
    .grant_next_valid   (grant_next_valid),
    .grant_next_flow    (grant_next_flow),
    .grant_next_session (grant_next_session),
    .grant_flow         (grant_flow),
    .grant_session      (grant_session),
    .grant_finish       (grant_finish),
    .grant_spent        (grant_spent),
    .grant_balance      (grant_balance),
    .grant_waiting_balance (grant_waiting_balance),
    .grant_late         (grant_late),
    .grant_late_balance (grant_late_balance),
    .rewrite_valid      (rewrite_valid),
    .rewrite_keep       (rewrite_keep),
    .rewrite_finish     (rewrite_finish),
    .rewrite_unlimited  (rewrite_unlimited),
    .session_op_valid   (session_op_valid),
    .session_op_park    (session_op_park),
    .session_op_session (session_op_session),
    .query_valid        (enq_query_valid || rel_query_valid || aux_query_valid),
    .query_class        (({3{enq_query_valid}} & enq_query_class) | ({3{rel_query_valid}} & rel_query_class)
                         | ({3{aux_query_valid}} & aux_query_class)),
    .query_session      (({9{enq_query_valid}} & enq_query_session) | ({9{rel_query_valid}} & rel_query_session)
                         | ({9{aux_query_valid}} & aux_query_session)),
    .insert_valid       (enq_insert_valid || rel_insert_valid || aux_insert_valid),
    .insert_flow        (({10{enq_insert_valid}} & enq_insert_flow) | ({10{rel_insert_valid}} & rel_insert_flow)
                         | ({10{aux_insert_valid}} & aux_insert_flow)),
    .insert_open        ((enq_insert_valid && enq_insert_open) || (rel_insert_valid && rel_insert_open)
                         || (aux_insert_valid && aux_insert_open)),
    .insert_unlimited   ((enq_insert_valid && enq_insert_unlimited) || (rel_insert_valid && rel_insert_unlimited)
                         || (aux_insert_valid && aux_insert_unlimited)),
    .insert_increment   (({22{enq_insert_valid}} & enq_insert_increment)
                         | ({22{rel_insert_valid}} & rel_insert_increment)
                         | ({22{aux_insert_valid}} & aux_insert_increment)),
    .insert_budget      (({24{enq_insert_valid}} & VISIT_QUANTUM) | ({24{rel_insert_valid}} & rel_insert_budget)
                         | ({24{aux_insert_valid}} & aux_insert_budget)),
    .insert_jump        (jump_valid ? jump_rounds : '0),
    .insert_popped      ((aux_insert_valid && aux_insert_popped) || (rel_insert_valid && rel_insert_popped)),
    .insert_accepted    (insert_accepted),
    .insert_parked      (insert_parked),
    .waiting            (waiting),
    .rounds             (rounds),
    .jumps              (jumps),
    .jumps_round        (jumps_round),
    .moveout_available  (moveout_available),
    .moveout_flow       (moveout_flow),
    .moveout_session    (moveout_session),
    .moveout_take       (moveout_take),
    .parked_query_valid (parked_query_valid),
    .parked_query       (parked_query),
    .parked_answer      (parked_answer),
    .present            (present),
    .has_free           (has_free),
    .relieved           (relieved),
    .relieved_unlimited (relieved_unlimited),
    .live               (live),
    .crowded            (crowded)
  );

  logic [127:0] quantum;
  logic         debit_valid;
  logic [2:0]   debit_class;
  logic [14:0]  debit_length;

  slice_dwrr #(.SELECT_COPIES(4)) u_dwrr (
    .clk          (clk),
    .rst_n        (unit_rst_n[RST_DWRR]),
    .scan_en      (scan_en),
    .prepare      (phase[7]),
    .choose       (deq_may_grant),
    .present      (present),
    .waiting      (waiting),
    .quantum      (quantum),
    .debit_valid  (debit_valid),
    .debit_class  (debit_class),
    .debit_length (debit_length),
    .select_valid (select_valid),
    .select_class (select_class),
    .select_copy  (select_copy)
  );

  // Waiting stacks
  logic        enq_push_valid, deq_push_valid, rel_push_valid, aux_push_valid;
  logic [2:0]  enq_push_class, deq_push_class, rel_push_class, aux_push_class;
  logic [9:0]  enq_push_flow, deq_push_flow, rel_push_flow, aux_push_flow;
  logic [9:0]  push_link;
  logic        push_link_valid;
  logic        pop_available;
  logic [9:0]  pop_flow;
  logic        aux_link_strobe;
  logic        aux_link_pop;
  logic [9:0]  aux_link;
  logic        aux_link_valid;

  // A pop may take the entry that the current grant gives up at cycle 8, so a class with
  // waiting flows is refilled in the frame after it loses an entry and never goes empty.
  // From 24 entries the calendar's worker pops too, in cycle 4 of a frame with no flow to
  // release, because flows that sit out rounds take pops without filling an entry and one pop a
  // frame would fall behind. That pop counts free entries only, and the pop of cycle 7 then
  // leaves the early pop's free entry to it.
  localparam bit EARLY_POPS = ELIGIBLE_ENTRIES > 16;

  logic [7:0] pop_room;
  logic       grant_leaves;
  logic       pop_early;
  logic [7:0] early_taken;
  logic       rel_pop;

  if (EARLY_POPS) begin : g_early_room
    assign pop_early = phase[4] && !flow_available;
    assign pop_room = pop_early ? has_free : (has_free & ~early_taken) | ({7'd0, grant_leaves} << select_class);
  end else begin : g_room
    assign pop_early = 1'b0;
    assign pop_room = has_free | ({7'd0, grant_leaves} << select_class);
  end

  logic [7:0] stacked;
  logic       offering;
  logic       hold_seen;
  logic       pop_from_hold;
  logic       hold_valid;
  logic [2:0] hold_class;
  logic [9:0] hold_flow;
  logic       served_last;
  logic       hold_next;
  logic       sat_last;

  // Classes where a pop in debt sits out rather than jumps. With two pops a frame, two unmasked
  // entries keep the class served while the waiting flows are refilled, even where none of them
  // has visit left, which at a quantum of 512 is the usual case.
  logic [7:0] debt_room;

  if (EARLY_POPS) begin : g_debt_room
    assign debt_room = live | crowded;
  end else begin : g_debt_live
    assign debt_room = live;
  end

  // Turn hints and their outcome go to whichever worker has the pop in cycles 8 and 9
  logic turn_early;

  assign turn_early = EARLY_POPS && rel_pop && (phase[8] || phase[9]);

  slice_waiting #(.EARLY_POPS(EARLY_POPS)) u_waiting (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_WAITING]),
    .scan_en         (scan_en),
    .swap            (phase[5]),
    .push_valid      (enq_push_valid || deq_push_valid || rel_push_valid || aux_push_valid),
    .push_class      (({3{enq_push_valid}} & enq_push_class) | ({3{deq_push_valid}} & deq_push_class)
                      | ({3{rel_push_valid}} & rel_push_class) | ({3{aux_push_valid}} & aux_push_class)),
    .push_flow       (({10{enq_push_valid}} & enq_push_flow) | ({10{deq_push_valid}} & deq_push_flow)
                      | ({10{rel_push_valid}} & rel_push_flow) | ({10{aux_push_valid}} & aux_push_flow)),
    .push_new        (enq_push_valid || (rel_push_valid && !rel_pop)),
    .push_late       (deq_push_valid && grant_late),
    .push_late_taken (push_late_taken),
    .push_link       (push_link),
    .push_link_valid (push_link_valid),
    .has_free        (pop_room),
    .pop_enable      (ready),
    .pop_available   (pop_available),
    .pop_flow        (pop_flow),
    .pop_take        ((phase[7] || pop_early) && pop_available),
    .pop_link_strobe ((aux_link_strobe && aux_link_pop) || (rel_link_strobe && rel_pop)),
    .pop_link        (rel_link_strobe && rel_pop ? rel_link : aux_link),
    .pop_link_valid  (rel_link_strobe && rel_pop ? rel_link_valid : aux_link_valid),
    .early_cycle     (EARLY_POPS && phase[4]),
    .pop_early       (pop_early),
    .early_taken     (early_taken),
    .jump_valid      (jump_valid),
    .jump_class      (jump_class),
    .jump_rounds     (jump_rounds),
    .waiting         (waiting),
    .stacked         (stacked),
    .pop_from_hold   (pop_from_hold),
    .parker_valid    (park_session_valid),
    .parker_class    (select_class),
    .parker_session  (grant_session),
    .parker_flow     (grant_flow),
    .turn_class      (turn_early ? rel_query_class : aux_query_class),
    .turn_session    (turn_early ? rel_query_session : aux_query_session),
    .turn_flow       (turn_early ? rel_insert_flow : aux_insert_flow),
    .turn_early      (turn_early),
    .sat_last        (sat_last),
    .served_last     (served_last),
    .hold_next       (hold_next),
    .offering        (offering),
    .hold_seen       (hold_seen),
    .hold_valid      (hold_valid),
    .hold_class      (hold_class),
    .hold_flow       (hold_flow),
    .session_released (session_op_valid && !session_op_park),
    .released_session (session_op_session),
    .rounds          (rounds),
    .jumps           (jumps),
    .jumps_round     (jumps_round),
    .jumped          (jumped)
  );

  // Calendar and flow releases
  logic [7:0] drain_lag;
  logic [7:0] drain_slot;
  logic       release_start;
  logic       flow_available;
  logic [9:0] drain_flow;
  logic       rel_link_strobe;
  logic       rel_pop_start;
  logic       rel_hold_seen, aux_hold_seen;
  logic       rel_hold_valid, aux_hold_valid;
  logic [2:0] rel_hold_class, aux_hold_class;
  logic [9:0] rel_hold_flow, aux_hold_flow;
  logic       rel_sat_last, aux_sat_last;
  logic       rel_jump_valid, aux_jump_valid;
  logic [2:0] rel_jump_class, aux_jump_class;
  logic [JUMP_W-1:0] rel_jump_rounds, aux_jump_rounds;
  logic [9:0] rel_link;
  logic       rel_link_valid;
  logic       rel_keep_valid, aux_keep_valid;
  logic [9:0] rel_keep_flow, aux_keep_flow;
  logic [9:0] keep_link;
  logic       keep_link_valid;
  logic       aux_start;
  logic       aux_pop;

  slice_calendar u_calendar (
    .clk                 (clk),
    .rst_n               (unit_rst_n[RST_CALENDAR]),
    .scan_en             (scan_en),
    .load_cycle          (phase[1]),
    .session_cycle       (phase[3]),
    .release_cycle       (phase[4]),
    .writeback_cycle     (phase[7]),
    .now_slot            (now_copy[NOW_CALENDAR]),
    .enable              (ready),
    .drain_lag           (drain_lag),
    .drain_slot          (drain_slot),
    .release_start       (release_start),
    .flow_available      (flow_available),
    .flow_head           (drain_flow),
    .release_link_strobe (rel_link_strobe && !rel_pop),
    .release_link        (rel_link),
    .release_link_valid  (rel_link_valid),
    .aux_link_strobe     (aux_link_strobe && !aux_link_pop),
    .aux_link            (aux_link),
    .aux_link_valid      (aux_link_valid),
    .keep_valid          (rel_keep_valid || aux_keep_valid),
    .keep_flow           (rel_keep_valid ? rel_keep_flow : aux_keep_flow),
    .keep_link           (keep_link),
    .keep_link_valid     (keep_link_valid),
    .cal_request         (drain_cal_request),
    .cal_request_write   (drain_cal_write),
    .cal_request_index   (drain_cal_index),
    .cal_request_data    (drain_cal_data),
    .cal_read_data       (cal_read_data),
    .sc_request          (srel_sc_request),
    .sc_request_write    (srel_sc_write),
    .sc_request_index    (srel_sc_index),
    .sc_request_data     (srel_sc_data),
    .sc_read_data        (sc_read_data),
    .sc_port_write       (sc_snoop),
    .sc_port_index       (sc_port_index),
    .sc_port_data        (sc_port_data),
    .sc_port_config      (sc_port_config),
    .unpark_valid        (unpark_valid),
    .unpark_session      (unpark_session)
,
    .share_refill_start (calendar_refill_start),
    .share_refill_tokens (calendar_refill_tokens),
    .share_refill_code (calendar_refill_code),
    .share_refill_last (calendar_refill_last),
    .share_refill_bucket_max (calendar_refill_bucket_max),
    .share_refill_debit (calendar_refill_debit),
    .share_refill_result (calendar_refill_result),
    .share_refill_negative (calendar_refill_negative),
    .share_refill_stamp (calendar_refill_stamp)
  );

  assign rel_pop_start = pop_early && pop_available;

  slice_release #(.WRITE_DELAY(5), .POPS(EARLY_POPS)) u_release (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_RELEASE]),
    .scan_en          (scan_en),
    .now_slot         (now_copy[NOW_RELEASE]),
    .start            (release_start || rel_pop_start),
    .start_pop        (rel_pop_start),
    .start_flow       (rel_pop_start ? pop_flow : drain_flow),
    .fc_request       (rel_fc_request),
    .fc_request_write (rel_fc_write),
    .fc_request_index (rel_fc_index),
    .fc_request_data  (rel_fc_data),
    .fc_read_data     (fc_read_data),
    .fc_port_write    (fc_snoop),
    .fc_port_index    (fc_port_index),
    .fc_port_data     (fc_port_data),
    .fc_port_config   (fc_port_config),
    .link_strobe      (rel_link_strobe),
    .link_pop         (rel_pop),
    .link             (rel_link),
    .link_valid       (rel_link_valid),
    .query_valid      (rel_query_valid),
    .query_class      (rel_query_class),
    .query_session    (rel_query_session),
    .insert_valid     (rel_insert_valid),
    .insert_flow      (rel_insert_flow),
    .insert_open      (rel_insert_open),
    .insert_unlimited (rel_insert_unlimited),
    .insert_popped    (rel_insert_popped),
    .insert_increment (rel_insert_increment),
    .insert_budget    (rel_insert_budget),
    .insert_accepted  (insert_accepted),
    .insert_parked    (insert_parked),
    .served_last      (served_last),
    .stacked          (stacked),
    .hold_next        (hold_next),
    .from_hold        (1'b0),
    .offering         (offering),
    .hold_seen        (rel_hold_seen),
    .hold_valid       (rel_hold_valid),
    .hold_class       (rel_hold_class),
    .hold_flow        (rel_hold_flow),
    .sat_last         (rel_sat_last),
    .live             (debt_room),
    .jumps            (rel_pop ? jumps : jumps_round),
    .jumped           (jumped),
    .jump_valid       (rel_jump_valid),
    .jump_class       (rel_jump_class),
    .jump_rounds      (rel_jump_rounds),
    .push_valid       (rel_push_valid),
    .push_class       (rel_push_class),
    .push_flow        (rel_push_flow),
    .push_link        (push_link),
    .push_link_valid  (push_link_valid),
    .keep_valid       (rel_keep_valid),
    .keep_flow        (rel_keep_flow),
    .keep_link        (keep_link),
    .keep_link_valid  (keep_link_valid)
,
    .share_refill_start (release_refill_start),
    .share_refill_tokens (release_refill_tokens),
    .share_refill_code (release_refill_code),
    .share_refill_last (release_refill_last),
    .share_refill_bucket_max (release_refill_bucket_max),
    .share_refill_debit (release_refill_debit),
    .share_refill_result (release_refill_result),
    .share_refill_negative (release_refill_negative),
    .share_refill_stamp (release_refill_stamp)
  );

  // The second list worker pops a waiting flow, or else releases a second calendar flow
  assign aux_start = phase[7] && ready && (pop_available || flow_available);
  assign aux_pop = pop_available;

  slice_release #(.WRITE_DELAY(6)) u_aux (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_AUX]),
    .scan_en          (scan_en),
    .now_slot         (now_copy[NOW_AUX]),
    .start            (aux_start),
    .start_pop        (aux_pop),
    .start_flow       (aux_pop ? pop_flow : drain_flow),
    .fc_request       (aux_fc_request),
    .fc_request_write (aux_fc_write),
    .fc_request_index (aux_fc_index),
    .fc_request_data  (aux_fc_data),
    .fc_read_data     (fc_read_data),
    .fc_port_write    (fc_snoop),
    .fc_port_index    (fc_port_index),
    .fc_port_data     (fc_port_data),
    .fc_port_config   (fc_port_config),
    .link_strobe      (aux_link_strobe),
    .link_pop         (aux_link_pop),
    .link             (aux_link),
    .link_valid       (aux_link_valid),
    .query_valid      (aux_query_valid),
    .query_class      (aux_query_class),
    .query_session    (aux_query_session),
    .insert_valid     (aux_insert_valid),
    .insert_flow      (aux_insert_flow),
    .insert_open      (aux_insert_open),
    .insert_unlimited (aux_insert_unlimited),
    .insert_popped    (aux_insert_popped),
    .insert_increment (aux_insert_increment),
    .insert_budget    (aux_insert_budget),
    .insert_accepted  (insert_accepted),
    .insert_parked    (insert_parked),
    .served_last      (served_last),
    .stacked          (stacked),
    .hold_next        (hold_next),
    .from_hold        (pop_from_hold),
    .offering         (offering),
    .hold_seen        (aux_hold_seen),
    .hold_valid       (aux_hold_valid),
    .hold_class       (aux_hold_class),
    .hold_flow        (aux_hold_flow),
    .sat_last         (aux_sat_last),
    .live             (debt_room),
    .jumps            (jumps),
    .jumped           (jumped),
    .jump_valid       (aux_jump_valid),
    .jump_class       (aux_jump_class),
    .jump_rounds      (aux_jump_rounds),
    .push_valid       (aux_push_valid),
    .push_class       (aux_push_class),
    .push_flow        (aux_push_flow),
    .push_link        (push_link),
    .push_link_valid  (push_link_valid),
    .keep_valid       (aux_keep_valid),
    .keep_flow        (aux_keep_flow),
    .keep_link        (keep_link),
    .keep_link_valid  (keep_link_valid)
,
    .share_refill_start (aux_refill_start),
    .share_refill_tokens (aux_refill_tokens),
    .share_refill_code (aux_refill_code),
    .share_refill_last (aux_refill_last),
    .share_refill_bucket_max (aux_refill_bucket_max),
    .share_refill_debit (aux_refill_debit),
    .share_refill_result (aux_refill_result),
    .share_refill_negative (aux_refill_negative),
    .share_refill_stamp (aux_refill_stamp)
  );

  // Pop outcomes of the two workers, which decide in cycles 9 and 2
  assign hold_seen = rel_hold_seen || aux_hold_seen;
  assign hold_valid = rel_hold_valid || aux_hold_valid;
  assign hold_class = rel_hold_valid ? rel_hold_class : aux_hold_class;
  assign hold_flow = rel_hold_valid ? rel_hold_flow : aux_hold_flow;
  assign sat_last = rel_sat_last || aux_sat_last;
  assign jump_valid = rel_jump_valid || aux_jump_valid;
  assign jump_class = rel_jump_valid ? rel_jump_class : aux_jump_class;
  assign jump_rounds = rel_jump_valid ? rel_jump_rounds : aux_jump_rounds;

  // Descriptor slots
  logic       free_available;
  logic       allocate;
  logic [9:0] allocated_desc;
  logic       free_push;
  logic [9:0] free_push_desc;

  slice_descq u_descq (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_DESCQ]),
    .free_available   (free_available),
    .allocate         (allocate),
    .allocated_desc   (allocated_desc),
    .release_valid    (free_push),
    .release_desc     (free_push_desc),
    .dq_request       (free_dq_request),
    .dq_request_write (free_dq_write),
    .dq_request_index (free_dq_index),
    .dq_request_data  (free_dq_data),
    .next_free        (dq_read_data[DQ_NEXT_LSB +: 10])
  );

  // Enqueue and dequeue
  logic        enq_data_valid;
  logic [9:0]  enq_flow;
  logic        enq_append;
  logic [9:0]  enq_new_desc;
  logic [13:0] enq_new_length;
  logic        same_flow;

  logic        register_valid;
  logic        register_write;
  logic [2:0]  register_table;
  logic [3:0]  register_index;
  logic [15:0] register_data;
  logic [31:0] register_read;
  logic        count_queued;
  logic        count_no_slot;
  logic        count_disabled;
  logic        count_mismatch;

  slice_enqueue u_enqueue (
    .clk               (clk),
    .rst_n             (unit_rst_n[RST_ENQUEUE]),
    .scan_en           (scan_en),
    .phase             (phase),
    .now_slot          (now_copy[NOW_ENQUEUE]),
    .drain_lag         (drain_lag),
    .ingress_valid     (ingress_valid),
    .ingress_data      (ingress_data),
    .can_take          (enq_can_take),
    .take              (enq_take),
    .data_valid        (enq_data_valid),
    .data_flow         (enq_flow),
    .append            (enq_append),
    .new_desc          (enq_new_desc),
    .new_length        (enq_new_length),
    .dequeue_same_flow (same_flow),
    .fc_request        (enq_fc_request),
    .fc_request_write  (enq_fc_write),
    .fc_request_config (enq_fc_config),
    .fc_request_index  (enq_fc_index),
    .fc_request_data   (enq_fc_data),
    .fc_read_data      (fc_read_data),
    .fc_port_write     (fc_snoop),
    .fc_port_index     (fc_port_index),
    .fc_port_data      (fc_port_data),
    .fc_port_config    (fc_port_config),
    .sc_request        (enq_sc_request),
    .sc_request_write  (enq_sc_write),
    .sc_request_index  (enq_sc_index),
    .sc_request_data   (enq_sc_data),
    .sc_read_data      (sc_read_data),
    .sc_port_write     (sc_snoop),
    .sc_port_index     (sc_port_index),
    .sc_port_data      (sc_port_data),
    .sc_port_config    (sc_port_config),
    .free_available    (free_available),
    .allocate          (allocate),
    .allocated_desc    (allocated_desc),
    .dq_request        (enq_dq_request),
    .dq_request_write  (enq_dq_write),
    .dq_request_index  (enq_dq_index),
    .dq_request_data   (enq_dq_data),
    .dq_read_data      (dq_read_data),
    .cal_request       (enq_cal_request),
    .cal_request_write (enq_cal_write),
    .cal_request_index (enq_cal_index),
    .cal_request_data  (enq_cal_data),
    .cal_read_data     (cal_read_data),
    .cal_port_write    (cal_snoop),
    .cal_port_index    (cal_port_index),
    .cal_port_data     (cal_port_data),
    .query_valid       (enq_query_valid),
    .query_class       (enq_query_class),
    .query_session     (enq_query_session),
    .insert_valid      (enq_insert_valid),
    .insert_flow       (enq_insert_flow),
    .insert_open       (enq_insert_open),
    .insert_unlimited  (enq_insert_unlimited),
    .insert_increment  (enq_insert_increment),
    .insert_accepted   (insert_accepted),
    .push_valid        (enq_push_valid),
    .push_class        (enq_push_class),
    .push_flow         (enq_push_flow),
    .push_link         (push_link),
    .push_link_valid   (push_link_valid),
    .jumps             (jumps_round),
    .parked_query_valid (parked_query_valid),
    .parked_query      (parked_query),
    .parked_answer     (parked_answer),
    .register_valid    (register_valid),
    .register_write    (register_write),
    .register_table    (register_table),
    .register_index    (register_index),
    .register_data     (register_data),
    .register_read     (register_read),
    .out_valid         (enq_out_valid),
    .out_none          (enq_out_none),
    .out_data          (enq_out_data),
    .out_class         (enq_out_class),
    .count_queued      (count_queued),
    .count_no_slot     (count_no_slot),
    .count_disabled    (count_disabled),
    .count_mismatch    (count_mismatch)
,
    .share_refill_start (enqueue_refill_start),
    .share_refill_tokens (enqueue_refill_tokens),
    .share_refill_code (enqueue_refill_code),
    .share_refill_last (enqueue_refill_last),
    .share_refill_bucket_max (enqueue_refill_bucket_max),
    .share_refill_debit (enqueue_refill_debit),
    .share_refill_result (enqueue_refill_result),
    .share_refill_negative (enqueue_refill_negative),
    .share_refill_stamp (enqueue_refill_stamp),
    .share_estimate_debt (enqueue_estimate_debt),
    .share_estimate_mantissa (enqueue_estimate_mantissa),
    .share_estimate_exponent (enqueue_estimate_exponent),
    .share_estimate_slots (enqueue_estimate_slots)
  );


  // A granted flow gives up its entry to the waiting flows of its class at the grant that
  // spends its visit, beside the entries that the eligible set's guards ask for. A flow that
  // cannot rotate stays spent and goes at its next chance.
  logic [7:0] rotate_classes;

  assign rotate_classes = waiting & (rewrite_unlimited ? relieved_unlimited : relieved) & {8{grant_spent}};

  // The rotated flow's balance goes out with the write-back in cycle 1, three cycles after
  // its push, and depends on whether the push joined the current round
  if (EARLY_POPS) begin : g_rotate_late
    logic late;

    always_ff @(posedge clk) begin
      if (!unit_rst_n[RST_DEQUEUE]) begin
        late <= 1'b0;
      end else if (deq_push_valid) begin
        late <= push_late_taken;
      end
    end

    assign rotate_balance = late ? grant_late_balance : grant_waiting_balance;
  end else begin : g_rotate
    assign rotate_balance = grant_waiting_balance;
  end

  slice_dequeue u_dequeue (
    .clk                (clk),
    .rst_n              (unit_rst_n[RST_DEQUEUE]),
    .scan_en            (scan_en),
    .phase              (phase),
    .now_slot           (now_copy[NOW_DEQUEUE]),
    .drain_lag          (drain_lag),
    .grant_next_valid   (grant_next_valid),
    .grant_next_flow    (grant_next_flow),
    .grant_next_session (grant_next_session),
    .grant_flow         (grant_flow),
    .grant_session      (grant_session),
    .grant_finish       (grant_finish),
    .grant_class        (select_class),
    .grant_balance      (grant_balance),
    .grant_waiting_balance (rotate_balance),
    .rewrite_valid      (rewrite_valid),
    .rewrite_keep       (rewrite_keep),
    .rewrite_finish     (rewrite_finish),
    .rewrite_unlimited  (rewrite_unlimited),
    .park_session_valid (park_session_valid),
    .release_busy       (unpark_valid),
    .near_release_valid (near_release_valid),
    .near_release_session (near_release_session),
    .park_session       (park_session),
    .waiting            (rotate_classes),
    .grant_leaves       (grant_leaves),
    .enq_data_valid     (enq_data_valid),
    .enq_flow           (enq_flow),
    .enq_append         (enq_append),
    .enq_new_desc       (enq_new_desc),
    .enq_new_length     (enq_new_length),
    .fc_request         (deq_fc_request),
    .fc_request_write   (deq_fc_write),
    .fc_request_index   (deq_fc_index),
    .fc_request_data    (deq_fc_data),
    .fc_read_data       (fc_read_data),
    .fc_port_write      (fc_snoop),
    .fc_port_index      (fc_port_index),
    .fc_port_data       (fc_port_data),
    .fc_port_config     (fc_port_config),
    .sc_request         (deq_sc_request),
    .sc_request_write   (deq_sc_write),
    .sc_request_index   (deq_sc_index),
    .sc_request_data    (deq_sc_data),
    .sc_read_data       (sc_read_data),
    .sc_port_write      (sc_snoop),
    .sc_port_index      (sc_port_index),
    .sc_port_data       (sc_port_data),
    .sc_port_config     (sc_port_config),
    .dq_request         (deq_dq_request),
    .dq_request_index   (deq_dq_index),
    .dq_read_data       (dq_read_data[61:0]),
    .free_push          (free_push),
    .free_push_desc     (free_push_desc),
    .cal_request        (deq_cal_request),
    .cal_request_write  (deq_cal_write),
    .cal_request_index  (deq_cal_index),
    .cal_request_data   (deq_cal_data),
    .cal_read_data      (cal_read_data),
    .cal_port_write     (cal_snoop),
    .cal_port_index     (cal_port_index),
    .cal_port_data      (cal_port_data),
    .push_valid         (deq_push_valid),
    .push_class         (deq_push_class),
    .push_flow          (deq_push_flow),
    .push_link          (push_link),
    .push_link_valid    (push_link_valid),
    .debit_valid        (debit_valid),
    .debit_class        (debit_class),
    .debit_length       (debit_length),
    .out_valid          (deq_out_valid),
    .out_data           (deq_out_data),
    .out_class          (deq_out_class),
    .same_flow          (same_flow)
,
    .share_flow_refill_start (dequeue_flow_refill_start),
    .share_flow_refill_tokens (dequeue_flow_refill_tokens),
    .share_flow_refill_code (dequeue_flow_refill_code),
    .share_flow_refill_last (dequeue_flow_refill_last),
    .share_flow_refill_bucket_max (dequeue_flow_refill_bucket_max),
    .share_flow_refill_debit (dequeue_flow_refill_debit),
    .share_flow_refill_result (dequeue_flow_refill_result),
    .share_flow_refill_negative (dequeue_flow_refill_negative),
    .share_flow_refill_stamp (dequeue_flow_refill_stamp),
    .share_session_refill_start (dequeue_session_refill_start),
    .share_session_refill_tokens (dequeue_session_refill_tokens),
    .share_session_refill_code (dequeue_session_refill_code),
    .share_session_refill_last (dequeue_session_refill_last),
    .share_session_refill_bucket_max (dequeue_session_refill_bucket_max),
    .share_session_refill_debit (dequeue_session_refill_debit),
    .share_session_refill_result (dequeue_session_refill_result),
    .share_session_refill_negative (dequeue_session_refill_negative),
    .share_session_refill_stamp (dequeue_session_refill_stamp),
    .enq_estimate_debt (enqueue_estimate_debt),
    .enq_estimate_mantissa (enqueue_estimate_mantissa),
    .enq_estimate_exponent (enqueue_estimate_exponent),
    .enq_estimate_slots (enqueue_estimate_slots)
  );

  // Background sweep and move-out
  slice_background u_background (
    .clk               (clk),
    .rst_n             (unit_rst_n[RST_BACKGROUND]),
    .scan_en           (scan_en),
    .step              (phase[6]),
    .now_slot          (now_copy[NOW_BACKGROUND]),
    .enable            (ready),
    .drain_slot        (drain_slot),
    .drain_lag         (drain_lag),
    .moveout_available (moveout_available),
    .moveout_flow      (moveout_flow),
    .moveout_session   (moveout_session),
    .moveout_take      (moveout_take),
    .fc_request        (bkg_fc_request),
    .fc_request_write  (bkg_fc_write),
    .fc_request_index  (bkg_fc_index),
    .fc_request_data   (bkg_fc_data),
    .fc_read_data      (fc_read_data),
    .fc_port_write     (fc_snoop),
    .fc_port_index     (fc_port_index),
    .fc_port_data      (fc_port_data),
    .fc_port_config    (fc_port_config),
    .sc_request        (bkg_sc_request),
    .sc_request_write  (bkg_sc_write),
    .sc_request_index  (bkg_sc_index),
    .sc_request_data   (bkg_sc_data),
    .sc_read_data      (sc_read_data),
    .sc_port_write     (sc_snoop),
    .sc_port_index     (sc_port_index),
    .sc_port_data      (sc_port_data),
    .sc_port_config    (sc_port_config),
    .cal_request       (bkg_cal_request),
    .cal_request_write (bkg_cal_write),
    .cal_request_index (bkg_cal_index),
    .cal_request_data  (bkg_cal_data),
    .cal_read_data     (cal_read_data),
    .cal_port_write    (cal_snoop),
    .cal_port_index    (cal_port_index),
    .cal_port_data     (cal_port_data)
,
    .share_flow_refill_start (background_flow_refill_start),
    .share_flow_refill_tokens (background_flow_refill_tokens),
    .share_flow_refill_code (background_flow_refill_code),
    .share_flow_refill_last (background_flow_refill_last),
    .share_flow_refill_bucket_max (background_flow_refill_bucket_max),
    .share_flow_refill_debit (background_flow_refill_debit),
    .share_flow_refill_result (background_flow_refill_result),
    .share_flow_refill_negative (background_flow_refill_negative),
    .share_flow_refill_stamp (background_flow_refill_stamp),
    .share_session_refill_start (background_session_refill_start),
    .share_session_refill_tokens (background_session_refill_tokens),
    .share_session_refill_code (background_session_refill_code),
    .share_session_refill_last (background_session_refill_last),
    .share_session_refill_bucket_max (background_session_refill_bucket_max),
    .share_session_refill_debit (background_session_refill_debit),
    .share_session_refill_result (background_session_refill_result),
    .share_session_refill_negative (background_session_refill_negative),
    .share_session_refill_stamp (background_session_refill_stamp)
  );

  // Class table and counters
  slice_counters u_counters (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_COUNTERS]),
    .scan_en          (scan_en),
    .access_valid     (register_valid),
    .access_write     (register_write),
    .access_table     (register_table),
    .access_index     (register_index),
    .access_data      (register_data),
    .access_read      (register_read),
    .count_sent       (deq_out_valid),
    .count_sent_class (deq_out_class),
    .count_queued     (count_queued),
    .count_no_slot    (count_no_slot),
    .count_disabled   (count_disabled),
    .count_mismatch   (count_mismatch),
    .quantum          (quantum)
  );

  // ---------------------------------------------------------------------------
  // Frame schedule: every request in the cycle before its own slot, and so at most one
  // request per memory in any cycle

  function automatic logic ahead_of(input logic [9:0] cycle, input int slot);
    return cycle[(slot + FRAME_CYCLES - 1) % FRAME_CYCLES];
  endfunction

  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    deq_fc_request |-> (ahead_of(phase, FC_DEQ_READ) || ahead_of(phase, FC_DEQ_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    enq_fc_request |-> (ahead_of(phase, FC_ENQ_READ) || ahead_of(phase, FC_ENQ_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    rel_fc_request |-> (ahead_of(phase, FC_REL_READ) || ahead_of(phase, FC_REL_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    aux_fc_request |-> (ahead_of(phase, FC_AUX_READ) || ahead_of(phase, FC_AUX_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    bkg_fc_request |-> (ahead_of(phase, FC_BKG_READ) || ahead_of(phase, FC_BKG_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    deq_sc_request |-> (ahead_of(phase, SC_DEQ_READ) || ahead_of(phase, SC_DEQ_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    enq_sc_request |-> (ahead_of(phase, SC_ENQ_READ) || ahead_of(phase, SC_ENQ_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    srel_sc_request |-> (ahead_of(phase, SC_SREL_READ) || ahead_of(phase, SC_SREL_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    bkg_sc_request |-> (ahead_of(phase, SC_BKG_READ) || ahead_of(phase, SC_BKG_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    deq_dq_request |-> ahead_of(phase, DQ_DEQ_READ));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    enq_dq_request |-> (ahead_of(phase, DQ_ENQ_TAIL_READ) || ahead_of(phase, DQ_ENQ_WRITE)
                        || ahead_of(phase, DQ_ENQ_TAIL_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    free_dq_request |-> (ahead_of(phase, DQ_FREE_POP_READ) || ahead_of(phase, DQ_FREE_PUSH_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    deq_cal_request |-> (ahead_of(phase, CAL_DEQ_READ) || ahead_of(phase, CAL_DEQ_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    enq_cal_request |-> (ahead_of(phase, CAL_ENQ_READ) || ahead_of(phase, CAL_ENQ_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    drain_cal_request |-> (ahead_of(phase, CAL_DRAIN_READ) || ahead_of(phase, CAL_DRAIN_WRITE)));
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS] || sweeping)
    bkg_cal_request |-> (ahead_of(phase, CAL_BKG_READ) || ahead_of(phase, CAL_BKG_WRITE)));

  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS])
    $onehot0({deq_fc_request, enq_fc_request, rel_fc_request, aux_fc_request, bkg_fc_request}))
    else $error("two flow-context accesses in one cycle");
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS])
    $onehot0({deq_sc_request, enq_sc_request, srel_sc_request, bkg_sc_request}))
    else $error("two session-context accesses in one cycle");
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS])
    $onehot0({deq_dq_request, enq_dq_request, free_dq_request}))
    else $error("two descriptor accesses in one cycle");
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS])
    $onehot0({deq_cal_request, enq_cal_request, drain_cal_request, bkg_cal_request}))
    else $error("two calendar accesses in one cycle");
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS])
    $onehot0({enq_insert_valid, rel_insert_valid, aux_insert_valid}))
    else $error("two inserts into the eligible set in one cycle");
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS])
    $onehot0({enq_push_valid, deq_push_valid, rel_push_valid, aux_push_valid}))
    else $error("two waiting pushes in one cycle");
  assert property (@(posedge clk) disable iff (!unit_rst_n[RST_PORTS]) !(park_session_valid && unpark_valid))
    else $error("session park and release in one cycle");

  // Token bucket refills, one for the flows' buckets and one for the sessions', shared by the units
  // whose refills start on different cycles of the frame
  slice_refill_share #(.USERS(5), .LAST_W(15)) u_flow_refills (
    .clk        (clk),
    .rst_n      (unit_rst_n[RST_DEQUEUE]),
    .start      ({background_flow_refill_start, aux_refill_start, release_refill_start, enqueue_refill_start, dequeue_flow_refill_start}),
    .tokens     ('{dequeue_flow_refill_tokens, enqueue_refill_tokens, release_refill_tokens, aux_refill_tokens, background_flow_refill_tokens}),
    .code       ('{dequeue_flow_refill_code, enqueue_refill_code, release_refill_code, aux_refill_code, background_flow_refill_code}),
    .last       ('{dequeue_flow_refill_last, enqueue_refill_last, release_refill_last, aux_refill_last, background_flow_refill_last}),
    .bucket_max ('{dequeue_flow_refill_bucket_max, enqueue_refill_bucket_max, release_refill_bucket_max, aux_refill_bucket_max, background_flow_refill_bucket_max}),
    .debit      ('{dequeue_flow_refill_debit, enqueue_refill_debit, release_refill_debit, aux_refill_debit, background_flow_refill_debit}),
    .now        (now_copy[NOW_DEQUEUE][14:0]),
    .result     (flow_all_result),
    .negative   (flow_all_negative),
    .stamp      (flow_all_stamp)
  );

  assign dequeue_flow_refill_result = flow_all_result[0];
  assign enqueue_refill_result = flow_all_result[1];
  assign release_refill_result = flow_all_result[2];
  assign aux_refill_result = flow_all_result[3];
  assign background_flow_refill_result = flow_all_result[4];
  assign dequeue_flow_refill_negative = flow_all_negative[0];
  assign enqueue_refill_negative = flow_all_negative[1];
  assign release_refill_negative = flow_all_negative[2];
  assign aux_refill_negative = flow_all_negative[3];
  assign background_flow_refill_negative = flow_all_negative[4];
  assign dequeue_flow_refill_stamp = flow_all_stamp[0];
  assign enqueue_refill_stamp = flow_all_stamp[1];
  assign release_refill_stamp = flow_all_stamp[2];
  assign aux_refill_stamp = flow_all_stamp[3];
  assign background_flow_refill_stamp = flow_all_stamp[4];

  slice_refill_share #(.USERS(3), .LAST_W(14)) u_session_refills (
    .clk        (clk),
    .rst_n      (unit_rst_n[RST_DEQUEUE]),
    .start      ({background_session_refill_start, calendar_refill_start, dequeue_session_refill_start}),
    .tokens     ('{dequeue_session_refill_tokens, calendar_refill_tokens, background_session_refill_tokens}),
    .code       ('{dequeue_session_refill_code, calendar_refill_code, background_session_refill_code}),
    .last       ('{dequeue_session_refill_last, calendar_refill_last, background_session_refill_last}),
    .bucket_max ('{dequeue_session_refill_bucket_max, calendar_refill_bucket_max, background_session_refill_bucket_max}),
    .debit      ('{dequeue_session_refill_debit, calendar_refill_debit, background_session_refill_debit}),
    .now        (now_copy[NOW_CALENDAR][13:0]),
    .result     (session_all_result),
    .negative   (session_all_negative),
    .stamp      (session_all_stamp)
  );

  assign dequeue_session_refill_result = session_all_result[0];
  assign calendar_refill_result = session_all_result[1];
  assign background_session_refill_result = session_all_result[2];
  assign dequeue_session_refill_negative = session_all_negative[0];
  assign calendar_refill_negative = session_all_negative[1];
  assign background_session_refill_negative = session_all_negative[2];
  assign dequeue_session_refill_stamp = session_all_stamp[0];
  assign calendar_refill_stamp = session_all_stamp[1];
  assign background_session_refill_stamp = session_all_stamp[2];

endmodule
