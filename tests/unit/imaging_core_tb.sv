// Imaging core unit testbench

`timescale 1ns/1ps

module imaging_core_tb;

  parameter int LANES = 8;

  localparam int BEATS = 24576;
  localparam int ROWS = 384;
  localparam int CELLS = 32;
  localparam real PI = 3.14159265358979;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Device under test
  logic [1:0][5:0]  half_law_count_m1;
  logic             cell_valid;
  logic [8:0]       cell_y;
  logic [4:0]       cell_c;
  logic [21:0]      cell_l0;
  logic [21:0]      cell_s0;
  logic             cell_o0;
  logic [21:0]      cell_l1;
  logic [21:0]      cell_s1;
  logic             cell_o1;
  logic             cell_half;
  logic             cell_last;
  logic             cell_credit;
  logic [7:0]       rd_bank_en;
  logic [7:0][8:0]  rd_bank_addr;
  logic             wb_stall;
  logic [7:0][63:0] rd_data;
  logic             rd_release;
  logic             rd_release_half;
  logic             m_pix_tvalid;
  logic             m_pix_tready;
  logic [63:0]      m_pix_tdata;
  logic [15:0]      m_pix_tuser;
  logic             m_pix_tlast;

  imaging_core #(
    .LANES(LANES)
  ) dut (
    .clk,
    .rst_n,
    .half_law_count_m1,
    .cell_valid,
    .cell_y,
    .cell_c,
    .cell_l0,
    .cell_s0,
    .cell_o0,
    .cell_l1,
    .cell_s1,
    .cell_o1,
    .cell_half,
    .cell_last,
    .cell_credit,
    .rd_bank_en,
    .rd_bank_addr,
    .wb_stall,
    .rd_data,
    .rd_release,
    .rd_release_half,
    .m_pix_tvalid,
    .m_pix_tready,
    .m_pix_tdata,
    .m_pix_tuser,
    .m_pix_tlast
  );

  // Test settings
  string test_name;
  int    law_count;
  int    second_law_count;
  int    half_law_count [2];
  real   apex_x;
  real   apex_y;
  real   radius_start;
  real   radius_end;
  int    stall_percent;
  int    ready_percent;
  int    gap_percent;
  int    images;
  int    reset_at_cell;
  int    seed;
  bit    check_latency;

  // Sector contents and node grid
  byte unsigned sector [2][64][256];
  int           node_law [25][33];
  int           node_sample [25][33];
  bit           node_outside [25][33];

  // Results
  int failures = 0;
  int beats_checked = 0;
  int pixels_inside = 0;
  int pixels_last_law = 0;
  int pixels_last_point = 0;
  int latency_checked = 0;
  int extra_passes = 0;
  int releases = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Build the node grid from a sector geometry
  task automatic build_grid();
    for (int row = 0; row < 25; row++) begin
      for (int column = 0; column < 33; column++) begin
        real dx;
        real dy;
        real angle;
        real radius;
        real law;
        real sample;
        dx = 16.0 * column - apex_x;
        dy = 16.0 * row - apex_y;
        angle = $atan2(dx, dy) * 180.0 / PI;
        radius = $sqrt(dx * dx + dy * dy);
        law = (angle + 45.0) / 90.0 * (law_count - 1);
        sample = (radius - radius_start) / (radius_end - radius_start) * 255.0;
        node_outside[row][column] = (dy <= 0.0) || (law < -4.0) || (law > law_count + 3.0)
                                    || (sample < -4.0) || (sample > 260.0);
        node_law[row][column] = clamp_node(law);
        node_sample[row][column] = clamp_node(sample);
      end
    end
  endtask

  function automatic int clamp_node(input real position);
    real scaled;
    scaled = position * 64.0;
    if (scaled > 32767.0) begin
      return 32767;
    end
    if (scaled < -32768.0) begin
      return -32768;
    end
    return int'($floor(scaled + 0.5));
  endfunction

  // Vertical interpolation of one node column, as the vertical stage sends it
  function automatic int column_law(input int y, input int column);
    int row;
    int weight;
    row = y / 16;
    weight = y % 16;
    return 16 * node_law[row][column] + weight * (node_law[row + 1][column] - node_law[row][column]);
  endfunction

  function automatic int column_sample(input int y, input int column);
    int row;
    int weight;
    row = y / 16;
    weight = y % 16;
    return 16 * node_sample[row][column] + weight * (node_sample[row + 1][column] - node_sample[row][column]);
  endfunction

  function automatic bit column_outside(input int y, input int column);
    return node_outside[y / 16][column] || node_outside[y / 16 + 1][column];
  endfunction

  function automatic int floor_shift(input longint value, input int shift);
    return int'(value >>> shift);
  endfunction

  // Reference pixel from the specification's formulas
  function automatic int reference_pixel(input int half, input int x, input int y, input bit count_edges);
    int column;
    int weight;
    longint law_h;
    longint sample_h;
    int law_p;
    int sample_p;
    int law_index;
    int sample_index;
    int law_fraction;
    int sample_fraction;
    int p00;
    int p01;
    int p10;
    int p11;
    column = x / 16;
    weight = x % 16;
    law_h = 16 * longint'(column_law(y, column))
            + weight * longint'(column_law(y, column + 1) - column_law(y, column));
    sample_h = 16 * longint'(column_sample(y, column))
               + weight * longint'(column_sample(y, column + 1) - column_sample(y, column));
    law_p = floor_shift(law_h, 8);
    sample_p = floor_shift(sample_h, 8);
    if (column_outside(y, column) || column_outside(y, column + 1) || law_p < 0 || sample_p < 0) begin
      return 0;
    end
    law_index = law_p / 64;
    sample_index = sample_p / 64;
    law_fraction = law_p % 64;
    sample_fraction = sample_p % 64;
    if (law_index > half_law_count[half] - 1 || sample_index > 255) begin
      return 0;
    end
    if (law_index == half_law_count[half] - 1) begin
      law_fraction = 0;
    end
    if (sample_index == 255) begin
      sample_fraction = 0;
    end
    if (count_edges) begin
      pixels_inside++;
      pixels_last_law += (law_index == half_law_count[half] - 1) ? 1 : 0;
      pixels_last_point += (sample_index == 255) ? 1 : 0;
    end
    p00 = sector[half][law_index][sample_index];
    p01 = (sample_fraction != 0) ? sector[half][law_index][sample_index + 1] : 0;
    p10 = (law_fraction != 0) ? sector[half][law_index + 1][sample_index] : 0;
    p11 = (law_fraction != 0 && sample_fraction != 0) ? sector[half][law_index + 1][sample_index + 1] : 0;
    return ((p00 * (64 - sample_fraction) + p01 * sample_fraction) * (64 - law_fraction)
            + (p10 * (64 - sample_fraction) + p11 * sample_fraction) * law_fraction + 2048) >> 12;
  endfunction

  function automatic logic [63:0] reference_beat(input int half, input int address);
    logic [63:0] beat;
    int y;
    int x0;
    y = address / 64;
    x0 = (address % 64) * 8;
    for (int pixel = 0; pixel < 8; pixel++) begin
      beat[8 * pixel +: 8] = 8'(reference_pixel(half, x0 + pixel, y, 1'b1));
    end
    return beat;
  endfunction

  // Store model: address in S1, macro output in S2, captured data in S3
  logic [63:0] bank_word [8][512];
  logic [63:0] macro_out [8];

  task automatic fill_banks();
    for (int half = 0; half < 2; half++) begin
      for (int law = 0; law < 64; law++) begin
        for (int word = 0; word < 32; word++) begin
          logic [63:0] value;
          for (int point = 0; point < 8; point++) begin
            value[8 * point +: 8] = sector[half][law][8 * word + point];
          end
          bank_word[(law % 4) + 4 * (word % 2)][{half[0], 4'(law / 4), 4'(word / 2)}] = value;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      rd_data[bank] <= macro_out[bank];
      if (rd_bank_en[bank]) begin
        macro_out[bank] <= bank_word[bank][rd_bank_addr[bank]];
      end
    end
  end

  // Cell sender with four credits
  int credits = 4;

  always @(posedge clk) begin
    if (cell_credit) begin
      credits++;
    end
  end

  // Random forced writes and back-pressure
  always @(negedge clk) begin
    wb_stall <= rst_n && ($urandom_range(99) < stall_percent);
    m_pix_tready <= $urandom_range(99) < ready_percent;
  end

  // Check reads, releases and every beat
  int     expected_image = 0;
  int     expected_address = 0;
  bit     held = 1'b0;
  bit     beat_new = 1'b1;
  logic [63:0] held_data;
  logic [15:0] held_user;
  longint first_issue = -1;
  longint image_start = 0;
  longint entry_cycle [int];
  int     pass_count [int];

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && (m_pix_tvalid || cell_credit || rd_bank_en != 8'd0 || rd_release)) begin
      fail("output active during reset");
    end
    if (rst_n) begin
      // Record when each group enters the coordinate register and count its passes
      if (dut.u_issue.head_pop) begin
        entry_cycle[2 * int'(dut.u_issue.head_address) + int'(dut.u_issue.head_upper)] = cycle;
        pass_count[2 * int'(dut.u_issue.head_address) + int'(dut.u_issue.head_upper)] = 0;
      end
      if (dut.u_issue.send) begin
        pass_count[2 * int'(dut.u_issue.coord_address) + int'(dut.u_issue.coord_upper)]++;
      end

      // Check that every read targets the half being issued
      if (rd_bank_en != 8'd0) begin
        int issue_half;
        issue_half = (releases + (rd_release ? 1 : 0)) % 2;
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        for (int bank = 0; bank < 8; bank++) begin
          if (rd_bank_en[bank] && rd_bank_addr[bank][8] != issue_half[0]) begin
            fail($sformatf("bank %0d read half %0d during image of half %0d", bank, rd_bank_addr[bank][8], issue_half));
          end
        end
        if ($countones(rd_bank_en) != 6) begin
          fail($sformatf("read enables %b are not six banks", rd_bank_en));
        end
      end

      if (rd_release) begin
        if (rd_release_half != releases[0]) begin
          fail($sformatf("release of half %0d, expected %0d", rd_release_half, releases % 2));
        end
        releases++;
      end

      // Check that a held beat stays unchanged
      if (held && (!m_pix_tvalid || m_pix_tdata != held_data || m_pix_tuser != held_user)) begin
        fail("beat changed before its handshake");
      end
      held = m_pix_tvalid && !m_pix_tready;
      held_data = m_pix_tdata;
      held_user = m_pix_tuser;

      if (m_pix_tvalid && beat_new && check_latency) begin
        int key;
        longint latency;
        key = 2 * int'(m_pix_tuser[14:0]) + ((LANES < 8) ? 1 : 0);
        latency = cycle - 1 - entry_cycle[key];
        if (latency != 7 + pass_count[key]) begin
          fail($sformatf("beat %0d latency %0d with %0d passes", m_pix_tuser, latency, pass_count[key]));
        end
        latency_checked++;
        extra_passes += pass_count[key] - 1;
      end
      beat_new = !m_pix_tvalid || m_pix_tready;

      if (m_pix_tvalid && m_pix_tready) begin
        logic [63:0] expected;
        expected = reference_beat(expected_image % 2, expected_address);
        if (int'(m_pix_tuser) != expected_address) begin
          fail($sformatf("beat address %0d, expected %0d", m_pix_tuser, expected_address));
        end
        if (m_pix_tdata != expected) begin
          fail($sformatf("beat %0d data %h, expected %h", expected_address, m_pix_tdata, expected));
        end
        if (m_pix_tlast != (expected_address == BEATS - 1)) begin
          fail($sformatf("beat %0d last %0d", expected_address, m_pix_tlast));
        end
        beats_checked++;
        if (expected_address == BEATS - 1) begin
          $display("cycle %0d: image %0d received, %0d cycles from first issue", cycle, expected_image,
                   cycle - ((expected_image == 0) ? first_issue : image_start));
          image_start = cycle;
          expected_address = 0;
          expected_image++;
        end else begin
          expected_address++;
        end
      end
    end
  end

  // Refill a released half with another law count while the other half is imaged
  always @(negedge clk) begin
    if (rst_n && rd_release && images <= 2 && reset_at_cell < 0) begin
      half_law_count_m1[rd_release_half] = 6'($urandom);
    end
  end

  // Reset the core in mid-traffic and start the images again
  task automatic apply_reset();
    $display("cycle %0d: reset in mid-traffic", cycle);
    cell_valid = 1'b0;
    rst_n = 1'b0;
    repeat (18) @(negedge clk);
    credits = 4;
    expected_image = 0;
    expected_address = 0;
    releases = 0;
    held = 1'b0;
    beat_new = 1'b1;
    first_issue = -1;
    rst_n = 1'b1;
  endtask

  task automatic send_cells();
    int sent;
    int image;
    sent = 0;
    image = 0;
    while (image < images) begin
      bit restarted;
      restarted = 1'b0;
      for (int y = 0; y < ROWS && !restarted; y++) begin
        for (int column = 0; column < CELLS && !restarted; column++) begin
          // Send the first cell after the reset in the first cycle that it is released
          if (sent == reset_at_cell) begin
            apply_reset();
            restarted = 1'b1;
          end else begin
            while (credits == 0 || ($urandom_range(99) < gap_percent)) begin
              @(negedge clk);
            end
            credits--;
            cell_valid = 1'b1;
            cell_y = 9'(y);
            cell_c = 5'(column);
            cell_l0 = 22'(column_law(y, column));
            cell_s0 = 22'(column_sample(y, column));
            cell_o0 = column_outside(y, column);
            cell_l1 = 22'(column_law(y, column + 1));
            cell_s1 = 22'(column_sample(y, column + 1));
            cell_o1 = column_outside(y, column + 1);
            cell_half = image[0];
            cell_last = (y == ROWS - 1) && (column == CELLS - 1);
            @(negedge clk);
            cell_valid = 1'b0;
          end
          sent++;
        end
      end
      if (restarted) begin
        image = 0;
      end else begin
        $display("cycle %0d: image %0d sent", cycle, image);
        image++;
      end
    end
  endtask

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "steady";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    law_count = 64;
    second_law_count = 0;
    apex_x = 256.0;
    apex_y = -224.0;
    radius_start = 0.0;
    radius_end = 608.0;
    stall_percent = 0;
    ready_percent = 100;
    gap_percent = 0;
    images = 2;
    reset_at_cell = -1;
    check_latency = 1'b1;
    case (test_name)
      "steady": begin
      end
      "apex": begin
        law_count = 48;
        second_law_count = 32;
        apex_y = 0.0;
        radius_end = 420.0;
      end
      "near": begin
        apex_y = -8.0;
        radius_end = 100.0;
        images = 1;
      end
      "stress": begin
        law_count = 40;
        second_law_count = 64;
        apex_y = -40.0;
        radius_end = 360.0;
        stall_percent = 15;
        ready_percent = 60;
        gap_percent = 20;
        check_latency = 1'b0;
      end
      "reset": begin
        stall_percent = 5;
        ready_percent = 80;
        gap_percent = 10;
        reset_at_cell = 5000;
        check_latency = 1'b0;
      end
      default: begin
        $fatal(1, "unknown test %s", test_name);
      end
    endcase
    // Give the second half its own law count over the same grid
    half_law_count[0] = law_count;
    half_law_count[1] = (second_law_count != 0) ? second_law_count : law_count;
    for (int half = 0; half < 2; half++) begin
      half_law_count_m1[half] = 6'(half_law_count[half] - 1);
    end
    $display("test %s: LANES %0d, LAW_COUNT %0d and %0d, apex (%0.1f, %0.1f), radius %0.1f, stall %0d%%, ready %0d%%",
             test_name, LANES, half_law_count[0], half_law_count[1], apex_x, apex_y, radius_end, stall_percent,
             ready_percent);

    for (int half = 0; half < 2; half++) begin
      for (int law = 0; law < 64; law++) begin
        for (int point = 0; point < 256; point++) begin
          sector[half][law][point] = 8'($urandom);
        end
      end
    end
    fill_banks();
    build_grid();

    cell_valid = 1'b0;
    wb_stall = 1'b0;
    m_pix_tready = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    send_cells();
    wait (expected_image == images);
    repeat (20) @(negedge clk);

    if (releases != images) begin
      fail($sformatf("%0d releases for %0d images", releases, images));
    end
    if (m_pix_tvalid) begin
      fail("extra beat after the last image");
    end
    $display("pixels inside %0d, on the last law %0d, on point 255 %0d", pixels_inside, pixels_last_law,
             pixels_last_point);
    if (check_latency) begin
      $display("latency checked on %0d beats, %0d extra passes", latency_checked, extra_passes);
    end
    $display("imaging_core_tb: %0d passed, %0d failed", (beats_checked > failures) ? beats_checked - failures : 0, failures);
    if (failures != 0) begin
      $fatal(1, "imaging_core_tb %s FAILED", test_name);
    end
    $display("imaging_core_tb %s PASSED", test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #(8.695 * 400000);
    $fatal(1, "watchdog expired at cycle %0d", cycle);
  end

endmodule
