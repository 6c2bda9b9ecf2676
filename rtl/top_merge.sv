// Egress merge and the south output stage
// Seven heads compete: the six arrival buffers, ranked by the highest class
// they hold or their slice reports, and the top's queue at rank 7. The heads
// of the highest rank take turns, and each rank keeps its own turn, which a
// win at another rank leaves alone. The winner is chosen a cycle ahead into
// the grant register and chosen again every cycle until it leaves, so the
// wide data select starts from flops and nothing is committed ahead of the
// output registers. Two choices are made in parallel, one for the case that
// the current winner stays and one for the case that it leaves at this edge
// (with its head taken away and its rank's turn moved past it);
// desc_out_ready only picks between them and enables the output registers.
module top_merge
  import shaper_pkg::*;
(
  input  logic                           clk,
  input  logic                           port_rst_n,
  input  logic                           rst_n,
  input  logic                           scan_en,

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
  localparam int RANKS = 8;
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
  logic [6:0]               stay_level;
  logic [6:0]               move_level;
  logic [RANKS-1:0]         stay_rank;
  logic [RANKS-1:0]         move_rank;
  logic [RANKS-1:0][HEADS-1:0] turn_q;
  logic [RANKS-1:0][HEADS-1:0] turn_now;
  logic                     moved_q;
  logic [HEADS-1:0]         moved_grant_q;
  logic [RANKS-1:0]         moved_rank_q;
  logic [HEADS-1:0]         turn_stay;
  logic [HEADS-1:0]         turn_move;
  logic [HEADS-1:0]         eligible_stay;
  logic [HEADS-1:0]         eligible_move;
  logic [HEADS-1:0]         grant_stay;
  logic [HEADS-1:0]         grant_move;
  logic [HEADS-1:0]         grant_q;
  logic                     grant_valid_q;
  logic [RANKS-1:0]         grant_rank_q;
  logic [HEADS-1:0]         pop;
  logic                     moving;
  logic                     keep_winner;
  logic                     out_load;
  logic [DESC_W-1:0]        out_next;
  logic                     out_valid_q;
  logic                     out_busy_q;
  logic [DESC_W-1:0]        out_data_q;
  logic                     out_clk;
  logic                     sent_event_q;

  // Highest rank present
  function automatic logic [6:0] top_level(input logic [HEADS-1:0] present, input logic [HEADS-1:0][6:0] level);
    logic [6:0] result;
    result = '0;
    for (int h = 0; h < HEADS; h++) begin
      result = result | (level[h] & {7{present[h]}});
    end
    return result;
  endfunction

  // Heads of that rank
  function automatic logic [HEADS-1:0] highest(input logic [HEADS-1:0] present, input logic [HEADS-1:0][6:0] level,
                                               input logic [6:0] top);
    logic [HEADS-1:0] result;
    for (int h = 0; h < HEADS; h++) begin
      result[h] = present[h] && ((top & ~level[h]) == '0);
    end
    return result;
  endfunction

  // One-hot rank of a thermometer code
  function automatic logic [RANKS-1:0] rank_select(input logic [6:0] level);
    logic [RANKS-1:0] result;
    result[0] = !level[0];
    for (int r = 1; r < RANKS - 1; r++) begin
      result[r] = level[r-1] && !level[r];
    end
    result[RANKS-1] = level[6];
    return result;
  endfunction

  // Arrival buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_arrival
    top_arrival_buffer u_arrival (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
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
  // A push of this cycle counts behind the head, because the head may be the
  // last entry and leave now, and the next choice must still see the queue.
  assign held_behind[SLICES] = queue_two_q || queue_push;
  assign rank_behind[SLICES] = {7{held_behind[SLICES]}};
  assign head_data[SLICES] = queue_head;
  assign queue_pop = pop[SLICES];

  // Ranks once the current winner has left
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      held_after[h] = grant_q[h] ? held_behind[h] : held[h];
      rank_after[h] = grant_q[h] ? rank_behind[h] : rank[h];
    end
  end

  assign stay_level = top_level(held, rank);
  assign move_level = top_level(held_after, rank_after);
  assign stay_rank = rank_select(stay_level);
  assign move_rank = rank_select(move_level);
  assign eligible_stay = highest(held, rank, stay_level);
  assign eligible_move = highest(held_after, rank_after, move_level);

  // Turn of the rank chosen in. The turns are written a cycle after a move, from registers, so that
  // desc_out_ready enables no more than the grant registers; the cycle after a move reads the
  // mover's turn from those registers.
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      turn_now[r] = (moved_q && moved_rank_q[r]) ? moved_grant_q : turn_q[r];
    end
    turn_stay = '0;
    turn_move = '0;
    for (int r = 0; r < RANKS; r++) begin
      turn_stay = turn_stay | (turn_now[r] & {HEADS{stay_rank[r]}});
      turn_move = turn_move | ((grant_rank_q[r] ? grant_q : turn_now[r]) & {HEADS{move_rank[r]}});
    end
  end

  top_round_robin #(
    .WIDTH (HEADS)
  ) u_stay_arbiter (
    .request (eligible_stay),
    .last    (turn_stay),
    .grant   (grant_stay)
  );

  top_round_robin #(
    .WIDTH (HEADS)
  ) u_move_arbiter (
    .request (eligible_move),
    .last    (turn_move),
    .grant   (grant_move)
  );

  // Grant register
  assign out_load = desc_out_ready || !out_valid_q;
  assign moving = grant_valid_q && (desc_out_ready || !out_busy_q);
  assign pop = grant_q & {HEADS{moving}};

  // A descriptor that reaches the winner's arrival buffer as its last entry
  // leaves is not in held_behind. We keep the winner for it when no other
  // head is left, which saves an idle cycle at the output. Counting it in
  // held_behind instead would run deq_valid from the slice through both
  // arbiters.
  assign keep_winner = !(|held_after) && (|(grant_q[SLICES-1:0] & deq_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_valid_q <= 1'b0;
      grant_rank_q <= RANKS'(1);
    end else if (moving) begin
      grant_q <= grant_move | (grant_q & {HEADS{keep_winner}});
      grant_valid_q <= (|grant_move) || keep_winner;
      grant_rank_q <= keep_winner ? grant_rank_q : move_rank;
    end else begin
      grant_q <= grant_stay;
      grant_valid_q <= |grant_stay;
      grant_rank_q <= stay_rank;
    end
  end

  // Last head out of each rank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
      moved_grant_q <= '0;
      moved_rank_q <= '0;
    end else begin
      moved_q <= moving;
      moved_grant_q <= grant_q;
      moved_rank_q <= grant_rank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RANKS; r++) begin
        turn_q[r] <= {1'b1, {(HEADS-1){1'b0}}};
      end
    end else if (moved_q) begin
      for (int r = 0; r < RANKS; r++) begin
        if (moved_rank_q[r]) begin
          turn_q[r] <= moved_grant_q;
        end
      end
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
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= out_next;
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
  levels_thermometer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((stay_level >> 1) & ~stay_level) == '0 && ((move_level >> 1) & ~move_level) == '0);
  grant_rank_whole: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(grant_rank_q));
  turn_passes_on: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    moving && !keep_winner && move_rank == grant_rank_q && (eligible_move & ~grant_q) != '0 |-> (grant_move & grant_q) == '0);

endmodule
