// Self-checking top-level testbench of shaper_top
`timescale 1ns/1ps

module shaper_tb;

  import shaper_pkg::*;
  import shaper_model_pkg::*;
  import shaper_stimulus_pkg::*;

  localparam int BUS_W = BUS_DATA_W + BUS_SIDE_W;
  localparam int MAX_ERRORS = 10;

  // Clocks and reset
  real  sched_period_ns = 0.8695;
  real  bus_period_ns = 0.7142;
  logic sched_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic sched_rst_n = 1'b0;

  // Ports
  logic                        desc_in_valid = 1'b0;
  logic [DESC_W-1:0]           desc_in_data = '0;
  wire                         desc_in_ready;
  wire                         desc_out_valid;
  wire  [DESC_W-1:0]           desc_out_data;
  logic                        desc_out_ready = 1'b0;
  logic [BUS_DATA_W-1:0]       bus_in_data = '0;
  logic [BUS_SIDE_W-1:0]       bus_in_side = '0;
  wire  [BUS_DATA_W-1:0]       bus_out_data;
  wire  [BUS_SIDE_W-1:0]       bus_out_side;
  logic                        scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]  scan_in = '0;
  wire  [TOP_SCAN_CHAINS-1:0]  scan_out;

  shaper_top dut (
    .sched_clk      (sched_clk),
    .sched_rst_n    (sched_rst_n),
    .bus_clk        (bus_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .desc_in_ready  (desc_in_ready),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .desc_out_ready (desc_out_ready),
    .bus_in_data    (bus_in_data),
    .bus_in_side    (bus_in_side),
    .bus_out_data   (bus_out_data),
    .bus_out_side   (bus_out_side)
  );

  shaper_model    model = new();
  shaper_stimulus stim = new(model);

  string  test_name = "workload";
  int     seed = 1;
  bit     long_gaps = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  event   cycle_done;

  // Clock generators keep the average period exact on a 1 ps grid
  initial begin
    real edge_time;
    void'($value$plusargs("period_ns=%f", sched_period_ns));
    edge_time = 0.0;
    forever begin
      edge_time += sched_period_ns / 2.0;
      #(edge_time - $realtime);
      sched_clk = ~sched_clk;
    end
  end

  initial begin
    real edge_time;
    void'($value$plusargs("bus_period_ns=%f", bus_period_ns));
    edge_time = 0.113;
    forever begin
      #(edge_time - $realtime);
      bus_clk = ~bus_clk;
      edge_time += bus_period_ns / 2.0;
    end
  end

  // Errors
  function automatic void fail(string message);
    report_error(message);
  endfunction

  task automatic finish_run();
    model.check_empty("end of run");
    if (bench_log::error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, bench_log::error_count);
      $error("testbench found %0d errors", bench_log::error_count);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  always @(cycle_done)
    if (bench_log::error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, bench_log::error_count);
      $error("testbench found %0d errors", bench_log::error_count);
      $finish;
    end

  always @(cycle_done)
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d, %0d descriptors and replies still inside, %0d waiting to be sent",
               test_name, cycle, model.pending(), stim.in_queue.size());
      model.check_empty("watchdog");
      $error("watchdog");
      $finish;
    end

  // Reset tracking, in rising edges of sched_clk
  realtime last_sched_edge = 0;
  int      low_edges = 0;
  int      high_edges = 0;
  bit      model_cleared = 0;
  bit      ready_rose = 1;
  bit      reset_since_sample = 1;
  bit      armed = 0;

  always @(posedge sched_clk) begin
    cycle++;
    last_sched_edge = $realtime;
    if (!sched_rst_n)
      low_edges++;
    else
      high_edges++;
  end

  always @(negedge sched_rst_n) begin
    low_edges = 0;
    reset_since_sample = 1;
    model_cleared = 0;
  end

  always @(posedge sched_rst_n) begin
    high_edges = 0;
    ready_rose = 0;
  end

  // The RTL's assertions wait for the first reset release: from a random start, the registers behind their
  // enables hold noise until the reset has passed through the whole pipeline
  initial $assertoff;
  always @(posedge sched_rst_n) $asserton;

  // Outputs of the scheduler domain change only on its rising edges
  always @(desc_in_ready or desc_out_valid or desc_out_data)
    if (armed && $realtime != last_sched_edge)
      fail($sformatf("output of the sched_clk domain changed at %0t, between clock edges (last edge %0t)",
                     $realtime, last_sched_edge));

  // Input driver state
  bit     drive_valid = 0;
  desc_t  drive_data = '0;
  bit     idle_random = 1;

  // desc_out_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIOD = 2;
  localparam int READY_LOW = 3;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_period = 35;
  bit ready_now = 0;

  // Transfers seen at the last rising edge
  bit    in_xfer = 0;
  desc_t in_xfer_data;
  bit    out_xfer = 0;
  desc_t out_xfer_data;
  bit    prev_out_valid = 0;
  bit    prev_out_ready = 0;
  desc_t prev_out_data;
  bit    ready_went_low = 0;

  // Throughput windows
  bit     window_on = 0;
  longint out_first[SLICES+1];
  longint out_last[SLICES+1];
  longint out_count[SLICES+1];
  longint out_other[SLICES];
  longint in_first[SLICES];
  longint in_last[SLICES];
  longint in_count[SLICES];
  int     least_inside[SLICES];
  int     flow_least[SLICES][FLOWS_PER_SLICE];

  function automatic void window_clear();
    for (int s = 0; s <= SLICES; s++) begin
      out_first[s] = -1;
      out_last[s] = -1;
      out_count[s] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      in_first[s] = -1;
      in_last[s] = -1;
      in_count[s] = 0;
      out_other[s] = 0;
      least_inside[s] = 1 << 30;
      for (int f = 0; f < FLOWS_PER_SLICE; f++)
        flow_least[s][f] = 1 << 30;
    end
  endfunction

  function automatic void note_out(int s);
    if (out_first[s] < 0)
      out_first[s] = cycle;
    out_last[s] = cycle;
    out_count[s]++;
  endfunction

  function automatic void note_in(int s);
    if (in_first[s] < 0)
      in_first[s] = cycle;
    in_last[s] = cycle;
    in_count[s]++;
  endfunction

  // Per-cycle monitor and driver, at the falling edge where every output is settled
  always @(negedge sched_clk) begin
    monitor_step();
    ->cycle_done;
  end

  function automatic void monitor_step();
    bit    in_ready;
    bit    out_valid;
    desc_t out_data;
    int    s;

    bench_log::now_cycle = cycle;

    // Transfers completed at the last rising edge
    if (out_xfer) begin
      model.depart(out_xfer_data, cycle);
      if (window_on) begin
        if (kind_of(out_xfer_data) == int'(KIND_DATA) && slice_of(out_xfer_data) < SLICES) begin
          note_out(slice_of(out_xfer_data));
          note_out(SLICES);
        end else begin
          s = slice_target(out_xfer_data);
          if (s >= 0)
            out_other[s]++;
        end
      end
    end
    if (in_xfer) begin
      model.accept(in_xfer_data, cycle);
      stim.accepted(in_xfer_data);
      s = slice_target(in_xfer_data);
      if (window_on && s >= 0)
        note_in(s);
    end

    if (window_on)
      for (int i = 0; i < SLICES; i++) begin
        if (model.slice_outstanding[i] < least_inside[i])
          least_inside[i] = model.slice_outstanding[i];
        for (int k = 0; k < stim.feed_count[i]; k++) begin
          int f;
          f = stim.feed_list[i][k];
          if (stim.tb_flow[i][f].feed && model.flow_outstanding(i, f) < flow_least[i][f])
            flow_least[i][f] = model.flow_outstanding(i, f);
        end
      end

    // Reset has acted at the third edge: everything inside is gone
    if (!sched_rst_n && low_edges >= 3 && !model_cleared) begin
      model.reset_all();
      model_cleared = 1;
      armed = 1;
    end

    // Port checks
    in_ready = desc_in_ready;
    out_valid = desc_out_valid;
    out_data = desc_out_data;
    if (armed) begin
      // scan_out is not judged: the RTL ties it low, and in a netlist it shows the last flop of each chain
      if ($isunknown({desc_in_ready, desc_out_valid}))
        fail("unknown value on a control output of the sched_clk domain after reset");
      else if (desc_out_valid && $isunknown(desc_out_data))
        fail("unknown value in desc_out_data while desc_out_valid is high");
      if (!sched_rst_n && low_edges >= 3 && (in_ready || out_valid))
        fail($sformatf("desc_in_ready %0d desc_out_valid %0d after rising edge %0d of reset, both must be low from the third",
                       in_ready, out_valid, low_edges));
      if (sched_rst_n && high_edges <= 3 && (in_ready || out_valid))
        fail($sformatf("desc_in_ready %0d desc_out_valid %0d at rising edge %0d after reset release",
                       in_ready, out_valid, high_edges));
      if (sched_rst_n && !ready_rose) begin
        if (in_ready) begin
          ready_rose = 1;
          if (high_edges < 4 || high_edges > 10)
            fail($sformatf("desc_in_ready rose at rising edge %0d after reset release, allowed 4 to 10", high_edges));
        end else if (high_edges > 10) begin
          ready_rose = 1;
          fail("desc_in_ready not high by the 10th rising edge after reset release");
        end
      end
      if (sched_rst_n && !reset_since_sample && prev_out_valid && !prev_out_ready) begin
        if (!out_valid)
          fail($sformatf("desc_out_valid fell without a transfer: %s", describe(prev_out_data)));
        else if (out_data != prev_out_data)
          fail($sformatf("desc_out_data changed while waiting for ready: %032h to %032h", prev_out_data, out_data));
      end
    end
    reset_since_sample = 0;
    if (sched_rst_n && model_cleared && !in_ready && ready_rose)
      ready_went_low = 1;

    // desc_out_ready for this cycle
    case (ready_mode)
      READY_HIGH: ready_now = 1;
      READY_RANDOM: ready_now = $urandom_range(99) < ready_percent;
      READY_PERIOD: ready_now = (cycle % ready_period) == 0;
      default: ready_now = 0;
    endcase

    // Next input; valid never waits for ready
    if (drive_valid && in_xfer)
      drive_valid = 0;
    if (!drive_valid && stim.in_queue.size() > 0) begin
      if (stim.in_queue[0].gap > 0)
        stim.in_queue[0].gap--;
      else begin
        drive_data = stim.in_queue[0].data;
        drive_valid = 1;
        void'(stim.in_queue.pop_front());
      end
    end
    desc_in_valid = drive_valid;
    if (drive_valid)
      desc_in_data = drive_data;
    else if (idle_random)
      desc_in_data = {$urandom, $urandom, $urandom, $urandom};
    desc_out_ready = ready_now;

    // Nothing is judged before reset has acted: from a random start the outputs hold noise until then
    in_xfer = armed && drive_valid && in_ready;
    in_xfer_data = drive_data;
    out_xfer = armed && out_valid && ready_now;
    out_xfer_data = out_data;
    prev_out_valid = out_valid;
    prev_out_ready = ready_now;
    prev_out_data = out_data;
  endfunction

  // Pass-through bus: random words, each checked two bus_clk cycles later
  realtime           last_bus_edge = 0;
  bit [BUS_W-1:0]    bus_words[$];
  int                bus_edges = 0;
  bit                bus_checks_on = 0;
  int                bus_valid_percent = 60;
  longint            bus_checked = 0;

  always @(posedge bus_clk)
    last_bus_edge = $realtime;

  always @(bus_out_data or bus_out_side)
    if (bus_checks_on && $realtime != last_bus_edge)
      fail($sformatf("bus output changed at %0t, between bus_clk edges", $realtime));

  always @(negedge bus_clk) begin
    bit [BUS_W-1:0] word;
    bus_edges++;
    if (bus_edges > 3)
      bus_checks_on = 1;
    if (bus_checks_on) begin
      if ($isunknown({bus_out_side, bus_out_data}))
        fail("unknown value on the bus output");
      else if ({bus_out_side, bus_out_data} != bus_words[bus_words.size()-2])
        fail($sformatf("bus output is not the word of two bus_clk cycles earlier (side %016h, expected %016h)",
                       bus_out_side, bus_words[bus_words.size()-2][BUS_W-1:BUS_DATA_W]));
      bus_checked++;
    end
    for (int i = 0; i < BUS_W / 32; i++)
      word[i*32 +: 32] = $urandom;
    word[BUS_DATA_W] = $urandom_range(99) < bus_valid_percent;
    bus_words.push_back(word);
    if (bus_words.size() > 4)
      void'(bus_words.pop_front());
    {bus_in_side, bus_in_data} = word;
  end

  always @(cycle_done)
    stim.feed_step();

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_sent(int limit = 100000);
    int waited;
    waited = 0;
    while ((stim.in_queue.size() > 0 || drive_valid) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d descriptors still not accepted after %0d cycles", stim.in_queue.size() + drive_valid, limit));
  endtask

  // Descriptors that a test leaves inside on purpose, which the waits below do not wait for
  int kept_inside = 0;

  task automatic wait_quiet(int limit = 100000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (model.pending() > kept_inside && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d descriptors and replies still inside after %0d cycles", model.pending(), limit));
      model.check_empty("wait for the block to empty");
    end
  endtask

  // Reset: falls at a random point in a cycle, held for at least the minimum time
  task automatic apply_reset(int cycles = 16, real fall_ns = -1.0, real extra_ns = -1.0);
    if (fall_ns < 0.0)
      fall_ns = 0.05 + sched_period_ns * 0.9 * real'($urandom_range(1000)) / 1000.0;
    if (extra_ns < 0.0)
      extra_ns = 0.02 + sched_period_ns * 0.9 * real'($urandom_range(1000)) / 1000.0;
    #(fall_ns);
    sched_rst_n = 1'b0;
    #(real'(cycles) * sched_period_ns + extra_ns);
    if (low_edges < cycles)
      fail($sformatf("testbench held reset for %0d edges only", low_edges));
    sched_rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!(sched_rst_n && ready_rose && desc_in_ready) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit)
      fail("desc_in_ready did not rise after reset");
  endtask

  task automatic bring_up();
    sched_rst_n = 1'b0;
    wait_cycles(4);
    apply_reset(20);
    wait_ready();
  endtask

  // Fill the descriptor memories for tests that need flows that are always backlogged. The slices stop taking
  // descriptors once their egress is full, so holding desc_out_ready low cannot do this. Instead every unlimited
  // session of a fed flow is held to a low AMBR rate while the feeder runs, and set back to no limit afterwards.
  // The rate lets about two packets a time unit through and repays the longest packet within about six units.
  task automatic fill_backlog(int cycles);
    int shortest[SLICES][SESSIONS_PER_SLICE];
    int longest[SLICES][SESSIONS_PER_SLICE];
    int code[SLICES][SESSIONS_PER_SLICE];
    real release_units;
    release_units = 0.0;
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < SESSIONS_PER_SLICE; n++) begin
        shortest[s][n] = 0;
        longest[s][n] = 0;
        code[s][n] = 0;
      end
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < stim.feed_count[s]; i++) begin
        int f;
        int n;
        f = stim.feed_list[s][i];
        n = stim.tb_flow[s][f].session;
        if (stim.tb_session[s][n] != 0)
          continue;
        if (shortest[s][n] == 0 || stim.mean_length(s, f) < shortest[s][n])
          shortest[s][n] = stim.mean_length(s, f);
        if (stim.longest_length(s, f) > longest[s][n])
          longest[s][n] = stim.longest_length(s, f);
      end
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < SESSIONS_PER_SLICE; n++)
        if (longest[s][n] > 0) begin
          real target;
          int exponent;
          target = real'(longest[s][n]) / 6.0;
          if (target > 2.0 * real'(shortest[s][n]))
            target = 2.0 * real'(shortest[s][n]);
          exponent = 0;
          while (exponent < 20 && real'(longint'(1) << (exponent + 1)) / 16.0 <= target)
            exponent++;
          code[s][n] = exponent << 3;
          if (real'(longest[s][n]) / rate_bytes_per_cycle(8'(code[s][n])) / real'(SLOT_CYCLES) > release_units)
            release_units = real'(longest[s][n]) / rate_bytes_per_cycle(8'(code[s][n])) / real'(SLOT_CYCLES);
          stim.config_op(s, 1, 1, n, {52'd0, 4'd0, 8'(code[s][n])});
        end
    stim.feeding = 1;
    wait_cycles(cycles);
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < SESSIONS_PER_SLICE; n++)
        if (code[s][n] != 0)
          stim.config_op(s, 1, 1, n, 0);
    wait_cycles(int'((release_units + 3.0) * real'(SLOT_CYCLES)));
  endtask

  // Tests that rely on backlogged flows check it: with at least 20 inside, some are past the egress path
  function automatic void check_backlogged(int s, int f, string why);
    if (flow_least[s][f] < 20)
      fail($sformatf("testbench precondition: slice %0d flow %0d had only %0d descriptors inside during the window (%s)",
                     s, f, flow_least[s][f], why));
  endfunction

  // Counters read when the block is empty must match exactly
  task automatic audit(string when);
    wait_quiet(40000);
    for (int i = 0; i < TOP_COUNTER_ENTRIES; i++) begin
      stim.config_op(7, 1, 0, i);
      wait_quiet(2000);
    end
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < SLICE_COUNTER_ENTRIES; i++)
        stim.config_op(s, 3, 0, i);
    wait_quiet(4000);

    // Each slice counter cleared after the run's traffic reads back as zero
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < SLICE_COUNTER_ENTRIES; i++) begin
        stim.config_op(s, 3, 1, i);
        stim.config_op(s, 3, 0, i);
      end
    wait_quiet(4000);
    model.check_empty(when);
  endtask

  function automatic real per_kcycle(int s);
    if (out_count[s] < 2 || out_last[s] == out_first[s])
      return 0.0;
    return real'(out_count[s] - 1) * 1000.0 / real'(out_last[s] - out_first[s]);
  endfunction

  function automatic real in_per_kcycle(int s);
    if (in_count[s] < 2 || in_last[s] == in_first[s])
      return 0.0;
    return real'(in_count[s] - 1) * 1000.0 / real'(in_last[s] - in_first[s]);
  endfunction

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Sustained load on all slices, for throughput and power
  task automatic run_workload();
    int flows_per_slice;
    longint start_cycle;
    real slowest;
    real total;
    watchdog_cycles = 40000;
    idle_random = 0;
    flows_per_slice = 32;
    bring_up();
    stim.mismatch_percent = 3;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < flows_per_slice; k++) begin
        int f;
        f = (k * 37 + s * 5) % FLOWS_PER_SLICE;
        stim.setup_flow(s, f, (k / 4) % 8, k % CLASSES, $urandom_range(64, 1), 0, 1, 6, LENGTH_IMIX);
        stim.feed_flow(s, f);
      end
    wait_quiet(4000);

    // With both enqueue and dequeue at one per frame nothing would build up, and each request would cost a
    // data descriptor, so the slices are filled first
    fill_backlog(2400);
    window_clear();
    window_on = 1;
    start_cycle = cycle;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    for (int n = 0; n < 12; n++) begin
      wait_cycles(1000);
      stim.config_op(n % SLICES, 3, 0, $urandom_range(11));
      stim.config_op(7, 1, 0, $urandom_range(4));
    end
    wait_cycles(4000);
    window_on = 0;
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    stim.feeding = 0;

    slowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      $display("  slice %0d: %0d data descriptors, %0.2f per 1,000 cycles, at least %0d descriptors inside", s, out_count[s],
               per_kcycle(s), least_inside[s]);
      if (per_kcycle(s) < slowest)
        slowest = per_kcycle(s);
    end
    for (int s = 0; s < SLICES; s++)
      if (least_inside[s] < 20)
        fail($sformatf("testbench precondition: slice %0d held only %0d descriptors during the window", s, least_inside[s]));
    total = per_kcycle(SLICES);
    $display("FIGURE egress_per_kcycle %0d", int'(total));
    $display("FIGURE dequeue_per_kcycle %0d", int'(slowest));
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (slowest < 99.5)
      fail($sformatf("slowest slice sent %0.2f data descriptors per 1,000 cycles, one per 10 cycles is 100", slowest));
    if (total < 599.5)
      fail($sformatf("block sent %0.2f data descriptors per 1,000 cycles, six slices give 600", total));
    audit("workload");
  endtask

  // Tables, replies, status codes and counters
  task automatic run_config();
    int sessions_used[] = '{10, 11, 12, 13, 14, 15, 40, 41};
    int f;
    int held_flow;
    watchdog_cycles = 45000;
    bring_up();

    // Reset values
    stim.config_op(7, 0, 0, 0);
    stim.config_op(7, 0, 0, 1);
    for (int i = 0; i < TOP_COUNTER_ENTRIES; i++)
      stim.config_op(7, 1, 0, i);
    for (int s = 0; s < SLICES; s++) begin
      stim.config_op(s, 0, 0, 0);
      stim.config_op(s, 0, 0, 1023);
      stim.config_op(s, 0, 0, $urandom_range(1022, 1));
      stim.config_op(s, 1, 0, 0);
      stim.config_op(s, 1, 0, 511);
      for (int c = 0; c < CLASSES; c++)
        stim.config_op(s, 2, 0, c);
      for (int i = 0; i < SLICE_COUNTER_ENTRIES; i++)
        stim.config_op(s, 3, 0, i);
    end
    wait_quiet(4000);

    // Latency in an empty block
    for (int s = 0; s < SLICES; s++)
      stim.setup_flow(s, 5, 3, s, 1, 0, 1, 4, LENGTH_UNIFORM, 1, 16383);
    wait_quiet(2000);
    model.log_enable = 1;
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < 3; n++) begin
        stim.send_data(s, 5);
        wait_quiet(400);
      end
    foreach (model.departures[i])
      if (model.departures[i].cycle - model.departures[i].accepted > LATENCY_LIMIT_CYCLES)
        fail($sformatf("slice %0d descriptor left %0d cycles after it was accepted into an empty block, limit %0d",
                       model.departures[i].slice, model.departures[i].cycle - model.departures[i].accepted, LATENCY_LIMIT_CYCLES));
    $display("  latency in an empty block: at most %0d cycles", model.max_latency);
    model.log_enable = 0;
    model.departures.delete();

    // Random writes and read-back of every table
    for (int n = 0; n < 240; n++) begin
      int s;
      bit [63:0] data;
      s = $urandom_range(SLICES - 1);
      data = {$urandom, $urandom};
      case ($urandom_range(5))
        0: begin
          f = $urandom_range(1023, 6);
          stim.config_op(s, 0, 1, f, data);
          stim.config_op(s, 0, 0, f);
        end
        1: begin
          f = $urandom_range(511);
          stim.config_op(s, 1, 1, f, data);
          stim.config_op($urandom_range(SLICES - 1), 1, 0, f);
        end
        2: begin
          stim.config_op(s, 2, 1, $urandom_range(7), data);
          stim.config_op(s, 2, 0, $urandom_range(7));
        end
        3: begin
          stim.config_op(7, 0, 1, 1, data);
          stim.config_op(7, 0, 0, 1);
        end
        4: stim.config_op(s, 0, 0, $urandom_range(1023));
        default: stim.config_op(s, 3, 0, $urandom_range(11));
      endcase
    end
    wait_quiet(8000);

    // Invalid targets, tables and indices change nothing
    for (int n = 0; n < 4; n++)
      stim.config_op(6, $urandom_range(7), $urandom_range(1), $urandom_range(4095), {$urandom, $urandom});
    for (int s = 0; s < SLICES; s++) begin
      int alias_index;
      alias_index = $urandom_range(1023);
      stim.config_op(s, 0, 1, 1024 + alias_index + 1024 * $urandom_range(2), {$urandom, $urandom});
      stim.config_op(s, 0, 0, alias_index);
      alias_index = $urandom_range(511);
      stim.config_op(s, 1, 1, 512 + alias_index, {$urandom, $urandom});
      stim.config_op(s, 1, 0, alias_index);
      stim.config_op(s, 2, 1, 8 + $urandom_range(7), {$urandom, $urandom});
      stim.config_op(s, 2, 0, $urandom_range(7));
      stim.config_op(s, 3, 0, 12 + $urandom_range(3));
      stim.config_op(s, 3, 1, 12 + $urandom_range(4083));
      stim.config_op(s, 4 + $urandom_range(3), $urandom_range(1), $urandom_range(7), {$urandom, $urandom});
    end
    stim.config_op(7, 0, 1, 0, {$urandom, $urandom});
    stim.config_op(7, 0, 0, 0);
    stim.config_op(7, 0, 1, 2 + $urandom_range(4093), {$urandom, $urandom});
    stim.config_op(7, 0, 0, 1);
    stim.config_op(7, 1, 0, 5 + $urandom_range(4090));
    stim.config_op(7, 1, 1, 5 + $urandom_range(10), 0);
    stim.config_op(7, 2 + $urandom_range(5), $urandom_range(1), $urandom_range(3), {$urandom, $urandom});
    wait_quiet(4000);
    for (int i = 2; i < TOP_COUNTER_ENTRIES; i++)
      stim.config_op(7, 1, 0, i);
    wait_quiet(2000);

    // Configuration in order with traffic, under random ready
    for (int s = 0; s < SLICES; s++) begin
      stim.config_op(s, 2, 1, 0, 2048);
      foreach (sessions_used[i])
        stim.setup_session(s, sessions_used[i], 0);
      for (int k = 0; k < 6; k++) begin
        stim.setup_flow(s, 100 + k, 10 + k, k, $urandom_range(8, 1), 0, 1, 4, LENGTH_IMIX);
        stim.feed_flow(s, 100 + k);
      end
    end
    wait_quiet(2000);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    stim.mismatch_percent = 10;
    stim.feeding = 1;
    for (int n = 0; n < 120; n++) begin
      int s;
      int k;
      wait_cycles($urandom_range(30, 5));
      s = $urandom_range(SLICES - 1);
      k = 100 + $urandom_range(5);
      case ($urandom_range(5))
        0: stim.config_op(s, 0, 1, k, flow_word(stim.tb_flow[s][k].session, stim.tb_flow[s][k].klass, $urandom_range(255),
                                           0, $urandom_range(63), $urandom_range(1), $urandom_range(3) != 0));
        1: stim.config_op(s, 0, 0, k);
        2: stim.config_op(s, 3, 0, $urandom_range(11));
        3: stim.config_op(7, $urandom_range(1), 0, $urandom_range(4));
        4: stim.config_op(s, 1, 1, stim.tb_flow[s][k].session, $urandom_range(4095) & 12'h700);
        default: begin
          // A descriptor on each side of a disable shows the order at the slice
          stim.send_data(s, k);
          stim.config_op(s, 0, 1, k, flow_word(stim.tb_flow[s][k].session, stim.tb_flow[s][k].klass, 1, 0, $urandom_range(63), 1, 0));
          stim.send_data(s, k);
          stim.config_op(s, 0, 1, k, flow_word(stim.tb_flow[s][k].session, stim.tb_flow[s][k].klass, 1, 0, $urandom_range(63), 0, 1));
          stim.send_data(s, k);
        end
      endcase
    end
    stim.feeding = 0;
    stim.mismatch_percent = 0;
    wait_quiet(6000);
    ready_mode = READY_HIGH;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++)
        stim.config_op(s, 0, 1, 100 + k, flow_word(stim.tb_flow[s][100 + k].session, stim.tb_flow[s][100 + k].klass, 1, 0, 0, 0, 1));
    stim.feed_clear();
    wait_quiet(2000);

    // Refused writes: a flow that is surely backlogged because its session drains 16 bytes per time unit
    held_flow = 300;
    stim.setup_session(2, 40, 8'h40);
    stim.setup_session(4, 41, 8'h40);
    stim.setup_flow(2, held_flow, 40, 3, 1, 0, 1, 200, LENGTH_FIXED, 100);
    stim.setup_flow(4, held_flow, 41, 6, 1, 0, 1, 200, LENGTH_FIXED, 100);
    for (int n = 0; n < 60; n++) begin
      stim.send_data(2, held_flow);
      stim.send_data(4, held_flow);
    end
    wait_sent(3000);
    wait_cycles(300);
    model.held[2][held_flow] = 1;
    model.held[4][held_flow] = 1;
    stim.config_op(2, 0, 0, held_flow);
    stim.config_op(2, 0, 1, held_flow, flow_word(40, 5, 1, 0, 9, 1, 1));
    stim.config_op(2, 0, 1, held_flow, flow_word(77, 3, 1, 0, 9, 1, 1));
    stim.config_op(2, 0, 1, held_flow, flow_word(40, 3, 2, 0, 11, 0, 1));
    stim.config_op(2, 0, 0, held_flow);
    stim.config_op(4, 0, 1, held_flow, flow_word(41, 6, 3, 0, 12, 1, 0));
    stim.config_op(4, 0, 1, held_flow, flow_word(41, 1, 3, 0, 12, 1, 0));
    stim.config_op(4, 0, 0, held_flow);
    stim.config_op(4, 3, 1, 8);
    stim.config_op(4, 3, 1, 10);
    stim.config_op(7, 1, 1, 2);
    wait_sent(2000);
    wait_cycles(100);
    model.held[2][held_flow] = 0;
    model.held[4][held_flow] = 0;
    stim.setup_session(2, 40, 0);
    stim.setup_session(4, 41, 0);
    wait_quiet(8000);
    for (int i = 8; i < SLICE_COUNTER_ENTRIES; i++)
      stim.config_op(4, 3, 0, i);
    stim.config_op(7, 1, 0, 2);
    wait_quiet(2000);

    // The top's registers answer while slices are busy
    for (int n = 0; n < 20; n++) begin
      stim.config_op(7, 0, 1, 1, {$urandom, $urandom});
      stim.config_op(7, 0, 0, 1);
    end
    wait_quiet(2000);
    session_write_in_burst();
    idle_flow_estimate();
    parked_session_return();
    returning_flow_share();
    audit("config");
  endtask

  // Session writes that land while the session is granted in every frame must still refill its AMBR bucket.
  // Each slice uses a session of the upper session bank (index 256 and above), which parks and comes due
  // throughout. A bucket of 1,024 bytes gives a burst of 17 packets of 64 bytes; a write every 60 cycles
  // keeps it full, so the burst must last as long as the writes. Once the last burst is over, the session
  // is parked and its flow may send only one packet every 4 time units.
  task automatic session_write_in_burst();
    int     writes;
    int     burst;
    longint write_cycle;
    longint burst_start[SLICES];
    int     seen[SLICES];
    int     burst_count[SLICES];
    int     waited;
    bit     all_started;
    writes = 10;
    burst = 17;
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 259 + 64 * (s % 4), 8'h40, 0);
      stim.setup_flow(s, 900 + s, 259 + 64 * (s % 4), 2, 1, 0, 1, 0, LENGTH_FIXED, 64);
    end
    wait_quiet(2000);
    for (int n = 0; n < 120; n++)
      for (int s = 0; s < SLICES; s++)
        stim.send_data(s, 900 + s);
    wait_sent(2000);
    wait_cycles(600);

    // The first write refills each bucket; the burst starts when the session comes due
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++)
      stim.setup_session(s, 259 + 64 * (s % 4), 8'h40, 0);
    wait_sent(200);
    write_cycle = cycle;
    for (int s = 0; s < SLICES; s++)
      burst_start[s] = -1;
    waited = 0;
    all_started = 0;
    while (!all_started && waited < 2000) begin
      wait_cycles(1);
      waited++;
      all_started = 1;
      for (int s = 0; s < SLICES; s++) begin
        seen[s] = 0;
        foreach (model.departures[i])
          if (model.departures[i].slice == s && model.departures[i].flow == 900 + s
              && model.departures[i].cycle > write_cycle + 30)
            seen[s]++;
        if (seen[s] >= 2 && burst_start[s] < 0)
          burst_start[s] = cycle;
        if (burst_start[s] < 0)
          all_started = 0;
      end
    end
    if (!all_started)
      fail("testbench precondition: a session written with a full bucket did not start its burst within 2,000 cycles");

    // Writes during the burst; they reach every slice while its session is granted
    for (int n = 0; n < writes; n++) begin
      for (int s = 0; s < SLICES; s++)
        stim.setup_session(s, 259 + 64 * (s % 4), 8'h40, 0);
      wait_cycles(60);
    end
    wait_cycles(1000);
    for (int s = 0; s < SLICES; s++) begin
      int late;
      late = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 900 + s && burst_start[s] >= 0
            && model.departures[i].cycle > burst_start[s] + 60 * writes + 400
            && model.departures[i].cycle <= burst_start[s] + 60 * writes + 1000)
          late++;
      if (late > 2)
        fail($sformatf("slice %0d session %0d sent %0d packets in 600 cycles while parked, its rate allows one in 1,024",
                       s, 259 + 64 * (s % 4), late));
      burst_count[s] = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 900 + s && burst_start[s] >= 0
            && model.departures[i].cycle >= burst_start[s] - 40 && model.departures[i].cycle <= burst_start[s] + 60 * writes + 150)
          burst_count[s]++;
      $display("  slice %0d session %0d: %0d packets in the burst with writes every 60 cycles", s, 259 + 64 * (s % 4), burst_count[s]);
      if (burst_count[s] < burst + 3 * writes)
        fail($sformatf("slice %0d session %0d sent %0d packets while its bucket was refilled every 60 cycles, at least %0d expected",
                       s, 259 + 64 * (s % 4), burst_count[s], burst + 3 * writes));
    end

    // Unlimited again to drain
    for (int s = 0; s < SLICES; s++)
      stim.setup_session(s, 259 + 64 * (s % 4), 0, 0);
    wait_quiet(8000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // A descriptor for an idle flow in debt waits in the calendar until the debt is repaid, and not a whole turn
  // of the calendar longer. Each slice takes one mantissa of the rate code, so every factor of the estimate is
  // used. 21 packets of 1,500 bytes and one of 9,000 leave a debt of up to 9,000 bytes.
  task automatic idle_flow_estimate();
    int code[SLICES];
    for (int s = 0; s < SLICES; s++) begin
      code[s] = (13 << 3) | ((5 + s) % 8);
      stim.setup_flow(s, 950 + s, 0, 4, 1, code[s], 1, 0, LENGTH_FIXED, 1500);
    end
    wait_quiet(2000);
    for (int n = 0; n < 22; n++)
      for (int s = 0; s < SLICES; s++)
        stim.send_data(s, 950 + s, n == 21 ? 9000 : 1500);
    wait_quiet(3000);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 950 + s, 64);
    wait_quiet(6000);
    foreach (model.departures[i]) begin
      real limit;
      if (model.departures[i].slice < 0 || model.departures[i].flow != 950 + model.departures[i].slice)
        continue;
      limit = 9000.0 / rate_bytes_per_cycle(8'(code[model.departures[i].slice])) + 3.0 * SLOT_CYCLES + 100.0;
      $display("  slice %0d flow %0d code %02h: waited %0d cycles in debt, limit %0.0f", model.departures[i].slice,
               model.departures[i].flow, code[model.departures[i].slice],
               model.departures[i].cycle - model.departures[i].accepted, limit);
      if (real'(model.departures[i].cycle - model.departures[i].accepted) > limit)
        fail($sformatf("slice %0d flow %0d code %02h waited %0d cycles for a debt of at most 9,000 bytes, limit %0.0f",
                       model.departures[i].slice, model.departures[i].flow, code[model.departures[i].slice],
                       model.departures[i].cycle - model.departures[i].accepted, limit));
    end
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // A parked session holds back all of its flows until it comes due. Session 200 + s of slice s (the upper
  // quarter of the first session bank) pays 16 bytes per time unit and holds 1,024 bytes, so a packet of 1,500
  // bytes from its flow M parks it for 30 units, with a second packet of M behind. Flow B of the same session gets
  // its first descriptor while the session is parked. Both must wait for the session and come back with it.
  //
  // Beside it, session 486 + s (second session bank, 64 bytes per unit) has flows X and Y in class 3. When the
  // session parks, the one that was not granted is masked in its entry. Flows Z1 and Z2 of an unlimited session
  // then join the class, so that it has flows waiting and the masked flow is moved out of the set to the session's
  // calendar slot. Every packet of X and Y must leave as the session pays its debts, 64 bytes a unit.
  task automatic parked_session_return();
    int     session[SLICES];
    longint parked_from[SLICES];
    longint due_cycles;
    longint first_pair;
    longint last_pair;
    bit     all_parked;
    int     waited;
    due_cycles = (476 * SLOT_CYCLES + 15) / 16;
    for (int s = 0; s < SLICES; s++) begin
      session[s] = 200 + s;
      stim.setup_session(s, session[s], 8'h40, 0);
      stim.setup_session(s, 210 + s, 0, 0);
      stim.setup_session(s, 486 + s, 8'h50, 0);
      stim.config_op(s, 2, 1, 3, 2048);
      stim.config_op(s, 2, 1, 5, 2048);
      stim.config_op(s, 2, 1, 6, 2048);
      stim.setup_flow(s, 960 + s, session[s], 5, 1, 0, 1, 0, LENGTH_FIXED, 1500);
      stim.setup_flow(s, 978 + s, session[s], 6, 1, 0, 1, 0, LENGTH_FIXED, 64);
      stim.setup_flow(s, 966 + s, 210 + s, 3, 1, 0, 1, 4, LENGTH_FIXED, 1000);
      stim.setup_flow(s, 972 + s, 210 + s, 3, 1, 0, 1, 4, LENGTH_FIXED, 1000);
      stim.setup_flow(s, 984 + s, 486 + s, 3, 1, 0, 1, 0, LENGTH_FIXED, 64);
      stim.setup_flow(s, 1010 + s, 486 + s, 3, 1, 0, 1, 0, LENGTH_FIXED, 64);
    end
    wait_quiet(2000);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 960 + s, 1500);
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 960 + s, 64);
    for (int n = 0; n < 12; n++)
      for (int s = 0; s < SLICES; s++) begin
        stim.send_data(s, 984 + s, 64);
        stim.send_data(s, 1010 + s, 64);
      end

    // The first packet of M parks its session, and the 17th of X and Y parks theirs. Only then do Z1 and Z2
    // start, so that the move-out of X or Y comes some frames after its session was last written.
    for (int s = 0; s < SLICES; s++)
      parked_from[s] = -1;
    waited = 0;
    all_parked = 0;
    while (!all_parked && waited < 1000) begin
      int pair_count[SLICES];
      wait_cycles(1);
      waited++;
      all_parked = 1;
      for (int s = 0; s < SLICES; s++)
        pair_count[s] = 0;
      foreach (model.departures[i]) begin
        departure_t d;
        d = model.departures[i];
        if (d.slice >= 0 && d.flow == 960 + d.slice && parked_from[d.slice] < 0)
          parked_from[d.slice] = d.cycle;
        if (d.slice >= 0 && (d.flow == 984 + d.slice || d.flow == 1010 + d.slice))
          pair_count[d.slice]++;
      end
      for (int s = 0; s < SLICES; s++)
        if (parked_from[s] < 0 || pair_count[s] < 17)
          all_parked = 0;
    end
    if (!all_parked)
      fail("testbench precondition: the sessions did not park within 1,000 cycles");
    for (int s = 0; s < SLICES; s++) begin
      stim.feed_flow(s, 966 + s);
      stim.feed_flow(s, 972 + s);
    end
    stim.feeding = 1;
    wait_cycles(100);
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 978 + s, 64);
    wait_cycles(int'(due_cycles) + 14 * SLOT_CYCLES);
    stim.feeding = 0;
    stim.feed_clear();
    wait_quiet(4000);

    // Nothing of session 200 + s before its bucket is repaid; M and B within a few units after, since the first
    // of them parks the session again for 4 units
    for (int s = 0; s < SLICES; s++) begin
      int count;
      int pair_count;
      count = 0;
      pair_count = 0;
      first_pair = -1;
      last_pair = -1;
      foreach (model.departures[i]) begin
        departure_t d;
        d = model.departures[i];
        if (d.slice == s && (d.flow == 984 + s || d.flow == 1010 + s)) begin
          pair_count++;
          if (first_pair < 0 || d.accepted < first_pair)
            first_pair = d.accepted;
          if (d.cycle > last_pair)
            last_pair = d.cycle;
        end
        if (d.slice != s || (d.flow != 960 + s && d.flow != 978 + s) || d.cycle == parked_from[s])
          continue;
        count++;
        $display("  slice %0d session %0d flow %0d left %0d cycles after the session parked, due after %0d",
                 s, session[s], d.flow, d.cycle - parked_from[s], due_cycles);
        if (d.cycle - parked_from[s] < due_cycles - 2 * SLOT_CYCLES)
          fail($sformatf("slice %0d flow %0d left %0d cycles after its session parked, %0d before the session came due",
                         s, d.flow, d.cycle - parked_from[s], due_cycles - (d.cycle - parked_from[s])));
        if (d.cycle - parked_from[s] > due_cycles + 10 * SLOT_CYCLES)
          fail($sformatf("slice %0d flow %0d came back %0d cycles after its session was due, at most 10 time units allowed",
                         s, d.flow, d.cycle - parked_from[s] - due_cycles));
      end
      if (count != 2)
        fail($sformatf("slice %0d: %0d of the 2 packets held by session %0d left", s, count, session[s]));

      // 24 packets of 64 bytes against a bucket of 1,024: 8 debts of one unit, each parked for 2 or 3 units
      $display("  slice %0d session %0d: %0d of 24 packets of flows %0d and %0d left, the last %0d cycles after the first arrived",
               s, 486 + s, pair_count, 984 + s, 1010 + s, last_pair - first_pair);
      if (pair_count != 24 || last_pair - first_pair > 8 * 5 * SLOT_CYCLES + 2000)
        fail($sformatf("slice %0d session %0d: %0d of 24 packets left within %0d cycles, a flow moved out while the session was parked came back late",
                       s, 486 + s, pair_count, 8 * 5 * SLOT_CYCLES + 2000));
    end
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // A flow that comes back from the calendar enters its class one packet times its inverse weight ahead of the
  // class's virtual time. Flow L (inverse weight 255, 1,500-byte packets) is left idle with a debt of about 7
  // units and then gets a packet while flow H (inverse weight 1, 1,000 bytes) of the same class is backlogged.
  // L waits in the calendar for its debt and then for 1,500 * 255 bytes of H before it is served.
  task automatic returning_flow_share();
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 220 + s, 0, 0);
      stim.setup_flow(s, 990 + s, 220 + s, 4, 1, 0, 1, 40, LENGTH_FIXED, 1000);
      stim.setup_flow(s, 996 + s, 220 + s, 4, 255, 8'h40, 1, 0, LENGTH_FIXED, 1500);
    end
    wait_quiet(2000);

    // 32,766 bytes from a full bucket of 32,767, then 120 more
    for (int s = 0; s < SLICES; s++) begin
      stim.send_data(s, 996 + s, 16383);
      stim.send_data(s, 996 + s, 16383);
      stim.send_data(s, 996 + s, 120);
    end
    wait_quiet(1000);
    for (int s = 0; s < SLICES; s++)
      stim.feed_flow(s, 990 + s);
    stim.feeding = 1;
    wait_cycles(250);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 996 + s, 1500);
    wait_cycles(6000);
    stim.feeding = 0;
    stim.feed_clear();
    wait_quiet(3000);

    for (int s = 0; s < SLICES; s++) begin
      longint left;
      longint accepted;
      longint heavy_bytes;
      left = -1;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 996 + s) begin
          left = model.departures[i].cycle;
          accepted = model.departures[i].accepted;
        end
      if (left < 0) begin
        fail($sformatf("slice %0d flow %0d: the packet after the debt did not leave", s, 996 + s));
        continue;
      end
      heavy_bytes = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 990 + s
            && model.departures[i].cycle > accepted && model.departures[i].cycle < left)
          heavy_bytes += model.departures[i].length;
      $display("  slice %0d flow %0d (inverse weight 255) back after %0d cycles, %0d bytes of flow %0d (inverse weight 1) meanwhile",
               s, 996 + s, left - accepted, heavy_bytes, 990 + s);
      if (heavy_bytes < 1500 * 255 - 4 * 1000)
        fail($sformatf("slice %0d flow %0d came back from the calendar after only %0d bytes of flow %0d, its weight allows it after %0d",
                       s, 996 + s, heavy_bytes, 990 + s, 1500 * 255));
    end
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // Drop notices of every reason
  task automatic run_drops();
    int held_flow;
    watchdog_cycles = 40000;
    bring_up();
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_flow(s, 20, 1, 2, 1, 0, 1, 6, LENGTH_IMIX);
      stim.setup_flow(s, 21, 2, 5, 1, 0, 0, 6, LENGTH_IMIX);
    end
    wait_quiet(2000);

    // Mixed stream under random ready
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int n = 0; n < 600; n++) begin
      desc_t d;
      int s;
      s = $urandom_range(SLICES - 1);
      case ($urandom_range(5))
        0, 1: stim.send_data(s, 20, -1, $urandom_range(3));
        2: stim.send_data(s, 21, -1, $urandom_range(3));
        3: begin
          d = stim.data_descriptor(s, 20, $urandom_range(16383));
          d[SESSION_MSB:SESSION_MSB-2] = 3'($urandom_range(7, 6));
          stim.push(d, $urandom_range(2));
        end
        4: begin
          d = stim.data_descriptor(s, 20, $urandom_range(16383));
          d[KIND_MSB:KIND_LSB] = 2'($urandom_range(3, 2));
          stim.push(d, $urandom_range(2));
        end
        default: stim.send_data(s, $urandom_range(1023, 22), -1, $urandom_range(3));
      endcase
    end
    wait_quiet(10000);

    // The top's queue of notices fills while the egress is held
    ready_mode = READY_LOW;
    ready_went_low = 0;
    for (int n = 0; n < 300; n++) begin
      desc_t d;
      d = stim.data_descriptor(0, 20, 64);
      d[SESSION_MSB:SESSION_MSB-2] = 3'($urandom_range(7, 6));
      if (n % 3 == 0)
        d[KIND_MSB:KIND_LSB] = 2'($urandom_range(3, 2));
      stim.push(d);
    end
    wait_cycles(400);
    $display("  top queue full: desc_in_ready went low %0d, %0d of 300 notices still waiting to be sent", ready_went_low, stim.in_queue.size());
    ready_mode = READY_HIGH;
    wait_quiet(4000);

    // No free slot: one flow that cannot send holds every slot of slice 1
    held_flow = 7;
    stim.setup_flow(1, held_flow, 9, 4, 1, 8'h08, 1, 2000, LENGTH_FIXED, 16383);
    stim.setup_flow(1, 8, 9, 1, 1, 0, 1, 4, LENGTH_FIXED, 64);
    stim.setup_flow(3, 30, 3, 0, 1, 0, 0, 4, LENGTH_FIXED, 64);
    wait_quiet(2000);
    for (int n = 0; n < 3; n++)
      stim.send_data(1, held_flow);
    wait_quiet(2000);
    model.held[1][held_flow] = 1;
    model.slot_strict[1] = 1;
    for (int n = 0; n < DESCRIPTORS_PER_SLICE + 24; n++) begin
      stim.send_data(1, held_flow);
      if (n % 4 == 0)
        stim.send_data(3, 30);
      if (n == DESCRIPTORS_PER_SLICE + 4) begin
        stim.send_data(1, 8);
        stim.config_op(1, 0, 0, held_flow);
        stim.config_op(1, 3, 0, 8);
        stim.config_op(1, 3, 0, 9);
      end
    end
    wait_sent(14000);
    wait_cycles(200);
    stim.config_op(1, 3, 0, 8);
    stim.config_op(1, 3, 0, 9);
    stim.config_op(3, 3, 0, 10);
    stim.config_op(1, 0, 1, held_flow, flow_word(9, 2, 1, 8'h08, 0, 0, 1));
    wait_cycles(300);
    if (model.pending() != DESCRIPTORS_PER_SLICE)
      fail($sformatf("%0d items inside, expected the 1,024 held descriptors", model.pending()));
    for (int i = 0; i < TOP_COUNTER_ENTRIES; i++) begin
      stim.config_op(7, 1, 0, i);
      wait_cycles(30);
    end
    for (int i = 8; i < SLICE_COUNTER_ENTRIES; i++) begin
      stim.config_op(1, 3, 0, i);
      stim.config_op(3, 3, 0, i);
    end
    wait_cycles(400);
    if (model.pending() != DESCRIPTORS_PER_SLICE)
      fail("replies missing while slice 1 is full");

    // Only a reset empties the slice; nothing of it may come out afterwards
    model.held[1][held_flow] = 0;
    apply_reset(16);
    wait_ready();
    audit("drops");
  endtask

  // Resets at the minimum length around transfers, in mid-traffic and during the sweep
  task automatic run_reset();
    watchdog_cycles = 30000;
    bring_up();

    // Mid-traffic
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        stim.setup_flow(s, 40 + round, round, 7 - s, 1, 0, 1, 6, LENGTH_IMIX);
        stim.feed_flow(s, 40 + round);
      end
      wait_cycles(10);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      stim.feeding = 1;
      wait_cycles($urandom_range(800, 300));
      stim.config_op(7, 0, 1, 1, {$urandom, $urandom});
      stim.config_op($urandom_range(5), 2, 1, 3, 1000);
      wait_cycles($urandom_range(6));
      apply_reset(16);
      stim.feeding = 0;
      stim.forget_offers(drive_valid, drive_data);

      // An access in the first cycle after release
      stim.config_op(7, 0, 0, 1);
      stim.config_op(round, 2, 0, 3);
      stim.send_data(round, 40 + round, 100);
      ready_mode = READY_HIGH;
      wait_quiet(3000);
    end

    // Reset falling in each cycle around a transfer on desc_in
    for (int offset = -4; offset <= 4; offset++) begin
      wait_quiet(2000);
      stim.setup_flow(offset & 3, 60, 1, 2, 1, 0, 1, 4, LENGTH_FIXED, 64);
      wait_quiet(2000);
      fork
        begin
          wait_cycles(6);
          stim.config_op(7, 0, 0, 0);
          stim.send_data(offset & 3, 60);
        end
        begin
          wait_cycles(6 + offset);
          apply_reset(16);
        end
      join
      wait_ready();
      wait_quiet(2000);
    end

    // Reset falling in each cycle around a transfer on desc_out
    for (int offset = -4; offset <= 4; offset++) begin
      wait_quiet(2000);
      ready_mode = READY_LOW;
      stim.config_op(7, 0, 0, 0);
      stim.config_op(7, 0, 0, 1);
      wait_sent(100);
      wait_cycles(8);
      fork
        begin
          wait_cycles(6);
          ready_mode = READY_HIGH;
        end
        begin
          wait_cycles(6 + offset);
          apply_reset(16);
        end
      join
      ready_mode = READY_HIGH;
      wait_ready();
      wait_quiet(2000);
    end

    // Release in each cycle before and after a descriptor is offered
    for (int offset = 0; offset <= 12; offset++) begin
      wait_quiet(2000);
      sched_rst_n = 1'b0;
      wait_cycles(18);
      #(0.05 + sched_period_ns * 0.9 * real'($urandom_range(1000)) / 1000.0);
      sched_rst_n = 1'b1;
      wait_cycles(offset);
      stim.config_op(7, 0, 0, 0);
      stim.config_op(7, 1, 0, 0);
      stim.send_data(offset % SLICES, 3, 64);
      wait_quiet(2000);
    end

    // Reset again while the slices clear their memories
    apply_reset(16);
    wait_cycles($urandom_range(200, 20));
    apply_reset(16);
    wait_ready();
    for (int s = 0; s < SLICES; s++) begin
      stim.config_op(s, 0, 0, 40);
      stim.config_op(s, 2, 0, 3);
      stim.setup_flow(s, 50, 5, s, 1, 0, 1, 4, LENGTH_IMIX);
      stim.send_data(s, 50);
      stim.send_data(s, 50);
    end
    wait_quiet(3000);
    $display("  bus words checked through resets: %0d", bus_checked);
    audit("reset");
  endtask

  // Class shares by quantum
  task automatic run_dwrr();
    longint start_cycle;
    longint stop_cycle;
    int quanta[SLICES][CLASSES];
    bit active[SLICES][CLASSES];
    watchdog_cycles = 36000;
    bring_up();
    quanta[0] = '{512, 1024, 1536, 2048, 3072, 4096, 6144, 8192};
    quanta[1] = '{0, 2048, 2048, 16384, 2048, 40000, 2048, 65535};
    quanta[2] = '{2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048};
    quanta[3] = '{256, 2048, 2048, 2048, 2048, 2048, 2048, 8192};
    quanta[4] = '{2048, 2048, 16384, 2048, 2048, 2048, 4096, 2048};
    quanta[5] = '{2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048};
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CLASSES; c++) begin
        active[s][c] = 0;
        if (s != 2 && s != 5)
          stim.config_op(s, 2, 1, c, quanta[s][c]);
      end
    for (int c = 0; c < CLASSES; c++) begin
      stim.setup_flow(0, 10 + c, c, c, 1, 0, 1, 40, LENGTH_UNIFORM, 64, 1500);
      active[0][c] = 1;
      stim.setup_flow(2, 10 + c, c, c, 1, 0, 1, 40, LENGTH_UNIFORM, 64, 9000);
      active[2][c] = 1;
    end
    foreach (quanta[1][c])
      if (c == 0 || c == 3 || c == 5 || c == 7) begin
        stim.setup_flow(1, 10 + c, c, c, 1, 0, 1, 30, LENGTH_FIXED, 9000);
        stim.setup_flow(1, 20 + c, c + 8, c, 3, 0, 1, 30, LENGTH_FIXED, 9000);
        active[1][c] = 1;
      end
    stim.setup_flow(3, 10, 1, 0, 1, 0, 1, 60, LENGTH_FIXED, 1500);
    stim.setup_flow(3, 17, 2, 7, 1, 0, 1, 60, LENGTH_UNIFORM, 1000, 1500);
    active[3][0] = 1;
    active[3][7] = 1;
    stim.setup_flow(4, 12, 1, 2, 1, 0, 1, 60, LENGTH_FIXED, 16384);
    stim.setup_flow(4, 16, 2, 6, 1, 0, 1, 60, LENGTH_UNIFORM, 1, 64);
    active[4][2] = 1;
    active[4][6] = 1;
    stim.setup_flow(5, 200, 1, 3, 1, 0, 1, 60, LENGTH_FIXED, 9000);
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < 300; f++)
        if (stim.tb_flow[s][f].depth > 0)
          stim.feed_flow(s, f);
    wait_quiet(4000);

    fill_backlog(3400);
    model.log_enable = 1;
    start_cycle = cycle;
    window_clear();
    window_on = 1;
    wait_cycles(12000);
    window_on = 0;
    stop_cycle = cycle;
    stim.feeding = 0;

    // A lone class keeps every frame, even with packets longer than its quantum
    begin
      longint bytes[int];
      int max_length[int];
      real per_frame;
      stim.window_bytes(5, start_cycle, stop_cycle, 0, bytes, max_length);
      check_backlogged(5, 200, "lone class");
      per_frame = bytes.exists(200) ? real'(bytes[200]) / 9000.0 * 10.0 / real'(stop_cycle - start_cycle) : 0.0;
      $display("  slice 5 lone class, 9,000-byte packets, quantum 2,048: %0.2f descriptors per frame", per_frame);
      if (per_frame < 0.99)
        fail($sformatf("slice 5: a lone unlimited backlogged flow was served in %0.0f%% of frames, every frame is the rule",
                       100.0 * per_frame));
    end

    for (int s = 0; s < 5; s++) begin
      longint bytes[int];
      int max_length[int];
      stim.window_bytes(s, start_cycle, stop_cycle, 1, bytes, max_length);
      for (int i = 0; i < CLASSES; i++) begin
        real rounds_i;
        real quantum_i;
        if (!active[s][i])
          continue;
        if (!bytes.exists(i)) begin
          fail($sformatf("slice %0d class %0d sent nothing while backlogged", s, i));
          continue;
        end
        for (int k = 0; k < stim.feed_count[s]; k++)
          if (stim.tb_flow[s][stim.feed_list[s][k]].klass == i)
            check_backlogged(s, stim.feed_list[s][k], "class shares");
        quantum_i = quanta[s][i] == 0 ? 65536.0 : real'(quanta[s][i]);
        rounds_i = real'(bytes[i]) / quantum_i;
        $display("  slice %0d class %0d quantum %0d: %0d bytes, %0.2f rounds", s, i, int'(quantum_i), bytes[i], rounds_i);
        for (int j = 0; j < CLASSES; j++) begin
          real rounds_j;
          real quantum_j;
          real tolerance;
          if (j <= i || !active[s][j] || !bytes.exists(j))
            continue;
          quantum_j = quanta[s][j] == 0 ? 65536.0 : real'(quanta[s][j]);
          rounds_j = real'(bytes[j]) / quantum_j;
          tolerance = 4.0 + 3.0 * (real'(max_length[i]) / quantum_i + real'(max_length[j]) / quantum_j);
          if (rounds_i - rounds_j > tolerance || rounds_j - rounds_i > tolerance)
            fail($sformatf("slice %0d classes %0d and %0d got %0.2f and %0.2f rounds of their quanta, allowed difference %0.2f",
                           s, i, j, rounds_i, rounds_j, tolerance));
        end
      end
    end
    // Every slice is backlogged and unlimited, so each must send one descriptor per frame
    for (int s = 0; s < SLICES; s++) begin
      $display("  slice %0d: %0.2f data descriptors per 1,000 cycles", s, per_kcycle(s));
      if (per_kcycle(s) < 99.0)
        fail($sformatf("slice %0d sent %0.2f data descriptors per 1,000 cycles while backlogged, one per 10 cycles is 100",
                       s, per_kcycle(s)));
    end
    model.log_enable = 0;
    model.departures.delete();
    audit("dwrr");
  endtask

  // Weight shares within a class, and a flow coming back after finish times have wrapped
  task automatic run_wfq();
    longint start_cycle;
    longint stop_cycle;
    longint idle_from[$];
    longint idle_to[$];
    int pairs[$];
    watchdog_cycles = 40000;
    bring_up();

    // Pairs in one class: flow, inverse weight, flow, inverse weight
    stim.setup_flow(0, 1, 1, 1, 1, 0, 1, 40, LENGTH_FIXED, 1500);
    stim.setup_flow(0, 2, 2, 1, 4, 0, 1, 40, LENGTH_FIXED, 1500);
    stim.setup_flow(0, 3, 3, 2, 0, 0, 1, 40, LENGTH_UNIFORM, 64, 1500);
    stim.setup_flow(0, 4, 4, 2, 1, 0, 1, 40, LENGTH_UNIFORM, 64, 1500);
    stim.setup_flow(0, 5, 5, 3, 255, 0, 1, 40, LENGTH_UNIFORM, 64, 1500);
    stim.setup_flow(0, 6, 6, 3, 16, 0, 1, 40, LENGTH_UNIFORM, 64, 1500);
    pairs = '{0, 1, 1, 2, 4, 0, 3, 0, 4, 1, 0, 5, 255, 6, 16};
    stim.setup_flow(2, 1, 7, 4, 1, 0, 1, 40, LENGTH_FIXED, 700);
    stim.setup_flow(2, 2, 7, 4, 3, 0, 1, 40, LENGTH_FIXED, 700);
    pairs.push_back(2);
    pairs.push_back(1);
    pairs.push_back(1);
    pairs.push_back(2);
    pairs.push_back(3);
    stim.setup_flow(3, 300, 1, 6, 7, 0, 1, 40, LENGTH_UNIFORM, 64, 9000);
    stim.setup_flow(3, 812, 2, 6, 100, 0, 1, 40, LENGTH_UNIFORM, 64, 1500);
    pairs.push_back(3);
    pairs.push_back(300);
    pairs.push_back(7);
    pairs.push_back(812);
    pairs.push_back(100);

    // Slice 5: a pair in class 2 beside three flows of class 6, which take turns through the waiting stacks
    stim.setup_flow(5, 70, 8, 2, 1, 0, 1, 40, LENGTH_FIXED, 1500);
    stim.setup_flow(5, 71, 9, 2, 8, 0, 1, 40, LENGTH_FIXED, 1500);
    for (int k = 0; k < 3; k++)
      stim.setup_flow(5, 72 + k, 10 + k, 6, 1, 0, 1, 40, LENGTH_UNIFORM, 64, 1500);
    pairs.push_back(5);
    pairs.push_back(70);
    pairs.push_back(1);
    pairs.push_back(71);
    pairs.push_back(8);

    // Heavy flow A always busy; light flow C idles long enough for finish times to wrap
    stim.setup_flow(1, 11, 1, 2, 255, 0, 1, 40, LENGTH_FIXED, 1024);
    stim.setup_flow(1, 12, 2, 2, 4, 0, 1, 40, LENGTH_FIXED, 1024);
    for (int k = 0; k < 4; k++)
      stim.setup_flow(4 + k % 2, 60 + k, k, k, 1, 0, 1, 8, LENGTH_IMIX);
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < FLOWS_PER_SLICE; f++)
        if (stim.tb_flow[s][f].depth > 0)
          stim.feed_flow(s, f);
    wait_quiet(3000);

    fill_backlog(3000);
    model.log_enable = 1;
    start_cycle = cycle;
    window_clear();
    window_on = 1;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(2500);
      idle_from.push_back(cycle);
      stim.feed_flow(1, 12, 0);
      wait_cycles(2500);
      stim.feed_flow(1, 12, 1);
      idle_to.push_back(cycle);
    end
    wait_cycles(2500);
    stop_cycle = cycle;
    window_on = 0;
    stim.feeding = 0;

    // Pairs that are always busy
    for (int p = 0; p + 4 < pairs.size(); p += 5) begin
      longint bytes[int];
      int max_length[int];
      int s;
      real service_a;
      real service_b;
      real tolerance;
      int weight_a;
      int weight_b;
      s = pairs[p];
      check_backlogged(s, pairs[p+1], "weight shares");
      check_backlogged(s, pairs[p+3], "weight shares");
      stim.window_bytes(s, start_cycle, stop_cycle, 0, bytes, max_length);
      if (!bytes.exists(pairs[p+1]) || !bytes.exists(pairs[p+3])) begin
        fail($sformatf("slice %0d flows %0d and %0d: one sent nothing while backlogged", s, pairs[p+1], pairs[p+3]));
        continue;
      end
      weight_a = pairs[p+2] == 0 ? 1 : pairs[p+2];
      weight_b = pairs[p+4] == 0 ? 1 : pairs[p+4];
      service_a = real'(bytes[pairs[p+1]]) * real'(weight_a);
      service_b = real'(bytes[pairs[p+3]]) * real'(weight_b);
      tolerance = 2.0 * (real'(max_length[pairs[p+1]]) * real'(weight_a) + real'(max_length[pairs[p+3]]) * real'(weight_b));
      $display("  slice %0d flows %0d/%0d inverse weights %0d/%0d: %0d and %0d bytes, normalized difference %0.0f, allowed %0.0f",
               s, pairs[p+1], pairs[p+3], pairs[p+2], pairs[p+4], bytes[pairs[p+1]], bytes[pairs[p+3]],
               service_a - service_b, tolerance);
      if (service_a - service_b > tolerance || service_b - service_a > tolerance)
        fail($sformatf("slice %0d flows %0d and %0d: bytes %0d and %0d are not in the ratio of their weights",
                       s, pairs[p+1], pairs[p+3], bytes[pairs[p+1]], bytes[pairs[p+3]]));
    end

    // After an idle gap the light flow comes back at most 2**22 of virtual time ahead, which is 16 grants of the
    // heavy flow (1,024 bytes at inverse weight 255); a finish time that went stale while the class's virtual time
    // wrapped waits up to 2**24 instead, 64 grants or 640 cycles
    for (int round = 0; round < 2; round++) begin
      int served;
      int worst;
      served = 0;
      worst = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == 1 && model.departures[i].flow == 12 && model.departures[i].accepted >= idle_to[round]
            && model.departures[i].accepted < idle_to[round] + 1000) begin
          served++;
          if (model.departures[i].cycle - model.departures[i].accepted > worst)
            worst = int'(model.departures[i].cycle - model.departures[i].accepted);
        end
      $display("  slice 1 after idle gap %0d: light flow sent %0d descriptors, longest wait %0d cycles", round, served, worst);
      if (served == 0 || worst > LATENCY_LIMIT_CYCLES + 10 * 18 + 40)
        fail($sformatf("slice 1 after idle gap %0d: flow 12 (inverse weight 4) waited %0d cycles behind flow 11 (inverse weight 255)",
                       round, worst));
    end
    model.log_enable = 0;
    model.departures.delete();
    audit("wfq");
  endtask

  // MFBR accuracy at a slow and a fast rate, the largest burst, and codes that mean no limit
  task automatic run_mfbr();
    longint start_cycle;
    longint stop_cycle;
    longint change_cycle;
    longint bytes[int];
    int max_length[int];
    watchdog_cycles = 80000;
    bring_up();
    model.start_rate_check(cycle);

    // Slice 0: slow and fast, with the slowest code beside them
    stim.setup_flow(0, 1, 1, 1, 1, 8'h50, 1, 8, LENGTH_FIXED, 128);
    stim.setup_flow(0, 2, 2, 2, 1, 8'h90, 1, 8, LENGTH_FIXED, 1500);
    stim.setup_flow(0, 3, 3, 3, 1, 8'h08, 1, 4, LENGTH_FIXED, 1000);
    stim.setup_flow(0, 4, 4, 4, 1, 8'h01, 1, 4, LENGTH_FIXED, 1000);
    // Slice 1 and 2: codes with exponent 21 and above have no limit; a quantum of 65,536 keeps DWRR out of the way
    stim.config_op(1, 2, 1, 1, 0);
    stim.config_op(2, 2, 1, 1, 0);
    stim.setup_flow(1, 1, 1, 1, 1, 8'hA8, 1, 8, LENGTH_FIXED, 16383);
    stim.setup_flow(2, 1, 1, 1, 1, 8'hFF, 1, 8, LENGTH_FIXED, 16383);
    // Slice 3: each mantissa step adds an eighth
    stim.setup_flow(3, 1, 1, 1, 1, 8'h7B, 1, 8, LENGTH_FIXED, 1500);
    stim.setup_flow(3, 2, 2, 1, 1, 8'h7C, 1, 8, LENGTH_FIXED, 1500);
    // Slice 4: a rate change while backlogged
    stim.setup_flow(4, 513, 1, 0, 1, 8'h70, 1, 8, LENGTH_FIXED, 1500);
    // Slice 5: fractional codes, bound only
    stim.setup_flow(5, 1, 1, 1, 1, 8'h15, 1, 8, LENGTH_UNIFORM, 64, 2000);
    stim.setup_flow(5, 2, 2, 1, 1, 8'h2E, 1, 8, LENGTH_UNIFORM, 64, 2000);
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < FLOWS_PER_SLICE; f++)
        if (stim.tb_flow[s][f].depth > 0)
          stim.feed_flow(s, f);
    wait_quiet(2000);
    model.log_enable = 1;
    stim.feeding = 1;
    wait_cycles(6000);
    start_cycle = cycle;
    window_clear();
    window_on = 1;
    wait_cycles(8000);
    change_cycle = cycle;
    stim.config_op(4, 0, 1, 513, flow_word(1, 0, 1, 8'h78, 5, 1, 1));
    wait_cycles(12000);
    stop_cycle = cycle;
    window_on = 0;
    stim.feeding = 0;

    stim.window_bytes(0, start_cycle, stop_cycle, 0, bytes, max_length);
    stim.check_rate("slice 0 flow 1 code 50", bytes[1], rate_bytes_per_cycle(8'h50), stop_cycle - start_cycle, 128);
    stim.check_rate("slice 0 flow 2 code 90", bytes[2], rate_bytes_per_cycle(8'h90), stop_cycle - start_cycle, 1500);
    if (model.flow_packets[0][3] != 33 || model.flow_packets[0][4] != 33)
      fail($sformatf("flows at codes 08 and 01 sent %0d and %0d packets of 1,000 bytes, a full bucket of 32,767 bytes gives 33",
                     model.flow_packets[0][3], model.flow_packets[0][4]));
    for (int s = 1; s <= 2; s++) begin
      $display("  slice %0d flow 1 without limit: %0.2f per 1,000 cycles", s, per_kcycle(s));
      if (per_kcycle(s) < 99.0)
        fail($sformatf("slice %0d flow 1 with a code of exponent 21 or more sent %0.2f per 1,000 cycles, an unlimited flow gets 100",
                       s, per_kcycle(s)));
    end
    stim.window_bytes(3, start_cycle, stop_cycle, 0, bytes, max_length);
    stim.check_rate("slice 3 flow 1 code 7B", bytes[1], rate_bytes_per_cycle(8'h7B), stop_cycle - start_cycle, 1500);
    stim.check_rate("slice 3 flow 2 code 7C", bytes[2], rate_bytes_per_cycle(8'h7C), stop_cycle - start_cycle, 1500);
    stim.window_bytes(4, start_cycle, change_cycle, 0, bytes, max_length);
    stim.check_rate("slice 4 flow 513 code 70", bytes[513], rate_bytes_per_cycle(8'h70), change_cycle - start_cycle, 1500);
    stim.window_bytes(4, change_cycle + 3000, stop_cycle, 0, bytes, max_length);
    stim.check_rate("slice 4 flow 513 code 78", bytes[513], rate_bytes_per_cycle(8'h78), stop_cycle - change_cycle - 3000, 1500);

    model.log_enable = 0;
    model.departures.delete();

    // The slowest flows hold their descriptors for millions of cycles; read the counters, then a reset empties the block
    stim.feeding = 0;
    wait_cycles(400);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < SLICE_COUNTER_ENTRIES; i++)
        stim.config_op(s, 3, 0, i);
    wait_sent(2000);
    wait_cycles(400);
    apply_reset(16);
    wait_ready();
    long_packet_rounds();
    audit("mfbr");
  endtask

  // Slice 4: two classes with 9,000-byte packets and quanta of 256 beside a flow of class 0 at code 78, so that at
  // most choices no present class can go positive within one round. Class 0 comes and goes with that flow and
  // moves the turn, which the bound of one packet per class per round does not cover, so each of the two classes
  // must get 40% of their bytes, and together they must fill the frames that class 0 leaves.
  task automatic long_packet_rounds();
    longint start_cycle;
    longint bytes[int];
    int max_length[int];
    stim.config_op(4, 2, 1, 3, 256);
    stim.config_op(4, 2, 1, 5, 256);
    stim.setup_flow(4, 513, 1, 0, 1, 8'h78, 1, 8, LENGTH_FIXED, 1500);
    stim.setup_flow(4, 600, 2, 3, 1, 0, 1, 8, LENGTH_FIXED, 9000);
    stim.setup_flow(4, 601, 3, 5, 1, 0, 1, 8, LENGTH_FIXED, 9000);
    stim.feed_clear();
    stim.feed_flow(4, 513);
    stim.feed_flow(4, 600);
    stim.feed_flow(4, 601);
    wait_quiet(1000);
    stim.feeding = 1;
    wait_cycles(500);
    model.log_enable = 1;
    start_cycle = cycle;
    wait_cycles(6000);
    stim.feeding = 0;
    stim.feed_clear();
    stim.window_bytes(4, start_cycle, cycle, 1, bytes, max_length);
    if (!bytes.exists(3) || !bytes.exists(5))
      fail("slice 4: a class of 9,000-byte packets sent nothing while backlogged");
    else begin
      $display("  slice 4 classes 3 and 5, quantum 256, 9,000-byte packets beside class 0: %0d and %0d bytes",
               bytes[3], bytes[5]);
      if (bytes[3] * 10 < (bytes[3] + bytes[5]) * 4 || bytes[5] * 10 < (bytes[3] + bytes[5]) * 4
          || bytes[3] + bytes[5] < 500 * 9000)
        fail($sformatf("slice 4 classes 3 and 5 of equal quanta sent %0d and %0d bytes in 6,000 cycles", bytes[3], bytes[5]));
    end
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // AMBR accuracy, sessions over their rate while others wait, and idle gaps
  task automatic run_ambr();
    longint start_cycle;
    longint stop_cycle;
    longint big_cycle;
    longint gap_cycles;
    longint bytes[int];
    longint session_bytes[int];
    int max_length[int];
    longint first_after;
    longint slice3_last;
    longint idle_cycles;
    real rate;
    watchdog_cycles = 300000;
    if (long_gaps)
      watchdog_cycles = 17200000;
    bring_up();

    // Slice 0: two limited sessions among unlimited ones
    stim.setup_session(0, 10, 8'h68, 0);
    stim.setup_session(0, 11, 8'h60, 3);
    for (int k = 0; k < 4; k++) begin
      stim.setup_flow(0, 100 + k, 10, 2 * k, 1, 0, 1, 8, LENGTH_FIXED, 256);
      stim.setup_flow(0, 200 + k, 12 + k % 2, 2 * k, 1, 0, 1, 40, LENGTH_IMIX);
    end
    stim.setup_flow(0, 110, 11, 1, 1, 0, 1, 8, LENGTH_FIXED, 512);
    stim.setup_flow(0, 111, 11, 3, 1, 0, 1, 8, LENGTH_FIXED, 512);

    // Slice 1: one limited session with 48 busy flows in class 1 beside an unlimited session
    stim.setup_session(1, 20, 8'h60, 0);
    for (int k = 0; k < 48; k++)
      stim.setup_flow(1, 300 + k, 20, 1, 1, 0, 1, 3, LENGTH_FIXED, 256);
    for (int k = 0; k < 4; k++)
      stim.setup_flow(1, 400 + k, 21, 1, 1, 0, 1, 40, LENGTH_FIXED, 256);
    stim.setup_flow(1, 500, 22, 7, 1, 0, 1, 1, LENGTH_FIXED, 64);

    // Slice 2: a masked flow comes back after its class's virtual time has wrapped
    stim.setup_session(2, 30, 8'h58, 0);
    stim.setup_flow(2, 30, 30, 3, 1, 0, 1, 8, LENGTH_FIXED, 64);
    stim.setup_flow(2, 31, 30, 5, 1, 0, 1, 1, LENGTH_FIXED, 9000);
    stim.setup_flow(2, 32, 31, 3, 255, 0, 1, 8, LENGTH_FIXED, 64);

    // Slice 3: idle gap beyond a calendar turn
    stim.setup_session(3, 40, 8'h60, 4);
    stim.setup_flow(3, 40, 40, 2, 1, 8'h60, 1, 8, LENGTH_FIXED, 1000);
    for (int k = 0; k < 4; k++) begin
      stim.feed_flow(0, 100 + k);
      stim.feed_flow(0, 200 + k);
    end
    stim.feed_flow(0, 110);
    stim.feed_flow(0, 111);
    for (int k = 0; k < 48; k++)
      stim.feed_flow(1, 300 + k);
    for (int k = 0; k < 4; k++)
      stim.feed_flow(1, 400 + k);
    stim.feed_flow(2, 30);
    stim.feed_flow(2, 32);

    // Slice 0: four flows at code 4B (44 bytes a unit) whose third packet of 16,383 bytes leaves a debt of about
    // 16,380 bytes, 372 units. Their parks are clamped at 254 units, so they are released still in debt and kept
    // in their calendar slot, at least two of them in one slot, and must leave on the next turn.
    for (int k = 0; k < 4; k++)
      stim.setup_flow(0, 120 + k, 14, 5, 1, 8'h4B, 1, 0, LENGTH_FIXED, 16383);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 4; k++)
        stim.send_data(0, 120 + k, 16383);

    // Slice 0: flow 130 at code 3F (15 bytes a unit) is left idle with a debt of about 16,350 bytes, which takes
    // 1,090 units to repay. The background sweep refills it once its stamp is 1,024 units old, and a packet sent
    // 1,070 units after the debt began must still wait for the rest.
    stim.setup_flow(0, 130, 14, 7, 1, 8'h3F, 1, 0, LENGTH_FIXED, 16383);
    stim.send_data(0, 130, 16383);
    stim.send_data(0, 130, 16383);
    stim.send_data(0, 130, 16351);
    kept_inside = 4;
    fork
      watch_kept_flows();
      watch_idle_debt();
    join_none
    wait_quiet(3000);

    // Fill so that unlimited sessions are never short of descriptors
    model.log_enable = 1;
    stim.send_data(2, 31);
    fill_backlog(2000);
    stim.send_data(3, 40);
    stim.send_data(3, 40);
    wait_cycles(1500);
    model.start_rate_check(cycle);
    start_cycle = cycle;
    window_clear();
    window_on = 1;
    for (int n = 0; n < 10; n++) begin
      wait_cycles(2100);
      stim.send_data(1, 500);
    end
    stop_cycle = cycle;
    window_on = 0;
    stim.feeding = 0;

    slice3_last = 0;
    foreach (model.departures[i])
      if (model.departures[i].slice == 3 && model.departures[i].cycle > slice3_last)
        slice3_last = model.departures[i].cycle;

    // Session rates
    foreach (model.departures[i]) begin
      departure_t d;
      int key;
      d = model.departures[i];
      if (d.kind != int'(KIND_DATA) || d.cycle < start_cycle || d.cycle > stop_cycle)
        continue;
      key = d.slice * 1000 + d.session;
      if (!session_bytes.exists(key))
        session_bytes[key] = 0;
      session_bytes[key] += d.length;
    end
    stim.check_rate("slice 0 session 10 code 68", session_bytes[10], rate_bytes_per_cycle(8'h68), stop_cycle - start_cycle, 256);
    stim.check_rate("slice 0 session 11 code 60", session_bytes[11], rate_bytes_per_cycle(8'h60), stop_cycle - start_cycle, 512);
    stim.check_rate("slice 1 session 20 code 60", session_bytes[1020], rate_bytes_per_cycle(8'h60), stop_cycle - start_cycle, 256);
    for (int k = 0; k < 4; k++) begin
      check_backlogged(0, 200 + k, "unlimited sessions beside parked ones");
      check_backlogged(1, 400 + k, "unlimited sessions beside parked ones");
    end
    for (int s = 0; s < 2; s++) begin
      $display("  slice %0d: %0.2f data descriptors per 1,000 cycles with limited sessions parked, at least %0d inside",
               s, per_kcycle(s), least_inside[s]);
      if (per_kcycle(s) < 99.0)
        fail($sformatf("slice %0d sent %0.2f per 1,000 cycles while unlimited sessions were backlogged", s, per_kcycle(s)));
    end

    // Class 7 arrivals in slice 1 are not locked out by class 1
    foreach (model.departures[i])
      if (model.departures[i].slice == 1 && model.departures[i].flow == 500
          && model.departures[i].cycle - model.departures[i].accepted > 400)
        fail($sformatf("slice 1 class 7 descriptor waited %0d cycles behind a saturated class 1",
                       model.departures[i].cycle - model.departures[i].accepted));

    // After the 9,000-byte grant, session 30 is due in 62 to 71 time units, and flow 30 must then be served
    rate = rate_bytes_per_cycle(8'h58);
    big_cycle = -1;
    foreach (model.departures[i])
      if (model.departures[i].slice == 2 && model.departures[i].flow == 31)
        big_cycle = model.departures[i].cycle;
    if (big_cycle < 0)
      fail("slice 2: the 9,000-byte descriptor of flow 31 did not leave during the window");
    first_after = -1;
    foreach (model.departures[i])
      if (model.departures[i].slice == 2 && model.departures[i].flow == 30 && model.departures[i].cycle > big_cycle) begin
        first_after = model.departures[i].cycle;
        break;
      end
    $display("  slice 2 flow 30 resumed %0d cycles after the 9,000-byte grant, due after %0.0f to %0.0f",
             first_after - big_cycle, (9000.0 - 1024.0) / rate, 9000.0 / rate);
    if (first_after < 0 || real'(first_after - big_cycle) > 9000.0 / rate + 3.0 * SLOT_CYCLES)
      fail("slice 2 flow 30 was not served when its session came due: its finish time was stale");
    if (first_after >= 0 && real'(first_after - big_cycle) < (9000.0 - 1024.0) / rate - 2.0 * SLOT_CYCLES)
      fail("slice 2 flow 30 was served while its session's AMBR bucket was negative");
    model.log_enable = 0;
    model.departures.delete();

    // Lift the limits to drain
    stim.config_op(0, 1, 1, 10, 0);
    stim.config_op(0, 1, 1, 11, 0);
    stim.config_op(1, 1, 1, 20, 0);
    stim.config_op(2, 1, 1, 30, 0);
    wait_quiet(20000);

    // Slice 3: after an idle gap both buckets hold more than the 8,000 bytes of a burst, which leaves at once.
    // The first gap is the window above, over 20,000 cycles, which refill 19,500 bytes at 256 bytes per unit.
    // The second goes beyond one calendar turn (65,536 cycles), so that every slot written back by the drain
    // comes round again; +long adds one beyond the wrap of 16-bit unit timestamps (16.8 million cycles).
    for (int gap = 0; gap < (long_gaps ? 3 : 2); gap++) begin
      gap_cycles = gap == 0 ? 0 : (gap == 1 ? 70000 : 16900000);
      wait_cycles(int'(gap_cycles));
      idle_cycles = cycle - slice3_last;
      $display("  slice 3 idle for %0d cycles", idle_cycles);
      if (idle_cycles < 20000)
        fail($sformatf("testbench precondition: slice 3 idle for %0d cycles only", idle_cycles));
      model.log_enable = 1;
      for (int n = 0; n < 8; n++)
        stim.send_data(3, 40);
      wait_quiet(3000);
      foreach (model.departures[i])
        if (model.departures[i].cycle - model.departures[i].accepted > LATENCY_LIMIT_CYCLES + 10 * 8 + 20)
          fail($sformatf("slice 3 descriptor waited %0d cycles after an idle gap of %0d cycles with full buckets",
                         model.departures[i].cycle - model.departures[i].accepted, idle_cycles));
      foreach (model.departures[i])
        if (model.departures[i].slice == 3 && model.departures[i].cycle > slice3_last)
          slice3_last = model.departures[i].cycle;
      model.log_enable = 0;
      model.departures.delete();
    end

    // The kept flows of slice 0: not before the debt is repaid, and on the second turn at the latest
    wait_cycles(100);
    while (kept_inside > 0 && cycle < watchdog_cycles - 5000)
      wait_cycles(100);
    for (int k = 0; k < 4; k++) begin
      $display("  slice 0 flow %0d, kept for a second turn: fourth packet %0d cycles after the third",
               120 + k, kept_fourth[k] - kept_third[k]);
      if (kept_third[k] < 0 || kept_fourth[k] < 0)
        fail($sformatf("slice 0 flow %0d: its fourth packet, kept in the calendar in debt, never left", 120 + k));
      else if (kept_fourth[k] - kept_third[k] < 370 * SLOT_CYCLES || kept_fourth[k] - kept_third[k] > 514 * SLOT_CYCLES)
        fail($sformatf("slice 0 flow %0d left %0d cycles after its debt of 372 units began, allowed %0d to %0d",
                       120 + k, kept_fourth[k] - kept_third[k], 370 * SLOT_CYCLES, 514 * SLOT_CYCLES));
    end

    // The idle flow in debt of slice 0
    idle_random = 0;
    while ((debt_fourth < 0 || kept_inside > 0) && cycle < watchdog_cycles - 5000)
      wait_cycles(100);
    idle_random = 1;
    $display("  slice 0 flow 130, idle in debt: packet sent %0d units after the debt began, left after %0d units",
             (debt_sent - debt_third) / SLOT_CYCLES, (debt_fourth - debt_third) / SLOT_CYCLES);
    if (debt_fourth < 0)
      fail("slice 0 flow 130: the packet sent while the flow was idle in debt never left");
    else if (debt_fourth - debt_third < 1088 * SLOT_CYCLES || debt_fourth - debt_third > 1100 * SLOT_CYCLES + 400)
      fail($sformatf("slice 0 flow 130 left %0d units after a debt of 1,090 units began, allowed 1,088 to 1,100",
                     (debt_fourth - debt_third) / SLOT_CYCLES));
    audit("ambr");
  endtask

  // Departures of the third and fourth packets of the kept flows in slice 0
  longint kept_third[4];
  longint kept_fourth[4];

  task automatic watch_kept_flows();
    for (int k = 0; k < 4; k++) begin
      kept_third[k] = -1;
      kept_fourth[k] = -1;
    end
    while (kept_inside > 0) begin
      @(cycle_done);
      kept_inside = debt_sent >= 0 && debt_fourth < 0;
      for (int k = 0; k < 4; k++) begin
        if (model.flow_packets[0][120 + k] >= 3 && kept_third[k] < 0)
          kept_third[k] = cycle;
        if (model.flow_packets[0][120 + k] >= 4 && kept_fourth[k] < 0)
          kept_fourth[k] = cycle;
        if (kept_fourth[k] < 0)
          kept_inside++;
      end
    end
  endtask

  // The idle flow in debt of slice 0: its third packet, the packet sent 1,070 units later, and its departure
  longint debt_third = -1;
  longint debt_sent = -1;
  longint debt_fourth = -1;

  task automatic watch_idle_debt();
    while (model.flow_packets[0][130] < 3)
      @(cycle_done);
    debt_third = cycle;
    while (cycle < debt_third + 1070 * SLOT_CYCLES)
      @(cycle_done);
    debt_sent = cycle;
    kept_inside++;
    stim.send_data(0, 130, 64);
    while (model.flow_packets[0][130] < 4)
      @(cycle_done);
    debt_fourth = cycle;
    kept_inside--;
  endtask

  // Every busy flow in one flow-context bank at full load
  task automatic run_samebank();
    longint start_cycle;
    watchdog_cycles = 45000;
    bring_up();
    for (int s = 0; s < SLICES; s++) begin
      int bank;
      bank = s % 4;
      stim.setup_session(s, 7, 8'h68, 1);
      for (int k = 0; k < 100; k++) begin
        int f;
        int rate;
        f = bank * 256 + (k * 7 + s) % 256;
        rate = (k % 10 == 3) ? 8'h70 : 0;
        stim.setup_flow(s, f, k % 5 == 0 ? 7 : k % 10, k % CLASSES, $urandom_range(32, 1), rate, 1,
                   rate != 0 ? 2 : 3, LENGTH_IMIX);
        stim.feed_flow(s, f);
      end
    end
    wait_quiet(6000);
    fill_backlog(2400);
    window_clear();
    window_on = 1;
    start_cycle = cycle;
    for (int n = 0; n < 60; n++) begin
      int s;
      int f;
      wait_cycles(150);
      s = n % SLICES;
      f = stim.feed_list[s][$urandom_range(stim.feed_count[s] - 1)];
      if (n % 3 == 0)
        stim.config_op(s, 0, 1, f, flow_word(stim.tb_flow[s][f].session, stim.tb_flow[s][f].klass, $urandom_range(255),
                                        n % 2 == 0 ? 8'h70 : 0, $urandom_range(63), $urandom_range(1), 1));
      else
        stim.config_op(s, 3, 0, $urandom_range(11));
    end
    wait_cycles(1000);
    window_on = 0;
    stim.feeding = 0;
    for (int s = 0; s < SLICES; s++) begin
      real sent;
      real taken;
      sent = real'(out_count[s] + out_other[s]) * 1000.0 / real'(cycle - start_cycle);
      taken = in_per_kcycle(s);
      $display("  slice %0d: %0.2f sent and %0.2f accepted per 1,000 cycles, at least %0d descriptors inside", s, sent, taken,
               least_inside[s]);
      if (per_kcycle(s) + 1000.0 * real'(out_other[s]) / real'(cycle - start_cycle) < 99.0)
        fail($sformatf("slice %0d sent %0.2f per 1,000 cycles with every busy flow in one bank, one per 10 cycles is 100", s, sent));
      if (least_inside[s] < 20)
        fail($sformatf("testbench precondition: slice %0d held only %0d descriptors during the window", s, least_inside[s]));
      if (taken < 99.0)
        fail($sformatf("slice %0d accepted %0.2f per 1,000 cycles with every busy flow in one bank, one per 10 cycles is 100", s, taken));
    end
    for (int s = 0; s < SLICES; s++)
      stim.config_op(s, 1, 1, 7, 0);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < stim.feed_count[s]; i++)
        stim.config_op(s, 0, 1, stim.feed_list[s][i], flow_word(stim.tb_flow[s][stim.feed_list[s][i]].session, stim.tb_flow[s][stim.feed_list[s][i]].klass,
                                                      1, 0, 0, 0, 1));
    audit("samebank");
  endtask

  // A second descriptor arrives in every cycle around the grant of a flow's only descriptor
  task automatic run_appendgrant();
    watchdog_cycles = 30000;
    bring_up();

    // A quantum of 65,536 bytes, so that no class gives up a frame for its deficit
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CLASSES; c++)
        stim.config_op(s, 2, 1, c, 0);
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_flow(s, 700 + s, 3, s, 1, 0, 1, 4, LENGTH_UNIFORM, 64, 16383);
      stim.setup_flow(s, 800 + s, 4, 7 - s, 9, 8'h98, 1, 4, LENGTH_FIXED, 64);
    end
    wait_quiet(2000);
    model.log_enable = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int delay = 0; delay < 100; delay += SLICES) begin
        for (int s = 0; s < SLICES; s++) begin
          int f;
          f = pass == 0 ? 700 + s : 800 + s;
          stim.push(stim.data_descriptor(s, f, stim.pick_length(s, f)), 0);
        end
        for (int step = 0; step < delay + SLICES; step++) begin
          wait_cycles(1);
          for (int s = 0; s < SLICES; s++)
            if (step == delay + s)
              stim.push(stim.data_descriptor(s, pass == 0 ? 700 + s : 800 + s, 64), 0);
        end
        wait_quiet(1000);
      end

    // Random trains onto one flow
    for (int n = 0; n < 40; n++) begin
      int s;
      s = $urandom_range(SLICES - 1);
      stim.send_data(s, 700 + s, -1, $urandom_range(12));
      if ($urandom_range(3) == 0)
        wait_quiet(1000);
    end
    wait_quiet(2000);
    foreach (model.departures[i])
      if (model.departures[i].cycle - model.departures[i].accepted > LATENCY_LIMIT_CYCLES + 30)
        fail($sformatf("slice %0d flow %0d descriptor took %0d cycles with a nearly empty block",
                       model.departures[i].slice, model.departures[i].flow,
                       model.departures[i].cycle - model.departures[i].accepted));
    model.log_enable = 0;
    model.departures.delete();
    audit("appendgrant");
  endtask

  // Priority and round robin at the merge under a slow header editor
  task automatic run_merge();
    longint start_cycle;
    longint stop_cycle;
    int counts[SLICES];
    int higher;
    watchdog_cycles = 40000;
    bring_up();

    // Random ready with every source busy
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_flow(s, 1, 1, s, 1, 0, 1, 6, LENGTH_IMIX);
      stim.setup_flow(s, 2, 2, 7 - s, 1, 0, 1, 6, LENGTH_IMIX);
      stim.feed_flow(s, 1);
      stim.feed_flow(s, 2);
    end
    wait_quiet(2000);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    stim.feeding = 1;
    for (int n = 0; n < 30; n++) begin
      desc_t d;
      wait_cycles(60);
      d = stim.data_descriptor(0, 1, 64);
      d[SESSION_MSB:SESSION_MSB-2] = 3'd7;
      stim.push(d);
      stim.config_op(n % 8 == 6 ? 7 : n % 8, 2, 0, n % 8);
    end
    stim.feeding = 0;
    wait_quiet(8000);
    stim.feed_clear();

    // One descriptor every 35 cycles: class 5 busy in slices 1 to 3. A starved slice stops taking descriptors once
    // its egress is full, so slice 0 gets one class 0 and then one class 7 descriptor per episode.
    for (int s = 1; s <= 3; s++) begin
      stim.setup_flow(s, 20, 20, 5, 1, 0, 1, 40, LENGTH_FIXED, 1500);
      stim.setup_flow(s, 21, 21, 5, 1, 0, 1, 40, LENGTH_FIXED, 1500);
      stim.feed_flow(s, 20);
      stim.feed_flow(s, 21);
    end
    stim.setup_flow(0, 20, 20, 0, 1, 0, 1, 30, LENGTH_FIXED, 1500);
    stim.setup_flow(0, 27, 27, 7, 1, 0, 1, 1, LENGTH_FIXED, 64);
    wait_quiet(3000);
    fill_backlog(1200);
    ready_mode = READY_PERIOD;
    ready_period = 35;
    model.log_enable = 1;
    wait_cycles(2000);
    start_cycle = cycle;
    for (int n = 0; n < 6; n++) begin
      wait_cycles(1200);
      stim.send_data(0, 20);
      stim.send_data(0, 27);
      wait_cycles(200);
      stim.config_op(7, 0, 0, 1);
    end
    wait_cycles(1500);
    stop_cycle = cycle;
    stim.feeding = 0;

    // Class 7 and the top's own items overtake class 5 within a bounded time
    higher = 0;
    foreach (counts[s])
      counts[s] = 0;
    foreach (model.departures[i]) begin
      departure_t d;
      d = model.departures[i];
      if (d.cycle < start_cycle || d.cycle > stop_cycle)
        continue;
      if (d.kind == int'(KIND_DATA) && d.slice >= 1 && d.slice <= 3)
        counts[d.slice]++;
      else
        higher++;
      if (d.kind == int'(KIND_DATA) && d.slice == 0 && d.flow == 27) begin
        int overtaken;
        overtaken = 0;
        foreach (model.departures[j])
          if (model.departures[j].kind == int'(KIND_DATA) && model.departures[j].slice >= 1 && model.departures[j].slice <= 3
              && model.departures[j].cycle > d.accepted + 150 && model.departures[j].cycle < d.cycle)
            overtaken++;
        $display("  class 7 descriptor of slice 0 left %0d cycles after it was accepted, %0d class 5 descriptors left meanwhile",
                 d.cycle - d.accepted, overtaken);
        if (overtaken > 2 || d.cycle - d.accepted > 3000)
          fail($sformatf("class 7 descriptor of slice 0 waited %0d cycles while %0d class 5 descriptors of other slices went first",
                         d.cycle - d.accepted, overtaken));
      end
      if (d.kind == int'(KIND_DATA) && d.slice == 0 && d.flow != 27) begin
        bit covered;
        covered = 0;
        foreach (model.departures[j])
          if (model.departures[j].slice == 0 && model.departures[j].flow == 27
              && model.departures[j].accepted <= d.cycle && model.departures[j].cycle >= d.cycle)
            covered = 1;
        if (!covered)
          fail($sformatf("class 0 descriptor of slice 0 left at cycle %0d while class 5 heads waited and no class 7 was behind it",
                         d.cycle));
      end
    end
    // Each departure of higher rank may move the turn by one place
    $display("  class 5 descriptors from slices 1, 2, 3: %0d %0d %0d, with %0d departures of higher rank between them",
             counts[1], counts[2], counts[3], higher);
    for (int a = 1; a <= 3; a++)
      for (int b = a + 1; b <= 3; b++)
        if (counts[a] - counts[b] > 2 + higher || counts[b] - counts[a] > 2 + higher)
          fail($sformatf("slices %0d and %0d of equal rank got %0d and %0d turns, round robin allows a difference of %0d",
                         a, b, counts[a], counts[b], 2 + higher));
    ready_mode = READY_HIGH;
    model.log_enable = 0;
    model.departures.delete();
    audit("merge");
  endtask

  // Pass-through bus through resets of the scheduler domain
  task automatic run_bus();
    watchdog_cycles = 12000;
    bus_valid_percent = 100;
    bring_up();
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_flow(s, 9, 1, 1, 1, 0, 1, 4, LENGTH_IMIX);
      stim.feed_flow(s, 9);
    end
    stim.feeding = 1;
    for (int n = 0; n < 4; n++) begin
      wait_cycles($urandom_range(600, 200));
      bus_valid_percent = n * 30;
      stim.feeding = 0;
      apply_reset(16);
      stim.forget_offers(drive_valid, drive_data);
      wait_ready();
      for (int s = 0; s < SLICES; s++) begin
        stim.setup_flow(s, 9, 1, 1, 1, 0, 1, 4, LENGTH_IMIX);
        stim.feed_flow(s, 9);
      end
      stim.feeding = 1;
    end
    stim.feeding = 0;
    wait_quiet(4000);
    $display("  bus words checked: %0d", bus_checked);
    if (bus_checked < 2000)
      fail("too few bus words checked");
    audit("bus");
  endtask

  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    long_gaps = $test$plusargs("long");
    void'($urandom(seed));
    window_clear();
    $display("shaper_tb: test %s seed %0d sched_clk %0.4f ns bus_clk %0.4f ns", test_name, seed, sched_period_ns, bus_period_ns);
    case (test_name)
      "workload": run_workload();
      "config": run_config();
      "drops": run_drops();
      "reset": run_reset();
      "dwrr": run_dwrr();
      "wfq": run_wfq();
      "mfbr": run_mfbr();
      "ambr": run_ambr();
      "samebank": run_samebank();
      "appendgrant": run_appendgrant();
      "merge": run_merge();
      "bus": run_bus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("  %0d inputs, %0d data out, %0d drop notices, %0d replies, %0d cycles", model.inputs, model.data_out,
             model.drops_out, model.replies_out, cycle);
    finish_run();
  end

endmodule
