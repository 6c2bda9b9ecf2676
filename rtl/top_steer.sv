// Steering: decode, per-slice skid buffers and the shared enqueue bus
// The FIFO head is decoded into the steering register, which hands it to its
// slice's skid buffer or to the top's queue in arrival order. A full skid
// buffer holds the steering register, and with it the input, for every slice.
// Each cycle one slice that holds a descriptor and an enqueue credit is chosen
// round robin and sent its head on the shared bus.
module top_steer
  import shaper_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Input FIFO
  input  logic [DESC_W-1:0]              fifo_head,
  input  logic                           fifo_empty,
  output logic                           fifo_pop,
  output logic                           accept_event,

  // Top queue
  input  logic                           top_room,
  output logic                           top_push,
  output logic [1:0]                     top_op,
  output logic [DESC_W-1:0]              top_data,

  // Slice enqueue links
  output logic [SLICES-1:0]              enq_valid,
  output logic [DESC_W-1:0]              enq_data [SLICES],
  input  logic [SLICES-1:0]              enq_ready
);

  localparam int CREDIT_W = $clog2(ENQ_CREDITS + 1);
  localparam int SKID_COUNT_W = $clog2(SKID_DEPTH + 1);

  logic [1:0]               head_kind;
  logic [2:0]               head_slice;
  logic [2:0]               head_target;
  logic [2:0]               head_pick;
  logic                     head_to_slice;
  logic [SLICES-1:0]        head_dest;
  logic [1:0]               head_op;

  logic                     steer_valid_q;
  logic [DESC_W-1:0]        steer_data_q;
  logic [SLICES-1:0]        steer_dest_q;
  logic [1:0]               steer_op_q;
  logic                     steer_to_top;
  logic                     steer_open;
  logic                     dispatch;
  logic                     steer_load;
  logic                     accept_event_q;
  logic                     steer_clk;

  logic [SLICES-1:0]        skid_push;
  logic [SLICES-1:0]        skid_empty;
  logic [SLICES-1:0]        skid_full;
  logic [SKID_COUNT_W-1:0]  skid_count [SLICES];
  logic [DESC_W-1:0]        skid_head [SLICES];

  logic [SLICES-1:0]        enq_ready_q;
  logic [CREDIT_W-1:0]      credit_q [SLICES];
  logic [SLICES-1:0]        request;
  logic [SLICES-1:0]        grant;
  logic [SLICES-1:0]        last_grant_q;
  logic [SLICES-1:0]        enq_valid_q;
  logic [DESC_W-1:0]        enq_data_next;
  logic [DESC_W-1:0]        enq_data_q [SLICES];

  // Head decode
  assign head_kind = fifo_head[KIND_MSB:KIND_LSB];
  assign head_slice = fifo_head[SESSION_MSB:SESSION_MSB-2];
  assign head_target = fifo_head[TARGET_MSB:TARGET_LSB];
  assign head_pick = (head_kind == KIND_CONFIG) ? head_target : head_slice;
  assign head_to_slice = !head_kind[1] && (head_pick < 3'(SLICES));

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_dest[s] = head_to_slice && (head_pick == 3'(s));
    end
  end

  always_comb begin
    if (head_kind[1]) begin
      head_op = TOP_OP_DROP_KIND;
    end else if (head_kind == KIND_DATA) begin
      head_op = TOP_OP_DROP_SESSION;
    end else if (head_target == TARGET_TOP) begin
      head_op = TOP_OP_REGISTERS;
    end else begin
      head_op = TOP_OP_BAD_TARGET;
    end
  end

  // Steering register
  assign steer_to_top = (steer_dest_q == '0);
  assign steer_open = steer_to_top ? top_room : |(steer_dest_q & ~skid_full);
  assign dispatch = steer_valid_q & steer_open;
  assign steer_load = !steer_valid_q || dispatch;
  assign fifo_pop = steer_load & !fifo_empty;

  clock_gate u_steer_gate (
    .clk       (clk),
    .enable    (steer_load),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    steer_data_q <= fifo_head;
    steer_dest_q <= head_dest;
    steer_op_q <= head_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid_q <= 1'b0;
      accept_event_q <= 1'b0;
    end else begin
      if (steer_load) begin
        steer_valid_q <= !fifo_empty;
      end
      accept_event_q <= dispatch;
    end
  end

  assign accept_event = accept_event_q;
  assign top_push = dispatch & steer_to_top;
  assign top_op = steer_op_q;
  assign top_data = steer_data_q;
  assign skid_push = steer_dest_q & {SLICES{dispatch}};

  // Skid buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_skid
    top_fifo #(
      .WIDTH (DESC_W),
      .DEPTH (SKID_DEPTH)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (skid_push[s]),
      .push_data (steer_data_q),
      .pop       (grant[s]),
      .head_data (skid_head[s]),
      .count     (skid_count[s])
    );

    assign skid_empty[s] = (skid_count[s] == '0);
    assign skid_full[s] = (skid_count[s] == SKID_COUNT_W'(SKID_DEPTH));
  end

  // Enqueue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready_q <= '0;
    end else begin
      enq_ready_q <= enq_ready;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[s] <= '0;
      end else begin
        case ({enq_ready_q[s], grant[s]})
          2'b10: credit_q[s] <= credit_q[s] + 1'b1;
          2'b01: credit_q[s] <= credit_q[s] - 1'b1;
          default: credit_q[s] <= credit_q[s];
        endcase
      end
    end

    assign request[s] = !skid_empty[s] && (credit_q[s] != '0);

    credit_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant[s] |-> credit_q[s] != '0);
    credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q[s] <= CREDIT_W'(ENQ_CREDITS));
  end

  // Slice choice
  top_round_robin #(
    .WIDTH (SLICES)
  ) u_enq_arbiter (
    .request (request),
    .last    (last_grant_q),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= {1'b1, {(SLICES-1){1'b0}}};
    end else if (|grant) begin
      last_grant_q <= grant;
    end
  end

  grant_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant) && (grant & ~request) == '0);

  always_comb begin
    enq_data_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      enq_data_next = enq_data_next | (skid_head[s] & {DESC_W{grant[s]}});
    end
  end

  // Shared enqueue bus
  // The bus register is held once per slice, so that each copy can stand beside its slice's
  // pins. All copies load the same word, and every slice still sees one bus. Each copy has its
  // own clock gate beside it.
  for (genvar s = 0; s < SLICES; s++) begin : g_enq
    logic enq_clk;

    clock_gate u_enq_gate (
      .clk       (clk),
      .enable    (|grant),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .gated_clk (enq_clk)
    );

    always_ff @(posedge enq_clk) begin
      enq_data_q[s] <= enq_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q <= '0;
    end else begin
      enq_valid_q <= grant;
    end
  end

  assign enq_valid = enq_valid_q;
  assign enq_data = enq_data_q;

endmodule
