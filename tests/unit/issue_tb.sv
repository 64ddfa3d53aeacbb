// Issue stage unit testbench

`timescale 1ns/1ps

module issue_tb;

  parameter int LANES = 8;

  localparam int FIFO_DEPTH = 12;
  localparam int FLIGHT = 6;
  localparam real PI = 3.14159265358979;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Device under test
  logic                    head_valid;
  logic [LANES-1:0][5:0]   head_law_index;
  logic [LANES-1:0][5:0]   head_law_fraction;
  logic [LANES-1:0][7:0]   head_sample_index;
  logic [LANES-1:0][5:0]   head_sample_fraction;
  logic [LANES-1:0]        head_inside;
  logic [5:0]              head_law_base;
  logic [4:0]              head_word_base;
  logic [14:0]             head_address;
  logic                    head_upper;
  logic                    head_half;
  logic                    head_image_last;
  logic                    head_pop;
  logic                    wb_stall;
  logic                    beat_taken;
  logic [7:0]              rd_bank_en;
  logic [7:0][8:0]         rd_bank_addr;
  logic                    rd_release;
  logic                    rd_release_half;
  logic                    pass_valid;
  logic                    pass_read;
  logic [1:0]              pass_law_phase;
  logic                    pass_word_odd;
  logic [LANES-1:0]        pass_fit;
  logic [LANES-1:0]        pass_law_slot;
  logic [LANES-1:0][3:0]   pass_point;
  logic [LANES-1:0][5:0]   pass_law_fraction;
  logic [LANES-1:0][5:0]   pass_sample_fraction;
  logic                    pass_first;
  logic                    pass_last;
  logic                    pass_upper;
  logic [14:0]             pass_address;

  issue #(
    .LANES(LANES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) dut (
    .*
  );

  // Groups waiting in the skid buffer model
  typedef struct {
    int law [LANES];
    int sample [LANES];
    bit in_sector [LANES];
    int address;
    bit upper;
    bit half;
    bit image_last;
  } group_t;

  // Passes expected at the issue register
  typedef struct {
    int law_base;
    int word_base;
    logic [LANES-1:0] fit;
    bit read;
    bit first;
    bit last;
    int address;
    bit upper;
    bit half;
    bit image_last;
  } pass_t;

  group_t groups [$];
  pass_t  expected [$];
  group_t group_list [$];

  int failures = 0;
  int passes_checked = 0;
  int groups_sent = 0;
  int groups_done = 0;
  int extra_passes = 0;
  int release_expected = 0;
  int releases = 0;
  int ready_percent = 100;
  int stall_percent = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference pass rules
  task automatic plan_passes(input group_t group);
    logic [LANES-1:0] remaining;
    int law_base;
    int word_base;
    int count;
    remaining = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      remaining[lane] = group.in_sector[lane];
    end
    law_base = 99;
    word_base = 99;
    for (int lane = 0; lane < LANES; lane++) begin
      if (remaining[lane] && group.law[lane] < law_base) begin
        law_base = group.law[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (remaining[lane] && group.law[lane] == law_base && group.sample[lane] / 8 < word_base) begin
        word_base = group.sample[lane] / 8;
      end
    end
    count = 0;
    do begin
      pass_t pass;
      pass.law_base = law_base;
      pass.word_base = word_base;
      pass.read = remaining != '0;
      pass.first = count == 0;
      pass.address = group.address;
      pass.upper = group.upper;
      pass.half = group.half;
      pass.image_last = group.image_last;
      pass.fit = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        int law_offset;
        int point_offset;
        law_offset = group.law[lane] - law_base;
        point_offset = group.sample[lane] - 8 * word_base;
        pass.fit[lane] = remaining[lane] && (law_offset >= 0) && (law_offset <= 1)
                         && (point_offset >= 0) && (point_offset <= 14);
      end
      remaining = remaining & ~pass.fit;
      pass.last = remaining == '0;
      expected.push_back(pass);
      count++;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (remaining[lane]) begin
          law_base = group.law[lane];
          word_base = group.sample[lane] / 8;
        end
      end
    end while (remaining != '0 && count <= LANES);
    if (count > LANES) begin
      fail($sformatf("reference group %0d needs more than %0d passes", group.address, LANES));
    end
    extra_passes += count - 1;
  endtask

  // Fit mask of the window rule before its design review, for the directed case
  function automatic logic [LANES-1:0] old_rule_fit(input group_t group);
    int law_base;
    int word_base;
    logic [LANES-1:0] fit;
    law_base = 99;
    word_base = 99;
    for (int lane = 0; lane < LANES; lane++) begin
      if (group.in_sector[lane] && group.law[lane] < law_base) begin
        law_base = group.law[lane];
      end
      if (group.in_sector[lane] && group.sample[lane] / 8 < word_base) begin
        word_base = group.sample[lane] / 8;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      fit[lane] = group.in_sector[lane] && (group.law[lane] - law_base inside {[0:1]})
                  && (group.sample[lane] - 8 * word_base inside {[0:14]});
    end
    return fit;
  endfunction

  task automatic add_group(input group_t group);
    group.address = groups_sent / ((LANES < 8) ? 2 : 1);
    group.upper = (LANES < 8) && groups_sent[0];
    groups.push_back(group);
    group_list.push_back(group);
    plan_passes(group);
    groups_sent++;
  endtask

  // Group near the apex from the design review's case
  task automatic add_apex_group(input real sample_scale);
    group_t group;
    logic [LANES-1:0] old_fit;
    for (int lane = 0; lane < LANES; lane++) begin
      real dx;
      real dy;
      real law;
      real sample;
      dx = 248.0 + lane * (8.0 / LANES) - 256.0;
      dy = 8.0;
      law = ($atan2(dx, dy) * 180.0 / PI + 45.0) / 90.0 * 63.0;
      sample = $sqrt(dx * dx + dy * dy) / 100.0 * 255.0 * sample_scale;
      // Count the lane on the sector's first law as law 0, not as a rounding error below it
      group.law[lane] = (law < 0.0) ? 0 : int'($floor(law));
      group.sample[lane] = int'($floor(sample));
      group.in_sector[lane] = 1'b1;
      $display("  lane %0d: law %0.3f sample %0.3f", lane, law, sample);
    end
    group.half = 1'b0;
    group.image_last = 1'b0;
    old_fit = old_rule_fit(group);
    $display("  window before the review fits lanes %b", old_fit);
    add_group(group);
  endtask

  // Group of lanes spread around one position
  task automatic add_random_group(input int law_spread, input int sample_spread, input int inside_percent);
    group_t group;
    int law_center;
    int sample_center;
    law_center = $urandom_range(63);
    sample_center = $urandom_range(255);
    for (int lane = 0; lane < LANES; lane++) begin
      int law;
      int sample;
      law = law_center + $urandom_range(law_spread) - law_spread / 2;
      sample = sample_center + $urandom_range(sample_spread) - sample_spread / 2;
      group.law[lane] = (law < 0) ? 0 : (law > 63) ? 63 : law;
      group.sample[lane] = (sample < 0) ? 0 : (sample > 255) ? 255 : sample;
      group.in_sector[lane] = $urandom_range(99) < inside_percent;
    end
    group.half = $urandom_range(1);
    group.image_last = $urandom_range(19) == 0;
    add_group(group);
  endtask

  // Skid buffer model
  always @(negedge clk) begin
    if (groups.size() > 0) begin
      group_t group;
      int law_base;
      int word_base;
      group = groups[0];
      head_valid <= 1'b1;
      law_base = 63;
      word_base = 31;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (group.in_sector[lane] && (group.law[lane] < law_base
            || (group.law[lane] == law_base && group.sample[lane] / 8 < word_base))) begin
          law_base = group.law[lane];
          word_base = group.sample[lane] / 8;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        head_law_index[lane] <= 6'(group.law[lane]);
        head_sample_index[lane] <= 8'(group.sample[lane]);
        head_law_fraction[lane] <= 6'(lane + 1);
        head_sample_fraction[lane] <= 6'(lane + 33);
        head_inside[lane] <= group.in_sector[lane];
      end
      head_law_base <= 6'(law_base);
      head_word_base <= 5'(word_base);
      head_address <= 15'(group.address);
      head_upper <= group.upper;
      head_half <= group.half;
      head_image_last <= group.image_last;
    end else begin
      head_valid <= 1'b0;
    end
  end

  // Downstream model: beats reach the FIFO six cycles after the issue register
  int  fifo_count = 0;
  int  fifo_peak = 0;
  bit  flight [FLIGHT];

  always @(posedge clk) begin
    if (head_pop) begin
      void'(groups.pop_front());
    end
  end

  always @(negedge clk) begin
    beat_taken <= 1'b0;
    wb_stall <= rst_n && ($urandom_range(99) < stall_percent);
    if (rst_n) begin
      if (fifo_count > 0 && $urandom_range(99) < ready_percent) begin
        fifo_count--;
        beat_taken <= 1'b1;
      end
    end
  end

  // Check every pass at the issue register
  bit stall_seen = 1'b0;
  bit release_due = 1'b0;
  bit release_half_due;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (flight[FLIGHT - 1]) begin
        fifo_count++;
      end
      for (int stage = FLIGHT - 1; stage > 0; stage--) begin
        flight[stage] = flight[stage - 1];
      end
      flight[0] = pass_valid && pass_last && (LANES == 8 || pass_upper);
      if (fifo_count > fifo_peak) begin
        fifo_peak = fifo_count;
      end
      if (fifo_count > FIFO_DEPTH) begin
        fail($sformatf("output FIFO holds %0d beats", fifo_count));
      end

      if (stall_seen && pass_valid) begin
        fail("pass issued after a forced write cycle");
      end
      stall_seen = wb_stall;

      if (rd_release != release_due) begin
        fail($sformatf("release %0d, expected %0d", rd_release, release_due));
      end
      if (rd_release) begin
        releases++;
        if (rd_release_half != release_half_due) begin
          fail("release of the wrong half");
        end
      end
      release_due = 1'b0;

      if (pass_valid) begin
        pass_t pass;
        if (expected.size() == 0) begin
          fail("unexpected pass");
        end else begin
          pass = expected.pop_front();
          check_pass(pass);
          passes_checked++;
          if (pass.last) begin
            groups_done++;
            if (pass.image_last) begin
              release_due = 1'b1;
              release_half_due = pass.half;
            end
          end
        end
      end else if (rd_bank_en != 8'd0) begin
        fail("bank read without a pass");
      end
    end
  end

  task automatic check_pass(input pass_t pass);
    group_t group;
    int lane_count;
    group = group_list[0];
    if (pass.last) begin
      void'(group_list.pop_front());
    end
    if (pass_fit != pass.fit) begin
      fail($sformatf("group %0d pass fit %b, expected %b (base law %0d word %0d)", pass.address, pass_fit,
                     pass.fit, pass.law_base, pass.word_base));
    end
    if (pass.read && pass.fit == '0) begin
      fail($sformatf("group %0d pass issues no lane", pass.address));
    end
    if (pass_first != pass.first || pass_last != pass.last || pass_read != pass.read) begin
      fail($sformatf("group %0d flags first %0d last %0d read %0d", pass.address, pass_first, pass_last, pass_read));
    end
    if (int'(pass_address) != pass.address || pass_upper != pass.upper) begin
      fail($sformatf("pass address %0d, expected %0d", pass_address, pass.address));
    end
    if (pass.read) begin
      if (int'(pass_law_phase) != pass.law_base % 4 || pass_word_odd != pass.word_base[0]) begin
        fail("window phase");
      end
      for (int slot = 0; slot < 4; slot++) begin
        int law;
        int bank;
        int even_word;
        int odd_word;
        law = pass.law_base + slot;
        bank = law % 4;
        even_word = (pass.word_base % 2 == 0) ? pass.word_base : pass.word_base + 1;
        odd_word = (pass.word_base % 2 == 1) ? pass.word_base : pass.word_base + 1;
        if (slot == 3) begin
          if (rd_bank_en[bank] || rd_bank_en[bank + 4]) begin
            fail($sformatf("bank %0d of law base + 3 read", bank));
          end
        end else begin
          if (!rd_bank_en[bank] || !rd_bank_en[bank + 4]) begin
            fail($sformatf("bank %0d of law %0d not read", bank, law));
          end
          if (rd_bank_addr[bank] != {pass.half, 4'(law / 4), 4'(even_word / 2)}) begin
            fail($sformatf("bank %0d address %h for law %0d word %0d", bank, rd_bank_addr[bank], law, even_word));
          end
          if (rd_bank_addr[bank + 4] != {pass.half, 4'(law / 4), 4'(odd_word / 2)}) begin
            fail($sformatf("bank %0d address %h for law %0d word %0d", bank + 4, rd_bank_addr[bank + 4], law,
                           odd_word));
          end
        end
      end
    end else if (rd_bank_en != 8'd0) begin
      fail("bank read for a group with no inside lane");
    end
    lane_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pass.fit[lane]) begin
        lane_count++;
        if (pass_law_slot[lane] != (group.law[lane] != pass.law_base)
            || int'(pass_point[lane]) != group.sample[lane] - 8 * pass.word_base) begin
          fail($sformatf("lane %0d slot %0d point %0d", lane, pass_law_slot[lane], pass_point[lane]));
        end
        if (int'(pass_law_fraction[lane]) != lane + 1 || int'(pass_sample_fraction[lane]) != lane + 33) begin
          fail($sformatf("lane %0d fractions", lane));
        end
      end
    end
  endtask

  // Test sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    head_valid = 1'b0;
    wb_stall = 1'b0;
    beat_taken = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("apex 8 px above the top centre, points spanning 100 px, group x 248 to 255 of row 0:");
    add_apex_group(1.0);
    $display("same group with the samples scaled by 2:");
    add_apex_group(2.0);
    wait (groups_done == groups_sent);
    $display("cycle %0d: %0d directed groups in %0d passes", cycle, groups_sent, passes_checked);

    $display("cycle %0d: random groups, free flow", cycle);
    repeat (2000) begin
      add_random_group(3, 12, 95);
    end
    wait (groups_done == groups_sent);

    $display("cycle %0d: random groups, forced writes and a slow writer", cycle);
    stall_percent = 20;
    ready_percent = 30;
    repeat (2000) begin
      add_random_group(6, 40, 80);
    end
    repeat (200) begin
      add_random_group(64, 256, 50);
    end
    wait (groups_done == groups_sent);

    $display("cycle %0d: writer stopped", cycle);
    stall_percent = 0;
    ready_percent = 0;
    repeat (100) begin
      add_random_group(1, 4, 100);
    end
    repeat (100) @(negedge clk);
    if (fifo_count != FIFO_DEPTH) begin
      fail($sformatf("writer stopped with %0d beats in the FIFO", fifo_count));
    end
    ready_percent = 100;
    wait (groups_done == groups_sent);
    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d passes never issued", expected.size()));
    end
    $display("%0d groups, %0d passes, %0d extra, FIFO peak %0d, %0d releases", groups_sent, passes_checked,
             extra_passes, fifo_peak, releases);
    $display("issue_tb: %0d passed, %0d failed", (passes_checked > failures) ? passes_checked - failures : 0, failures);
    if (failures != 0) begin
      $fatal(1, "issue_tb FAILED");
    end
    $display("issue_tb PASSED");
    $finish;
  end

  // Watchdog
  initial begin
    #(8.695 * 200000);
    $fatal(1, "watchdog expired at cycle %0d", cycle);
  end

endmodule
