// Write, clear and read back every SRAM wrapper
module sram_model_tb;

  logic clk = 1'b0;
  logic select;
  logic write;
  logic [7:0] address;
  logic [127:0] write_data;
  logic [127:0] read_128;
  logic [63:0] read_64;
  logic [31:0] read_32;
  int errors = 0;

  always #0.5 clk = ~clk;

  sram_256x128 u_sram_128 (
    .clk        (clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_128)
  );

  sram_256x64 u_sram_64 (
    .clk        (clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_64)
  );

  sram_256x32 u_sram_32 (
    .clk        (clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data[31:0]),
    .read_data  (read_32)
  );

  task automatic access(input logic is_write, input logic [7:0] where, input logic [127:0] data);
    @(negedge clk);
    select = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    @(negedge clk);
    select = 1'b0;
    write = 1'b0;
  endtask

  task automatic expect_word(input logic [7:0] where, input logic [127:0] data);
    access(1'b0, where, '0);
    if (read_128 !== data || read_64 !== data[63:0] || read_32 !== data[31:0]) begin
      $display("SRAM MISMATCH at %0d: got %h %h %h, expected %h", where, read_128, read_64, read_32, data);
      errors++;
    end
  endtask

  initial begin
    select = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;

    // ones, then a clear, then a pattern
    for (int word = 0; word < 256; word += 37) begin
      access(1'b1, word[7:0], '1);
      expect_word(word[7:0], '1);
      access(1'b1, word[7:0], '0);
      expect_word(word[7:0], '0);
      access(1'b1, word[7:0], {4{word[7:0], 24'h5a5a5a}});
      expect_word(word[7:0], {4{word[7:0], 24'h5a5a5a}});
    end

    if (errors == 0) begin
      $display("SRAM MODEL PASS");
    end else begin
      $display("SRAM MODEL FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
