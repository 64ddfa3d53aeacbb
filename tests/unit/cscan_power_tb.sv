// C-scan domain isolation and power-loss bench

`timescale 1ns/1ps

module cscan_power_tb;

  localparam logic [63:0] UNWRITTEN = 64'h0000_FFFF_0000_FFFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cs_pwr_good = 1'b1;
  logic        domain_on = 1'b1;
  logic        cfg_isolate = 1'b1;

  logic        cs_smp_valid = 1'b0;
  logic [15:0] cs_smp_data = '0;
  logic [5:0]  cs_smp_law = '0;
  logic        cs_smp_first = 1'b0;
  logic        cs_smp_last = 1'b0;
  logic        cs_step = 1'b0;
  logic        cs_reg_req = 1'b0;
  logic        cs_reg_write = 1'b0;
  logic [6:0]  cs_reg_addr = '0;
  logic [63:0] cs_reg_wdata = '0;
  logic        m_cs_tready = 1'b0;

  logic        pg_sync;
  logic        pg_capture;
  logic        isolated;
  logic        cs_rst_n;
  logic        cs_clk;
  logic        clamp_en_stream;
  logic        clamp_en_port;
  logic        pwr_set_isolate;
  logic        st_power_lost;
  logic        cs_tready;
  logic        slice_idle;

  logic [3:0]  part_scan_out;
  logic        part_reg_ack;
  logic [63:0] part_reg_rdata;
  logic        part_tvalid;
  logic [63:0] part_tdata;
  logic [15:0] part_tuser;
  logic        part_idle;
  logic        part_overrun;

  // Outputs of a domain that has lost its supply are garbage
  logic [3:0]  raw_scan_out;
  logic        raw_reg_ack;
  logic [63:0] raw_reg_rdata;
  logic        raw_tvalid;
  logic [63:0] raw_tdata;
  logic [15:0] raw_tuser;
  logic        raw_idle;
  logic        raw_overrun;
  logic [63:0] garbage;

  logic [3:0]  clamped_scan_out;
  logic        clamped_reg_ack;
  logic [63:0] clamped_reg_rdata;
  logic        clamped_tvalid;
  logic [63:0] clamped_tdata;
  logic [15:0] clamped_tuser;
  logic        clamped_idle;
  logic        clamped_overrun;

  logic        m_cs_tvalid;
  logic [63:0] m_cs_tdata;
  logic        m_cs_tlast;
  logic [15:0] m_cs_tuser;

  power_seq u_pwr (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .cs_pwr_good     (cs_pwr_good),
    .cfg_isolate     (cfg_isolate),
    .cso_idle        (clamped_idle),
    .slice_idle      (slice_idle),
    .pg_sync         (pg_sync),
    .pg_capture      (pg_capture),
    .isolated        (isolated),
    .cs_rst_n        (cs_rst_n),
    .cs_clk          (cs_clk),
    .clamp_en_stream (clamp_en_stream),
    .clamp_en_port   (clamp_en_port),
    .pwr_set_isolate (pwr_set_isolate),
    .st_power_lost   (st_power_lost)
  );

  cscan u_cscan (
    .clk           (cs_clk),
    .rst_n         (cs_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (part_scan_out),
    .cs_smp_valid  (cs_smp_valid),
    .cs_smp_data   (cs_smp_data),
    .cs_smp_law    (cs_smp_law),
    .cs_smp_first  (cs_smp_first),
    .cs_smp_last   (cs_smp_last),
    .cs_step       (cs_step),
    .cs_isolate    (cfg_isolate),
    .cs_tready     (cs_tready),
    .cs_reg_req    (cs_reg_req),
    .cs_reg_write  (cs_reg_write),
    .cs_reg_addr   (cs_reg_addr),
    .cs_reg_wdata  (cs_reg_wdata),
    .cso_reg_ack   (part_reg_ack),
    .cso_reg_rdata (part_reg_rdata),
    .cso_tvalid    (part_tvalid),
    .cso_tdata     (part_tdata),
    .cso_tuser     (part_tuser),
    .cso_idle      (part_idle),
    .cso_overrun   (part_overrun)
  );

  always @(negedge clk) begin
    garbage <= {$urandom, $urandom};
  end

  assign raw_scan_out  = domain_on ? part_scan_out : garbage[3:0];
  assign raw_reg_ack   = domain_on ? part_reg_ack : garbage[4];
  assign raw_reg_rdata = domain_on ? part_reg_rdata : garbage;
  assign raw_tvalid    = domain_on ? part_tvalid : garbage[5];
  assign raw_tdata     = domain_on ? part_tdata : ~garbage;
  assign raw_tuser     = domain_on ? part_tuser : garbage[31:16];
  assign raw_idle      = domain_on ? part_idle : garbage[6];
  assign raw_overrun   = domain_on ? part_overrun : garbage[7];

  cs_clamps u_clamp (
    .clamp_en_stream   (clamp_en_stream),
    .clamp_en_port     (clamp_en_port),
    .scan_out          (raw_scan_out),
    .cso_reg_ack       (raw_reg_ack),
    .cso_reg_rdata     (raw_reg_rdata),
    .cso_tvalid        (raw_tvalid),
    .cso_tdata         (raw_tdata),
    .cso_tuser         (raw_tuser),
    .cso_idle          (raw_idle),
    .cso_overrun       (raw_overrun),
    .clamped_scan_out  (clamped_scan_out),
    .clamped_reg_ack   (clamped_reg_ack),
    .clamped_reg_rdata (clamped_reg_rdata),
    .clamped_tvalid    (clamped_tvalid),
    .clamped_tdata     (clamped_tdata),
    .clamped_tuser     (clamped_tuser),
    .clamped_idle      (clamped_idle),
    .clamped_overrun   (clamped_overrun)
  );

  cscan_out u_csout (
    .clk         (clk),
    .rst_n       (rst_n),
    .pg_sync     (pg_sync),
    .pg_capture  (pg_capture),
    .cso_tvalid  (clamped_tvalid),
    .cso_tdata   (clamped_tdata),
    .cso_tuser   (clamped_tuser),
    .cs_tready   (cs_tready),
    .m_cs_tvalid (m_cs_tvalid),
    .m_cs_tready (m_cs_tready),
    .m_cs_tdata  (m_cs_tdata),
    .m_cs_tlast  (m_cs_tlast),
    .m_cs_tuser  (m_cs_tuser),
    .slice_idle  (slice_idle)
  );

  real period_ns = 8.695;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int ready_percent = 60;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Register file model: a power loss sets isolate
  always @(posedge clk) begin
    if (pwr_set_isolate) begin
      cfg_isolate <= 1'b1;
    end
  end

  // Output monitor

  int          position = 0;
  logic [15:0] line_user = '0;
  logic [15:0] next_user = '0;
  bit          zero_seen = 1'b0;
  bit          loss_pending = 1'b0;
  int          lines_out = 0;
  int          zero_lines = 0;
  int          lost_pulses = 0;
  logic        held_valid = 1'b0;
  logic        held_ready = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  logic [15:0] held_user;

  always @(negedge clk) begin
    m_cs_tready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (st_power_lost) begin
      lost_pulses++;
    end
    if (!rst_n) begin
      if (m_cs_tvalid) begin
        fail("m_cs_tvalid high in reset");
      end
    end else begin
      if (held_valid & ~held_ready) begin
        checks++;
        if (!m_cs_tvalid || m_cs_tdata !== held_data || m_cs_tlast !== held_last || m_cs_tuser !== held_user) begin
          fail("m_cs beat changed before its handshake");
        end
      end
      held_valid <= m_cs_tvalid;
      held_ready <= m_cs_tready;
      held_data  <= m_cs_tdata;
      held_last  <= m_cs_tlast;
      held_user  <= m_cs_tuser;

      if (m_cs_tvalid & m_cs_tready) begin
        checks++;
        if (m_cs_tlast !== (position == 63)) begin
          fail($sformatf("tlast %b at beat %0d", m_cs_tlast, position));
        end
        if (position == 0) begin
          line_user = m_cs_tuser;
          zero_seen = 1'b0;
          if (m_cs_tuser !== next_user) begin
            fail($sformatf("line %0d, expected %0d", m_cs_tuser, next_user));
          end
        end else if (m_cs_tuser !== line_user) begin
          fail("tuser changed within a line");
        end
        if (m_cs_tdata === 64'd0) begin
          if (!loss_pending) begin
            fail("zero beat without a power loss");
          end
          zero_seen = 1'b1;
        end else if (zero_seen) begin
          fail("data beat after the zero beats of a line");
        end else if (m_cs_tdata !== UNWRITTEN && m_cs_tdata[63:48] !== 16'(1000 + position)) begin
          fail($sformatf("beat %0d of line %0d is %h", position, m_cs_tuser, m_cs_tdata));
        end
        if (position == 63) begin
          position = 0;
          lines_out++;
          next_user = line_user + 16'd1;
          if (zero_seen) begin
            zero_lines++;
            loss_pending = 1'b0;
            next_user = 16'd0;
          end
        end else begin
          position++;
        end
      end
    end
  end

  // Isolation may only be reported with no line open at m_cs
  always @(posedge clk) begin
    if (rst_n && isolated && pg_sync && (position != 0 || m_cs_tvalid)) begin
      fail("isolated while a line is open at m_cs");
    end
  end

  // Stimulus

  bit  laws_running = 1'b0;
  int  step_every = 64;

  // Send laws whose gate A peak is 1000 plus the law number, and a step after every few laws
  initial begin
    int law;
    int count;
    law = 0;
    count = 0;
    forever begin
      @(negedge clk);
      if (laws_running) begin
        for (int i = 0; i < 40; i++) begin
          cs_smp_valid <= 1'b1;
          cs_smp_data  <= (i == 20) ? 16'(1000 + law) : 16'd3;
          cs_smp_law   <= 6'(law);
          cs_smp_first <= i == 0;
          cs_smp_last  <= i == 39;
          cs_step      <= (i == 39) && (count % step_every == step_every - 1);
          @(negedge clk);
        end
        cs_smp_valid <= 1'b0;
        cs_smp_first <= 1'b0;
        cs_smp_last  <= 1'b0;
        cs_step      <= 1'b0;
        law = (law + 1) % 64;
        count++;
      end
    end
  end

  task automatic reg_write(input int addr, input logic [63:0] wdata);
    int waited;
    @(negedge clk);
    cs_reg_req   <= 1'b1;
    cs_reg_write <= 1'b1;
    cs_reg_addr  <= 7'(addr);
    cs_reg_wdata <= wdata;
    @(negedge clk);
    cs_reg_req <= 1'b0;
    waited = 0;
    while (!clamped_reg_ack && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (!clamped_reg_ack) begin
      fail($sformatf("no acknowledge for address %0d", addr));
    end
  endtask

  // Load the table and gates as the ring does after power-up
  task automatic reload();
    for (int l = 0; l < 64; l++) begin
      reg_write(l, {32'd0, 16'd0, 16'h8000});
    end
    reg_write(64, {36'd0, 12'd30, 4'd0, 12'd0});
    reg_write(65, {36'd0, 12'd10, 4'd0, 12'd5});
  endtask

  task automatic wait_line_position(input int wanted, input int limit);
    int waited;
    waited = 0;
    while (position != wanted && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (position != wanted) begin
      fail($sformatf("stream never reached beat %0d", wanted));
    end
  endtask

  task automatic wait_isolated(input int limit);
    int waited;
    waited = 0;
    while (!isolated && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (!isolated) begin
      fail("never isolated");
    end
  endtask

  // Hold the laws until the gates are loaded again, since a law with reset gates gives a zero entry
  task automatic power_up();
    laws_running = 1'b0;
    repeat (50) @(negedge clk);
    cs_pwr_good = 1'b1;
    domain_on = 1'b1;
    repeat (4) @(negedge clk);
    reload();
    next_user = 16'd0;
    @(negedge clk);
    cfg_isolate <= 1'b0;
    laws_running = 1'b1;
  endtask

  initial begin
    int lost_before;
    int lines_before;

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    $display("test reload and first lines");
    reload();
    @(negedge clk);
    cfg_isolate <= 1'b0;
    laws_running = 1'b1;
    repeat (20000) @(negedge clk);
    checks++;
    if (lines_out < 3) begin
      fail($sformatf("only %0d lines streamed", lines_out));
    end

    $display("test isolate in mid-line under back-pressure");
    ready_percent = 15;
    wait_line_position(10, 20000);
    @(negedge clk);
    cfg_isolate <= 1'b1;
    lines_before = lines_out;
    wait_isolated(20000);
    checks++;
    if (lines_out != lines_before + 1) begin
      fail("isolated before the open line finished");
    end
    lines_before = lines_out;
    ready_percent = 80;
    repeat (6000) @(negedge clk);
    checks++;
    if (lines_out != lines_before || !isolated) begin
      fail("a line streamed while isolated");
    end

    $display("test planned power-down and power-up");
    lost_before = lost_pulses;
    #1.7;
    cs_pwr_good = 1'b0;
    domain_on = 1'b0;
    repeat (300) @(negedge clk);
    checks++;
    if (lost_pulses != lost_before || lines_out != lines_before) begin
      fail("planned power-down reported a loss or moved the stream");
    end
    power_up();
    repeat (12000) @(negedge clk);
    checks++;
    if (lines_out < lines_before + 2) begin
      fail("stream did not resume after power-up");
    end

    for (int round = 0; round < 6; round++) begin
      $display("test power lost in mid-line, round %0d", round);
      ready_percent = 10 + ($urandom % 80);
      wait_line_position(1 + ($urandom % 60), 40000);
      lost_before = lost_pulses;
      loss_pending = 1'b1;
      #(1.0 + ($urandom % 7));
      cs_pwr_good = 1'b0;
      domain_on = 1'b0;
      repeat (200 + ($urandom % 400)) @(negedge clk);
      checks++;
      if (lost_pulses != lost_before + 1 || !cfg_isolate) begin
        fail("power loss not reported");
      end
      wait_line_position(0, 10000);
      power_up();
      repeat (10000) @(negedge clk);
    end

    laws_running = 1'b0;
    ready_percent = 100;
    repeat (3000) @(negedge clk);
    $display("lines %0d, lines finished with zero beats %0d", lines_out, zero_lines);
    checks++;
    if (zero_lines == 0) begin
      fail("no line was finished with zero beats");
    end
    if (errors == 0) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(10_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
