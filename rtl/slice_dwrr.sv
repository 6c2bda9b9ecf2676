// Deficit-weighted round robin over the eight classes, one choice per frame.
// A class keeps its turn while its deficit is positive; otherwise the turn passes to the
// next class, in cyclic order, whose deficit plus quantum is positive, and every present
// class passed over adds its quantum on the way. When no class can go positive in this
// round, all present classes take the same number of empty rounds at once, a power of two
// that is enough for at least one of them, and the first class that is then positive gets
// the turn in the same frame, so a long packet never costs an idle frame. Should the class
// that set the number of rounds leave the set just before the choice, the first present
// class goes anyway and its deficit keeps the debt.
module slice_dwrr #(
  parameter int SELECT_COPIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prepare,
  input  logic         choose,
  input  logic [7:0]   present,
  input  logic [7:0]   waiting,
  input  logic [127:0] quantum,
  input  logic         debit_valid,
  input  logic [2:0]   debit_class,
  input  logic [14:0]  debit_length,
  output logic         select_valid,
  output logic [2:0]   select_class,
  output logic [2:0]   select_copy [SELECT_COPIES]
);

  logic signed [17:0] deficit [8];
  logic [2:0]         turn;
  logic [4:0]         skip_shift;

  logic [16:0]        quantum_bytes [8];
  logic signed [17:0] raised [8];
  logic [7:0]         ready;
  logic               keep;
  logic               found;
  logic [2:0]         next_class;
  logic [7:0]         passed;

  // Quantum 0 stands for 65,536 bytes
  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      quantum_bytes[class_index] = (quantum[class_index * 16 +: 16] == 16'd0)
                                   ? 17'h10000 : {1'b0, quantum[class_index * 16 +: 16]};
    end
  end

  // The deficits change only at a choice and at a debit, never in the cycle before a choice,
  // so the raised deficits and their signs are registered every cycle and are current when
  // the choice is made.
  logic [7:0]         positive;
  logic [7:0]         raised_positive;
  logic signed [18:0] raised_sum [8];

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      raised_sum[class_index] = 19'(deficit[class_index]) + $signed({2'b00, quantum_bytes[class_index]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        raised[class_index] <= 18'sd0;
      end
      positive <= 8'd0;
      raised_positive <= 8'd0;
    end else begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        raised[class_index] <= (raised_sum[class_index] > 19'sd131071) ? 18'sd131071 : 18'(raised_sum[class_index]);
        positive[class_index] <= deficit[class_index] > 18'sd0;
        raised_positive[class_index] <= raised_sum[class_index] > 19'sd0;
      end
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      ready[class_index] = present[class_index] && raised_positive[class_index];
    end
  end

  // Next ready class after the turn, and the present classes passed over
  logic [7:0]         jumped_positive;
  logic signed [17:0] jumped [8];
  logic               jump_found;
  logic [2:0]         jump_class;
  logic [7:0]         counted;
  logic               any_present;
  logic [2:0]         first_present;
  logic [2:0]         chosen;

  always_comb begin
    keep = present[turn] && positive[turn];
    found = 1'b0;
    next_class = turn;
    passed = 8'd0;
    jump_found = 1'b0;
    jump_class = turn;
    any_present = 1'b0;
    first_present = turn;
    for (int step = 1; step <= 8; step++) begin
      logic [2:0] candidate;
      candidate = turn + 3'(step);
      if (!found) begin
        if (ready[candidate]) begin
          found = 1'b1;
          next_class = candidate;
        end else begin
          passed[candidate] = 1'b1;
        end
      end
      if (!jump_found && present[candidate] && counted[candidate] && jumped_positive[candidate]) begin
        jump_found = 1'b1;
        jump_class = candidate;
      end
      if (!any_present && present[candidate]) begin
        any_present = 1'b1;
        first_present = candidate;
      end
    end
  end

  // Empty rounds for the next choice, set three cycles before it: the smallest power of two
  // above -deficit / quantum of some present class, so that one of them goes positive
  function automatic logic [4:0] top_bit(input logic [17:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  logic [4:0]  shift_next;
  logic [17:0] owed [8];
  logic [5:0]  span_next [8];
  logic [5:0]  span [8];
  logic [7:0]  settled;

  // Spans follow the deficits one cycle later; these change only in cycles 0 and 5
  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      owed[class_index] = 18'(-deficit[class_index]);
      span_next[class_index] = {1'b0, top_bit(owed[class_index])}
                               - {1'b0, top_bit({1'b0, quantum_bytes[class_index]})} + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        span[class_index] <= 6'd0;
      end
      settled <= 8'd0;
    end else begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        span[class_index] <= span_next[class_index];
        settled[class_index] <= deficit[class_index] >= 18'sd0;
      end
    end
  end

  // Smallest span of the present classes, by a tree of three levels
  logic [4:0] class_span [8];
  logic [4:0] pair_span [4];
  logic [4:0] quad_span [2];
  logic [4:0] all_span;

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      if (!present[class_index]) begin
        class_span[class_index] = 5'd31;
      end else if (settled[class_index] || span[class_index][5]) begin
        class_span[class_index] = 5'd0;
      end else begin
        class_span[class_index] = span[class_index][4:0];
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_span[pair] = (class_span[2 * pair + 1] < class_span[2 * pair]) ? class_span[2 * pair + 1] : class_span[2 * pair];
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_span[quad] = (pair_span[2 * quad + 1] < pair_span[2 * quad]) ? pair_span[2 * quad + 1] : pair_span[2 * quad];
    end
    all_span = (quad_span[1] < quad_span[0]) ? quad_span[1] : quad_span[0];
    shift_next = (all_span < 5'd16) ? all_span : 5'd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_shift <= 5'd0;
    end else if (prepare) begin
      skip_shift <= shift_next;
    end
  end

  // Classes that set the number of rounds; only these take the rounds at the choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 8'd0;
    end else if (prepare) begin
      counted <= present;
    end
  end

  // Deficits after the empty rounds: the quanta times the rounds are registered two cycles
  // before the choice and the sums one cycle before it. The step and the sum saturate, since
  // a class that is not counted may overrun.
  logic [33:0]        step_wide [8];
  logic [16:0]        step_bytes [8];
  logic signed [18:0] jump_sum [8];

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      step_wide[class_index] = {17'd0, quantum_bytes[class_index]} << skip_shift;
      jump_sum[class_index] = 19'(deficit[class_index]) + $signed({2'b00, step_bytes[class_index]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        step_bytes[class_index] <= 17'd0;
        jumped[class_index] <= 18'sd0;
      end
      jumped_positive <= 8'd0;
    end else begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        step_bytes[class_index] <= (step_wide[class_index][33:17] != 17'd0) ? 17'h1FFFF : step_wide[class_index][16:0];
      end
      for (int class_index = 0; class_index < 8; class_index++) begin
        jumped[class_index] <= (jump_sum[class_index] > 19'sd131071) ? 18'sd131071 : 18'(jump_sum[class_index]);
        jumped_positive[class_index] <= jump_sum[class_index] > 19'sd0;
      end
    end
  end

  // Choice and deficit updates
  // The debited class's deficit is registered every cycle, so the debit of cycle 5 starts at a
  // flop. Neither the class nor its deficit changes between the choice and the debit.
  logic signed [17:0] debit_base;
  logic signed [18:0] debited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debit_base <= 18'sd0;
    end else begin
      debit_base <= deficit[debit_class];
    end
  end

  assign debited = 19'(debit_base) - $signed({4'b0000, debit_length});

  logic state_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (choose || debit_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        deficit[class_index] <= 18'sd0;
      end
      turn <= 3'd0;
    end else if (choose) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        if (!present[class_index] && !waiting[class_index]) begin
          deficit[class_index] <= 18'sd0;
        end else if (!keep && !found && present[class_index] && counted[class_index]) begin
          deficit[class_index] <= jumped[class_index];
        end else if (!keep && found && (passed[class_index] || class_index == int'(next_class))) begin
          if (present[class_index]) begin
            deficit[class_index] <= raised[class_index];
          end
        end
      end
      if (!keep && found) begin
        turn <= next_class;
      end else if (!keep && any_present) begin
        turn <= chosen;
      end
    end else begin
      deficit[debit_class] <= (debited < -19'sd131072) ? -18'sd131072 : 18'(debited);
    end
  end

  // Class chosen in this frame
  always_comb begin
    if (keep) begin
      chosen = turn;
    end else if (found) begin
      chosen = next_class;
    end else if (jump_found) begin
      chosen = jump_class;
    end else begin
      chosen = first_present;
    end
  end

  // The eligible set reads the class through copies of its own, one for each wide mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_class <= 3'd0;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        select_copy[copy] <= 3'd0;
      end
    end else begin
      select_valid <= choose && any_present;
      if (choose && any_present) begin
        select_class <= chosen;
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          select_copy[copy] <= chosen;
        end
      end
    end
  end

endmodule
