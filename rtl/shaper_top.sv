// Shaper top level: the spine around six hardened slices
// Descriptors enter on the north edge, are steered by session to the slices
// and come back through the priority merge to the south edge. The
// pass-through bus crosses the spine in two register columns on bus_clk.
module shaper_top
  import shaper_pkg::*;
(
  input  logic                       desc_in_valid,
  input  logic [DESC_W-1:0]          desc_in_data,
  output logic                       desc_in_ready,

  output logic                       desc_out_valid,
  output logic [DESC_W-1:0]          desc_out_data,
  input  logic                       desc_out_ready,

  input  logic [BUS_DATA_W-1:0]      bus_in_data,
  input  logic [BUS_SIDE_W-1:0]      bus_in_side,
  output logic [BUS_DATA_W-1:0]      bus_out_data,
  output logic [BUS_SIDE_W-1:0]      bus_out_side,

  input  logic                       sched_clk,
  input  logic                       sched_rst_n,
  input  logic                       bus_clk,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_CHAINS = SLICES * SLICE_SCAN_CHAINS;

  logic                          port_rst_n;
  logic                          core_rst_n_q;
  logic                          slice_rst_stage1_q;
  logic [SLICES-1:0]             slice_rst_stage2_q;
  logic [SLICES-1:0]             slice_rst_q;

  logic [DESC_W-1:0]             fifo_head;
  logic                          fifo_empty;
  logic                          fifo_pop;
  logic                          accept_event;
  logic                          sent_event;

  logic                          top_room;
  logic                          top_push;
  logic [1:0]                    top_op;
  logic [DESC_W-1:0]             top_data;
  logic [DESC_W-1:0]             queue_head;
  logic                          queue_push;
  logic                          queue_pop;

  logic [SLICES-1:0]             enq_valid;
  logic [DESC_W-1:0]             enq_data [SLICES];
  logic [SLICES-1:0]             enq_ready;
  logic [SLICES-1:0]             deq_valid;
  logic [SLICES-1:0][DESC_W-1:0] deq_data;
  logic [SLICES-1:0]             deq_ready;

  logic [BUS_DATA_W-1:0]         bus_mid_data;
  logic [BUS_SIDE_W-1:0]         bus_mid_side;
  logic [BUS_DATA_W-1:0]         bus_out_data_n;
  logic [BUS_SIDE_W-1:0]         bus_out_side_n;

  // Reset synchronizer, both edges
  reset_sync u_reset_sync (
    .clk       (sched_clk),
    .rst_in_n  (sched_rst_n),
    .rst_out_n (port_rst_n)
  );

  // The port flops clear on the edge that sees the synchronized reset, and
  // everything behind them one edge later, so a transfer that the port flops
  // still allowed at that edge is taken in by live logic before it is cleared.
  always_ff @(posedge sched_clk) begin
    core_rst_n_q <= port_rst_n;
  end

  // Reset pipeline to the slices, last stage beside each slice
  always_ff @(posedge sched_clk) begin
    slice_rst_stage1_q <= port_rst_n;
    slice_rst_stage2_q <= {SLICES{slice_rst_stage1_q}};
    slice_rst_q <= slice_rst_stage2_q;
  end

  // North input
  top_input_stage u_input (
    .clk           (sched_clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (core_rst_n_q),
    .scan_en       (scan_en),
    .desc_in_valid (desc_in_valid),
    .desc_in_data  (desc_in_data),
    .desc_in_ready (desc_in_ready),
    .pop           (fifo_pop),
    .head_data     (fifo_head),
    .empty         (fifo_empty)
  );

  // Steering and enqueue links
  top_steer u_steer (
    .clk          (sched_clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .fifo_head    (fifo_head),
    .fifo_empty   (fifo_empty),
    .fifo_pop     (fifo_pop),
    .accept_event (accept_event),
    .top_room     (top_room),
    .top_push     (top_push),
    .top_op       (top_op),
    .top_data     (top_data),
    .enq_valid    (enq_valid),
    .enq_data     (enq_data),
    .enq_ready    (enq_ready)
  );

  // Top registers, notices and replies
  top_config u_config (
    .clk           (sched_clk),
    .rst_n         (core_rst_n_q),
    .scan_en       (scan_en),
    .request_valid (top_push),
    .request_op    (top_op),
    .request_data  (top_data),
    .room          (top_room),
    .accept_event  (accept_event),
    .sent_event    (sent_event),
    .queue_push    (queue_push),
    .queue_pop     (queue_pop),
    .queue_head    (queue_head)
  );

  // Egress merge and south output
  top_merge u_merge (
    .clk            (sched_clk),
    .port_rst_n     (port_rst_n),
    .rst_n          (core_rst_n_q),
    .scan_en        (scan_en),
    .deq_valid      (deq_valid),
    .deq_data       (deq_data),
    .deq_ready      (deq_ready),
    .queue_push     (queue_push),
    .queue_head     (queue_head),
    .queue_pop      (queue_pop),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .desc_out_ready (desc_out_ready),
    .sent_event     (sent_event)
  );

  // Slices
  shaper_slice u_slice_0 (
    .sched_clk (sched_clk),
    .rst_n     (slice_rst_q[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:0]),
    .scan_out  (scan_out[5:0]),
    .enq_valid (enq_valid[0]),
    .enq_data  (enq_data[0]),
    .enq_ready (enq_ready[0]),
    .deq_valid (deq_valid[0]),
    .deq_data  (deq_data[0]),
    .deq_ready (deq_ready[0])
  );

  shaper_slice u_slice_1 (
    .sched_clk (sched_clk),
    .rst_n     (slice_rst_q[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:6]),
    .scan_out  (scan_out[11:6]),
    .enq_valid (enq_valid[1]),
    .enq_data  (enq_data[1]),
    .enq_ready (enq_ready[1]),
    .deq_valid (deq_valid[1]),
    .deq_data  (deq_data[1]),
    .deq_ready (deq_ready[1])
  );

  shaper_slice u_slice_2 (
    .sched_clk (sched_clk),
    .rst_n     (slice_rst_q[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:12]),
    .scan_out  (scan_out[17:12]),
    .enq_valid (enq_valid[2]),
    .enq_data  (enq_data[2]),
    .enq_ready (enq_ready[2]),
    .deq_valid (deq_valid[2]),
    .deq_data  (deq_data[2]),
    .deq_ready (deq_ready[2])
  );

  shaper_slice u_slice_3 (
    .sched_clk (sched_clk),
    .rst_n     (slice_rst_q[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:18]),
    .scan_out  (scan_out[23:18]),
    .enq_valid (enq_valid[3]),
    .enq_data  (enq_data[3]),
    .enq_ready (enq_ready[3]),
    .deq_valid (deq_valid[3]),
    .deq_data  (deq_data[3]),
    .deq_ready (deq_ready[3])
  );

  shaper_slice u_slice_4 (
    .sched_clk (sched_clk),
    .rst_n     (slice_rst_q[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[29:24]),
    .scan_out  (scan_out[29:24]),
    .enq_valid (enq_valid[4]),
    .enq_data  (enq_data[4]),
    .enq_ready (enq_ready[4]),
    .deq_valid (deq_valid[4]),
    .deq_data  (deq_data[4]),
    .deq_ready (deq_ready[4])
  );

  shaper_slice u_slice_5 (
    .sched_clk (sched_clk),
    .rst_n     (slice_rst_q[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:30]),
    .scan_out  (scan_out[35:30]),
    .enq_valid (enq_valid[5]),
    .enq_data  (enq_data[5]),
    .enq_ready (enq_ready[5]),
    .deq_valid (deq_valid[5]),
    .deq_data  (deq_data[5]),
    .deq_ready (deq_ready[5])
  );

  // Top chains are stitched in the layout
  assign scan_out[TOP_SCAN_CHAINS-1:SLICE_CHAINS] = '0;

  // Pass-through bus
  top_bus_stage u_bus_stage_1 (
    .bus_clk  (bus_clk),
    .data_in  (bus_in_data),
    .side_in  (bus_in_side),
    .data_out (bus_mid_data),
    .side_out (bus_mid_side)
  );

  // The second stage holds the complement. The kit's flops give only QN, so
  // the first stage's QN loads it straight and its QN drives the outputs,
  // where true values in both stages took an inverter behind every flop.
  top_bus_stage u_bus_stage_2 (
    .bus_clk  (bus_clk),
    .data_in  (~bus_mid_data),
    .side_in  (~bus_mid_side),
    .data_out (bus_out_data_n),
    .side_out (bus_out_side_n)
  );

  assign bus_out_data = ~bus_out_data_n;
  assign bus_out_side = ~bus_out_side_n;

endmodule
