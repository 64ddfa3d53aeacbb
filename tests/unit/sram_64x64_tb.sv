// Table and line SRAM wrapper unit testbench

`timescale 1ns / 1ps

module sram_64x64_tb;

  localparam real Period = 8.695;

  logic clk = 1'b0;

  always #(Period / 2.0) clk = ~clk;

  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [5:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  sram_64x64 u_sram (
    .clk   (clk),
    .read  (read),
    .write (write),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  logic [63:0] contents[64];
  logic [63:0] last_read;

  task automatic access(input bit do_read, input bit do_write, input int address, input logic [63:0] data);
    @(posedge clk);
    #1;
    read  = do_read;
    write = do_write;
    addr  = 6'(address);
    wdata = data;
  endtask

  initial begin
    // Fill every word
    $display("sram_64x64_tb: write all words");
    for (int a = 0; a < 64; a++) begin
      contents[a] = {$urandom, $urandom};
      access(1'b0, 1'b1, a, contents[a]);
    end

    // Read back one word a cycle, data valid in the next cycle
    $display("sram_64x64_tb: read back");
    for (int a = 0; a < 64; a++) begin
      access(1'b1, 1'b0, a, {$urandom, $urandom});
      @(posedge clk);
      #1;
      read = 1'b0;
      check(rdata == contents[a], $sformatf("word %0d reads back", a));
    end

    // Output holds while idle and through a write
    $display("sram_64x64_tb: output holds");
    last_read = rdata;
    access(1'b0, 1'b0, 5, '1);
    access(1'b0, 1'b1, 7, '0);
    contents[7] = '0;
    access(1'b0, 1'b0, 7, '1);
    @(posedge clk);
    #1;
    check(rdata == last_read, "output holds while idle and during a write");
    access(1'b1, 1'b0, 7, '1);
    @(posedge clk);
    #1;
    check(rdata == 64'd0, "written word reads back");

    $display("sram_64x64_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(Period * 10000);
    $display("sram_64x64_tb: watchdog expired");
    $display("sram_64x64_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
