// Deficit-weighted round robin over the eight classes, one choice per frame.
// A class keeps its turn while its deficit is positive; otherwise the turn passes to the
// next class, in cyclic order, whose deficit plus quantum is positive, and every present
// class passed over adds its quantum on the way. When no class can go positive in this
// round, all present classes take the same number of empty rounds at once (a power of two
// that none of them can overrun), so a long packet never costs a run of idle frames.
module slice_dwrr (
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
  output logic [2:0]   select_class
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
      raised[class_index] = deficit[class_index] + $signed({1'b0, quantum_bytes[class_index]});
      ready[class_index] = present[class_index] && (raised[class_index] > 18'sd0);
    end
  end

  // Next ready class after the turn, and the present classes passed over
  always_comb begin
    keep = present[turn] && (deficit[turn] > 18'sd0);
    found = 1'b0;
    next_class = turn;
    passed = 8'd0;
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
    end
  end

  // Empty rounds for the next choice (computed in the cycle before it): the largest
  // power of two not above -deficit / quantum for every class that may compete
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
                               - {1'b0, top_bit({1'b0, quantum_bytes[class_index]})} - 6'd1;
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

  always_comb begin
    shift_next = 5'd16;
    for (int class_index = 0; class_index < 8; class_index++) begin
      if (present[class_index] || waiting[class_index]) begin
        if (settled[class_index] || span[class_index][5]) begin
          shift_next = 5'd0;
        end else if (span[class_index][4:0] < shift_next) begin
          shift_next = span[class_index][4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_shift <= 5'd0;
    end else if (prepare) begin
      skip_shift <= shift_next;
    end
  end

  // Choice and deficit updates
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
        end else if (!keep && !found && present[class_index]) begin
          deficit[class_index] <= deficit[class_index]
                                  + $signed({1'b0, quantum_bytes[class_index]} << skip_shift);
        end else if (!keep && found && (passed[class_index] || class_index == int'(next_class))) begin
          if (present[class_index]) begin
            deficit[class_index] <= raised[class_index];
          end
        end
      end
      if (!keep && found) begin
        turn <= next_class;
      end
    end else begin
      deficit[debit_class] <= deficit[debit_class] - $signed({3'b000, debit_length});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_class <= 3'd0;
    end else begin
      select_valid <= choose && (keep || found);
      if (choose && (keep || found)) begin
        select_class <= keep ? turn : next_class;
      end
    end
  end

endmodule
