// Token bucket refill and debit in two stages: elapsed time times rate, then shift, cap and debit.
// Everything that does not wait for the product is taken in the first stage (the balance
// without the refill, the room under the cap and the capped balance), so the second stage
// is one shift and one add.
module slice_refill #(
  parameter int LAST_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [19:0]       tokens,
  input  logic [7:0]        code,
  input  logic [LAST_W-1:0] last,
  input  logic [LAST_W-1:0] now,
  input  logic [19:0]       bucket_max,
  input  logic [18:0]       debit,
  output logic [19:0]       result,
  output logic              negative,
  output logic [LAST_W-1:0] stamp
);

  localparam int PRODUCT_W = LAST_W + 4;

  logic [LAST_W-1:0]    elapsed;
  logic [PRODUCT_W-1:0] product;
  logic [21:0]          base;
  logic [21:0]          full;
  logic [20:0]          room;

  logic                 limited_a;
  logic [PRODUCT_W-1:0] product_a;
  logic [4:0]           shift_low_a;
  logic [4:0]           shift_high_a;
  logic [21:0]          base_a;
  logic [21:0]          full_a;
  logic [20:0]          room_a;
  logic [19:0]          bucket_a;

  logic [PRODUCT_W+31:0] shifted;
  logic [20:0]           add;
  logic                  saturated;
  logic                  capped;
  logic [21:0]           sum;
  logic [21:0]           balance;

  // Stage A: elapsed slots times (8 + m), and the terms of the balance
  assign elapsed = now - last;
  assign product = {elapsed, 3'd0} + ({{(PRODUCT_W-LAST_W){1'b0}}, elapsed} & {PRODUCT_W{code[0]}})
                   + ({{(PRODUCT_W-LAST_W-1){1'b0}}, elapsed, 1'b0} & {PRODUCT_W{code[1]}})
                   + ({{(PRODUCT_W-LAST_W-2){1'b0}}, elapsed, 2'd0} & {PRODUCT_W{code[2]}});
  assign base = {{2{tokens[19]}}, tokens} - {3'd0, debit};
  assign full = {2'd0, bucket_max} - {3'd0, debit};
  assign room = {1'b0, bucket_max} - {tokens[19], tokens};

  // The exponent is held twice, so that the two halves of the shifter each load one copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limited_a <= 1'b0;
      product_a <= '0;
      shift_low_a <= 5'd0;
      shift_high_a <= 5'd0;
      base_a <= 22'd0;
      full_a <= 22'd0;
      room_a <= 21'd0;
      bucket_a <= 20'd0;
      stamp <= '0;
    end else if (start) begin
      limited_a <= shaper_pkg::rate_limited(code);
      product_a <= product;
      shift_low_a <= code[7:3];
      shift_high_a <= code[7:3];
      base_a <= base;
      full_a <= full;
      room_a <= room;
      bucket_a <= bucket_max;
      stamp <= now;
    end
  end

  // Stage B: scale by 2**e / 64 (a slot is an eighth of the rate's time unit), saturate, cap at
  // the bucket size. A saturated refill is above every room, so it only selects the capped balance.
  assign shifted[20:0] = 21'(({32'd0, product_a} << shift_low_a) >> 6);
  assign shifted[PRODUCT_W+31:21] = (PRODUCT_W+11)'(({32'd0, product_a} << shift_high_a) >> 27);
  assign add = shifted[20:0];
  assign saturated = |shifted[PRODUCT_W+31:21];
  assign capped = saturated || (add >= room_a);
  assign sum = base_a + {1'b0, add};
  assign balance = !limited_a ? {2'd0, bucket_a} : capped ? full_a : sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= 20'd0;
      negative <= 1'b0;
    end else begin
      result <= balance[19:0];
      negative <= balance[21];
    end
  end

  // The balance always fits the 20-bit token field
  assert property (@(posedge clk) disable iff (!rst_n) balance[21] == balance[20] && balance[20] == balance[19])
    else $error("token balance out of range");

endmodule
