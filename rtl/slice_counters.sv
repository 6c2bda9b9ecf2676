// Class table (DWRR quanta) and the slice's event counters, reached through table 2 and 3
module slice_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [2:0]   access_table,
  input  logic [3:0]   access_index,
  input  logic [15:0]  access_data,
  output logic [31:0]  access_read,

  input  logic         count_sent,
  input  logic [2:0]   count_sent_class,
  input  logic         count_queued,
  input  logic         count_no_slot,
  input  logic         count_disabled,
  input  logic         count_mismatch,

  output logic [127:0] quantum
);

  logic [31:0] counter [12];
  logic [11:0] event_hit;
  logic [11:0] clear_hit;

  // Class table
  logic table_clk;
  logic table_write;

  assign table_write = access_valid && access_write && access_table == 3'd2;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        quantum[class_index * 16 +: 16] <= 16'd2048;
      end
    end else begin
      // A constant select per class: a variable part-select write becomes a
      // negative-offset select in the mutation tool's netlist, which the
      // simulator there reads as zero.
      for (int class_index = 0; class_index < 8; class_index++) begin
        if (access_index[2:0] == 3'(class_index)) begin
          quantum[class_index * 16 +: 16] <= access_data;
        end
      end
    end
  end

  // Counters; a clear in the same cycle as a count leaves zero
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      event_hit[index] = count_sent && count_sent_class == 3'(index);
    end
    event_hit[8] = count_queued;
    event_hit[9] = count_no_slot;
    event_hit[10] = count_disabled;
    event_hit[11] = count_mismatch;
    for (int index = 0; index < 12; index++) begin
      clear_hit[index] = access_valid && access_write && access_table == 3'd3 && access_index == 4'(index);
    end
  end

  for (genvar index = 0; index < 12; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (event_hit[index] || clear_hit[index]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear_hit[index]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  always_comb begin
    if (access_table == 3'd2) begin
      access_read = {16'd0, quantum[access_index[2:0] * 16 +: 16]};
    end else if (access_index < 4'd12) begin
      access_read = counter[access_index];
    end else begin
      access_read = 32'd0;
    end
  end

endmodule
