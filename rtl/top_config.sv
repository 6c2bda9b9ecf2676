// Top configuration decoder and the queue of drop notices and replies
// Everything the steering hands to the top passes one request register and
// leaves as exactly one queue entry, so replies and notices keep arrival
// order. Queue space is reserved when the steering hands a request over,
// which covers the request register.
module top_config
  import shaper_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // From steering
  input  logic              request_valid,
  input  logic [1:0]        request_op,
  input  logic [DESC_W-1:0] request_data,
  output logic              room,

  // Counted events
  input  logic              accept_event,
  input  logic              sent_event,

  // Queue head to the merge
  output logic              queue_push,
  input  logic              queue_pop,
  output logic [DESC_W-1:0] queue_head
);

  localparam int USED_W = $clog2(TOP_QUEUE_DEPTH + 1);

  logic                     request_valid_q;
  logic [1:0]               request_op_q;
  logic [DESC_W-1:0]        request_data_q;
  logic                     request_clk;

  logic [2:0]               table_id;
  logic [11:0]              index;
  logic                     write;
  logic                     registers;
  logic                     hit_id;
  logic                     hit_scratch;
  logic                     hit_counter;
  logic                     scratch_write;
  logic [TOP_COUNTERS-1:0]  counter_event;
  logic [TOP_COUNTERS-1:0]  counter_clear;
  logic [31:0]              counter_value [TOP_COUNTERS];
  logic [31:0]              counter_read;
  logic [63:0]              scratch_q;
  logic                     scratch_clk;

  logic [1:0]               status;
  logic [63:0]              reply_value;
  logic [DESC_W-1:0]        entry;
  logic [USED_W-1:0]        used_q;
  logic [USED_W-1:0]        queue_count;
  logic                     queue_pop_q;

  // Request register
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_valid),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_op_q <= request_op;
    request_data_q <= request_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
    end
  end

  // Address decode
  assign table_id = request_data_q[TABLE_MSB:TABLE_LSB];
  assign index = request_data_q[INDEX_MSB:INDEX_LSB];
  assign write = request_data_q[WRITE_BIT];
  assign registers = request_valid_q && (request_op_q == TOP_OP_REGISTERS);
  assign hit_id = (table_id == TOP_TABLE_REGISTERS) && (index == 12'd0);
  assign hit_scratch = (table_id == TOP_TABLE_REGISTERS) && (index == 12'd1);
  assign hit_counter = (table_id == TOP_TABLE_COUNTERS) && (index < 12'(TOP_COUNTERS));
  assign scratch_write = registers && hit_scratch && write;

  // Scratch register
  clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (scratch_write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (scratch_write) begin
      scratch_q <= request_data_q[CONFIG_DATA_MSB:0];
    end
  end

  // Counters
  assign counter_event[0] = accept_event;
  assign counter_event[1] = sent_event;
  assign counter_event[2] = request_valid_q && (request_op_q == TOP_OP_DROP_SESSION);
  assign counter_event[3] = request_valid_q && (request_op_q == TOP_OP_DROP_KIND);
  assign counter_event[4] = request_valid_q && (request_op_q == TOP_OP_BAD_TARGET);

  for (genvar c = 0; c < TOP_COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;

    assign counter_clear[c] = registers && write && (table_id == TOP_TABLE_COUNTERS) && (index == 12'(c));

    clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_event[c] | counter_clear[c]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // The carry into the upper half is known a cycle ahead, which keeps the
    // increment to 16 bits. A clear wins over a count in the same cycle.
    always_ff @(posedge counter_clk) begin
      if (!rst_n || counter_clear[c]) begin
        low_q <= '0;
        high_q <= '0;
        low_full_q <= 1'b0;
      end else if (counter_event[c]) begin
        low_q <= low_q + 1'b1;
        low_full_q <= (low_q == 16'hfffe);
        if (low_full_q) begin
          high_q <= high_q + 1'b1;
        end
      end
    end

    assign counter_value[c] = {high_q, low_q};

    carry_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) low_full_q == (low_q == 16'hffff));
  end

  always_comb begin
    counter_read = '0;
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      if (index[2:0] == 3'(c)) begin
        counter_read = counter_value[c];
      end
    end
  end

  // Reply status and value
  always_comb begin
    if (request_op_q == TOP_OP_BAD_TARGET) begin
      status = STATUS_BAD_TARGET;
      reply_value = '0;
    end else if (hit_id) begin
      status = write ? STATUS_BUSY : STATUS_OK;
      reply_value = BLOCK_ID;
    end else if (hit_scratch) begin
      status = STATUS_OK;
      reply_value = write ? request_data_q[CONFIG_DATA_MSB:0] : scratch_q;
    end else if (hit_counter) begin
      status = STATUS_OK;
      reply_value = write ? 64'd0 : {32'd0, counter_read};
    end else begin
      status = STATUS_BAD_ADDRESS;
      reply_value = '0;
    end
  end

  // Queue entry
  always_comb begin
    case (request_op_q)
      TOP_OP_DROP_SESSION: begin
        entry = request_data_q;
        entry[KIND_MSB:KIND_LSB] = KIND_DROP;
        entry[REASON_MSB:REASON_LSB] = DROP_BAD_SESSION;
      end
      TOP_OP_DROP_KIND: begin
        entry = request_data_q;
        entry[KIND_MSB:KIND_LSB] = KIND_DROP;
        entry[REASON_MSB:REASON_LSB] = DROP_BAD_KIND;
      end
      default: begin
        entry = '0;
        entry[KIND_MSB:KIND_LSB] = KIND_CONFIG;
        entry[TAG_MSB:INDEX_LSB] = request_data_q[TAG_MSB:INDEX_LSB];
        entry[STATUS_MSB:STATUS_LSB] = status;
        entry[CONFIG_DATA_MSB:0] = reply_value;
      end
    endcase
  end

  assign queue_push = request_valid_q;

  top_fifo #(
    .WIDTH (DESC_W),
    .DEPTH (TOP_QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (entry),
    .pop       (queue_pop),
    .head_data (queue_head),
    .count     (queue_count)
  );

  // Space reserved at hand-over and returned a cycle after the pop, which
  // keeps desc_out_ready off the reservation count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_pop_q <= 1'b0;
      used_q <= '0;
    end else begin
      queue_pop_q <= queue_pop;
      case ({request_valid, queue_pop_q})
        2'b10: used_q <= used_q + 1'b1;
        2'b01: used_q <= used_q - 1'b1;
        default: used_q <= used_q;
      endcase
    end
  end

  assign room = (used_q != USED_W'(TOP_QUEUE_DEPTH));

  // Checks
  reserved_before_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_valid |-> room);
  queue_within_reservation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_count <= used_q);

endmodule
