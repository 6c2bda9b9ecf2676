// Self-checking top-level testbench of shaper_top
`timescale 1ns/1ps

module shaper_tb;

  import shaper_pkg::*;
  import shaper_model_pkg::*;
  import shaper_stimulus_pkg::*;

  localparam int BUS_W = BUS_DATA_W + BUS_SIDE_W;
  localparam int MAX_ERRORS = 10;

  // Eligible entries of one class; tests that need waiting flows size their classes from it
  localparam int CLASS_ENTRIES = ELIGIBLE_ENTRIES / CLASSES;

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
  longint run_start = 0;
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
    if (cycle - run_start >= watchdog_cycles) begin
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

  // Cycles of every transfer on desc_out, while a test asks for them
  bit     port_log_on = 0;
  longint port_log[$];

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
      if (port_log_on)
        port_log.push_back(cycle);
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
          if (real'(longest[s][n]) / rate_bytes_per_cycle(8'(code[s][n])) / real'(UNIT_CYCLES) > release_units)
            release_units = real'(longest[s][n]) / rate_bytes_per_cycle(8'(code[s][n])) / real'(UNIT_CYCLES);
          stim.config_op(s, 1, 1, n, {52'd0, 4'd0, 8'(code[s][n])});
        end
    stim.feeding = 1;
    wait_cycles(cycles);
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < SESSIONS_PER_SLICE; n++)
        if (code[s][n] != 0)
          stim.config_op(s, 1, 1, n, 0);
    wait_cycles(int'((release_units + 3.0) * real'(UNIT_CYCLES)));
  endtask

  // Tests that rely on backlogged flows check it: with at least 20 inside, some are past the egress path
  function automatic void check_backlogged(int s, int f, string why, int least = 20);
    if (flow_least[s][f] < least)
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
    parking_neighbours();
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
      limit = 9000.0 / rate_bytes_per_cycle(8'(code[model.departures[i].slice])) + 3.0 * UNIT_CYCLES + 100.0;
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
    due_cycles = (476 * UNIT_CYCLES + 15) / 16;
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
    wait_cycles(int'(due_cycles) + 14 * UNIT_CYCLES);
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
        if (d.cycle - parked_from[s] < due_cycles - 2 * UNIT_CYCLES)
          fail($sformatf("slice %0d flow %0d left %0d cycles after its session parked, %0d before the session came due",
                         s, d.flow, d.cycle - parked_from[s], due_cycles - (d.cycle - parked_from[s])));
        if (d.cycle - parked_from[s] > due_cycles + 10 * UNIT_CYCLES)
          fail($sformatf("slice %0d flow %0d came back %0d cycles after its session was due, at most 10 time units allowed",
                         s, d.flow, d.cycle - parked_from[s] - due_cycles));
      end
      if (count != 2)
        fail($sformatf("slice %0d: %0d of the 2 packets held by session %0d left", s, count, session[s]));

      // 24 packets of 64 bytes against a bucket of 1,024: 8 debts of one unit, each repaid at the next refill and
      // followed within 32 cycles by the return of the session's flows
      $display("  slice %0d session %0d: %0d of 24 packets of flows %0d and %0d left, the last %0d cycles after the first arrived",
               s, 486 + s, pair_count, 984 + s, 1010 + s, last_pair - first_pair);
      if (pair_count != 24 || last_pair - first_pair > 8 * (UNIT_CYCLES + 32) + 1000)
        fail($sformatf("slice %0d session %0d: %0d of 24 packets left within %0d cycles, a flow moved out while the session was parked came back late",
                       s, 486 + s, pair_count, 8 * (UNIT_CYCLES + 32) + 1000));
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

  // A parked session stays parked while the sessions next to it park and come due, also for its flows that become
  // backlogged meanwhile. In every slice, flow 930 of session 393 (512 bytes a unit, a bucket of 1,024 bytes) is
  // alone in class 5 and sends one packet of 16,383 bytes, which parks the session for about 30 units, with four
  // more packets behind. Sessions 390 to 397 around it pay 64 bytes a unit and are kept supplied with 600-byte
  // packets in class 2, so that each of them parks and comes due every few units. Flows 931 to 934 of session 393
  // get a packet each, one every three units. Nothing more of session 393 may leave during the next 16 units.
  task automatic parking_neighbours();
    watchdog_cycles += 8000;
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 393, 8'h68, 0);
      stim.setup_flow(s, 930, 393, 5, 1, 0, 1, 0, LENGTH_FIXED, 64);
      for (int k = 1; k <= 4; k++)
        stim.setup_flow(s, 930 + k, 393, 6, 1, 0, 1, 0, LENGTH_FIXED, 64);
      for (int n = 390; n <= 397; n++)
        if (n != 393) begin
          stim.setup_session(s, n, 8'h50, 0);
          stim.setup_flow(s, 500 + n, n, 2, 1, 0, 1, 4, LENGTH_FIXED, 600);
          stim.feed_flow(s, 500 + n);
        end
    end
    wait_quiet(2000);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++) begin
      stim.send_data(s, 930, 16383);
      for (int n = 0; n < 4; n++)
        stim.send_data(s, 930, 64);
    end
    wait_sent(200);
    stim.feeding = 1;
    for (int k = 1; k <= 4; k++) begin
      wait_cycles(3 * UNIT_CYCLES);
      for (int s = 0; s < SLICES; s++)
        stim.send_data(s, 930 + k, 64);
    end
    wait_cycles(4 * UNIT_CYCLES);
    stim.feeding = 0;
    stim.feed_clear();
    for (int s = 0; s < SLICES; s++) begin
      int count;
      int neighbours;
      count = 0;
      neighbours = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].session == 393)
          count++;
        else if (model.departures[i].slice == s && model.departures[i].session != 393)
          neighbours++;
      $display("  slice %0d session 393: %0d of 9 packets left in 16 units while parked, %0d packets of sessions 390 to 397 meanwhile",
               s, count, neighbours);
      if (count != 1)
        fail($sformatf("slice %0d session 393 sent %0d packets within 16 units of a debt of 30 units, only the packet that parked it may leave (Sessions)",
                       s, count));
    end

    // Unlimited again to drain
    for (int s = 0; s < SLICES; s++)
      for (int n = 390; n <= 397; n++)
        stim.setup_session(s, n, 0, 0);
    wait_quiet(8000);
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
    park_after_reset();
  endtask

  // The calendar's drain starts behind real time by the slots that pass during the reset sweep, and catches up
  // at one slot a frame. In every slice, session 96 at code 6C (96 bytes a slot, a bucket of 1,024 bytes) is left
  // 1,000 bytes in debt by the first packet after a reset, so a second packet of 64 bytes waits 11 slots in the
  // calendar and must leave within 14 slots of the first. A slot counter that starts 64 slots ahead holds it
  // behind a drain that lags by 64 more, about 25 slots.
  task automatic park_after_reset();
    longint first[SLICES];
    longint second[SLICES];
    int     left;
    watchdog_cycles += 3000;
    apply_reset(16);
    wait_ready();
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 96, 8'h6C, 0);
      stim.setup_flow(s, 960, 96, 2, 1, 0, 1, 0, LENGTH_FIXED, 64);
    end
    for (int s = 0; s < SLICES; s++) begin
      stim.send_data(s, 960, 2024);
      stim.send_data(s, 960, 64);
      first[s] = -1;
      second[s] = -1;
    end

    left = 0;
    while (left < SLICES && cycle - run_start < watchdog_cycles - 500) begin
      @(cycle_done);
      left = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (model.flow_packets[s][960] >= 1 && first[s] < 0)
          first[s] = cycle;
        if (model.flow_packets[s][960] >= 2 && second[s] < 0)
          second[s] = cycle;
        left += second[s] >= 0;
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      $display("  slice %0d session 96 at code 6C, 1,000 bytes in debt after reset: the next packet left %0d cycles after the first",
               s, second[s] - first[s]);
      if (first[s] < 0 || second[s] < 0)
        fail($sformatf("slice %0d: session 96 at code 6C did not send both packets after reset (Token buckets, Sessions)", s));
      else if (second[s] - first[s] > 14 * SLOT_CYCLES)
        fail($sformatf("slice %0d: session 96 at code 6C waited %0d slots after a reset to repay a debt of 1,000 bytes, which its rate repays in 11 (Token buckets, Sessions)",
                       s, (second[s] - first[s]) / SLOT_CYCLES));
    end
    wait_quiet(3000);
  endtask

  // Class shares by quantum
  task automatic run_dwrr();
    longint start_cycle;
    longint stop_cycle;
    int quanta[SLICES][CLASSES];
    bit active[SLICES][CLASSES];
    watchdog_cycles = 65000;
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
    stim.feed_clear();
    wait_quiet(40000);
    busy_beside_parking();
    masked_beside_busy();
    audit("dwrr");
  endtask

  // Slices 0 and 1: an unlimited flow U with a backlog of 256-byte descriptors shares its class with flows of
  // sessions that park at their first or second grant, each session with a bucket of 1,024 bytes and kept
  // supplied with 600-byte descriptors. In slice 0 the sessions pay 64 bytes a unit and there are four for each
  // entry of the class and eight more; in slice 1, 56 sessions pay 128 bytes a unit. While U holds descriptors,
  // every frame must have a grant.
  //
  // U's backlog builds up while its session is parked by one packet of 16,383 bytes of another flow at 768 bytes
  // a unit. The session is written to no limit before it comes due 20 units later, so U has no limit from its
  // first departure on.
  //
  // U is fed to 350 descriptors in both slices, more than the 300 frames can take, so that it stays backlogged
  // whatever share of the grants the parking flows get. The input takes about 730 descriptors for the two slices
  // in the 14 units of feeding, so a deeper backlog would not be reached. With the parking flows' two each, at most
  // 463 of the 1,024 slots are used.
  task automatic busy_beside_parking();
    int     parkers[2];
    int     codes[2];
    longint first[2];
    int     waited;
    parkers = '{4 * CLASS_ENTRIES + 8, 56};
    codes = '{8'h50, 8'h58};
    for (int s = 0; s < 2; s++) begin
      stim.setup_session(s, 500, 8'h6C, 0);
      stim.setup_flow(s, 900, 500, 3, 1, 0, 1, 350, LENGTH_FIXED, 256);
      stim.setup_flow(s, 901, 500, 3, 1, 0, 1, 0, LENGTH_FIXED, 16383);
      for (int k = 0; k < parkers[s]; k++) begin
        stim.setup_session(s, 100 + k, codes[s], 0);
        stim.setup_flow(s, 600 + k, 100 + k, 3, 1, 0, 1, 2, LENGTH_FIXED, 600);
      end
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < 2; s++) begin
      stim.send_data(s, 901, 16383);
      stim.feed_flow(s, 900);
    end
    wait_sent(100);
    while (model.flow_packets[0][901] == 0 || model.flow_packets[1][901] == 0)
      wait_cycles(1);
    stim.feeding = 1;
    wait_cycles(14 * UNIT_CYCLES);

    // The parking flows start six units before U's session comes due
    for (int s = 0; s < 2; s++) begin
      stim.feed_flow(s, 900, 0);
      for (int k = 0; k < parkers[s]; k++)
        stim.feed_flow(s, 600 + k);
      stim.config_op(s, 1, 1, 500, 0);
    end
    waited = 0;
    while (!(model.flow_packets[0][900] > 0 && model.flow_packets[1][900] > 0) && waited < 12 * UNIT_CYCLES) begin
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(3000);
    stim.feeding = 0;
    stim.feed_clear();

    // Every frame of the 300 from U's first departure
    for (int s = 0; s < 2; s++) begin
      int grants;
      int held;
      first[s] = -1;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 900 && first[s] < 0)
          first[s] = model.departures[i].cycle;
      grants = 0;
      held = model.flow_outstanding(s, 900);
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].kind == int'(KIND_DATA)
            && model.departures[i].cycle >= first[s]) begin
          if (model.departures[i].cycle < first[s] + 3000)
            grants++;
          if (model.departures[i].flow == 900)
            held++;
        end
      $display("  slice %0d: flow 900 beside %0d parking sessions at code %02h: %0d grants in 300 frames, %0d descriptors at its first departure, %0d left",
               s, parkers[s], codes[s], grants, held, model.flow_outstanding(s, 900));
      if (first[s] < 0 || model.flow_outstanding(s, 900) == 0)
        fail($sformatf("testbench precondition: slice %0d flow 900 did not hold descriptors for 300 frames", s));
      else if (grants < 299)
        fail($sformatf("slice %0d made %0d grants in 300 frames while unlimited flow 900 was backlogged beside parking sessions, a grant every frame is the rule (Latency, Scheduling in a slice)",
                       s, grants));
    end

    // Unlimited again to drain
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < parkers[s]; k++)
        stim.config_op(s, 1, 1, 100 + k, 0);
    wait_quiet(8000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // Grants of every backlogged flow of a class against its weighted share of the class's grants, for packets
  // of 512 bytes
  function automatic void weighted_grants(int s, int klass, longint from_cycle, longint to_cycle);
    longint bytes[int];
    int max_length[int];
    int packets[int];
    int total;
    real weights;
    string counts;
    stim.window_bytes(s, from_cycle, to_cycle, 0, bytes, max_length);
    total = 0;
    weights = 0.0;
    for (int f = 0; f < FLOWS_PER_SLICE; f++)
      if (stim.tb_flow[s][f].depth > 0 && stim.tb_flow[s][f].klass == klass) begin
        check_backlogged(s, f, "weighted shares");
        packets[f] = bytes.exists(f) ? int'(bytes[f] / 512) : 0;
        total += packets[f];
        weights += 1.0 / real'(model.flow_config[s][f].inverse_weight);
      end
    counts = "";
    foreach (packets[f]) begin
      real share;
      real tolerance;
      share = real'(total) / real'(model.flow_config[s][f].inverse_weight) / weights;
      tolerance = 2.0 * (1.0 + real'(packets.num()) / real'(model.flow_config[s][f].inverse_weight) / weights);
      counts = $sformatf("%s %0d/%0.1f", counts, packets[f], share);
      if (real'(packets[f]) > share + tolerance || real'(packets[f]) < share - tolerance)
        fail($sformatf("slice %0d class %0d flow %0d (inverse weight %0d) got %0d of %0d grants, its weighted share is %0.1f +- %0.1f (Virtual finish time)",
                       s, klass, f, model.flow_config[s][f].inverse_weight, packets[f], total, share, tolerance));
    end
    $display("  slice %0d class %0d, %0d flows: grants/share%s", s, klass, packets.num(), counts);
  endfunction

  // Slices 2 to 5: an unlimited flow U with a backlog in class 0 beside flow A of a limited session, which holds the
  // class's other entry and is sure of its next packet. B, a class 6 flow of A's session, sends one packet of
  // 6,000 bytes, which parks the session and masks A for about two units, and a new flow of class 0 arrives
  // meanwhile. U's packets are one visit of virtual time each, so every grant of U ends its visit, but with A
  // masked U must keep its entry, and the slice must grant in every frame.
  //
  // The backlogs of U and A build while their sessions are parked by one packet of 16,383 bytes each, U's a unit
  // ahead of A's, so that U takes the first entry of the class and A the second.
  task automatic masked_beside_busy();
    int     quantum;
    longint first[SLICES];
    longint base[SLICES];
    longint sent_at[SLICES];
    longint last_cycle;
    int     waited;
    bit     done;
    quantum = CLASS_ENTRIES <= 2 ? 1536 : 64 * (64 / CLASS_ENTRIES) < 512 ? 512 : 64 * (64 / CLASS_ENTRIES);
    for (int s = 2; s < SLICES; s++) begin
      stim.setup_session(s, 500, 8'h6C, 0);
      stim.setup_session(s, 120, 8'h6C, 0);
      stim.setup_flow(s, 900, 500, 0, quantum / 256, 0, 1, 340, LENGTH_FIXED, 256);
      stim.setup_flow(s, 901, 500, 6, 1, 0, 1, 0, LENGTH_FIXED, 16383);
      stim.setup_flow(s, 610, 120, 0, 255, 0, 1, 8, LENGTH_FIXED, 64);
      stim.setup_flow(s, 611, 120, 6, 1, 0, 1, 0, LENGTH_FIXED, 6000);
      for (int k = 0; k < 3; k++)
        stim.setup_flow(s, 620 + k, 501, 0, 1, 0, 1, 0, LENGTH_FIXED, 64);
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();

    // Sessions parked, U's first
    for (int s = 2; s < SLICES; s++)
      stim.send_data(s, 901, 16383);
    wait_cycles(UNIT_CYCLES);
    for (int s = 2; s < SLICES; s++) begin
      stim.send_data(s, 611, 16383);
      stim.feed_flow(s, 610);
      stim.feed_flow(s, 900);
    end
    do begin
      wait_cycles(1);
      done = 1;
      for (int s = 2; s < SLICES; s++)
        if (model.flow_packets[s][901] == 0 || model.flow_packets[s][611] == 0)
          done = 0;
    end while (!done);
    stim.feeding = 1;
    wait_cycles(15 * UNIT_CYCLES);

    // A's session at 2,048 bytes a unit, so that A never parks it by itself, and U's unlimited, before they come due
    for (int s = 2; s < SLICES; s++) begin
      stim.config_op(s, 1, 1, 120, 8'h78);
      stim.config_op(s, 1, 1, 500, 0);
    end
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      done = 1;
      for (int s = 2; s < SLICES; s++)
        if (model.flow_packets[s][900] == 0)
          done = 0;
    end while (!done && waited < 12 * UNIT_CYCLES);
    for (int s = 2; s < SLICES; s++)
      stim.feed_flow(s, 900, 0);
    wait_cycles(200);

    // Three times: B parks the session, and a newcomer of class 0 follows at a different delay in each slice
    for (int e = 0; e < 3; e++) begin
      for (int s = 2; s < SLICES; s++) begin
        base[s] = model.flow_packets[s][611];
        sent_at[s] = -1;
        stim.send_data(s, 611, 6000);
      end
      waited = 0;
      do begin
        wait_cycles(1);
        waited++;
        done = 1;
        for (int s = 2; s < SLICES; s++) begin
          if (sent_at[s] < 0 && model.flow_packets[s][611] > base[s]) begin
            stim.send_data(s, 620 + e, 64, 30 + 23 * (s - 2) + 11 * e);
            sent_at[s] = cycle;
          end
          if (sent_at[s] < 0)
            done = 0;
        end
      end while (!done && waited < 2000);
      if (!done)
        fail("testbench precondition: flow 611 did not leave within 2,000 cycles in slices 2 to 5");
      wait_cycles(750);
    end
    last_cycle = cycle;
    stim.feeding = 0;
    stim.feed_clear();

    // Every frame from U's first departure on
    for (int s = 2; s < SLICES; s++) begin
      int grants;
      int frames;
      first[s] = -1;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 900 && first[s] < 0)
          first[s] = model.departures[i].cycle;
      frames = int'(last_cycle - first[s]) / 10;
      grants = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].kind == int'(KIND_DATA)
            && model.departures[i].cycle >= first[s] && model.departures[i].cycle < first[s] + 10 * frames)
          grants++;
      $display("  slice %0d: class 0 flow 900 beside a masked entry: %0d grants in %0d frames, %0d descriptors left",
               s, grants, frames, model.flow_outstanding(s, 900));
      if (first[s] < 0 || model.flow_outstanding(s, 900) == 0)
        fail($sformatf("testbench precondition: slice %0d flow 900 did not hold descriptors to the end of the window", s));
      else if (grants < frames - 1)
        fail($sformatf("slice %0d made %0d grants in %0d frames while unlimited flow 900 was backlogged beside a masked entry of its class, a grant every frame is the rule (Latency; Slice micro-architecture, Frame schedules)",
                       s, grants, frames));
    end
    wait_quiet(8000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // A flow back from the calendar with no balance gets a visit of exactly one quantum Q. In every slice, flow X of
  // class 4 (256 bytes a unit) runs about 2,000 bytes into debt and goes idle, so its next packet waits in the
  // calendar, and its rate is then written to no limit. Once it is back, flows of inverse weight 8 fill the other
  // entries of the class, and one more flow W waits. Their visits end later than X's in virtual time, so X must
  // hand its entry on at the grant that ends its own visit: with packets of Q / 32 bytes at inverse weight 1
  // (Q / 128 from three entries a class, to give the fillers time), rounded down, X sends exactly the packets
  // that reach Q, the last one at or past it, before W's first.
  task automatic visit_after_calendar();
    int     quantum;
    int     packets;
    int     length;
    int     visit_due;
    int     fillers;
    longint back[SLICES];
    longint joined[SLICES];
    longint sent_at[SLICES];
    int     waited;
    bit     done;
    watchdog_cycles += 12000;
    quantum = CLASS_ENTRIES <= 2 ? 1536 : 64 * (64 / CLASS_ENTRIES) < 512 ? 512 : 64 * (64 / CLASS_ENTRIES);
    packets = CLASS_ENTRIES == 2 ? 32 : 128;
    length = quantum / packets;
    visit_due = (quantum + length - 1) / length;
    fillers = CLASS_ENTRIES - 1;
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 44, 0, 0);
      stim.setup_flow(s, 420, 44, 4, 1, 8'h60, 1, 2 * packets, LENGTH_FIXED, length);
      stim.setup_flow(s, 421, 44, 4, 8, 0, 1, 8, LENGTH_FIXED, length);
      for (int k = 0; k < fillers; k++)
        stim.setup_flow(s, 422 + k, 44, 4, 8, 0, 1, 8, LENGTH_FIXED, length);
    end
    wait_quiet(20000);
    model.log_enable = 1;
    model.departures.delete();

    // X into debt, then one packet that parks it and the write to no limit behind it
    for (int s = 0; s < SLICES; s++) begin
      stim.send_data(s, 420, 16383);
      stim.send_data(s, 420, 16383);
      stim.send_data(s, 420, 2100);
    end
    wait_quiet(2000);
    for (int s = 0; s < SLICES; s++) begin
      stim.send_data(s, 420, length);
      stim.setup_flow(s, 420, 44, 4, 1, 0, 1, 2 * packets, LENGTH_FIXED, length);
      stim.feed_flow(s, 420);
      back[s] = -1;
      joined[s] = -1;
      sent_at[s] = -1;
    end
    stim.feeding = 1;

    // The other entries fill 80 cycles after X is back, and W follows once they have all been served and hold
    // two packets each
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      done = 1;
      for (int s = 0; s < SLICES; s++) begin
        if (back[s] < 0 && model.flow_packets[s][420] > 3)
          back[s] = cycle;
        if (back[s] >= 0 && cycle == back[s] + 80)
          for (int k = 0; k < fillers; k++)
            stim.feed_flow(s, 422 + k);
        if (back[s] >= 0 && cycle > back[s] + 80 && joined[s] < 0) begin
          joined[s] = cycle;
          for (int k = 0; k < fillers; k++)
            if (model.flow_packets[s][422 + k] == 0 || model.flow_outstanding(s, 422 + k) < 2)
              joined[s] = -1;
        end
        if (joined[s] >= 0 && sent_at[s] < 0) begin
          stim.feed_flow(s, 421);
          sent_at[s] = cycle;
        end
        if (model.flow_packets[s][421] == 0)
          done = 0;
      end
    end while (!done && waited < 12000);
    stim.feeding = 0;
    stim.feed_clear();

    for (int s = 0; s < SLICES; s++) begin
      int     visit;
      int     seen;
      longint held;
      longint first_w;
      first_w = -1;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 421 && first_w < 0)
          first_w = model.departures[i].cycle;
      visit = 0;
      seen = 0;
      held = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 420) begin
          seen++;
          if (seen == 4)
            held = model.departures[i].cycle - model.departures[i].accepted;
          if (seen > 3 && (first_w < 0 || model.departures[i].cycle < first_w))
            visit++;
        end
      $display("  slice %0d class 4: flow 420 back from the calendar after %0d cycles sent %0d packets of %0d bytes before the waiting flow's first",
               s, held, visit, length);

      // The debt of about 2,000 bytes takes 8 units to repay, so a shorter wait means X never went to the calendar
      if (held < 6 * UNIT_CYCLES)
        fail($sformatf("testbench precondition: slice %0d flow 420 waited only %0d cycles for its debt", s, held));
      else if (first_w < 0)
        fail($sformatf("slice %0d: waiting flow 421 of class 4 was not served within 12,000 cycles", s));
      else if (visit != visit_due)
        fail($sformatf("slice %0d: flow 420 back from the calendar with no balance sent %0d packets of %0d bytes at inverse weight 1 in its visit, a visit of one quantum (%0d) is %0d (Slice micro-architecture, Frame schedules)",
                       s, visit, length, quantum, visit_due));
    end
    wait_quiet(8000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // Weight shares within a class, and a flow coming back after finish times have wrapped
  task automatic run_wfq(bit sessions_first = 0);
    longint start_cycle;
    longint stop_cycle;
    longint idle_from[$];
    longint idle_to[$];
    int pairs[$];
    int share_slices[];
    int share_classes[];
    int equal_flows;
    int fill_cycles;
    watchdog_cycles = 40000;
    equal_flows = 2 * CLASS_ENTRIES + 4;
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

    // Slice 5: a pair in class 2 beside one more flow of class 6 than the class has entries, so that they take
    // turns through the waiting stacks
    stim.setup_flow(5, 70, 8, 2, 1, 0, 1, 40, LENGTH_FIXED, 1500);
    stim.setup_flow(5, 71, 9, 2, 8, 0, 1, 40, LENGTH_FIXED, 1500);
    for (int k = 0; k < CLASS_ENTRIES + 1; k++)
      stim.setup_flow(5, 72 + k, 10 + k, 6, 1, 0, 1, 120 / (CLASS_ENTRIES + 1), LENGTH_UNIFORM, 64, 1500);
    pairs.push_back(5);
    pairs.push_back(70);
    pairs.push_back(1);
    pairs.push_back(71);
    pairs.push_back(8);

    // More backlogged flows in a class than it has entries: in slice 2 class 5, three more than the entries, with
    // inverse weights 1, 2 and 3 in turn; in slice 4 class 6, which takes most frames with the largest quantum,
    // twice the entries and four more, all of equal weight
    share_slices = '{2, 4};
    share_classes = '{5, 6};
    for (int k = 0; k < CLASS_ENTRIES + 3; k++)
      stim.setup_flow(2, 100 + k, 20, 5, 1 + k % 3, 0, 1, 24, LENGTH_FIXED, 512);
    stim.config_op(4, 2, 1, 6, 0);
    for (int k = 0; k < equal_flows; k++)
      stim.setup_flow(4, 200 + k, 21, 6, 1, 0, 1, 22, LENGTH_FIXED, 512);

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

    // One descriptor a frame goes into each slice, so the slice with the most to fill sets the time
    fill_cycles = 3000;
    for (int s = 0; s < SLICES; s++) begin
      int depth;
      depth = 0;
      for (int k = 0; k < stim.feed_count[s]; k++)
        depth += stim.tb_flow[s][stim.feed_list[s][k]].depth;
      if (12 * depth + 400 > fill_cycles)
        fill_cycles = 12 * depth + 400;
    end
    fill_backlog(fill_cycles);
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

    // Flows of one class against their weighted shares of the class's grants
    foreach (share_slices[g])
      weighted_grants(share_slices[g], share_classes[g], start_cycle, stop_cycle);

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
    kilobyte_turns(sessions_first);
    visit_after_calendar();
    audit("wfq");
  endtask

  // Flows that take turns at the entries of a class are inserted one head packet ahead of the class's virtual
  // time, whatever the length of that packet. In every slice, class 3 holds two more backlogged flows of equal
  // weight than it has entries, every other one sending packets of 1,024 bytes and the rest packets of 1,000
  // bytes. Each must get an equal share of the class's bytes, within two packets for every flow of the class.
  // Slice 3 holds a second such class (class 5) beside class 1, which has one flow more than its entries at
  // inverse weights 1, 2 and 3 in turn with packets of 512 bytes, each held to its weighted share of the class's
  // grants. The three classes then swap their waiting stacks each at its own pace, and a visit must be credited
  // with the rounds of its own class.
  //
  // In wfq each slice's session write goes just ahead of its own flows. The sharing run sends the session writes
  // of all six slices ahead of all the flows, and also requires that no flow of a full class misses more than
  // eight turns of the class in a row.
  task automatic kilobyte_turns(bit sessions_first = 0);
    int     flows;
    int     group_slice[$];
    int     group_class[$];
    int     group_first[$];
    longint start_cycle;
    longint stop_cycle;
    flows = CLASS_ENTRIES + 2;
    watchdog_cycles += 30000 + 12 * 24 * (flows + CLASS_ENTRIES + 1);
    stim.feed_clear();
    wait_quiet(20000);
    for (int s = 0; s < SLICES; s++) begin
      group_slice.push_back(s);
      group_class.push_back(3);
      group_first.push_back(440);
    end
    group_slice.push_back(3);
    group_class.push_back(5);
    group_first.push_back(460);
    if (sessions_first)
      for (int s = 0; s < SLICES; s++)
        stim.setup_session(s, 42, 0, 0);
    foreach (group_slice[g]) begin
      if (group_class[g] == 3 && !sessions_first)
        stim.setup_session(group_slice[g], 42, 0, 0);
      for (int k = 0; k < flows; k++) begin
        stim.setup_flow(group_slice[g], group_first[g] + k, 42, group_class[g], 1, 0, 1, 24, LENGTH_FIXED,
                        k % 2 == 0 ? 1024 : 1000);
        stim.feed_flow(group_slice[g], group_first[g] + k);
      end
    end

    // Weighted turns beside them
    for (int k = 0; k < CLASS_ENTRIES + 1; k++) begin
      stim.setup_flow(3, 480 + k, 42, 1, 1 + k % 3, 0, 1, 24, LENGTH_FIXED, 512);
      stim.feed_flow(3, 480 + k);
    end
    wait_quiet(3000);
    fill_backlog(12 * 24 * (2 * flows + CLASS_ENTRIES + 1) + 400);
    model.log_enable = 1;
    model.departures.delete();
    start_cycle = cycle;
    window_clear();
    window_on = 1;
    wait_cycles(8000);
    stop_cycle = cycle;
    window_on = 0;
    stim.feeding = 0;
    stim.feed_clear();
    foreach (group_slice[g]) begin
      longint bytes[int];
      int max_length[int];
      longint total;
      real share;
      real tolerance;
      string counts;
      int s;
      int first;
      s = group_slice[g];
      first = group_first[g];
      stim.window_bytes(s, start_cycle, stop_cycle, 0, bytes, max_length);
      total = 0;
      for (int k = 0; k < flows; k++) begin
        check_backlogged(s, first + k, "turns with packets of 1,024 bytes");
        if (!bytes.exists(first + k))
          bytes[first + k] = 0;
        total += bytes[first + k];
      end
      share = real'(total) / real'(flows);
      tolerance = 2.0 * real'(flows) * 1024.0;
      counts = "";
      for (int k = 0; k < flows; k++) begin
        counts = $sformatf("%s %0d", counts, bytes[first + k]);
        if (real'(bytes[first + k]) > share + tolerance || real'(bytes[first + k]) < share - tolerance)
          fail($sformatf("slice %0d class %0d flow %0d (packets of %0d bytes) sent %0d bytes, an equal share of the class is %0.0f +- %0.0f (Virtual finish time)",
                         s, group_class[g], first + k, k % 2 == 0 ? 1024 : 1000, bytes[first + k], share, tolerance));
      end
      $display("  slice %0d class %0d, %0d flows of 1,024 and 1,000 bytes in turn: bytes%s", s, group_class[g], flows, counts);
      if (sessions_first)
        longest_absence(s, group_class[g], first, flows, start_cycle, stop_cycle);
    end
    weighted_grants(3, 1, start_cycle, stop_cycle);
    model.log_enable = 0;
    model.departures.delete();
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
    saturated_refill();
    fork
      exact_waits();
      wide_session_refill();
    join
    long_packet_rounds();
    audit("mfbr");
  endtask

  // Slice 0: a flow at code 88 (8,192 bytes a unit, 1,024 bytes a slot) ends three packets of 16,383 bytes 16,382
  // bytes in debt and goes idle. Two packets of 64 bytes sent 264 slots after the third refill it by 270,336
  // bytes, far above the bucket: the refill saturates and the bucket is full, so both must leave at once. The sum
  // taken without the saturation would be 8 slots of refill (264 modulo 128 slots, where the refill's low 21 bits
  // wrap), which leaves the bucket 8,190 bytes in debt and holds the second packet for 8 slots or more.
  task automatic saturated_refill();
    longint third;
    longint sent;
    watchdog_cycles += 12000;
    stim.setup_flow(0, 700, 70, 2, 1, 8'h88, 1, 0, LENGTH_FIXED, 16383);
    wait_cycles(400);
    model.log_enable = 1;
    for (int n = 0; n < 3; n++)
      stim.send_data(0, 700, 16383);
    while (model.flow_packets[0][700] < 3)
      @(cycle_done);
    third = cycle;
    while (cycle < third + 264 * SLOT_CYCLES - 16)
      @(cycle_done);
    sent = cycle;
    stim.send_data(0, 700, 64);
    stim.send_data(0, 700, 64);
    while (model.flow_packets[0][700] < 5 && cycle < sent + 2000)
      @(cycle_done);
    $display("  slice 0 flow 700 (code 88) idle 264 slots after a debt of 16,382 bytes: its next two packets left within %0d cycles",
             cycle - sent);
    if (model.flow_packets[0][700] < 5 || cycle - sent > 200)
      fail($sformatf("slice 0 flow 700 at code 88, idle 264 slots after a debt of 16,382 bytes, took %0d cycles to send two packets of 64 bytes, where a refill of 270,336 bytes fills its bucket (Token buckets)",
                     cycle - sent));
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // In every slice, session 72 at code 4F (7.5 bytes a slot, a bucket of 1,024 bytes) is left 1,000 bytes in debt
  // by one packet of its flow 712 and released when it is repaid. About 620 slots after the release, three
  // packets of 1,024 bytes follow. The refill at the first grant is 620 slots times 15 in the refill's product,
  // which sets its bit 13, and fills the bucket, so the first two leave at once and leave the session 1,024 bytes
  // in debt, which its rate repays in 137 slots: the third must leave within 145 slots of the second. Without bit
  // 13 the refill would be 554 bytes, and the third would wait about 199 slots.
  task automatic wide_session_refill();
    longint first[SLICES];
    longint second[SLICES];
    longint third[SLICES];
    longint sent;
    int     left;
    watchdog_cycles += 12000;
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 72, 8'h4F, 0);
      stim.setup_flow(s, 712, 72, 4, 1, 0, 1, 0, LENGTH_FIXED, 1024);
    end
    wait_cycles(400);
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 712, 2024);
    for (int s = 0; s < SLICES; s++) begin
      while (model.flow_packets[s][712] < 1)
        @(cycle_done);
      first[s] = cycle;
    end
    while (cycle < first[SLICES - 1] + (133 + 620) * SLOT_CYCLES)
      @(cycle_done);
    sent = cycle;
    for (int s = 0; s < SLICES; s++) begin
      second[s] = -1;
      third[s] = -1;
      for (int n = 0; n < 3; n++)
        stim.send_data(s, 712, 1024);
    end
    left = 0;
    while (left < SLICES && cycle < sent + 8000) begin
      @(cycle_done);
      left = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (model.flow_packets[s][712] >= 3 && second[s] < 0)
          second[s] = cycle;
        if (model.flow_packets[s][712] >= 4 && third[s] < 0)
          third[s] = cycle;
        left += third[s] >= 0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      $display("  slice %0d session 72 at code 4F, 620 slots after its release: three packets of 1,024 bytes, the second %0d cycles after they were sent, the third %0d slots after the second",
               s, second[s] - sent, (third[s] - second[s]) / SLOT_CYCLES);
      if (second[s] < 0 || third[s] < 0 || second[s] - sent > 400)
        fail($sformatf("slice %0d: session 72 at code 4F, with 620 slots of refill since its release, did not send two packets of 1,024 bytes at once and a third after its debt (Token buckets, Sessions)", s));
      else if (third[s] - second[s] > 145 * SLOT_CYCLES)
        fail($sformatf("slice %0d: session 72 at code 4F waited %0d slots to send its third packet of 1,024 bytes, where its debt of 1,024 bytes is repaid in 137 slots after its bucket was filled (Token buckets, Sessions)",
                       s, (third[s] - second[s]) / SLOT_CYCLES));
    end
  endtask

  // In every slice, flow A at code 08 (a quarter of a sixteenth of a byte a slot) and flow B at code 09 of one
  // class are left 128 and 144 sixteenths in debt by their third packets, granted A first in consecutive frames,
  // and go idle. A's debt takes exactly 520 slots and B's 519.1, which rounds up to 520, so A's due slot is never
  // after B's. A fourth packet for each is sent 22 to 27 slots after A's third, one offset a slice, so that the
  // enqueue parks both in six phases of the slots. A's fourth packet must leave no later than 60 cycles after B's
  // in every slice, and no later than B's over the six slices together. A wait taken one slot longer when the debt
  // divides exactly puts A about a slot behind B in most phases.
  task automatic exact_waits();
    longint third[SLICES];
    longint fourth_a[SLICES];
    longint fourth_b[SLICES];
    int     left;
    longint began;
    longint behind;
    watchdog_cycles += 24000;
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_flow(s, 710, 71, 3, 1, 8'h08, 1, 0, LENGTH_FIXED, 64);
      stim.setup_flow(s, 711, 71, 3, 1, 8'h09, 1, 0, LENGTH_FIXED, 64);
    end
    wait_cycles(400);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++) begin
      stim.send_data(s, 710, 16382);
      stim.send_data(s, 711, 16383);
      stim.send_data(s, 710, 16383);
      stim.send_data(s, 711, 16383);
      stim.send_data(s, 710, 10);
      stim.send_data(s, 711, 10);
    end
    for (int s = 0; s < SLICES; s++) begin
      while (model.flow_packets[s][710] < 3)
        @(cycle_done);
      third[s] = cycle;
    end
    began = cycle;
    left = 0;
    while (left < SLICES) begin
      @(cycle_done);
      left = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (cycle == third[s] + (22 + s) * SLOT_CYCLES) begin
          stim.send_data(s, 710, 64);
          stim.send_data(s, 711, 64);
        end
        left += cycle > third[s] + (22 + s) * SLOT_CYCLES;
      end
    end
    left = 0;
    while (left < 2 * SLICES && cycle < began + 20000) begin
      @(cycle_done);
      left = 0;
      for (int s = 0; s < SLICES; s++)
        left += (model.flow_packets[s][710] >= 4) + (model.flow_packets[s][711] >= 4);
    end
    behind = 0;
    for (int s = 0; s < SLICES; s++) begin
      int count_a;
      int count_b;
      fourth_a[s] = -1;
      fourth_b[s] = -1;
      count_a = 0;
      count_b = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 710) begin
          count_a++;
          if (count_a == 4)
            fourth_a[s] = model.departures[i].cycle;
        end else if (model.departures[i].slice == s && model.departures[i].flow == 711) begin
          count_b++;
          if (count_b == 4)
            fourth_b[s] = model.departures[i].cycle;
        end
      $display("  slice %0d flows at codes 08 and 09, waits of 520 slots, fourth packets sent %0d slots after A's third: left %0d and %0d cycles after it",
               s, 22 + s, fourth_a[s] - third[s], fourth_b[s] - third[s]);
      if (fourth_a[s] < 0 || fourth_b[s] < 0)
        fail($sformatf("slice %0d: a fourth packet of flows 710 and 711 never left", s));
      else if (fourth_a[s] - third[s] < 510 * SLOT_CYCLES)
        fail($sformatf("testbench precondition: slice %0d flow 710 did not wait for its debt (%0d cycles)", s,
                       fourth_a[s] - third[s]));
      else if (fourth_a[s] > fourth_b[s] + 60)
        fail($sformatf("slice %0d: flow 710 at code 08, with a debt that its rate repays in exactly 520 slots, left %0d cycles after flow 711, whose wait of 519.1 slots rounds up to the same slot (Token buckets)",
                       s, fourth_a[s] - fourth_b[s]));
      else
        behind += fourth_a[s] - fourth_b[s];
    end
    $display("  flows at codes 08 and 09 over six slices: A's fourth packets left %0d cycles after B's in all", behind);
    if (behind > 0)
      fail($sformatf("flow 710 at code 08, whose debt its rate repays in exactly 520 slots, left %0d cycles after flow 711 (519.1 slots) over six slices, where its due slot is never later (Token buckets)",
                     behind));
    model.log_enable = 0;
    model.departures.delete();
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
    longint gap_start;
    real rate;
    longint reset_done;
    watchdog_cycles = 560000;
    if (long_gaps)
      watchdog_cycles = 17200000;
    bring_up();
    reset_done = cycle;
    bucket_wait_setup();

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

    // Slice 0: flow 130 at code 3F (15 bytes a unit) is left idle with a debt of about 16,350 bytes, which takes
    // 1,090 units to repay. The background sweep refills it once its stamp is 1,024 units old, and a packet sent
    // 1,070 units after the debt began must still wait for the rest.
    stim.setup_flow(0, 130, 14, 7, 1, 8'h3F, 1, 0, LENGTH_FIXED, 16383);
    stim.send_data(0, 130, 16383);
    stim.send_data(0, 130, 16383);
    stim.send_data(0, 130, 16351);
    fork
      watch_bucket_waits();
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
    if (first_after < 0 || real'(first_after - big_cycle) > 9000.0 / rate + 3.0 * UNIT_CYCLES)
      fail("slice 2 flow 30 was not served when its session came due: its finish time was stale");
    if (first_after >= 0 && real'(first_after - big_cycle) < (9000.0 - 1024.0) / rate - 2.0 * UNIT_CYCLES)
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
    // comes round again; +long adds one beyond the wrap of 16-bit unit timestamps (16.8 million cycles). The
    // other slices measure small buckets during the second gap.
    for (int gap = 0; gap < (long_gaps ? 3 : 2); gap++) begin
      gap_cycles = gap == 0 ? 0 : (gap == 1 ? 70000 : 16900000);
      gap_start = cycle;
      if (gap == 1)
        small_bucket_rates();
      while (cycle < gap_start + gap_cycles)
        wait_cycles(1);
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

    // Packets that waited for a bucket: not before it could be repaid, and soon after
    while (wait_pending > 0 && cycle - run_start < watchdog_cycles - 5000)
      wait_cycles(100);
    bucket_wait_check();

    // The idle flow in debt of slice 0
    idle_random = 0;
    while ((debt_fourth < 0 || kept_inside > 0) && cycle - run_start < watchdog_cycles - 5000)
      wait_cycles(100);
    idle_random = 1;
    $display("  slice 0 flow 130, idle in debt: packet sent %0d units after the debt began, left after %0d units",
             (debt_sent - debt_third) / UNIT_CYCLES, (debt_fourth - debt_third) / UNIT_CYCLES);
    if (debt_fourth < 0)
      fail("slice 0 flow 130: the packet sent while the flow was idle in debt never left");
    else if (debt_fourth - debt_third < 1088 * UNIT_CYCLES || debt_fourth - debt_third > 1100 * UNIT_CYCLES + 400)
      fail($sformatf("slice 0 flow 130 left %0d units after a debt of 1,090 units began, allowed 1,088 to 1,100",
                     (debt_fourth - debt_third) / UNIT_CYCLES));

    // Bucket waits again across 2,048 units after reset, where the count of units carries into bit 11. They
    // begin 8 units before that point, so every wait straddles it.
    while (cycle < reset_done + 2048 * UNIT_CYCLES - 8 * UNIT_CYCLES)
      wait_cycles(100);
    $display("  bucket waits from unit %0d after reset", (cycle - reset_done) / UNIT_CYCLES);
    bucket_wait_setup(1);
    fork
      watch_bucket_waits();
    join_none
    while (wait_pending > 0 && cycle - run_start < watchdog_cycles - 5000)
      wait_cycles(100);
    bucket_wait_check();
    audit("ambr");
  endtask

  // Buckets that one or two units of refill overfill. Slice 1: a session at code 70 (1,024 bytes a unit) with a
  // bucket of 1,024 bytes. Slice 2: a session at code 78 (2,048 bytes a unit) with the same bucket, which a
  // packet of 1,500 bytes always leaves in debt. Slice 0: a flow at code 97 (30,720 bytes a unit) with packets
  // of 16,383 bytes. Each has one backlogged flow alone in its slice, and the bytes of 100 units after 20 of
  // warm-up must be the code's rate, within a bucket and a packet.
  task automatic small_bucket_rates();
    int slices[] = '{1, 2, 0};
    int flows[] = '{170, 171, 172};
    int sessions[] = '{70, 71, 72};
    int codes[] = '{8'h70, 8'h78, 8'h97};
    int lengths[] = '{1500, 1500, 16383};
    longint start_cycle;
    longint stop_cycle;
    stim.feed_clear();
    for (int k = 0; k < 3; k++) begin
      if (k < 2)
        stim.setup_session(slices[k], sessions[k], codes[k], 0);
      stim.setup_flow(slices[k], flows[k], sessions[k], 2, 1, k < 2 ? 0 : codes[k], 1, 24, LENGTH_FIXED, lengths[k]);
      stim.feed_flow(slices[k], flows[k]);
    end
    model.log_enable = 1;
    stim.feeding = 1;
    wait_cycles(20 * UNIT_CYCLES);
    start_cycle = cycle;
    window_clear();
    window_on = 1;
    wait_cycles(100 * UNIT_CYCLES);
    stop_cycle = cycle;
    window_on = 0;
    stim.feeding = 0;
    stim.feed_clear();
    for (int k = 0; k < 3; k++) begin
      longint bytes[int];
      int max_length[int];
      real rate;
      real expected;
      real tolerance;
      int bucket;
      check_backlogged(slices[k], flows[k], "small buckets");
      stim.window_bytes(slices[k], start_cycle, stop_cycle, 0, bytes, max_length);
      if (!bytes.exists(flows[k]))
        bytes[flows[k]] = 0;
      bucket = k < 2 ? session_bucket_bytes(0) : FLOW_BUCKET_BYTES;
      rate = rate_bytes_per_cycle(8'(codes[k])) * UNIT_CYCLES;
      expected = 100.0 * rate;
      tolerance = real'(bucket + lengths[k]) + rate / 4.0;
      $display("  slice %0d flow %0d, code %02h, bucket %0d bytes: %0d bytes in 100 units, expected %0.0f +- %0.0f",
               slices[k], flows[k], codes[k], bucket, bytes[flows[k]], expected, tolerance);
      if (real'(bytes[flows[k]]) < expected - tolerance || real'(bytes[flows[k]]) > expected + tolerance)
        fail($sformatf("slice %0d flow %0d sent %0d bytes in 100 units through a bucket of %0d bytes at code %02h, the token rules give %0.0f +- %0.0f (Token buckets)",
                       slices[k], flows[k], bytes[flows[k]], bucket, codes[k], expected, tolerance));
    end

    // Unlimited again to drain
    stim.config_op(1, 1, 1, 70, 0);
    stim.config_op(2, 1, 1, 71, 0);
    stim.config_op(0, 0, 1, 172, flow_word(72, 2, 1, 0, 0, 0, 1));
    wait_quiet(4000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // Packets that wait for a bucket in debt. Each case writes a flow or session, which fills its bucket, and
  // sends packets until the bucket is in debt, then one more that must wait for the debt. That last packet is
  // queued behind the others (the grant parks the flow) or sent some units after the one before (the enqueue
  // parks it), on the same flow or on another flow of the session.
  localparam int WAIT_CASES = 15;
  localparam int WAIT_LATE_CYCLES = 3 * UNIT_CYCLES / 2 + 100;

  int     wait_count = 0;
  bit     wait_late = 0;
  int     wait_slice[WAIT_CASES];
  int     wait_flow[WAIT_CASES];
  int     wait_next_flow[WAIT_CASES];
  bit     wait_by_session[WAIT_CASES];
  int     wait_code[WAIT_CASES];
  int     wait_packets[WAIT_CASES];
  int     wait_last_length[WAIT_CASES];
  int     wait_idle_units[WAIT_CASES];
  int     wait_debt[WAIT_CASES];
  bit     wait_last_sent[WAIT_CASES];
  longint wait_written[WAIT_CASES];
  longint wait_first[WAIT_CASES];
  longint wait_before[WAIT_CASES];
  longint wait_left[WAIT_CASES];
  int     wait_pending = 0;

  // Slice 0: four flows of one class at code 4B (44 bytes a unit), each with a debt of 16,382 bytes or 372
  // units. Slice 4: flows of an unlimited session at codes 4E (56 bytes a unit, 292.5 units), 4F (60 bytes a
  // unit, mantissa 7, 68 and 136 units) and 4D (52 bytes a unit, mantissa 5, 315 units), with the last packet
  // queued or sent after 20 or 30 idle units. Slice 5:
  // sessions with 1,024-byte buckets at the same codes, 274 and 68 units, and sessions with 32,767-byte buckets
  // (burst code 5) that three packets leave 16,382 or 15,480 bytes in debt. Their waits fold onto a calendar
  // offset of four slots or less: 4,096 slots at code 48 (32 bytes a unit), 256 at code 68 (512 bytes a unit),
  // whose next packet comes from a flow of another class 15 units after the third, and 258 at code 67.
  // The late set has a flow and a session at code 57 (120 bytes a unit) in every slice, with waits of 20 to 42
  // units.
  task automatic bucket_wait_setup(bit late = 0);
    int slices[] = '{0, 0, 0, 0, 4, 4, 4, 4, 4, 5, 5, 5, 5, 5, 4};
    int flows[] = '{120, 121, 122, 123, 140, 141, 142, 143, 144, 150, 151, 152, 153, 155, 145};
    int next_flows[] = '{120, 121, 122, 123, 140, 141, 142, 143, 144, 150, 151, 152, 154, 155, 145};
    int classes[] = '{5, 5, 5, 5, 1, 2, 3, 4, 5, 1, 2, 3, 4, 5, 6};
    int next_classes[] = '{5, 5, 5, 5, 1, 2, 3, 4, 5, 1, 2, 3, 6, 5, 6};
    int sessions[] = '{14, 14, 14, 14, 50, 50, 50, 50, 50, 60, 61, 62, 63, 64, 50};
    bit by_session[] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 0};
    int codes[] = '{8'h4B, 8'h4B, 8'h4B, 8'h4B, 8'h4E, 8'h4E, 8'h4F, 8'h4F, 8'h4F, 8'h4E, 8'h4F, 8'h48, 8'h68, 8'h67, 8'h4D};
    int bursts[] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 5, 5, 5, 0};
    int longest[] = '{3, 3, 3, 3, 3, 3, 2, 2, 2, 1, 0, 3, 3, 2, 3};
    int rest[] = '{0, 0, 0, 0, 0, 0, 4081, 8161, 8161, 0, 5104, 0, 0, 15481, 0};
    int last[] = '{16383, 16383, 16383, 16383, 16383, 64, 64, 64, 64, 16383, 64, 16383, 64, 64, 16383};
    int idle[] = '{0, 0, 0, 0, 0, 20, 0, 0, 30, 0, 0, 0, 15, 0, 0};
    if (late) begin
      slices = '{0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5};
      flows = '{180, 180, 180, 180, 180, 180, 181, 181, 181, 181, 181, 181};
      next_flows = flows;
      classes = '{3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4};
      next_classes = classes;
      sessions = '{80, 80, 80, 80, 80, 80, 81, 81, 81, 81, 81, 81};
      by_session = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
      codes = '{8'h57, 8'h57, 8'h57, 8'h57, 8'h57, 8'h57, 8'h57, 8'h57, 8'h57, 8'h57, 8'h57, 8'h57};
      bursts = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      longest = '{2, 2, 2, 2, 2, 2, 0, 0, 0, 0, 0, 0};
      rest = '{2401, 2881, 3361, 3841, 4321, 4801, 3664, 4144, 4624, 5104, 5584, 6064};
      last = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64};
      idle = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    end
    wait_late = late;
    wait_count = slices.size();
    for (int k = 0; k < wait_count; k++) begin
      int bucket;
      wait_slice[k] = slices[k];
      wait_flow[k] = flows[k];
      wait_next_flow[k] = next_flows[k];
      wait_by_session[k] = by_session[k];
      wait_code[k] = codes[k];
      wait_packets[k] = longest[k] + (rest[k] > 0) + 1;
      wait_last_length[k] = last[k];
      wait_idle_units[k] = idle[k];
      bucket = wait_by_session[k] ? session_bucket_bytes(4'(bursts[k])) : FLOW_BUCKET_BYTES;
      wait_debt[k] = longest[k] * 16383 + rest[k] - bucket;
      wait_last_sent[k] = idle[k] == 0;
      wait_written[k] = cycle;
      wait_first[k] = -1;
      wait_before[k] = -1;
      wait_left[k] = -1;
      if (wait_by_session[k])
        stim.setup_session(slices[k], sessions[k], codes[k], bursts[k]);
      stim.setup_flow(slices[k], flows[k], sessions[k], classes[k], 1, wait_by_session[k] ? 0 : codes[k], 1, 0,
                      LENGTH_FIXED, 16383);
      if (next_flows[k] != flows[k])
        stim.setup_flow(slices[k], next_flows[k], sessions[k], next_classes[k], 1, 0, 1, 0, LENGTH_FIXED, 64);
      for (int n = 0; n < longest[k]; n++)
        stim.send_data(slices[k], flows[k], 16383);
      if (rest[k] > 0)
        stim.send_data(slices[k], flows[k], rest[k]);
      if (idle[k] == 0) begin
        stim.send_data(slices[k], next_flows[k], last[k]);
        kept_inside++;
      end
    end
    wait_pending = wait_count;
  endtask

  task automatic watch_bucket_waits();
    while (wait_pending > 0) begin
      @(cycle_done);
      for (int k = 0; k < wait_count; k++) begin
        longint sent;
        if (wait_left[k] >= 0)
          continue;
        sent = model.flow_packets[wait_slice[k]][wait_flow[k]];
        if (sent >= 1 && wait_first[k] < 0)
          wait_first[k] = cycle;
        if (sent >= wait_packets[k] - 1 && wait_before[k] < 0)
          wait_before[k] = cycle;
        if (!wait_last_sent[k] && wait_before[k] >= 0 && cycle >= wait_before[k] + wait_idle_units[k] * UNIT_CYCLES) begin
          stim.send_data(wait_slice[k], wait_next_flow[k], wait_last_length[k]);
          wait_last_sent[k] = 1;
          kept_inside++;
        end
        if (wait_next_flow[k] == wait_flow[k] ? sent >= wait_packets[k]
                                               : model.flow_packets[wait_slice[k]][wait_next_flow[k]] >= 1) begin
          wait_left[k] = cycle;
          kept_inside--;
          wait_pending--;
        end
      end
    end
  endtask

  // The bucket stops being negative one debt over the rate after the first grant, give or take a unit, since
  // refills come in whole units. The packet must not leave a unit before that counted from the write, and must
  // leave within 1.5 units and the egress path after it counted from the first departure.
  task automatic bucket_wait_check();
    for (int k = 0; k < wait_count; k++) begin
      real   due;
      string what;
      what = $sformatf("slice %0d flow %0d (MFBR code %02h)", wait_slice[k], wait_flow[k], wait_code[k]);
      if (wait_by_session[k])
        what = $sformatf("slice %0d flow %0d (session code %02h)", wait_slice[k], wait_flow[k], wait_code[k]);
      if (wait_left[k] < 0 || wait_first[k] < 0) begin
        fail($sformatf("%s: the packet that waited for %0d bytes of debt never left", what, wait_debt[k]));
        continue;
      end
      due = real'(wait_debt[k]) / rate_bytes_per_cycle(8'(wait_code[k]));
      $display("  %s: debt of %0d bytes repaid %0.1f units after the first packet, last packet left %0.2f units after that",
               what, wait_debt[k], due / UNIT_CYCLES, (real'(wait_left[k] - wait_first[k]) - due) / UNIT_CYCLES);
      if (real'(wait_left[k] - wait_first[k]) > due + real'(WAIT_LATE_CYCLES))
        fail($sformatf("%s left %0.1f units after its bucket stopped being negative, a flow is eligible again within 1.5 units and 100 cycles (Scheduling in a slice, Token buckets)",
                       what, (real'(wait_left[k] - wait_first[k]) - due) / UNIT_CYCLES));
      if (real'(wait_left[k] - wait_written[k]) < due - real'(UNIT_CYCLES))
        fail($sformatf("%s left %0.1f units after its write, before a debt of %0.1f units could be repaid (Token buckets)",
                       what, real'(wait_left[k] - wait_written[k]) / UNIT_CYCLES, due / UNIT_CYCLES));

      // A session's bucket is full at the first grant, and the refill that repays the debt counts from that
      // grant's slot, which began at most one refill (32 cycles) before it. Its next packet, of any of its flows,
      // leaves no earlier.
      if (wait_by_session[k] && real'(wait_left[k] - wait_first[k]) < due - real'(SLOT_CYCLES))
        fail($sformatf("%s: the session's next packet left %0d cycles after the first packet of a debt of %0d bytes, which its rate repays in %0.0f, less one refill (Token buckets, Sessions)",
                       what, wait_left[k] - wait_first[k], wait_debt[k], due));

      // The flows of slice 0 also wait 370 units from the packet that began the debt
      if (!wait_late && wait_slice[k] == 0 && wait_left[k] - wait_before[k] < 370 * UNIT_CYCLES)
        fail($sformatf("%s left %0d cycles after the packet that began its debt of 372 units, at least %0d expected",
                       what, wait_left[k] - wait_before[k], 370 * UNIT_CYCLES));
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
    while (cycle < debt_third + 1070 * UNIT_CYCLES)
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
    int flows_per_slice;
    watchdog_cycles = 45000;
    // Half again as many flows in each class as it has entries, at least 100 in all, so the set stays full
    flows_per_slice = 12 * CLASS_ENTRIES > 100 ? 12 * CLASS_ENTRIES : 100;
    bring_up();
    for (int s = 0; s < SLICES; s++) begin
      int bank;
      bank = s % 4;
      stim.setup_session(s, 7, 8'h68, 1);
      for (int k = 0; k < flows_per_slice; k++) begin
        int f;
        int rate;
        f = bank * 256 + (k * 7 + s) % 256;
        rate = (k % 10 == 3) ? 8'h70 : 0;
        stim.setup_flow(s, f, k % 5 == 0 ? 7 : k % 10, k % CLASSES, $urandom_range(32, 1), rate, 1,
                   rate != 0 ? 2 : 3, LENGTH_IMIX);
        stim.feed_flow(s, f);
      end
    end
    // One context write a flow on each slice, ten cycles each
    wait_quiet(flows_per_slice * SLICES * 10);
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
    wait_quiet(8000);
    equal_ranks_turns();
    top_queue_back_to_back();
    low_rank_turns();
    audit("merge");
  endtask

  // Heads of equal rank take turns even when a higher rank wins between them. With desc_out_ready low, the top
  // fills its arrival buffer with four descriptors of each slice: class 2 from slices 2, 3 and 5 and class 0 from
  // slices 0 and 4. The higher rank comes from slice 1, whose class 4 flow keeps sending one a frame after the
  // four held, and in a second round from the top's own replies, offered every third cycle from four cycles
  // before the release. Each of slices 2, 3 and 5 has a head at the merge until its fourth departure, so until
  // then their counts may differ by one at most.
  task automatic equal_ranks_turns();
    int slices[] = '{1, 2, 3, 5, 0, 4};
    int classes[] = '{4, 2, 2, 2, 0, 0};
    for (int k = 0; k < 6; k++)
      stim.setup_flow(slices[k], 40, 40, classes[k], 1, 0, 1, 0, LENGTH_FIXED, 64);
    wait_quiet(2000);
    for (int round = 0; round < 2; round++) begin
      int counts[SLICES];
      int departures;
      bit broken;
      string order;
      ready_mode = READY_LOW;
      for (int n = 0; n < 6; n++)
        for (int k = round; k < 6; k++)
          stim.send_data(slices[k], 40, 64);
      if (round == 0)
        for (int n = 0; n < 10; n++)
          stim.send_data(1, 40, 64);
      wait_sent(2000);
      wait_cycles(300);
      model.log_enable = 1;
      model.departures.delete();
      if (round == 1) begin
        for (int n = 0; n < 12; n++)
          stim.config_op(7, 0, 0, 1, 0, 2);
        wait_cycles(4);
      end
      ready_mode = READY_HIGH;
      wait_quiet(2000);

      foreach (counts[s])
        counts[s] = 0;
      order = "";
      departures = 0;
      broken = 0;
      foreach (model.departures[i]) begin
        int s;
        s = model.departures[i].slice;
        if (departures++ < 16)
          order = $sformatf("%s %0d", order, s);
        if ((s != 2 && s != 3 && s != 5) || counts[2] >= 4 || counts[3] >= 4 || counts[5] >= 4)
          continue;
        counts[s]++;
        if (!broken && (counts[s] > counts[2] + 1 || counts[s] > counts[3] + 1 || counts[s] > counts[5] + 1)) begin
          broken = 1;
          fail($sformatf("slice %0d sent its class 2 descriptor %0d while slices 2, 3 and 5 of equal rank had sent %0d, %0d and %0d, heads of equal rank take turns (Egress merge)",
                         s, counts[s], counts[2], counts[3], counts[5]));
        end
      end
      if (round == 0)
        $display("  slices of the first data descriptors after the release, beside slice 1 at class 4:%s", order);
      else
        $display("  slices of the first data descriptors after the release, beside the top's replies:%s", order);
      model.log_enable = 0;
      model.departures.delete();
    end
  endtask

  // Heads of a low rank take turns also when desc_out_ready takes one descriptor every fourth cycle, so that each
  // choice waits at the output. Slices 0, 2, 3 and 5 each hold four class 1 descriptors behind a low
  // desc_out_ready, and a higher rank wins between them as in the test above: slice 1 at class 4 in the first
  // round, the top's own replies in the second. Until one of the four has sent all of its descriptors, their
  // counts may differ by one at most.
  task automatic low_rank_turns();
    int slices[] = '{1, 0, 2, 3, 5};
    int classes[] = '{4, 1, 1, 1, 1};
    for (int k = 0; k < 5; k++)
      stim.setup_flow(slices[k], 41, 41, classes[k], 1, 0, 1, 0, LENGTH_FIXED, 64);
    wait_quiet(2000);
    for (int round = 0; round < 2; round++) begin
      int counts[SLICES];
      int least;
      bit broken;
      string order;
      ready_mode = READY_LOW;
      for (int n = 0; n < 4; n++)
        for (int k = 1; k < 5; k++)
          stim.send_data(slices[k], 41, 64);
      if (round == 0)
        for (int n = 0; n < 14; n++)
          stim.send_data(1, 41, 64);
      wait_sent(2000);
      wait_cycles(300);
      model.log_enable = 1;
      model.departures.delete();
      if (round == 1) begin
        for (int n = 0; n < 12; n++)
          stim.config_op(7, 0, 0, 1, 0, 2);
        wait_cycles(4);
      end
      ready_mode = READY_PERIOD;
      ready_period = 4;
      wait_quiet(2000);
      ready_mode = READY_HIGH;

      foreach (counts[s])
        counts[s] = 0;
      order = "";
      broken = 0;
      foreach (model.departures[i]) begin
        int s;
        s = model.departures[i].slice;
        order = $sformatf("%s %0d", order, s);
        if (s < 0 || s == 1 || s == 4)
          continue;
        if (counts[0] >= 4 || counts[2] >= 4 || counts[3] >= 4 || counts[5] >= 4)
          continue;
        counts[s]++;
        least = counts[0];
        foreach (slices[k])
          if (k > 0 && counts[slices[k]] < least)
            least = counts[slices[k]];
        if (!broken && counts[s] > least + 1) begin
          broken = 1;
          fail($sformatf("slice %0d sent its class 1 descriptor %0d while slices 0, 2, 3 and 5 of equal rank had sent %0d, %0d, %0d and %0d, heads of equal rank take turns (Egress merge)",
                         s, counts[s], counts[0], counts[2], counts[3], counts[5]));
        end
      end
      $display("  slices of the departures after the release, class 1 beside %s:%s",
               round == 0 ? "slice 1 at class 4" : "the top's replies", order);
      model.log_enable = 0;
      model.departures.delete();
    end
  endtask

  // One descriptor leaves per cycle while desc_out_ready is high, also when the top's own queue of notices and
  // replies empties as a new one is pushed. With desc_out_ready low, drop notices and replies of the top are
  // offered until the queue is full and the input holds more, and all that were taken in must then leave in
  // consecutive cycles.
  task automatic top_queue_back_to_back();
    for (int items = 4; items <= 8; items++) begin
      longint taken;
      longint released;
      string cycles;
      wait_quiet(2000);
      ready_mode = READY_LOW;
      wait_cycles(4);
      taken = model.top_accepted;
      for (int n = 0; n < items; n++)
        if (n % 2 == 0) begin
          desc_t d;
          d = stim.data_descriptor(0, 1, 64);
          d[SESSION_MSB:SESSION_MSB-2] = 3'd6 + 3'(n % 4 / 2);
          stim.push(d);
        end else
          stim.config_op(n % 4 == 1 ? 7 : 6, 0, 0, 1);
      wait_cycles(60);
      taken = model.top_accepted - taken;
      port_log.delete();
      port_log_on = 1;
      released = cycle;
      ready_mode = READY_HIGH;
      wait_quiet(2000);
      port_log_on = 0;
      cycles = "";
      foreach (port_log[i])
        cycles = $sformatf("%s %0d", cycles, port_log[i] - released);
      $display("  %0d notices and replies offered, %0d taken in before the release, left in cycles%s", items, taken, cycles);
      for (int i = 1; i < taken && i < port_log.size(); i++)
        if (port_log[i] != port_log[i-1] + 1) begin
          fail($sformatf("the top's notices and replies held while desc_out_ready was low left in cycles%s after the release, one per cycle is the rule (Egress merge)",
                         cycles));
          break;
        end
    end
  endtask

  // Pass-through bus through resets of the scheduler domain
  task automatic run_bus();
    longint checked_before;
    watchdog_cycles = 12000;
    bus_valid_percent = 100;
    checked_before = bus_checked;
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
    $display("  bus words checked: %0d", bus_checked - checked_before);
    if (bus_checked - checked_before < 2000)
      fail("too few bus words checked");
    audit("bus");
  endtask

  // The wfq run with the session writes of its kilobyte turns sent ahead of all their flows, then flows beyond a
  // class's entries in two passes, frames and turns beside limited sessions, and small buckets at fast codes. The
  // wfq part goes first so that it repeats that run cycle for cycle up to the writes.
  task automatic run_sharing();
    run_wfq(1);
    run_start = cycle;
    watchdog_cycles = 260000;
    bring_up();
    weights_beyond_entries(0);
    weights_beyond_entries(1);
    frames_beside_limited();
    limited_beside_full_class(2);
    fast_small_buckets();
    limited_beside_full_class(3);
    watchdog_cycles += 30000;
    limited_beside_full_class(3, 1);
    audit("sharing");
  endtask

  // Queues the listed descriptors while their session is parked by one 16,383-byte packet of another flow, and
  // writes the session to no limit once all are in, so that the flows come back together when it comes due. The
  // descriptors go to the slices in turn, so that each slice takes one a frame. Slices with no count are left out.
  task automatic queue_while_parked(int session, int parker, int first_flow, int counts[SLICES], int depths[SLICES],
                                    output longint filled);
    int most;
    int waited;
    bit done;
    for (int s = 0; s < SLICES; s++)
      if (counts[s] > 0)
        stim.send_data(s, parker, 16383);
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      done = 1;
      for (int s = 0; s < SLICES; s++)
        if (counts[s] > 0 && model.flow_packets[s][parker] == 0)
          done = 0;
    end while (!done && waited < 2000);
    if (!done)
      fail($sformatf("testbench precondition: the packets of flow %0d that park session %0d did not leave", parker, session));

    most = 0;
    for (int s = 0; s < SLICES; s++)
      if (counts[s] * depths[s] > most)
        most = counts[s] * depths[s];
    for (int n = 0; n < most; n++)
      for (int s = 0; s < SLICES; s++)
        if (n < counts[s] * depths[s])
          stim.send_data(s, first_flow + n % counts[s]);
    wait_sent(14000);
    filled = cycle;
    for (int s = 0; s < SLICES; s++)
      if (counts[s] > 0)
        stim.setup_session(s, session, 0, 0);
  endtask

  // Flows of one class share its service by weight, also where they take turns at its entries (Virtual finish
  // time). Class 2 of every slice is filled with one case while its session is parked for about 60 units, and each
  // flow is held to its weighted share of the class's grants up to the grant that empties the first of them, or
  // over the class's first 450 grants in one case. Where the packets of the class differ in length, the shares
  // are of its bytes, and the bound is counted in its longest packets. Two passes of six cases:
  //
  //   slice 0: four flows of 1,500 bytes at inverse weights 1, 2, 3 and 4, 200 descriptors each
  //   slice 1: three flows of 9,000 bytes at inverse weights 1, 2 and 1, 200 each
  //   slice 2: one flow more than the entries, 512 bytes at inverse weight 4, 61 each
  //   slice 3: one flow more than the entries, 1,500 bytes at inverse weights 1, 2 and 2 in turn, 61 each
  //   slice 4: two flows more than the entries, 16,384 and 16,383 bytes in turn at equal weights, 64 each
  //   slice 5: forty flows of 512 bytes at equal weights, 22 each
  //
  //   slice 0: 24 flows of 1,500 bytes at inverse weights 1 to 4 in turn, 42 each
  //   slice 1: three flows of 9,000 bytes at inverse weights 1, 2 and 1, 200 each, over 450 grants
  //   slice 2: three flows more than the entries, 512 and 1,500 bytes in turn at equal weights, by bytes
  //   slice 3: two flows more than the entries, 1,024 bytes at inverse weights 0 and 1 in turn
  //   slice 4: two flows more than the entries, 64 to 1,500 bytes at inverse weights 1 and 2 in turn, by bytes
  //   slice 5: 48 flows of 512 bytes at inverse weights 1, 2 and 3 in turn, 20 each
  //
  // Slices 2 to 4 hold up to 1,000 descriptors, and at most 200 a flow.
  task automatic weights_beyond_entries(int pass);
    int     counts[SLICES];
    int     depths[SLICES];
    int     window_grants[SLICES];
    bit     by_bytes[SLICES];
    string  cases[SLICES];
    longint filled;
    if (pass == 0) begin
      counts = '{4, 3, CLASS_ENTRIES + 1, CLASS_ENTRIES + 1, CLASS_ENTRIES + 2, 40};
      depths = '{200, 200, 61, 61, 64, 22};
      window_grants = '{0, 0, 0, 0, 0, 0};
      by_bytes = '{0, 0, 0, 0, 0, 0};
    end else begin
      counts = '{24, 3, CLASS_ENTRIES + 3, CLASS_ENTRIES + 2, CLASS_ENTRIES + 2, 48};
      depths = '{42, 200, 0, 0, 0, 20};
      for (int s = 2; s < 5; s++)
        depths[s] = 1000 / counts[s] < 200 ? 1000 / counts[s] : 200;
      window_grants = '{0, 450, 0, 0, 0, 0};
      by_bytes = '{0, 0, 1, 0, 1, 0};
    end
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 45, 8'h60, 0);
      stim.setup_flow(s, 700, 45, 6, 1, 0, 1, 0, LENGTH_FIXED, 16383);
      for (int k = 0; k < counts[s]; k++) begin
        int length;
        length = beyond_length(pass, s, k);
        stim.setup_flow(s, 600 + k, 45, 2, beyond_weight(pass, s, k), 0, 1, 0,
                        length > 0 ? LENGTH_FIXED : LENGTH_UNIFORM, length > 0 ? length : 64, 1500);
      end
      cases[s] = beyond_case(pass, s, counts[s]);
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();
    queue_while_parked(45, 700, 600, counts, depths, filled);
    wait_quiet(30000);

    for (int s = 0; s < SLICES; s++) begin
      longint first;
      longint window_end;
      longint last[int];
      longint amounts[int];
      longint total;
      int     grants;
      int     longest;
      int     worst;
      real    weights;
      real    worst_off;
      real    worst_tolerance;
      string  figures;
      string  unit;
      first = -1;
      grants = 0;
      window_end = -1;
      longest = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].klass == 2) begin
          if (first < 0)
            first = model.departures[i].cycle;
          last[model.departures[i].flow] = model.departures[i].cycle;
          grants++;
          if (grants == window_grants[s])
            window_end = model.departures[i].cycle;
          if (model.departures[i].length > longest)
            longest = model.departures[i].length;
        end
      if (first < filled) begin
        fail($sformatf("testbench precondition: slice %0d class 2 was served before all of its descriptors were queued", s));
        continue;
      end

      // Grants up to the last one of the first flow to run dry, or the set number of grants
      if (window_grants[s] == 0)
        window_end = last[600];
      else if (window_end < 0) begin
        fail($sformatf("testbench precondition: slice %0d class 2 made %0d grants, fewer than %0d", s, grants,
                       window_grants[s]));
        continue;
      end
      for (int k = 0; k < counts[s]; k++) begin
        amounts[600 + k] = 0;
        if (window_grants[s] == 0 && last[600 + k] < window_end)
          window_end = last[600 + k];
        if (window_grants[s] > 0 && last[600 + k] < window_end)
          fail($sformatf("testbench precondition: slice %0d flow %0d ran dry within the first %0d grants of its class",
                         s, 600 + k, window_grants[s]));
      end
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].klass == 2 && model.departures[i].cycle <= window_end)
          amounts[model.departures[i].flow] += by_bytes[s] ? model.departures[i].length : 1;
      total = 0;
      weights = 0.0;
      for (int k = 0; k < counts[s]; k++) begin
        total += amounts[600 + k];
        weights += 1.0 / real'(effective_weight(s, 600 + k));
      end

      worst = -1;
      worst_off = 0.0;
      figures = "";
      for (int k = 0; k < counts[s]; k++) begin
        real share;
        real tolerance;
        real off;
        share = real'(total) / real'(effective_weight(s, 600 + k)) / weights;
        tolerance = 2.0 * (1.0 + real'(counts[s]) / real'(effective_weight(s, 600 + k)) / weights);
        if (by_bytes[s])
          tolerance *= real'(longest);
        off = real'(amounts[600 + k]) - share;
        figures = $sformatf("%s %0d/%0.1f", figures, amounts[600 + k], share);
        if ((off > tolerance || -off > tolerance) && (worst < 0 || off * off > worst_off * worst_off)) begin
          worst = k;
          worst_off = off;
          worst_tolerance = tolerance;
        end
      end
      if (by_bytes[s])
        unit = "bytes";
      else
        unit = "grants";
      $display("  slice %0d class 2, %s, %0d %s: %s/share%s", s, cases[s], total, unit, unit, figures);
      if (worst >= 0)
        fail($sformatf("slice %0d class 2 flow %0d (inverse weight %0d, %0d bytes) got %0d of %0d %s, %0.1f from its weighted share, allowed %0.1f (Virtual finish time)",
                       s, 600 + worst, model.flow_config[s][600 + worst].inverse_weight,
                       stim.tb_flow[s][600 + worst].length_low, amounts[600 + worst], total, unit, worst_off,
                       worst_tolerance));
    end
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // Inverse weight 0 behaves as 1
  function automatic int effective_weight(int s, int f);
    return model.flow_config[s][f].inverse_weight == 0 ? 1 : int'(model.flow_config[s][f].inverse_weight);
  endfunction

  function automatic int beyond_weight(int pass, int s, int k);
    if (pass == 0)
      case (s)
        0: return k + 1;
        1: return k == 1 ? 2 : 1;
        2: return 4;
        3: return k % 3 == 0 ? 1 : 2;
        default: return 1;
      endcase
    case (s)
      0: return k % 4 + 1;
      1: return k == 1 ? 2 : 1;
      3: return k % 2;
      4: return k % 2 + 1;
      5: return k % 3 + 1;
      default: return 1;
    endcase
  endfunction

  // Packet length of each flow; 0 for lengths of 64 to 1,500 bytes drawn at random
  function automatic int beyond_length(int pass, int s, int k);
    int lengths[SLICES];
    if (pass == 0) begin
      lengths = '{1500, 9000, 512, 1500, 16384, 512};
      return s == 4 && k % 2 == 1 ? 16383 : lengths[s];
    end
    lengths = '{1500, 9000, 512, 1024, 0, 512};
    return s == 2 && k % 2 == 1 ? 1500 : lengths[s];
  endfunction

  function automatic string beyond_case(int pass, int s, int count);
    string weights;
    case (s)
      0: weights = pass == 0 ? "inverse weights 1 to 4" : "inverse weights 1 to 4 in turn";
      1: weights = "inverse weights 1, 2 and 1";
      2: weights = pass == 0 ? "inverse weight 4" : "equal weights";
      3: weights = pass == 0 ? "inverse weights 1, 2 and 2 in turn" : "inverse weights 0 and 1 in turn";
      4: weights = pass == 0 ? "equal weights" : "inverse weights 1 and 2 in turn";
      default: weights = pass == 0 ? "equal weights" : "inverse weights 1, 2 and 3 in turn";
    endcase
    if (beyond_length(pass, s, 0) == 0)
      return $sformatf("%0d flows of 64 to 1500 bytes at %s", count, weights);
    if (beyond_length(pass, s, 1) != beyond_length(pass, s, 0))
      return $sformatf("%0d flows of %0d and %0d bytes at %s", count, beyond_length(pass, s, 0),
                       beyond_length(pass, s, 1), weights);
    return $sformatf("%0d flows of %0d bytes at %s", count, beyond_length(pass, s, 0), weights);
  endfunction

  // An unlimited flow that is always backlogged can be served in every frame (Latency). In every slice flow U
  // (800, inverse weight 1, packets of 64 to 1,463 bytes) has 700 descriptors queued while its session is parked,
  // and then shares class 2 with three flows of session 2 at inverse weights 2, 2 and 8, which are kept supplied
  // with packets of 64 to 1,500 bytes. Session 2 pays 3,584 bytes a unit (code 7E) from a bucket of 32,767 bytes
  // (burst code 15), so its flows park and come due throughout. The slice must grant in every frame from U's first
  // departure to its last.
  task automatic frames_beside_limited();
    int     counts[SLICES];
    int     depths[SLICES];
    longint filled;
    int     waited;
    bit     done;
    for (int s = 0; s < SLICES; s++) begin
      counts[s] = 1;
      depths[s] = 700;
      stim.setup_session(s, 46, 8'h60, 0);
      stim.setup_session(s, 2, 8'h7E, 15);
      stim.setup_flow(s, 701, 46, 6, 1, 0, 1, 0, LENGTH_FIXED, 16383);
      stim.setup_flow(s, 800, 46, 2, 1, 0, 1, 0, LENGTH_UNIFORM, 64, 1463);
      for (int k = 0; k < 3; k++)
        stim.setup_flow(s, 801 + k, 2, 2, k == 2 ? 8 : 2, 0, 1, 8, LENGTH_UNIFORM, 64, 1500);
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();
    queue_while_parked(46, 701, 800, counts, depths, filled);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 3; k++)
        stim.feed_flow(s, 801 + k);
    stim.feeding = 1;
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      done = 1;
      for (int s = 0; s < SLICES; s++)
        if (model.flow_outstanding(s, 800) > 0)
          done = 0;
    end while (!done && waited < 30000);
    stim.feeding = 0;
    stim.feed_clear();

    for (int s = 0; s < SLICES; s++) begin
      longint first;
      longint last;
      int     frames;
      int     grants;
      first = -1;
      last = -1;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].flow == 800) begin
          if (first < 0)
            first = model.departures[i].cycle;
          last = model.departures[i].cycle;
        end
      frames = int'(last - first) / 10;
      grants = 0;
      foreach (model.departures[i])
        if (model.departures[i].slice == s && model.departures[i].kind == int'(KIND_DATA)
            && model.departures[i].cycle >= first && model.departures[i].cycle < first + 10 * frames)
          grants++;
      $display("  slice %0d: flow 800 beside three flows of a session at code 7E: %0d grants in %0d frames", s, grants, frames);
      if (first < filled || model.flow_packets[s][800] < 700)
        fail($sformatf("testbench precondition: slice %0d flow 800 did not send its 700 queued descriptors after they were all in", s));
      else if (grants < frames - 1)
        fail($sformatf("slice %0d made %0d grants in %0d frames while unlimited flow 800 was backlogged beside the flows of a limited session, a grant every frame is the rule (Latency, Scheduling in a slice)",
                       s, grants, frames));
    end

    // Unlimited again to drain
    for (int s = 0; s < SLICES; s++)
      stim.setup_session(s, 2, 0, 0);
    wait_quiet(8000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // A parked session's flows return when it comes due (Sessions) and take turns with the other flows of their
  // class (Virtual finish time). Session A pays 320 bytes a unit (code 62) from a bucket of 1,024 bytes, and its
  // two or three flows of inverse weight 1 are kept supplied with 1,000-byte packets. After 10 units two flows of
  // the unlimited session 47 join them in the class, kept supplied with 1,500-byte packets, which fills the class
  // at 16 entries. Over the 60 units that start 2 units later, A must send its rate within a bucket, a packet and
  // a quarter unit, and each of its flows an equal part of that within two packets. With two flows A is session
  // 60 of the first bank in even slices and session 316 of the second in odd ones, with three 49 and 305. The
  // class is 3, 4 or 5 by pairs of slices. In the last pass the unlimited flows send 1,500 - 100 s bytes a packet
  // in slice s, so that A's returns meet the waiting stacks in six different phases.
  task automatic limited_beside_full_class(int flows, bit mixed_lengths = 0);
    longint start_cycle;
    longint stop_cycle;
    int     sessions[SLICES];
    real    rate;
    rate = rate_bytes_per_cycle(8'h62) * UNIT_CYCLES;
    for (int s = 0; s < SLICES; s++) begin
      sessions[s] = (flows == 2 ? 60 : 49) + 256 * (s % 2);
      stim.setup_session(s, sessions[s], 8'h62, 0);
      stim.setup_session(s, 47, 0, 0);
      for (int k = 0; k < flows; k++) begin
        stim.setup_flow(s, 810 + k, sessions[s], 3 + s / 2, 1, 0, 1, 4, LENGTH_FIXED, 1000);
        stim.feed_flow(s, 810 + k);
      end
      for (int k = 0; k < 2; k++)
        stim.setup_flow(s, 810 + flows + k, 47, 3 + s / 2, 1, 0, 1, 8, LENGTH_FIXED, mixed_lengths ? 1500 - 100 * s : 1500);
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();
    stim.feeding = 1;
    wait_cycles(10 * UNIT_CYCLES);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 2; k++)
        stim.feed_flow(s, 810 + flows + k);
    wait_cycles(2 * UNIT_CYCLES);
    start_cycle = cycle;
    wait_cycles(60 * UNIT_CYCLES);
    stop_cycle = cycle;
    stim.feeding = 0;
    stim.feed_clear();

    for (int s = 0; s < SLICES; s++) begin
      longint bytes[int];
      int     max_length[int];
      longint session_bytes;
      real    tolerance;
      string  figures;
      string  others;
      stim.window_bytes(s, start_cycle, stop_cycle, 0, bytes, max_length);
      for (int f = 810; f < 812 + flows; f++)
        if (!bytes.exists(f))
          bytes[f] = 0;
      session_bytes = 0;
      figures = "";
      for (int k = 0; k < flows; k++) begin
        session_bytes += bytes[810 + k];
        figures = $sformatf("%s %0d", figures, bytes[810 + k]);
      end
      others = $sformatf("%0d and %0d", bytes[810 + flows], bytes[811 + flows]);
      tolerance = real'(session_bucket_bytes(0) + 1000) + rate / 4.0;
      $display("  slice %0d session %0d in class %0d: its %0d flows sent%s bytes in 60 units beside %s of session 47, the rate gives %0.0f +- %0.0f",
               s, sessions[s], 3 + s / 2, flows, figures, others, 60.0 * rate, tolerance);
      if (real'(session_bytes) < 60.0 * rate - tolerance || real'(session_bytes) > 60.0 * rate + tolerance)
        fail($sformatf("slice %0d session %0d sent %0d bytes in 60 units beside two unlimited flows of its class, its rate gives %0.0f +- %0.0f (Sessions, Token buckets)",
                       s, sessions[s], session_bytes, 60.0 * rate, tolerance));
      else begin
        int     worst;
        longint worst_off;
        worst = 0;
        worst_off = 0;
        for (int k = 0; k < flows; k++) begin
          longint off;
          off = bytes[810 + k] * flows - session_bytes;
          if (off < 0)
            off = -off;
          if (off > worst_off) begin
            worst = k;
            worst_off = off;
          end
        end
        if (worst_off > flows * 2000)
          fail($sformatf("slice %0d session %0d: flow %0d of its %0d flows of equal weight sent %0d bytes of their %0d, each must get an equal part within two packets (Virtual finish time)",
                         s, sessions[s], 810 + worst, flows, bytes[810 + worst], session_bytes));
      end
    end

    // Unlimited again to drain
    for (int s = 0; s < SLICES; s++)
      stim.setup_session(s, sessions[s], 0, 0);
    wait_quiet(8000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // A bucket goes negative by at most one packet and repays it before its session is eligible again, so a
  // backlogged session gets exactly the rate of its code, however small its burst code (Token buckets). Each
  // slice holds one session with one flow, kept supplied with packets of one length, and the bytes of 100 units
  // after 20 of warm-up must be the code's rate within the burst code's bucket, a packet and a quarter unit. The
  // first two rounds take codes whose refill of one slot (32 cycles) fits in that bucket, the third codes whose
  // three slots do not, so that the session's bucket is sized by its rate instead.
  task automatic fast_small_buckets();
    int codes[] = '{8'h88, 8'h84, 8'h82, 8'h81, 8'h8A, 8'h89, 8'h60, 8'h7C, 8'h94, 8'h9C, 8'hA2, 8'hA7,
                    8'h90, 8'h98, 8'hA0, 8'h80, 8'h90, 8'hA0};
    int bursts[] = '{0, 0, 0, 0, 1, 1, 0, 0, 2, 3, 4, 15, 0, 1, 2, 0, 0, 0};
    int lengths[] = '{1500, 1500, 1000, 600, 1500, 3000, 256, 1500, 9000, 16383, 16383, 16383,
                      1500, 3000, 9000, 16383, 9000, 16383};
    for (int round = 0; round < 3; round++) begin
      longint start_cycle;
      longint stop_cycle;
      for (int s = 0; s < SLICES; s++) begin
        int k;
        k = round * SLICES + s;
        stim.setup_session(s, 52, codes[k], bursts[k]);
        stim.setup_flow(s, 830, 52, 4, 1, 0, 1, 24, LENGTH_FIXED, lengths[k]);
        stim.feed_flow(s, 830);
      end
      model.log_enable = 1;
      model.departures.delete();
      stim.feeding = 1;
      wait_cycles(20 * UNIT_CYCLES);
      start_cycle = cycle;
      window_clear();
      window_on = 1;
      wait_cycles(100 * UNIT_CYCLES);
      stop_cycle = cycle;
      window_on = 0;
      stim.feeding = 0;
      stim.feed_clear();

      for (int s = 0; s < SLICES; s++) begin
        longint bytes[int];
        int     max_length[int];
        int     k;
        int     bucket;
        real    rate;
        real    tolerance;
        k = round * SLICES + s;
        check_backlogged(s, 830, "small buckets at fast codes");
        stim.window_bytes(s, start_cycle, stop_cycle, 0, bytes, max_length);
        if (!bytes.exists(830))
          bytes[830] = 0;
        bucket = session_bucket_bytes(4'(bursts[k]));
        rate = rate_bytes_per_cycle(8'(codes[k])) * UNIT_CYCLES;
        tolerance = real'(bucket + lengths[k]) + rate / 4.0;
        $display("  slice %0d session code %02h, burst code %0d (%0d bytes), %0d-byte packets: %0d bytes in 100 units, %0.1f%% of the rate's %0.0f +- %0.0f",
                 s, codes[k], bursts[k], bucket, lengths[k], bytes[830], real'(bytes[830]) / rate, 100.0 * rate, tolerance);
        if (real'(bytes[830]) < 100.0 * rate - tolerance || real'(bytes[830]) > 100.0 * rate + tolerance)
          fail($sformatf("slice %0d session at code %02h with a bucket of %0d bytes sent %0d bytes in 100 units with %0d-byte packets, the token rules give %0.0f +- %0.0f (Token buckets)",
                         s, codes[k], bucket, bytes[830], lengths[k], 100.0 * rate, tolerance));
      end

      // Unlimited again to drain
      for (int s = 0; s < SLICES; s++)
        stim.setup_session(s, 52, 0, 0);
      wait_quiet(8000);
      model.log_enable = 0;
      model.departures.delete();
    end
  endtask

  // A flow of a full class that misses G grants of its class in a row falls G / N packets short of an equal share
  // of the N flows, so with four packets allowed at each end of a window G may not exceed 8 N (Virtual finish time)
  function automatic void longest_absence(int s, int klass, int first, int flows, longint from_cycle, longint to_cycle);
    int since[int];
    int longest[int];
    int worst;
    for (int k = 0; k < flows; k++) begin
      since[first + k] = 0;
      longest[first + k] = 0;
    end
    foreach (model.departures[i]) begin
      departure_t d;
      d = model.departures[i];
      if (d.kind != int'(KIND_DATA) || d.slice != s || d.klass != klass || d.cycle < from_cycle || d.cycle > to_cycle)
        continue;
      for (int k = 0; k < flows; k++)
        if (first + k == d.flow)
          since[first + k] = 0;
        else begin
          since[first + k]++;
          if (since[first + k] > longest[first + k])
            longest[first + k] = since[first + k];
        end
    end
    worst = first;
    for (int k = 0; k < flows; k++)
      if (longest[first + k] > longest[worst])
        worst = first + k;
    $display("  slice %0d class %0d: at most %0d grants of the class in a row without one of its %0d flows, allowed %0d",
             s, klass, longest[worst], flows, 8 * flows);
    if (longest[worst] > 8 * flows)
      fail($sformatf("slice %0d class %0d flow %0d missed %0d grants of its class in a row beside %0d other backlogged flows, at most %0d keep an equal share (Virtual finish time)",
                     s, klass, worst, longest[worst], flows - 1, 8 * flows));
  endfunction

  // Flows beyond a class's entries take turns, and each keeps its weighted share of the class within about a
  // visit and a half over any window (Virtual finish time). In every slice session 1 pays 320 bytes a unit (code
  // 62) from a bucket of 1,024 bytes, and one packet of its flow 1001 parks it for about 48 units. While it is
  // parked, its flows 300 onwards are written to class 0 at inverse weights 1, 2 and 3 in turn, unlimited, and
  // 512-byte descriptors are queued for them in passes, one for each flow in flow order. The session is then
  // written to no limit and comes back at its slot. The class holds far more flows than entries: 48 flows and 16
  // passes at 16 entries, 72 and 11 at 64, 88 and 9 at 96. Grants are counted from the session's return up to the
  // grant that would empty the first flow, and every flow must be within max(1.5 visits, 1 packet) of its share,
  // where a visit is Q / (512 w) packets at inverse weight w.
  //
  // Which flows the stacks hold at the return depends on the phase of the park, so the parking packet is
  // 16,383 - 100 s bytes in slice s, which moves the return by 8 frames a slice.
  task automatic run_turns();
    int     flows;
    int     passes;
    int     quantum;
    int     waited;
    bit     done;
    longint filled;
    real    weights;
    watchdog_cycles = 45000;
    flows = 48 + 4 * (CLASS_ENTRIES - 2);
    passes = 792 / flows;
    if (CLASS_ENTRIES <= 2)
      quantum = 1536;
    else
      quantum = 64 * (64 / CLASS_ENTRIES) > 512 ? 64 * (64 / CLASS_ENTRIES) : 512;
    bring_up();

    // Park session 1
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 1, 8'h62, 0);
      stim.setup_flow(s, 1001, 1, 0, 1, 0, 1, 0, LENGTH_FIXED, 16383 - 100 * s);
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 1001);
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      done = 1;
      for (int s = 0; s < SLICES; s++)
        if (model.flow_packets[s][1001] == 0)
          done = 0;
    end while (!done && waited < 2000);
    if (!done)
      fail("testbench precondition: the packets of flow 1001 that park session 1 did not leave");

    // Flows and their passes while it is parked
    for (int k = 0; k < flows; k++)
      for (int s = 0; s < SLICES; s++)
        stim.setup_flow(s, 300 + k, 1, 0, 1 + k % 3, 0, 1, 0, LENGTH_FIXED, 512);
    for (int p = 0; p < passes; p++)
      for (int k = 0; k < flows; k++)
        for (int s = 0; s < SLICES; s++)
          stim.send_data(s, 300 + k);
    wait_sent(14000);
    filled = cycle;
    for (int s = 0; s < SLICES; s++)
      stim.setup_session(s, 1, 0, 0);
    wait_quiet(30000);

    weights = 0.0;
    for (int k = 0; k < flows; k++)
      weights += 1.0 / real'(1 + k % 3);
    for (int s = 0; s < SLICES; s++) begin
      int    sent[int];
      int    grants[int];
      int    first_grant[int];
      int    total;
      bit    early;
      string figures;
      string misses;

      // Grants from the session's return, stopping before the one that empties the first flow
      for (int k = 0; k < flows; k++) begin
        sent[300 + k] = 0;
        grants[300 + k] = 0;
        first_grant[300 + k] = 0;
      end
      total = 0;
      early = 0;
      foreach (model.departures[i]) begin
        departure_t d;
        d = model.departures[i];
        if (d.kind != int'(KIND_DATA) || d.slice != s || d.flow < 300 || d.flow >= 300 + flows)
          continue;
        if (d.cycle < filled)
          early = 1;
        sent[d.flow]++;
        if (sent[d.flow] == passes)
          break;
        total++;
        grants[d.flow]++;
        if (first_grant[d.flow] == 0)
          first_grant[d.flow] = total;
      end
      if (early || total == 0) begin
        fail($sformatf("testbench precondition: slice %0d class 0 was served before all of its descriptors were queued", s));
        continue;
      end

      figures = "";
      misses = "";
      for (int w = 1; w <= 3; w++) begin
        real due;
        real bound;
        int  least;
        int  most;
        due = real'(total) / real'(w) / weights;
        bound = 1.5 * real'(quantum) / real'(512 * w);
        if (bound < 1.0)
          bound = 1.0;
        least = 1 << 30;
        most = 0;
        for (int k = w - 1; k < flows; k += 3) begin
          if (grants[300 + k] < least)
            least = grants[300 + k];
          if (grants[300 + k] > most)
            most = grants[300 + k];
          if (real'(grants[300 + k]) > due + bound || real'(grants[300 + k]) < due - bound)
            misses = $sformatf("%s\n    flow %0d, inverse weight %0d: %0d grants, the first at grant %0d, due %0.1f +- %0.1f",
                               misses, 300 + k, w, grants[300 + k], first_grant[300 + k], due, bound);
        end
        figures = $sformatf("%s; inverse weight %0d: %0d to %0d, due %0.1f +- %0.1f", figures, w, least, most, due, bound);
      end
      $display("  slice %0d class 0, %0d flows of 512 bytes, %0d passes, Q %0d: %0d grants%s", s, flows, passes,
               quantum, total, figures);
      figures = "";
      for (int k = 0; k < flows; k++)
        figures = $sformatf("%s %0d", figures, grants[300 + k]);
      $display("    grants of flows 300 to %0d:%s", 299 + flows, figures);
      if (misses != "")
        fail($sformatf("slice %0d class 0: flows taking turns at its entries strayed from their weighted shares of %0d grants by more than a visit and a half (Virtual finish time):%s",
                       s, total, misses));
    end
    model.log_enable = 0;
    model.departures.delete();
    audit("turns");
  endtask

  // Every flow of a parked session gets its turn when the session comes due, however many flows it has in a
  // class (Sessions, Virtual finish time). Session A pays 320 bytes a unit (code 62) from a bucket of 1,024 bytes
  // and its flows of inverse weight 1 are kept supplied with 1,000-byte packets, at least six queued. After 10
  // units the two flows of the unlimited session 48 join their class, kept supplied with 1,500-byte packets, and
  // 10 units later the bytes of 120 units are counted. A must send its rate within a bucket, a packet and a
  // quarter unit, and each of its flows an equal part of A's bytes within two packets. Three phases: two such
  // sessions with two flows each, then A with four flows, then with five. A is in the first session bank in even
  // slices and in the second in odd ones, and the class is 3, 4 or 5 by pairs of slices.
  task automatic run_parkflows();
    watchdog_cycles = 20000;
    bring_up();
    parked_session_flows(0, 2, 2);
    parked_session_flows(1, 1, 4);
    parked_session_flows(2, 1, 5);
    audit("parkflows");
  endtask

  // The same three cases with the flow numbers 100 and up, the second session's from 110, and session 48's
  // flows at 200 and 201, each from its own reset. At 32 entries the held turns and the move-out's count of
  // missed parks decide whether every flow gets its part with these numbers.
  task automatic run_parknumbers();
    watchdog_cycles = 20000;
    bring_up();
    parked_session_flows(0, 1, 4, 100, 10, 200);
    bring_up();
    parked_session_flows(1, 1, 5, 100, 10, 200);
    bring_up();
    parked_session_flows(2, 2, 2, 100, 10, 200);
    audit("parknumbers");
  endtask

  // A flow left in debt by a long packet just before its session parks may come back owing less, never more (Virtual
  // finish time). Session 1 fills class 2 with C + 2 flows of 512 bytes while flow 1001 holds it parked, and the last
  // flow (the debtor) has a 9,000-byte packet at its head. Soon after that packet leaves, flow 1001 parks the session
  // again for about 6 units, and at 16 entries the debtor is popped again and again meanwhile and finds no room. From
  // the second return up to the grant that would empty the first flow, every flow must get an equal part of the
  // class's grants within four packets, where the debtor may still owe any part of its overrun (9,000 bytes less a
  // visit).
  task automatic run_parkdebt();
    int     flows;
    int     passes;
    int     debtor;
    int     quantum;
    int     waited;
    bit     done;
    longint filled;
    watchdog_cycles = 20000;
    flows = CLASS_ENTRIES + 2;
    passes = 200 / flows;
    debtor = 299 + flows;
    if (CLASS_ENTRIES <= 2)
      quantum = 1536;
    else
      quantum = 64 * (64 / CLASS_ENTRIES) > 512 ? 64 * (64 / CLASS_ENTRIES) : 512;
    bring_up();

    // Park session 1 while its flows fill class 2
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 1, 8'h72, 0);
      stim.setup_flow(s, 1001, 1, 3, 1, 0, 1, 0, LENGTH_FIXED, 16383);
      for (int k = 0; k < flows; k++)
        stim.setup_flow(s, 300 + k, 1, 2, 1, 0, 1, 0, LENGTH_FIXED, 512);
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, 1001);
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      done = 1;
      for (int s = 0; s < SLICES; s++)
        if (model.flow_packets[s][1001] == 0)
          done = 0;
    end while (!done && waited < 2000);
    if (!done)
      fail("testbench precondition: the packets of flow 1001 that park session 1 did not leave");
    for (int s = 0; s < SLICES; s++)
      stim.send_data(s, debtor, 9000);
    for (int p = 0; p < passes; p++)
      for (int k = 0; k < flows; k++)
        for (int s = 0; s < SLICES; s++)
          stim.send_data(s, 300 + k);
    wait_sent(6000);
    filled = cycle;
    for (int s = 0; s < SLICES; s++)
      stim.setup_session(s, 1, 0, 0);

    // Second park soon after the debtor's long packet
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      done = 1;
      for (int s = 0; s < SLICES; s++)
        if (model.flow_packets[s][debtor] == 0)
          done = 0;
    end while (!done && waited < 10000);
    if (!done)
      fail("testbench precondition: the 9,000-byte packets of the debtor did not leave");
    for (int s = 0; s < SLICES; s++) begin
      stim.setup_session(s, 1, 8'h7A, 0);
      stim.send_data(s, 1001);
    end
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      done = 1;
      for (int s = 0; s < SLICES; s++)
        if (model.flow_packets[s][1001] < 2)
          done = 0;
    end while (!done && waited < 2000);
    if (!done)
      fail("testbench precondition: the packets of flow 1001 that park session 1 again did not leave");
    for (int s = 0; s < SLICES; s++)
      stim.setup_session(s, 1, 0, 0);
    wait_quiet(20000);

    for (int s = 0; s < SLICES; s++) begin
      int    sent[int];
      int    grants[int];
      int    total;
      int    after;
      bit    early;
      real   due;
      real   overrun;
      real   owed;
      real   worst;
      string figures;
      string misses;

      // Grants from the second return, up to the one that empties the first flow
      for (int k = 0; k < flows; k++) begin
        sent[300 + k] = 0;
        grants[300 + k] = 0;
      end
      total = 0;
      after = 0;
      early = 0;
      foreach (model.departures[i]) begin
        departure_t d;
        d = model.departures[i];
        if (d.kind != int'(KIND_DATA) || d.slice != s)
          continue;
        if (d.flow == 1001)
          after++;
        if (d.flow < 300 || d.flow >= 300 + flows)
          continue;
        if (d.cycle < filled)
          early = 1;
        sent[d.flow]++;
        if (after < 2)
          continue;
        if (sent[d.flow] == passes + (d.flow == debtor ? 1 : 0))
          break;
        total++;
        grants[d.flow]++;
      end
      if (early || total == 0) begin
        fail($sformatf("testbench precondition: slice %0d class 2 was served before all of its descriptors were queued, or not after session 1 came back", s));
        continue;
      end

      // Equal parts, with the part of the overrun still owed that fits best
      overrun = real'(9000 - quantum) / 512.0;
      owed = 0.0;
      worst = 1.0e9;
      for (int step = 0; real'(step) / 4.0 <= overrun; step++) begin
        real x;
        real off;
        x = real'(step) / 4.0;
        off = 0.0;
        for (int k = 0; k < flows; k++) begin
          real miss;
          miss = real'(grants[300 + k]) + (300 + k == debtor ? x : 0.0) - (real'(total) + x) / real'(flows);
          if (miss < 0.0)
            miss = -miss;
          if (miss > off)
            off = miss;
        end
        if (off < worst) begin
          worst = off;
          owed = x;
        end
      end
      due = (real'(total) + owed) / real'(flows);
      figures = "";
      misses = "";
      for (int k = 0; k < flows; k++) begin
        real count;
        count = real'(grants[300 + k]) + (300 + k == debtor ? owed : 0.0);
        figures = $sformatf("%s %0d", figures, grants[300 + k]);
        if (count > due + 4.0 || count < due - 4.0)
          misses = $sformatf("%s, flow %0d %0d", misses, 300 + k, grants[300 + k]);
      end
      $display("  slice %0d class 2, %0d flows of session 1, debtor %0d: %0d grants after the second park, each%s, due %0.1f +- 4 with %0.2f of the debtor's %0.1f packets of overrun still owed",
               s, flows, debtor, total, figures, due, owed, overrun);
      if (misses != "")
        fail($sformatf("slice %0d class 2: flows of a session back from its park strayed from equal parts of %0d grants by more than four packets, however much of its overrun the debtor, flow %0d, still owed (Virtual finish time)%s",
                       s, total, debtor, misses));
    end
    model.log_enable = 0;
    model.departures.delete();
    audit("parkdebt");
  endtask

  // Flow k of session j is first + j * stride + k, with stride 0 meaning the flows of all sessions in a row
  // from 840 + 10 * phase, and session 48's two flows follow them unless joiners is given
  task automatic parked_session_flows(int phase, int sessions, int flows, int first_flow = 0, int stride = 0,
                                      int joiner_flow = 0);
    int     first;
    int     joiners;
    longint start_cycle;
    longint stop_cycle;
    real    rate;
    string  misses;
    watchdog_cycles += 160 * UNIT_CYCLES;
    first = (first_flow != 0) ? first_flow : 840 + 10 * phase;
    if (stride == 0)
      stride = flows;
    joiners = (joiner_flow != 0) ? joiner_flow : first + sessions * flows;
    rate = rate_bytes_per_cycle(8'h62) * UNIT_CYCLES;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < sessions; j++) begin
        stim.setup_session(s, 64 + j + 256 * (s % 2), 8'h62, 0);
        for (int k = 0; k < flows; k++) begin
          stim.setup_flow(s, first + j * stride + k, 64 + j + 256 * (s % 2), 3 + s / 2, 1, 0, 1, 8, LENGTH_FIXED, 1000);
          stim.feed_flow(s, first + j * stride + k);
        end
      end
      stim.setup_session(s, 48, 0, 0);
      for (int k = 0; k < 2; k++)
        stim.setup_flow(s, joiners + k, 48, 3 + s / 2, 1, 0, 1, 8, LENGTH_FIXED, 1500);
    end
    wait_quiet(4000);
    model.log_enable = 1;
    model.departures.delete();
    stim.feeding = 1;
    wait_cycles(10 * UNIT_CYCLES);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 2; k++)
        stim.feed_flow(s, joiners + k);
    wait_cycles(10 * UNIT_CYCLES);
    start_cycle = cycle;
    window_clear();
    window_on = 1;
    wait_cycles(120 * UNIT_CYCLES);
    stop_cycle = cycle;
    window_on = 0;
    stim.feeding = 0;
    stim.feed_clear();

    // Each slice's flows that missed their part go into one report for the phase
    misses = "";
    for (int s = 0; s < SLICES; s++)
      for (int j = 0; j < sessions; j++) begin
        longint bytes[int];
        int     max_length[int];
        longint session_bytes;
        int     session;
        real    due;
        real    tolerance;
        string  figures;
        string  flows_off;
        session = 64 + j + 256 * (s % 2);
        stim.window_bytes(s, start_cycle, stop_cycle, 0, bytes, max_length);
        session_bytes = 0;
        for (int k = 0; k < flows; k++) begin
          check_backlogged(s, first + j * stride + k, "flows of a parked session", 6);
          if (!bytes.exists(first + j * stride + k))
            bytes[first + j * stride + k] = 0;
          session_bytes += bytes[first + j * stride + k];
        end
        for (int k = 0; k < 2; k++)
          if (!bytes.exists(joiners + k))
            bytes[joiners + k] = 0;

        // Rate of the session
        tolerance = real'(session_bucket_bytes(0) + 1000) + rate / 4.0;
        if (real'(session_bytes) < 120.0 * rate - tolerance || real'(session_bytes) > 120.0 * rate + tolerance)
          fail($sformatf("slice %0d session %0d sent %0d bytes in 120 units beside two unlimited flows of its class, its rate gives %0.0f +- %0.0f (Sessions, Token buckets)",
                         s, session, session_bytes, 120.0 * rate, tolerance));

        // Equal parts of its bytes
        due = real'(session_bytes) / real'(flows);
        figures = "";
        flows_off = "";
        for (int k = 0; k < flows; k++) begin
          int f;
          f = first + j * stride + k;
          figures = $sformatf("%s %0d", figures, bytes[f]);
          if (real'(bytes[f]) > due + 2000.0 || real'(bytes[f]) < due - 2000.0)
            flows_off = $sformatf("%s, flow %0d %0d", flows_off, f, bytes[f]);
        end
        $display("  slice %0d session %0d in class %0d: %0d bytes in 120 units (rate %0.0f +- %0.0f), its %0d flows sent%s, equal part %0.0f +- 2000, beside %0d and %0d of session 48",
                 s, session, 3 + s / 2, session_bytes, 120.0 * rate, tolerance, flows, figures, due, bytes[joiners],
                 bytes[joiners + 1]);
        if (flows_off != "")
          misses = $sformatf("%s\n    slice %0d session %0d: equal part %0.0f +- 2000 of %0d bytes%s", misses, s, session,
                             due, session_bytes, flows_off);
      end
    if (misses != "")
      fail($sformatf("flows of equal weight of a parked session with %0d flows in a class missed an equal part of its bytes by more than two packets (Sessions, Virtual finish time):%s",
                     flows, misses));

    // Unlimited again to drain
    for (int s = 0; s < SLICES; s++)
      for (int j = 0; j < sessions; j++)
        stim.setup_session(s, 64 + j + 256 * (s % 2), 0, 0);
    wait_quiet(8000);
    model.log_enable = 0;
    model.departures.delete();
  endtask

  // ------------------------------------------------------------------

  // Tests joined by + run one after the other in one simulation, each from its own reset, which keeps the
  // bench within the sign-off's twelve runs
  initial begin
    string tests[$];
    int    from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    long_gaps = $test$plusargs("long");
    void'($urandom(seed));
    window_clear();
    $display("shaper_tb: test %s seed %0d eligible entries %0d sched_clk %0.4f ns bus_clk %0.4f ns", test_name, seed,
             ELIGIBLE_ENTRIES, sched_period_ns, bus_period_ns);
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (tests[t]) begin
      run_start = cycle;
      case (tests[t])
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
        "sharing": run_sharing();
        "turns": run_turns();
        "parkflows": run_parkflows();
        "parknumbers": run_parknumbers();
        "parkdebt": run_parkdebt();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    end
    $display("  %0d inputs, %0d data out, %0d drop notices, %0d replies, %0d cycles", model.inputs, model.data_out,
             model.drops_out, model.replies_out, cycle);
    finish_run();
  end

endmodule
