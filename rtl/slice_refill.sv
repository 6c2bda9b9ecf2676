// Token bucket refill and debit in two stages: elapsed time times rate, then shift, cap and debit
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

  logic [LAST_W-1:0] elapsed;
  logic [LAST_W+3:0] product;

  logic              limited_a;
  logic [LAST_W+3:0] product_a;
  logic [4:0]        exponent_a;
  logic [20:0]       tokens_a;
  logic [20:0]       room_a;
  logic [20:0]       bucket_a;
  logic [20:0]       debit_a;

  logic [LAST_W+23:0] widened;
  logic [20:0]        add;
  logic [21:0]        sum;
  logic [21:0]        full;
  logic [21:0]        balance;

  // Stage A: elapsed units times (8 + m)
  assign elapsed = now - last;
  assign product = ({4'd0, elapsed} << 3) + (elapsed * {{(LAST_W-3){1'b0}}, code[2:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limited_a <= 1'b0;
      product_a <= '0;
      exponent_a <= 5'd0;
      tokens_a <= 21'd0;
      room_a <= 21'd0;
      bucket_a <= 21'd0;
      debit_a <= 21'd0;
      stamp <= '0;
    end else if (start) begin
      limited_a <= shaper_pkg::rate_limited(code);
      product_a <= product;
      exponent_a <= code[7:3];
      tokens_a <= {tokens[19], tokens};
      room_a <= {1'b0, bucket_max} - {tokens[19], tokens};
      bucket_a <= {1'b0, bucket_max};
      debit_a <= {2'b00, debit};
      stamp <= now;
    end
  end

  // Stage B: scale by 2**e / 8, saturate, cap at the bucket size, take the debit
  assign widened = ({20'd0, product_a} << exponent_a) >> 3;
  assign add = (|widened[LAST_W+23:21]) ? 21'h1FFFFF : widened[20:0];
  assign sum = {tokens_a[20], tokens_a} + {1'b0, add} - {debit_a[20], debit_a};
  assign full = {bucket_a[20], bucket_a} - {debit_a[20], debit_a};
  assign balance = !limited_a ? {bucket_a[20], bucket_a} : (add >= room_a) ? full : sum;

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
