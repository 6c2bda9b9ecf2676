// Ingress: the port register and a buffer of four, one place per credit held by the top
module slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enq_valid,
  input  logic [127:0] enq_data,
  output logic         enq_ready,
  input  logic         ready_to_start,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         take
);

  import shaper_pkg::*;

  logic         port_valid;
  logic [127:0] port_data;
  logic [127:0] buffer_data [ENQ_CREDITS];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   held;
  logic [2:0]   owed;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= 128'd0;
    end else begin
      port_valid <= enq_valid;
      if (enq_valid) begin
        port_data <= enq_data;
      end
    end
  end

  logic buffer_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (port_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      for (int place = 0; place < ENQ_CREDITS; place++) begin
        buffer_data[place] <= 128'd0;
      end
    end else begin
      buffer_data[write_pointer] <= port_data;
    end
  end

  assign head_valid = held != 3'd0;
  assign head_data = buffer_data[read_pointer];

  // Credits: four once the memories are clear, then one for each place freed, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      held <= 3'd0;
      owed <= 3'd0;
      enq_ready <= 1'b0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      held <= held + 3'(port_valid) - 3'(take);
      owed <= owed + (ready_to_start ? 3'(ENQ_CREDITS) : 3'd0) + 3'(take) - 3'(owed != 3'd0);
      enq_ready <= owed != 3'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) port_valid |-> (held < 3'(ENQ_CREDITS) || take))
    else $error("descriptor sent to the slice without a credit");

endmodule
