// Held copy of one memory word, kept current by watching the writes on the port
module slice_context_copy #(
  parameter int WIDTH = 128,
  parameter int INDEX_W = 10,
  parameter int HELD_LSB = 0,
  parameter int HELD_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               capture,
  input  logic [INDEX_W-1:0] capture_index,
  input  logic [WIDTH-1:0]   read_data,
  input  logic               port_write,
  input  logic [INDEX_W-1:0] port_index,
  input  logic [WIDTH-1:0]   port_data,
  input  logic               port_config,
  output logic [INDEX_W-1:0] index,
  output logic [WIDTH-1:0]   current,
  output logic [HELD_W-1:0]  held,
  output logic               touched,
  output logic               touched_config
);

  logic [WIDTH-1:0] copy;

  assign held = copy[HELD_LSB +: HELD_W];
  logic             touched_held;
  logic             config_held;
  logic             capture_hit;
  logic             held_hit;
  logic             update;
  logic             gated_clk;

  assign capture_hit = port_write && (port_index == capture_index);
  assign held_hit = port_write && (port_index == index);
  assign update = capture || held_hit;

  // A write on the port in the same cycle is newer than the macro's read data
  always_comb begin
    if (capture) begin
      current = capture_hit ? port_data : read_data;
      touched = capture_hit;
      touched_config = capture_hit && port_config;
    end else begin
      current = held_hit ? port_data : copy;
      touched = touched_held || held_hit;
      touched_config = config_held || (held_hit && port_config);
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (update),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index <= '0;
      copy <= '0;
      touched_held <= 1'b0;
      config_held <= 1'b0;
    end else begin
      if (capture) begin
        index <= capture_index;
      end
      copy <= current;
      touched_held <= touched;
      config_held <= touched_config;
    end
  end

endmodule
