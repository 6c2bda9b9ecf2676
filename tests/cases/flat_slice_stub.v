// The slice's ports with nothing inside, as a black box would be linked
module shaper_slice (sched_clk, rst_n, scan_en, scan_in, scan_out, enq_valid, enq_data, enq_ready, deq_valid,
    deq_data, deq_ready);
 input sched_clk;
 input rst_n;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;
 input enq_valid;
 input [127:0] enq_data;
 output enq_ready;
 output deq_valid;
 output [127:0] deq_data;
 input deq_ready;
endmodule
