// Round robin choice with a one-hot grant
// The first request after the last winner wins. The caller keeps the last
// winner, so it can ask for the choice after a winner that has not left yet.
module top_round_robin #(
  parameter int WIDTH = 6
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;

  // Requests after the last winner
  always_comb begin
    logic seen_last;
    seen_last = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = seen_last;
      seen_last = seen_last | last[i];
    end
  end

  assign masked = request & after_last;

  // Lowest request of each set
  always_comb begin
    logic seen_masked;
    logic seen_any;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      first_masked[i] = masked[i] & ~seen_masked;
      first_any[i] = request[i] & ~seen_any;
      seen_masked = seen_masked | masked[i];
      seen_any = seen_any | request[i];
    end
  end

  assign grant = (|masked) ? first_masked : first_any;

endmodule
