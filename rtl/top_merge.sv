// Egress merge and the south output stage
// Seven heads compete: the six arrival buffers, ranked by the highest class
// they hold or their slice reports, and the top's queue at rank 7. The heads
// of the highest rank take turns. The winner is chosen a cycle ahead into
// the grant register and chosen again every cycle until it leaves, so the
// wide data select starts from flops and nothing is committed ahead of the
// output registers. Two choices are made in parallel, one for the case that
// the current winner stays and one for the case that it leaves at this edge
// (with its head taken away and the turn moved past it); desc_out_ready only
// picks between them and enables the output registers.
module top_merge
  import shaper_pkg::*;
(
  input  logic                           clk,
  input  logic                           port_rst_n,
  input  logic                           rst_n,

  // Slice dequeue links
  input  logic [SLICES-1:0]              deq_valid,
  input  logic [SLICES-1:0][DESC_W-1:0]  deq_data,
  output logic [SLICES-1:0]              deq_ready,

  // Top queue
  input  logic                           queue_push,
  input  logic [DESC_W-1:0]              queue_head,
  output logic                           queue_pop,

  // Output port
  output logic                           desc_out_valid,
  output logic [DESC_W-1:0]              desc_out_data,
  input  logic                           desc_out_ready,
  output logic                           sent_event
);

  localparam int HEADS = SLICES + 1;
  localparam int QUEUE_COUNT_W = $clog2(TOP_QUEUE_DEPTH + 1);

  logic [DESC_W-1:0]        head_data [HEADS];
  logic [HEADS-1:0]         held;
  logic [HEADS-1:0][6:0]    rank;
  logic [HEADS-1:0]         held_behind;
  logic [HEADS-1:0][6:0]    rank_behind;
  logic [QUEUE_COUNT_W-1:0] queue_count_q;
  logic [QUEUE_COUNT_W-1:0] queue_count_next;
  logic                     queue_held_q;
  logic                     queue_two_q;

  logic [HEADS-1:0]         held_after;
  logic [HEADS-1:0][6:0]    rank_after;
  logic [HEADS-1:0]         eligible_stay;
  logic [HEADS-1:0]         eligible_move;
  logic [HEADS-1:0]         grant_stay;
  logic [HEADS-1:0]         grant_move;
  logic [HEADS-1:0]         grant_q;
  logic                     grant_valid_q;
  logic [HEADS-1:0]         last_grant_q;
  logic [HEADS-1:0]         pop;
  logic                     moving;
  logic                     out_load;
  logic [DESC_W-1:0]        out_next;
  logic                     out_valid_q;
  logic                     out_busy_q;
  logic [DESC_W-1:0]        out_data_q;
  logic                     sent_event_q;

  // Heads of the highest rank present
  function automatic logic [HEADS-1:0] highest(input logic [HEADS-1:0] present, input logic [HEADS-1:0][6:0] level);
    logic [6:0] top_level;
    logic [HEADS-1:0] result;
    top_level = '0;
    for (int h = 0; h < HEADS; h++) begin
      top_level = top_level | (level[h] & {7{present[h]}});
    end
    for (int h = 0; h < HEADS; h++) begin
      result[h] = present[h] && ((top_level & ~level[h]) == '0);
    end
    return result;
  endfunction

  // Arrival buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_arrival
    top_arrival_buffer u_arrival (
      .clk         (clk),
      .rst_n       (rst_n),
      .deq_valid   (deq_valid[s]),
      .deq_data    (deq_data[s]),
      .deq_ready   (deq_ready[s]),
      .pop         (pop[s]),
      .head_data   (head_data[s]),
      .held        (held[s]),
      .rank        (rank[s]),
      .held_behind (held_behind[s]),
      .rank_behind (rank_behind[s])
    );
  end

  // Top queue as the seventh head, with its count kept here
  always_comb begin
    queue_count_next = queue_count_q;
    if (queue_push && !pop[SLICES]) begin
      queue_count_next = queue_count_q + 1'b1;
    end else if (!queue_push && pop[SLICES]) begin
      queue_count_next = queue_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      queue_held_q <= 1'b0;
      queue_two_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      queue_held_q <= (queue_count_next != '0);
      queue_two_q <= (queue_count_next > QUEUE_COUNT_W'(1));
    end
  end

  assign held[SLICES] = queue_held_q;
  assign rank[SLICES] = {7{queue_held_q}};
  assign held_behind[SLICES] = queue_two_q;
  assign rank_behind[SLICES] = {7{queue_two_q}};
  assign head_data[SLICES] = queue_head;
  assign queue_pop = pop[SLICES];

  // Ranks once the current winner has left
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      held_after[h] = grant_q[h] ? held_behind[h] : held[h];
      rank_after[h] = grant_q[h] ? rank_behind[h] : rank[h];
    end
  end

  assign eligible_stay = highest(held, rank);
  assign eligible_move = highest(held_after, rank_after);

  top_round_robin #(
    .WIDTH (HEADS)
  ) u_stay_arbiter (
    .request (eligible_stay),
    .last    (last_grant_q),
    .grant   (grant_stay)
  );

  top_round_robin #(
    .WIDTH (HEADS)
  ) u_move_arbiter (
    .request (eligible_move),
    .last    (grant_q),
    .grant   (grant_move)
  );

  // Grant register
  assign out_load = desc_out_ready || !out_valid_q;
  assign moving = grant_valid_q && (desc_out_ready || !out_busy_q);
  assign pop = grant_q & {HEADS{moving}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_valid_q <= 1'b0;
      last_grant_q <= {1'b1, {(HEADS-1){1'b0}}};
    end else if (moving) begin
      grant_q <= grant_move;
      grant_valid_q <= |grant_move;
      last_grant_q <= grant_q;
    end else begin
      grant_q <= grant_stay;
      grant_valid_q <= |grant_stay;
    end
  end

  // Output data. The rank hint is cleared in descriptors from the slices
  // only, because in the top's own replies these bits are register data.
  always_comb begin
    out_next = '0;
    for (int h = 0; h < HEADS; h++) begin
      out_next = out_next | (head_data[h] & {DESC_W{grant_q[h]}});
    end
    if (!grant_q[SLICES]) begin
      out_next[HINT_MSB:HINT_LSB] = '0;
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= out_next;
    end
  end

  // out_busy_q is a copy of out_valid_q for the grant logic, so that
  // desc_out_ready reaches the pops without waiting for the load enable of
  // the wide output register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid_q <= 1'b0;
      out_busy_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= grant_valid_q;
      end
      if (desc_out_ready || !out_busy_q) begin
        out_busy_q <= grant_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_event_q <= 1'b0;
    end else begin
      sent_event_q <= out_valid_q & desc_out_ready;
    end
  end

  assign desc_out_valid = out_valid_q;
  assign desc_out_data = out_data_q;
  assign sent_event = sent_event_q;

  // Checks
  held_until_taken: assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1)
    out_valid_q && !desc_out_ready |=> out_valid_q && $stable(out_data_q));
  busy_copy: assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1) out_busy_q == out_valid_q);
  grant_whole: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant_valid_q == $onehot(grant_q));
  grant_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant_q & ~held) == '0);
  grant_ranks_highest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !moving |-> (grant_stay & ~eligible_stay) == '0 && $onehot0(grant_stay));
  busy_merge_chooses: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(|held) && !$past(moving) |-> grant_valid_q);
  queue_count_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_count_q <= QUEUE_COUNT_W'(TOP_QUEUE_DEPTH));

endmodule
