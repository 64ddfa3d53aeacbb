// Pixel lane unit testbench

`timescale 1ns/1ps

module lane_tb;

  localparam int CASES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  logic                  enable;
  logic [2:0][15:0][7:0] window_points;
  logic                  law_slot;
  logic [3:0]            point;
  logic [5:0]            law_fraction;
  logic [5:0]            sample_fraction;
  logic [7:0]            pixel;
  logic [383:0]          window_flat;

  assign window_points = window_flat;

  lane dut (
    .*
  );

  int failures = 0;
  int checked = 0;
  int expected [$];

  // Reference from the four neighbours and both fractions
  function automatic int blend(input int p00, input int p01, input int p10, input int p11, input int fs,
                               input int fl);
    return ((p00 * (64 - fs) + p01 * fs) * (64 - fl) + (p10 * (64 - fs) + p11 * fs) * fl + 2048) >> 12;
  endfunction

  // Check the pixel two cycles after its inputs
  always @(posedge clk) begin
    if (rst_n && expected.size() == 3) begin
      int value;
      value = expected.pop_front();
      if (value >= 0) begin
        checked++;
        if ($isunknown(pixel) || int'(pixel) != value) begin
          failures++;
          if (failures <= 10) begin
            $display("FAIL: pixel %h, expected %0d", pixel, value);
          end
        end
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    enable = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < CASES; index++) begin
      int near;
      int fs;
      int fl;
      int p00;
      int p01;
      int p10;
      int p11;
      @(negedge clk);
      for (int word = 0; word < 12; word++) begin
        window_flat[32 * word +: 32] = $urandom;
      end
      law_slot = 1'($urandom);
      point = 4'($urandom_range(14));
      // Weight the corners 0, 1 and 63 of each fraction
      case ($urandom_range(3))
        0: fs = 0;
        1: fs = 63;
        2: fs = 1;
        default: fs = $urandom_range(63);
      endcase
      case ($urandom_range(3))
        0: fl = 0;
        1: fl = 63;
        2: fl = 1;
        default: fl = $urandom_range(63);
      endcase
      if (index < 64 * 64) begin
        fs = index % 64;
        fl = index / 64;
      end
      sample_fraction = 6'(fs);
      law_fraction = 6'(fl);
      near = law_slot;
      p00 = window_flat[8 * (16 * near + point) +: 8];
      p01 = window_flat[8 * (16 * near + point + 1) +: 8];
      p10 = window_flat[8 * (16 * near + 16 + point) +: 8];
      p11 = window_flat[8 * (16 * near + 16 + point + 1) +: 8];

      // Make the neighbours of a zero fraction unknown, since they must never contribute
      if (fs == 0) begin
        window_flat[8 * (16 * near + point + 1) +: 8] = 'x;
        window_flat[8 * (16 * near + 16 + point + 1) +: 8] = 'x;
      end
      if (fl == 0) begin
        window_flat[8 * (16 * near + 16 + point) +: 8] = 'x;
        window_flat[8 * (16 * near + 16 + point + 1) +: 8] = 'x;
      end
      enable = 1'($urandom_range(7) != 0);
      expected.push_back(enable ? blend(p00, p01, p10, p11, fs, fl) : -1);
      if (index % 50000 == 0) begin
        $display("case %0d", index);
      end
    end
    enable = 1'b0;
    repeat (4) @(negedge clk);

    $display("lane_tb: %0d passed, %0d failed", (checked > failures) ? checked - failures : 0, failures);
    if (failures != 0 || checked < CASES / 2) begin
      $fatal(1, "lane_tb FAILED");
    end
    $display("lane_tb PASSED");
    $finish;
  end

endmodule
