// Token bucket refill shared by units whose refills start in different cycles of the frame. Each
// unit's request is selected by its start, one refill datapath does the work, and each unit keeps
// its own result, sign and stamp from the cycle its result lands, as it would from a refill of its
// own. The starts lie on fixed frame phases that never coincide, which the assertion below holds.
module slice_refill_share #(
  parameter int USERS = 5,
  parameter int LAST_W = 15
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [USERS-1:0]  start,
  input  logic [19:0]       tokens [USERS],
  input  logic [7:0]        code [USERS],
  input  logic [LAST_W-1:0] last [USERS],
  input  logic [LAST_W-1:0] now,
  input  logic [19:0]       bucket_max [USERS],
  input  logic [18:0]       debit [USERS],
  output logic [19:0]       result [USERS],
  output logic              negative [USERS],
  output logic [LAST_W-1:0] stamp [USERS]
);

  // Request of the unit that starts
  logic [19:0]       tokens_pick;
  logic [7:0]        code_pick;
  logic [LAST_W-1:0] last_pick;
  logic [19:0]       bucket_pick;
  logic [18:0]       debit_pick;

  always_comb begin
    tokens_pick = '0;
    code_pick = '0;
    last_pick = '0;
    bucket_pick = '0;
    debit_pick = '0;
    for (int user = 0; user < USERS; user++) begin
      tokens_pick |= tokens[user] & {20{start[user]}};
      code_pick |= code[user] & {8{start[user]}};
      last_pick |= last[user] & {LAST_W{start[user]}};
      bucket_pick |= bucket_max[user] & {20{start[user]}};
      debit_pick |= debit[user] & {19{start[user]}};
    end
  end

  logic [19:0]       shared_result;
  logic              shared_negative;
  logic [LAST_W-1:0] shared_stamp_unused;

  slice_refill #(.LAST_W(LAST_W)) u_refill (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (|start),
    .tokens     (tokens_pick),
    .code       (code_pick),
    .last       (last_pick),
    .now        (now),
    .bucket_max (bucket_pick),
    .debit      (debit_pick),
    .result     (shared_result),
    .negative   (shared_negative),
    .stamp      (shared_stamp_unused)
  );

  // Owner of the refill in flight, two stages deep like the refill itself
  logic [USERS-1:0] owner;
  logic [USERS-1:0] landing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      landing <= '0;
    end else begin
      owner <= start;
      landing <= owner;
    end
  end

  // Each unit's stamp, result and sign, passed through in the cycle they land and held after
  for (genvar user = 0; user < USERS; user++) begin : g_user
    logic [19:0] held_result;
    logic        held_negative;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stamp[user] <= '0;
        held_result <= '0;
        held_negative <= 1'b0;
      end else begin
        if (start[user]) begin
          stamp[user] <= now;
        end
        if (landing[user]) begin
          held_result <= shared_result;
          held_negative <= shared_negative;
        end
      end
    end

    assign result[user] = landing[user] ? shared_result : held_result;
    assign negative[user] = landing[user] ? shared_negative : held_negative;
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(start))
    else $error("two refills start in one cycle");

endmodule
