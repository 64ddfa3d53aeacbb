// Ingest and sector store unit testbench

`timescale 1ns / 1ps

module ingest_tb;

  localparam real Period = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(Period / 2.0) clk = ~clk;

  // Configuration
  logic [5:0]  cfg_law_count_m1 = 6'd3;
  logic [3:0]  cfg_decim_m1 = 4'd1;
  logic [3:0]  cfg_gain_shift = 4'd0;

  // Beam stream
  logic [15:0] s_beam_tdata = '0;
  logic        s_beam_tvalid = 1'b0;
  logic        s_beam_tready;
  logic        s_beam_tlast = 1'b0;
  logic        s_beam_tuser = 1'b0;

  // Ingest to store
  logic        wb_push;
  logic [63:0] wb_word;
  logic [2:0]  wb_bank;
  logic [8:0]  wb_addr;
  logic        wb_room;
  logic        fill_half;
  logic        fill_ok;
  logic        fill_start;
  logic        fill_done;
  logic [1:0][5:0] half_law_count_m1;

  // Sample stream
  logic        smp_valid;
  logic [15:0] smp_data;
  logic [5:0]  smp_law;
  logic        smp_first;
  logic        smp_last;

  logic        st_law_short;
  logic        st_law_long;
  logic        st_frame_error;

  // Reader side
  logic             rd_ready;
  logic             rd_ready_half;
  logic             rd_take = 1'b0;
  logic             rd_release = 1'b0;
  logic             rd_release_half = 1'b0;
  logic [7:0]       rd_bank_en = '0;
  logic [7:0][8:0]  rd_bank_addr = '0;
  logic             wb_stall;
  logic [7:0][63:0] rd_data;

  ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_law_count_m1 (cfg_law_count_m1),
    .cfg_decim_m1     (cfg_decim_m1),
    .cfg_gain_shift   (cfg_gain_shift),
    .s_beam_tdata     (s_beam_tdata),
    .s_beam_tvalid    (s_beam_tvalid),
    .s_beam_tready    (s_beam_tready),
    .s_beam_tlast     (s_beam_tlast),
    .s_beam_tuser     (s_beam_tuser),
    .wb_push          (wb_push),
    .wb_word          (wb_word),
    .wb_bank          (wb_bank),
    .wb_addr          (wb_addr),
    .wb_room          (wb_room),
    .fill_half        (fill_half),
    .fill_ok          (fill_ok),
    .fill_start       (fill_start),
    .fill_done        (fill_done),
    .half_law_count_m1(half_law_count_m1),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_law          (smp_law),
    .smp_first        (smp_first),
    .smp_last         (smp_last),
    .st_law_short     (st_law_short),
    .st_law_long      (st_law_long),
    .st_frame_error   (st_frame_error)
  );

  sector_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .wb_push         (wb_push),
    .wb_word         (wb_word),
    .wb_bank         (wb_bank),
    .wb_addr         (wb_addr),
    .wb_room         (wb_room),
    .fill_half       (fill_half),
    .fill_ok         (fill_ok),
    .fill_start      (fill_start),
    .fill_done       (fill_done),
    .rd_ready        (rd_ready),
    .rd_ready_half   (rd_ready_half),
    .rd_take         (rd_take),
    .rd_release      (rd_release),
    .rd_release_half (rd_release_half),
    .rd_bank_en      (rd_bank_en),
    .rd_bank_addr    (rd_bank_addr),
    .wb_stall        (wb_stall),
    .rd_data         (rd_data)
  );

  // Results
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Beats waiting to be sent
  typedef struct packed {
    logic [15:0] data;
    logic        last;
    logic        user;
  } beat_t;

  beat_t beats[$];
  int    gap_percent = 0;

  // Record each handshake
  bit handshake_seen = 1'b0;

  always @(posedge clk) begin
    handshake_seen <= s_beam_tvalid & s_beam_tready;
  end

  // Present beats with random gaps
  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (s_beam_tvalid && !handshake_seen) begin
        continue;
      end
      if (beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
        s_beam_tvalid = 1'b1;
        s_beam_tdata  = beats[0].data;
        s_beam_tlast  = beats[0].last;
        s_beam_tuser  = beats[0].user;
        void'(beats.pop_front());
      end else begin
        s_beam_tvalid = 1'b0;
        s_beam_tdata  = 16'($urandom);
        s_beam_tlast  = 1'($urandom);
        s_beam_tuser  = 1'($urandom);
      end
    end
  end

  // Reference framing and packing model
  typedef enum {
    RefIdle,
    RefLaw,
    RefSurplus
  } ref_mode_t;

  typedef struct packed {
    logic [15:0] data;
    logic [5:0]  law;
    logic        first;
    logic        last;
  } sample_t;


  ref_mode_t   ref_mode = RefIdle;
  bit          ref_in_sector = 1'b0;
  int          ref_law_count;
  int          ref_decim;
  int          ref_gain;
  int          ref_law;
  int          ref_index;
  logic [7:0]  ref_points[256];
  logic [63:0] ref_sector[64][32];

  // Completed sectors in order, as a ring
  logic [63:0] ref_done[4][64][32];
  int          ref_done_laws[4];
  int          ref_done_head = 0;
  int          ref_done_count = 0;
  sample_t     ref_samples[$];
  int          ref_short = 0;
  int          ref_long = 0;
  int          ref_error = 0;

  function automatic logic [7:0] scale(input logic [15:0] data, input int gain);
    logic [15:0] shifted;
    shifted = data >> gain;
    return (shifted > 16'd255) ? 8'hFF : shifted[7:0];
  endfunction

  task automatic ref_close_law();
    for (int w = 0; w < 32; w++) begin
      for (int k = 0; k < 8; k++) begin
        ref_sector[ref_law][w][8*k +: 8] = ref_points[8*w + k];
      end
    end
    ref_law++;
    ref_index = 0;
    if (ref_law == ref_law_count) begin
      ref_done[(ref_done_head + ref_done_count) % 4] = ref_sector;
      ref_done_laws[(ref_done_head + ref_done_count) % 4] = ref_law_count;
      ref_done_count++;
      ref_in_sector = 1'b0;
    end
  endtask

  task automatic ref_accept(input beat_t beat);
    int point;
    if (beat.user) begin
      if (ref_in_sector) begin
        ref_error++;
      end
      ref_in_sector = 1'b1;
      ref_law_count = int'(cfg_law_count_m1) + 1;
      ref_decim     = int'(cfg_decim_m1) + 1;
      ref_gain      = int'(cfg_gain_shift);
      ref_law       = 0;
      ref_index     = 0;
      ref_mode      = RefLaw;
    end else if (ref_mode == RefIdle) begin
      ref_error++;
      return;
    end else if (ref_mode == RefSurplus) begin
      if (beat.last) begin
        ref_mode = ref_in_sector ? RefLaw : RefIdle;
      end
      return;
    end

    // Take a sample of the law
    if (ref_index == 0) begin
      foreach (ref_points[p]) ref_points[p] = 8'd0;
    end
    point = ref_index / ref_decim;
    if (ref_index % ref_decim == 0 || scale(beat.data, ref_gain) > ref_points[point]) begin
      ref_points[point] = scale(beat.data, ref_gain);
    end
    ref_samples.push_back('{beat.data, 6'(ref_law), ref_index == 0, beat.last || ref_index == 256 * ref_decim - 1});

    if (beat.last || ref_index == 256 * ref_decim - 1) begin
      if (!beat.last) begin
        ref_long++;
        ref_mode = RefSurplus;
      end else if (ref_index != 256 * ref_decim - 1) begin
        ref_short++;
      end
      ref_close_law();
      if (!ref_in_sector && ref_mode == RefLaw) begin
        ref_mode = RefIdle;
      end
    end else begin
      ref_index++;
    end
  endtask

  // Feed the model and compare the forwarded samples
  int          dut_short = 0;
  int          dut_long = 0;
  int          dut_error = 0;
  bit          expect_sample = 1'b0;
  sample_t     expected_sample;
  int          sample_errors = 0;
  int          samples_seen = 0;
  int          low_run = 0;
  int          longest_low = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // Forwarded sample belongs to the handshake one cycle earlier
      if (expect_sample) begin
        if (!smp_valid || smp_data !== expected_sample.data || smp_law !== expected_sample.law
            || smp_first !== expected_sample.first || smp_last !== expected_sample.last) begin
          sample_errors++;
          if (sample_errors < 5) begin
            $display("  sample mismatch at cycle %0d: got %b %h %0d %b %b, expected %h %0d %b %b", cycle,
                     smp_valid, smp_data, smp_law, smp_first, smp_last, expected_sample.data,
                     expected_sample.law, expected_sample.first, expected_sample.last);
          end
        end
        samples_seen++;
      end else if (smp_valid) begin
        sample_errors++;
        if (sample_errors < 5) begin
          $display("  unexpected forwarded sample at cycle %0d", cycle);
        end
      end

      dut_short += int'(st_law_short);
      dut_long  += int'(st_law_long);
      dut_error += int'(st_frame_error);

      if (!s_beam_tready) begin
        low_run++;
        if (low_run > longest_low) begin
          longest_low = low_run;
        end
      end else begin
        low_run = 0;
      end

      expect_sample = 1'b0;
      if (s_beam_tvalid && s_beam_tready) begin
        ref_accept('{s_beam_tdata, s_beam_tlast, s_beam_tuser});
        if (ref_samples.size() != 0) begin
          expected_sample = ref_samples.pop_front();
          expect_sample   = 1'b1;
        end
      end
    end
  end

  // Reader: take ready halves, read them through the bank ports and compare
  int          sectors_checked = 0;
  int          word_errors = 0;
  int          stall_cycles = 0;
  int          forced_writes = 0;
  bit          stall_seen = 1'b0;
  logic [7:0]  pending_en[2];
  logic [7:0][8:0] pending_addr[2];
  logic [7:0][63:0] pending_expect[2];

  function automatic logic [7:0][8:0] pass_addresses(input int half, input int lb, input int w0);
    logic [7:0][8:0] addresses;
    for (int b = 0; b < 8; b++) begin
      int law;
      int word;
      law  = lb + ((b % 4 - lb % 4 + 4) % 4);
      word = (b < 4) ? ((w0 % 2 == 0) ? w0 : w0 + 1) : ((w0 % 2 == 1) ? w0 : w0 + 1);
      addresses[b] = 9'({half[0], 4'(law / 4), 4'(word / 2)});
    end
    return addresses;
  endfunction

  function automatic logic [7:0] pass_banks(input int lb, input int w0, input int law_count);
    logic [7:0] banks;
    banks = '0;
    for (int l = lb; l < lb + 3 && l < law_count; l++) begin
      for (int w = w0; w < w0 + 2 && w < 32; w++) begin
        banks[(l % 4) + 4 * (w % 2)] = 1'b1;
      end
    end
    return banks;
  endfunction

  // Count stalls and the forced writes that follow them
  always @(posedge clk) begin
    if (rst_n) begin
      if (stall_seen) begin
        check(rd_bank_en == 8'd0, "no read in the cycle after a stall");
        if (u_store.write_valid) begin
          forced_writes++;
        end
      end
      stall_seen <= wb_stall;
      stall_cycles += int'(wb_stall);
    end
  end

  // Compare captured words two cycles after their read
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        if (pending_en[1][b] && rd_data[b] !== pending_expect[1][b]) begin
          word_errors++;
          if (word_errors < 8) begin
            $display("  word mismatch bank %0d addr %h: got %h expected %h", b, pending_addr[1][b],
                     rd_data[b], pending_expect[1][b]);
          end
        end
      end
      pending_en[1]     <= pending_en[0];
      pending_addr[1]   <= pending_addr[0];
      pending_expect[1] <= pending_expect[0];
      pending_en[0]     <= rd_bank_en;
      pending_addr[0]   <= rd_bank_addr;
      pending_expect[0] <= pass_expect;
    end
  end

  // Issue one pass in the next cycle unless the store stalls
  logic [7:0][63:0] pass_expect;

  logic [63:0] expected_sector[64][32];

  // Move the oldest completed sector into the expectation
  task automatic pop_done(output int law_count);
    expected_sector = ref_done[ref_done_head];
    law_count       = ref_done_laws[ref_done_head];
    ref_done_head   = (ref_done_head + 1) % 4;
    ref_done_count--;
  endtask

  task automatic issue_pass(input int half, input int lb, input int w0, input int law_count);
    @(posedge clk);
    #1;
    while (stall_seen) begin
      rd_bank_en = '0;
      @(posedge clk);
      #1;
    end
    rd_bank_en   = pass_banks(lb, w0, law_count);
    rd_bank_addr = pass_addresses(half, lb, w0);
    for (int b = 0; b < 8; b++) begin
      int law;
      int word;
      law  = lb + ((b % 4 - lb % 4 + 4) % 4);
      word = (b < 4) ? ((w0 % 2 == 0) ? w0 : w0 + 1) : ((w0 % 2 == 1) ? w0 : w0 + 1);
      pass_expect[b] = (law < 64 && word < 32) ? expected_sector[law][word] : 'x;
    end
  endtask

  task automatic idle_reads();
    @(posedge clk);
    #1;
    rd_bank_en = '0;
  endtask

  // Read every word of a half
  task automatic read_half(input int half, input int law_count);
    for (int lb = 0; lb < law_count; lb += 3) begin
      for (int w0 = 0; w0 < 32; w0 += 2) begin
        issue_pass(half, lb, w0, law_count);
      end
    end
    idle_reads();
    repeat (3) @(posedge clk);
  endtask

  // Take the oldest ready half, check it and release it
  task automatic take_and_check();
    int half;
    int law_count;
    wait (rd_ready);
    @(posedge clk);
    #1;
    half = int'(rd_ready_half);
    rd_take = 1'b1;
    @(posedge clk);
    #1;
    rd_take = 1'b0;
    check(ref_done_count != 0, "a ready half matches a completed sector");
    if (ref_done_count != 0) begin
      pop_done(law_count);
      check(int'(half_law_count_m1[half]) == law_count - 1,
            $sformatf("half %0d keeps LAW_COUNT %0d, got %0d", half, law_count, int'(half_law_count_m1[half]) + 1));
      word_errors = 0;
      read_half(half, law_count);
      check(word_errors == 0, $sformatf("half %0d holds the packed points of %0d laws", half, law_count));
      check(int'(half_law_count_m1[half]) == law_count - 1,
            $sformatf("half %0d keeps LAW_COUNT %0d to its release", half, law_count));
      sectors_checked++;
    end
    @(posedge clk);
    #1;
    rd_release      = 1'b1;
    rd_release_half = half[0];
    @(posedge clk);
    #1;
    rd_release = 1'b0;
  endtask

  // Stimulus helpers
  task automatic queue_law(input int samples, input bit last, input bit user_first);
    for (int i = 0; i < samples; i++) begin
      beat_t beat;
      beat.data = 16'($urandom);
      if ($urandom_range(3) == 0) begin
        beat.data = 16'($urandom_range(300));
      end
      beat.last = last && (i == samples - 1);
      beat.user = user_first && (i == 0);
      beats.push_back(beat);
    end
  endtask

  task automatic queue_sector(input int law_count, input int decim);
    for (int l = 0; l < law_count; l++) begin
      queue_law(256 * decim, 1'b1, l == 0);
    end
  endtask

  // Queue a sector of random law lengths, sometimes cut short by a restart
  task automatic queue_random_sector(input int law_count, input int decim);
    for (int l = 0; l < law_count; l++) begin
      int kind;
      kind = $urandom_range(99);
      if (kind < 70) begin
        queue_law(256 * decim, 1'b1, l == 0);
      end else if (kind < 80) begin
        queue_law($urandom_range(256 * decim - 1, 1), 1'b1, l == 0);
      end else if (kind < 90) begin
        queue_law(256 * decim + $urandom_range(20, 1), 1'b1, l == 0);
      end else if (kind < 95) begin
        queue_law(256 * decim + $urandom_range(20, 1), 1'b0, l == 0);
        l = -1;
      end else begin
        queue_law($urandom_range(256 * decim - 1, 1), 1'b0, l == 0);
        l = -1;
      end
    end
    if ($urandom_range(9) == 0) begin
      queue_law($urandom_range(30, 1), 1'($urandom), 1'b0);
    end
  endtask

  // Take halves until every queued sector has been compared
  task automatic drain();
    while (beats.size() != 0 || ref_done_count != 0 || s_beam_tvalid) begin
      if (ref_done_count != 0) begin
        take_and_check();
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic wait_sent();
    wait (beats.size() == 0);
    repeat (4) @(posedge clk);
    wait (!s_beam_tvalid);
    repeat (60) @(posedge clk);
  endtask

  task automatic set_format(input int law_count, input int decim, input int gain);
    cfg_law_count_m1 = 6'(law_count - 1);
    cfg_decim_m1     = 4'(decim - 1);
    cfg_gain_shift   = 4'(gain);
  endtask

  task automatic check_status(input string name);
    check(dut_short == ref_short, $sformatf("%s: law_short pulses %0d, expected %0d", name, dut_short, ref_short));
    check(dut_long == ref_long, $sformatf("%s: law_long pulses %0d, expected %0d", name, dut_long, ref_long));
    check(dut_error == ref_error, $sformatf("%s: frame_error pulses %0d, expected %0d", name, dut_error, ref_error));
    check(sample_errors == 0, $sformatf("%s: forwarded samples match (%0d seen)", name, samples_seen));
  endtask

  // Watch that the beam port stays low in reset and two cycles after it
  longint reset_release_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n || (reset_release_cycle >= 0 && cycle < reset_release_cycle + 2)) begin
      check(!s_beam_tready, "tready low in reset and two cycles after");
    end
  end

  initial begin
    string name;
    longint start_cycle;

    $display("ingest_tb: reset");
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reset_release_cycle = cycle;

    // Discard before the first sector start
    name = "discard before tuser";
    $display("ingest_tb: %s", name);
    set_format(4, 2, 1);
    queue_law(40, 1'b1, 1'b0);
    queue_law(20, 1'b0, 1'b0);
    wait_sent();
    check(ref_error == 60 && dut_error == 60, $sformatf("%s: 60 samples discarded with frame_error", name));
    check(!rd_ready && !u_store.half_pending[0] && !u_store.half_pending[1], "nothing written before tuser");

    // Point packing of a plain sector
    name = "packing";
    $display("ingest_tb: %s", name);
    queue_sector(4, 2);
    wait_sent();
    take_and_check();
    check_status(name);

    // Gain and decimation variants, with gaps in the stream
    name = "decim 16, gain 9";
    $display("ingest_tb: %s", name);
    gap_percent = 30;
    set_format(2, 16, 9);
    queue_sector(2, 16);
    wait_sent();
    take_and_check();
    check_status(name);

    name = "decim 1, gain 0";
    $display("ingest_tb: %s", name);
    gap_percent = 0;
    set_format(5, 1, 0);
    queue_sector(5, 1);
    wait_sent();
    take_and_check();
    check_status(name);

    // A format change in mid-sector waits for the next sector start
    name = "format held through the sector";
    $display("ingest_tb: %s", name);
    set_format(3, 2, 1);
    queue_sector(3, 2);
    queue_sector(2, 3);
    wait (ref_law == 1);
    set_format(2, 3, 4);
    wait_sent();
    take_and_check();
    take_and_check();
    check_status(name);

    // A format written while a filled half waits leaves that half's law count
    name = "format written while a sector waits";
    $display("ingest_tb: %s", name);
    set_format(3, 1, 0);
    queue_sector(3, 1);
    wait_sent();
    set_format(5, 2, 1);
    take_and_check();
    check_status(name);

    // Early tlast pads with zero points
    name = "early tlast";
    $display("ingest_tb: %s", name);
    set_format(6, 3, 2);
    queue_law(300, 1'b1, 1'b1);
    queue_law(1, 1'b1, 1'b0);
    queue_law(767, 1'b1, 1'b0);
    queue_law(64 * 3 - 1, 1'b1, 1'b0);
    queue_law(249 * 3, 1'b1, 1'b0);
    queue_law(2, 1'b1, 1'b0);
    longest_low = 0;
    wait_sent();
    $display("  longest tready low run while padding: %0d cycles", longest_low);
    check(longest_low > 20 && longest_low <= 40, "tready low for at most 40 cycles while a law is padded");
    take_and_check();
    check_status(name);

    // Missing tlast cuts the law and drops its surplus
    name = "missing tlast";
    $display("ingest_tb: %s", name);
    set_format(3, 2, 0);
    queue_law(512 + 7, 1'b1, 1'b1);
    queue_law(512 + 1, 1'b1, 1'b0);
    queue_law(512 + 20, 1'b1, 1'b0);
    wait_sent();
    take_and_check();
    check_status(name);

    // Stray samples after the last law
    name = "samples after the last law";
    $display("ingest_tb: %s", name);
    set_format(2, 1, 0);
    queue_sector(2, 1);
    queue_law(17, 1'b1, 1'b0);
    wait_sent();
    take_and_check();
    check_status(name);

    // A sector start in mid-sector restarts the filling half
    name = "tuser restart";
    $display("ingest_tb: %s", name);
    set_format(3, 1, 0);
    queue_law(256, 1'b1, 1'b1);
    queue_law(100, 1'b0, 1'b0);
    queue_sector(3, 1);
    wait_sent();
    take_and_check();
    check_status(name);

    name = "tuser restart in the surplus of a cut law";
    $display("ingest_tb: %s", name);
    set_format(2, 1, 0);
    queue_law(256 + 30, 1'b0, 1'b1);
    queue_sector(2, 1);
    wait_sent();
    take_and_check();
    check_status(name);

    // A new sector waits while no half is empty
    name = "sector start held while both halves are full";
    $display("ingest_tb: %s", name);
    set_format(2, 1, 0);
    queue_sector(2, 1);
    queue_sector(2, 1);
    queue_sector(2, 1);
    wait (ref_done_count == 2);
    repeat (200) @(posedge clk);
    check(beats.size() != 0 && s_beam_tvalid && s_beam_tuser && !s_beam_tready,
          "third sector start held with tready low");
    take_and_check();
    take_and_check();
    wait_sent();
    take_and_check();
    check_status(name);

    // A reader parked on the last laws keeps the next half from being ready
    name = "zoomed grid";
    $display("ingest_tb: %s", name);
    set_format(64, 1, 0);
    queue_sector(64, 1);
    wait_sent();
    begin
      int half;
      int law_count;
      wait (rd_ready);
      @(posedge clk);
      #1;
      half = int'(rd_ready_half);
      rd_take = 1'b1;
      @(posedge clk);
      #1;
      rd_take = 1'b0;
      pop_done(law_count);

      // Read laws 61 to 63 while the next sector streams in
      stall_cycles = 0;
      forced_writes = 0;
      queue_sector(64, 1);
      begin
        int after_done;
        after_done = 0;
        while (after_done < 100) begin
          for (int w0 = 0; w0 < 32; w0 += 2) begin
            issue_pass(half, 61, w0, 64);
            check(!rd_ready || u_store.half_pending == 2'b00,
                  "ready only with no words of the half left in the buffer");
            if (ref_done_count != 0) begin
              after_done++;
            end
          end
        end
      end
      idle_reads();
      check(u_store.half_done[1 - half] && !rd_ready,
            $sformatf("%s: next half filled but not ready while the reader stays on laws 61 to 63", name));
      check(u_store.half_pending[1 - half], $sformatf("%s: last words of law 63 wait in the buffer", name));
      check(stall_cycles > 0 && forced_writes > 0,
            $sformatf("%s: %0d stall cycles, %0d forced writes", name, stall_cycles, forced_writes));
      $display("  %0d stall cycles, %0d forced writes, %0d words of law 63 left in the buffer", stall_cycles,
               forced_writes, u_store.u_wbuf.count);
      begin
        int wait_cycles;
        int left;
        left = int'(u_store.u_wbuf.count);
        wait_cycles = 0;
        while (!rd_ready && wait_cycles < 10) begin
          @(posedge clk);
          #1;
          wait_cycles++;
        end
        check(rd_ready && wait_cycles == left + 1,
              $sformatf("%s: half ready %0d cycles after the reader leaves, %0d words written first", name,
                        wait_cycles, left));
      end
      #1;
      rd_release      = 1'b1;
      rd_release_half = half[0];
      @(posedge clk);
      #1;
      rd_release = 1'b0;
      take_and_check();
    end
    check_status(name);

    // Full sector at one sample a cycle while another half is read
    name = "full rate";
    $display("ingest_tb: %s", name);
    set_format(64, 1, 3);
    queue_sector(64, 1);
    start_cycle = cycle;
    wait (ref_done_count == 1);
    check(cycle - start_cycle < 64 * 256 + 16, $sformatf("%s: sector took %0d cycles", name, cycle - start_cycle));
    queue_sector(64, 1);
    take_and_check();
    wait_sent();
    take_and_check();
    check_status(name);

    // Random framing against the reference
    name = "random framing";
    $display("ingest_tb: %s", name);
    gap_percent = 10;
    for (int segment = 0; segment < 6; segment++) begin
      int law_count;
      int decim;
      law_count = $urandom_range(6, 1);
      decim     = $urandom_range(3, 1);
      wait (beats.size() == 0);
      wait (!s_beam_tvalid);
      set_format(law_count, decim, $urandom_range(8));
      for (int sector = 0; sector < 3; sector++) begin
        queue_random_sector(law_count, decim);
      end
      drain();
    end
    repeat (100) @(posedge clk);
    gap_percent = 0;
    check_status(name);

    // Reset in mid-sector, then a clean sector
    name = "reset in mid-sector";
    $display("ingest_tb: %s", name);
    set_format(2, 1, 0);
    queue_law(200, 1'b1, 1'b1);
    repeat (100) @(posedge clk);
    #1;
    rst_n = 1'b0;
    beats.delete();
    s_beam_tvalid = 1'b0;
    ref_mode = RefIdle;
    ref_in_sector = 1'b0;
    ref_samples.delete();
    expect_sample = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    check(!rd_ready && fill_ok, "halves empty after reset");
    queue_sector(2, 1);
    wait_sent();
    take_and_check();
    check_status(name);

    $display("ingest_tb: %0d sectors compared", sectors_checked);
    $display("ingest_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(Period * 2000000);
    $display("ingest_tb: watchdog expired");
    $display("ingest_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
