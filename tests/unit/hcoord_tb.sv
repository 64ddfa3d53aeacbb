// Horizontal coordinate stage unit testbench

`timescale 1ns/1ps

module hcoord_tb;

  parameter int LANES = 8;

  localparam int CELLS = 20000;
  localparam int GROUPS = 16 / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  logic [1:0][5:0]         half_law_count_m1;
  logic                    cell_valid;
  logic [8:0]              cell_y;
  logic [4:0]              cell_c;
  logic [21:0]             cell_l0;
  logic [21:0]             cell_s0;
  logic                    cell_o0;
  logic [21:0]             cell_l1;
  logic [21:0]             cell_s1;
  logic                    cell_o1;
  logic                    cell_half;
  logic                    cell_last;
  logic                    cell_credit;
  logic                    skid_almost_full;
  logic                    group_start;
  logic                    group_valid;
  logic [LANES-1:0][5:0]   group_law_index;
  logic [LANES-1:0][5:0]   group_law_fraction;
  logic [LANES-1:0][7:0]   group_sample_index;
  logic [LANES-1:0][5:0]   group_sample_fraction;
  logic [LANES-1:0]        group_inside;
  logic [5:0]              group_law_base;
  logic [4:0]              group_word_base;
  logic [14:0]             group_address;
  logic                    group_upper;
  logic                    group_half;
  logic                    group_image_last;

  hcoord #(
    .LANES(LANES)
  ) dut (
    .*
  );

  typedef struct {
    int law [LANES];
    int law_fraction [LANES];
    int sample [LANES];
    int sample_fraction [LANES];
    bit in_sector [LANES];
    int law_base;
    int word_base;
    int address;
    bit upper;
    bit half;
    bit image_last;
  } group_t;

  group_t expected [$];
  int     failures = 0;
  int     groups_checked = 0;
  int     lanes_inside = 0;
  int     lanes_last_law = 0;
  int     lanes_last_point = 0;
  int     credits = 4;
  int     starts = 0;
  int     law_count [2];
  bit     one_half;
  bit     busy_half;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL: %s", message);
    end
  endtask

  // Random column value: mostly inside a sector, sometimes anywhere in 22 bits
  function automatic int column_value(input int limit);
    case ($urandom_range(9))
      0: return $signed(22'($urandom));
      1: return -$urandom_range(2000);
      default: return $urandom_range(limit * 1024 + 4096);
    endcase
  endfunction

  // Reference lanes of one cell
  task automatic plan_cell(input int y, input int column, input int l0, input int l1, input int s0,
                           input int s1, input bit outside, input bit half, input bit last);
    for (int group_index = 0; group_index < GROUPS; group_index++) begin
      group_t group;
      int x0;
      x0 = 16 * column + group_index * LANES;
      group.law_base = 63;
      group.word_base = 31;
      for (int lane = 0; lane < LANES; lane++) begin
        int weight;
        longint law_h;
        longint sample_h;
        int law_p;
        int sample_p;
        weight = (x0 + lane) % 16;
        law_h = 16 * longint'(l0) + weight * (longint'(l1) - l0);
        sample_h = 16 * longint'(s0) + weight * (longint'(s1) - s0);
        law_p = int'(law_h >>> 8);
        sample_p = int'(sample_h >>> 8);
        group.law[lane] = (law_p >>> 6) & 63;
        group.sample[lane] = (sample_p >>> 6) & 255;
        group.law_fraction[lane] = ((law_p >>> 6) == law_count[half] - 1) ? 0 : law_p & 63;
        group.sample_fraction[lane] = ((sample_p >>> 6) == 255) ? 0 : sample_p & 63;
        group.in_sector[lane] = !outside && law_p >= 0 && sample_p >= 0 && (law_p >>> 6) <= law_count[half] - 1
                                && (sample_p >>> 6) <= 255;
        if (group.in_sector[lane]) begin
          lanes_inside++;
          lanes_last_law += ((law_p >>> 6) == law_count[half] - 1) ? 1 : 0;
          lanes_last_point += ((sample_p >>> 6) == 255) ? 1 : 0;
          if (group.law[lane] < group.law_base
              || (group.law[lane] == group.law_base && group.sample[lane] / 8 < group.word_base)) begin
            group.law_base = group.law[lane];
            group.word_base = group.sample[lane] / 8;
          end
        end
      end
      group.address = 64 * y + x0 / 8;
      group.upper = (x0 % 8) != 0;
      group.half = half;
      group.image_last = last && (group_index == GROUPS - 1);
      expected.push_back(group);
    end
  endtask

  // Compare every group that leaves
  always @(posedge clk) begin
    if (cell_credit) begin
      credits++;
    end
    if (group_start) begin
      starts++;
      if (skid_almost_full) begin
        fail("group started while the skid buffer was almost full");
      end
    end
    if (rst_n && group_valid) begin
      group_t group;
      group = expected.pop_front();
      groups_checked++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (group_inside[lane] != group.in_sector[lane]) begin
          fail($sformatf("group %0d lane %0d inside %0d", group.address, lane, group_inside[lane]));
        end else if (group.in_sector[lane]
                     && (int'(group_law_index[lane]) != group.law[lane]
                         || int'(group_law_fraction[lane]) != group.law_fraction[lane]
                         || int'(group_sample_index[lane]) != group.sample[lane]
                         || int'(group_sample_fraction[lane]) != group.sample_fraction[lane])) begin
          fail($sformatf("group %0d lane %0d position %0d.%0d, %0d.%0d, expected %0d.%0d, %0d.%0d", group.address,
                         lane, group_law_index[lane], group_law_fraction[lane], group_sample_index[lane],
                         group_sample_fraction[lane], group.law[lane], group.law_fraction[lane],
                         group.sample[lane], group.sample_fraction[lane]));
        end
      end
      if (group_inside != '0
          && (int'(group_law_base) != group.law_base || int'(group_word_base) != group.word_base)) begin
        fail($sformatf("group %0d window %0d, %0d, expected %0d, %0d", group.address, group_law_base,
                       group_word_base, group.law_base, group.word_base));
      end
      if (int'(group_address) != group.address || group_upper != group.upper || group_half != group.half
          || group_image_last != group.image_last) begin
        fail($sformatf("group %0d address %0d upper %0d half %0d last %0d", group.address, group_address,
                       group_upper, group_half, group_image_last));
      end
    end
  end

  // Random almost-full from a skid buffer
  always @(negedge clk) begin
    skid_almost_full <= $urandom_range(3) == 0;
  end

  // Refill the other half while only one half is imaged
  always @(negedge clk) begin
    if (one_half) begin
      half_law_count_m1[!busy_half] = 6'($urandom);
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cell_valid = 1'b0;
    skid_almost_full = 1'b0;
    one_half = 1'b0;
    busy_half = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < CELLS; index++) begin
      int l0;
      int l1;
      int s0;
      int s1;
      // Take new law counts in each block, then image both halves or one while the other changes
      if (index % 2500 == 0) begin
        wait (expected.size() == 0);
        one_half = 1'b0;
        @(negedge clk);
        for (int half = 0; half < 2; half++) begin
          law_count[half] = (index == 0) ? 64 : $urandom_range(1, 64);
          half_law_count_m1[half] = 6'(law_count[half] - 1);
        end
        one_half = (index / 2500) % 2 == 1;
        busy_half = 1'($urandom);
        if (one_half) begin
          $display("cell %0d: half %0d only, LAW_COUNT %0d", index, busy_half, law_count[busy_half]);
        end else begin
          $display("cell %0d: LAW_COUNT %0d and %0d", index, law_count[0], law_count[1]);
        end
      end
      while (credits == 0) begin
        @(negedge clk);
      end
      credits--;
      cell_half = one_half ? busy_half : 1'($urandom);
      l0 = column_value(law_count[cell_half]);
      l1 = ($urandom_range(3) == 0) ? column_value(law_count[cell_half]) : l0 + $urandom_range(3000) - 1500;
      s0 = column_value(256);
      s1 = ($urandom_range(3) == 0) ? column_value(256) : s0 + $urandom_range(6000) - 3000;
      l1 = (l1 > 2097151) ? 2097151 : (l1 < -2097152) ? -2097152 : l1;
      s1 = (s1 > 2097151) ? 2097151 : (s1 < -2097152) ? -2097152 : s1;
      cell_valid = 1'b1;
      cell_y = 9'($urandom_range(383));
      cell_c = 5'($urandom_range(31));
      cell_l0 = 22'(l0);
      cell_l1 = 22'(l1);
      cell_s0 = 22'(s0);
      cell_s1 = 22'(s1);
      cell_o0 = $urandom_range(19) == 0;
      cell_o1 = $urandom_range(19) == 0;
      cell_last = $urandom_range(9) == 0;
      plan_cell(cell_y, cell_c, l0, l1, s0, s1, cell_o0 || cell_o1, cell_half, cell_last);
      @(negedge clk);
      cell_valid = 1'b0;
    end
    wait (expected.size() == 0);
    repeat (10) @(negedge clk);

    if (starts != groups_checked || credits != 4) begin
      fail($sformatf("%0d starts, %0d groups, %0d credits", starts, groups_checked, credits));
    end
    $display("%0d groups, lanes inside %0d, on the last law %0d, on point 255 %0d", groups_checked, lanes_inside,
             lanes_last_law, lanes_last_point);
    $display("hcoord_tb: %0d passed, %0d failed", (groups_checked > failures) ? groups_checked - failures : 0, failures);
    if (failures != 0) begin
      $fatal(1, "hcoord_tb FAILED");
    end
    $display("hcoord_tb PASSED");
    $finish;
  end

  // Watchdog
  initial begin
    #(8.695 * 2000000);
    $fatal(1, "watchdog expired");
  end

endmodule
