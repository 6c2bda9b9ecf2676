// Arrival buffer of one slice's dequeue link, with the slice's merge rank
// The entry under the write pointer loads the link every cycle while it is
// free, so deq_valid only marks it taken and the data path from the slice
// boundary has no logic but the load enable. The slice sends only against a
// credit, so a valid descriptor never finds that entry taken.
// Ranks are thermometer codes (bit i set for rank i+1 and above), so the
// highest rank held is a plain OR. The merge needs the rank as it is and as
// it will be once the head has left, and both are registered for the next
// cycle without and with this cycle's pop, so the late pop picks one of two.
module top_arrival_buffer
  import shaper_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Slice link
  input  logic              deq_valid,
  input  logic [DESC_W-1:0] deq_data,
  output logic              deq_ready,

  // Merge
  input  logic              pop,
  output logic [DESC_W-1:0] head_data,
  output logic              held,
  output logic [6:0]        rank,
  output logic              held_behind,
  output logic [6:0]        rank_behind
);

  localparam int PTR_W = $clog2(ARRIVAL_DEPTH);

  logic [DESC_W-1:0]        entries [ARRIVAL_DEPTH];
  logic [6:0]               entry_rank [ARRIVAL_DEPTH];
  logic [ARRIVAL_DEPTH-1:0] entry_valid;
  logic [PTR_W-1:0]         write_ptr;
  logic [PTR_W-1:0]         read_ptr;
  logic [PTR_W-1:0]         second_ptr;
  logic [6:0]               arrival_rank;
  logic [6:0]               arrival_hint;
  logic [6:0]               hint_q;
  logic [6:0]               hint_next;
  logic [ARRIVAL_DEPTH-1:0] arriving;
  logic [ARRIVAL_DEPTH-1:0] next_valid;
  logic [6:0]               next_rank [ARRIVAL_DEPTH];
  logic [ARRIVAL_DEPTH-1:0] keep_head;
  logic [ARRIVAL_DEPTH-1:0] keep_second;
  logic [6:0]               rank_all;
  logic [6:0]               rank_but_head;
  logic [6:0]               rank_but_two;
  logic                     held_all;
  logic                     held_but_head;
  logic                     held_but_two;
  logic                     held_q;
  logic [6:0]               rank_q;
  logic                     held_behind_q;
  logic [6:0]               rank_behind_q;
  logic                     deq_ready_q;
  logic [6:0]               check_rank;
  logic [6:0]               check_rank_behind;

  function automatic logic [6:0] thermometer(input logic [2:0] level);
    logic [6:0] code;
    for (int i = 0; i < 7; i++) begin
      code[i] = (level > 3'(i));
    end
    return code;
  endfunction

  // Rank of the arriving descriptor, a reply counting as the highest class
  assign arrival_rank = thermometer((deq_data[KIND_MSB:KIND_LSB] == KIND_CONFIG) ? REPLY_RANK : deq_data[CLASS_MSB:CLASS_LSB]);
  assign arrival_hint = thermometer(deq_data[HINT_MSB:HINT_LSB]);

  // Entries, each behind a clock gate that the reset leaves shut
  for (genvar e = 0; e < ARRIVAL_DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_ptr == PTR_W'(e) && !entry_valid[e]),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[e] <= deq_data;
      entry_rank[e] <= arrival_rank;
    end

    // The arriving entry is always free, so it never meets a valid one
    assign arriving[e] = deq_valid && (write_ptr == PTR_W'(e));
    assign next_valid[e] = entry_valid[e] || arriving[e];
    assign next_rank[e] = (entry_rank[e] & {7{entry_valid[e]}}) | (arrival_rank & {7{arriving[e]}});
    assign keep_head[e] = (read_ptr != PTR_W'(e));
    assign keep_second[e] = keep_head[e] && (second_ptr != PTR_W'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= next_valid[e] && !(pop && !keep_head[e]);
      end
    end
  end

  // Rank of the next cycle: everything, all but the head, all but two
  assign hint_next = deq_valid ? arrival_hint : hint_q;

  always_comb begin
    rank_all = hint_next;
    rank_but_head = hint_next;
    rank_but_two = hint_next;
    for (int e = 0; e < ARRIVAL_DEPTH; e++) begin
      rank_all = rank_all | next_rank[e];
      rank_but_head = rank_but_head | (next_rank[e] & {7{keep_head[e]}});
      rank_but_two = rank_but_two | (next_rank[e] & {7{keep_second[e]}});
    end
  end

  assign held_all = |next_valid;
  assign held_but_head = |(next_valid & keep_head);
  assign held_but_two = |(next_valid & keep_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      rank_q <= '0;
      held_behind_q <= 1'b0;
      rank_behind_q <= '0;
    end else if (pop) begin
      held_q <= held_but_head;
      rank_q <= rank_but_head & {7{held_but_head}};
      held_behind_q <= held_but_two;
      rank_behind_q <= rank_but_two & {7{held_but_two}};
    end else begin
      held_q <= held_all;
      rank_q <= rank_all & {7{held_all}};
      held_behind_q <= held_but_head;
      rank_behind_q <= rank_but_head & {7{held_but_head}};
    end
  end

  // Pointers, hint and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      hint_q <= '0;
      deq_ready_q <= 1'b0;
    end else begin
      hint_q <= hint_next;
      if (deq_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      deq_ready_q <= pop;
    end
  end

  assign second_ptr = read_ptr + 1'b1;
  assign deq_ready = deq_ready_q;
  assign head_data = entries[read_ptr];
  assign held = held_q;
  assign rank = rank_q;
  assign held_behind = held_behind_q;
  assign rank_behind = rank_behind_q;

  // Checks
  always_comb begin
    check_rank = hint_q;
    check_rank_behind = hint_q;
    for (int e = 0; e < ARRIVAL_DEPTH; e++) begin
      check_rank = check_rank | (entry_rank[e] & {7{entry_valid[e]}});
      check_rank_behind = check_rank_behind | (entry_rank[e] & {7{entry_valid[e] && read_ptr != PTR_W'(e)}});
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) deq_valid |-> !entry_valid[write_ptr]);
  pop_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> entry_valid[read_ptr]);
  held_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_q == |entry_valid);
  rank_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rank_q == (check_rank & {7{held_q}}));
  behind_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    held_behind_q == |(entry_valid & ~(ARRIVAL_DEPTH'(1) << read_ptr)) &&
    rank_behind_q == (check_rank_behind & {7{held_behind_q}}));

endmodule
