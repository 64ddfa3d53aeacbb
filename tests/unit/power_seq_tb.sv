// Power sequencer and clamp unit bench

`timescale 1ns/1ps

module power_seq_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        cs_pwr_good = 1'b0;
  logic        cfg_isolate = 1'b1;
  logic        slice_idle = 1'b1;

  logic        pg_sync;
  logic        cs_ready;
  logic        isolated;
  logic        cs_rst_n;
  logic        cs_clk;
  logic        clamp_en_stream;
  logic        clamp_en_port;
  logic        pwr_set_isolate;
  logic        st_power_lost;

  // Raw partition outputs
  logic [3:0]  scan_out = '0;
  logic        cso_reg_ack = 1'b0;
  logic [63:0] cso_reg_rdata = '0;
  logic        cso_tvalid = 1'b0;
  logic [63:0] cso_tdata = '0;
  logic [15:0] cso_tuser = '0;
  logic        cso_idle = 1'b1;
  logic        cso_overrun = 1'b0;

  logic [3:0]  clamped_scan_out;
  logic        clamped_reg_ack;
  logic [63:0] clamped_reg_rdata;
  logic        clamped_tvalid;
  logic [63:0] clamped_tdata;
  logic [15:0] clamped_tuser;
  logic        clamped_idle;
  logic        clamped_overrun;

  power_seq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .cs_pwr_good     (cs_pwr_good),
    .cfg_isolate     (cfg_isolate),
    .cso_idle        (clamped_idle),
    .slice_idle      (slice_idle),
    .pg_sync         (pg_sync),
    .cs_ready        (cs_ready),
    .isolated        (isolated),
    .cs_rst_n        (cs_rst_n),
    .cs_clk          (cs_clk),
    .clamp_en_stream (clamp_en_stream),
    .clamp_en_port   (clamp_en_port),
    .pwr_set_isolate (pwr_set_isolate),
    .st_power_lost   (st_power_lost)
  );

  cs_clamps u_clamps (
    .clamp_en_stream   (clamp_en_stream),
    .clamp_en_port     (clamp_en_port),
    .scan_out          (scan_out),
    .cso_reg_ack       (cso_reg_ack),
    .cso_reg_rdata     (cso_reg_rdata),
    .cso_tvalid        (cso_tvalid),
    .cso_tdata         (cso_tdata),
    .cso_tuser         (cso_tuser),
    .cso_idle          (cso_idle),
    .cso_overrun       (cso_overrun),
    .clamped_scan_out  (clamped_scan_out),
    .clamped_reg_ack   (clamped_reg_ack),
    .clamped_reg_rdata (clamped_reg_rdata),
    .clamped_tvalid    (clamped_tvalid),
    .clamped_tdata     (clamped_tdata),
    .clamped_tuser     (clamped_tuser),
    .clamped_idle      (clamped_idle),
    .clamped_overrun   (clamped_overrun)
  );

  real period_ns = 8.695;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int errors = 0;
  int checks = 0;
  int lost_pulses = 0;
  int gated_edges = 0;

  task automatic expect_bit(input string what, input logic got, input logic want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR at %0t: %s is %b, expected %b", $time, what, got, want);
    end
  endtask

  // Count power-lost pulses and gated clock edges
  always @(posedge clk) begin
    if (st_power_lost) begin
      lost_pulses++;
    end
    expect_bit("set isolate with power lost", pwr_set_isolate, st_power_lost);
  end

  always @(posedge cs_clk) begin
    gated_edges++;
  end

  // Check every clamp against its enable
  task automatic check_clamps();
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    cso_reg_ack   = 1'b1;
    cso_reg_rdata = pattern;
    cso_tvalid    = 1'b1;
    cso_tdata     = ~pattern;
    cso_tuser     = pattern[15:0];
    cso_overrun   = 1'b1;
    scan_out      = 4'hF;
    cso_idle      = 1'b0;
    #1;
    checks++;
    if (clamped_reg_rdata !== (clamp_en_port ? pattern : 64'd0) || clamped_reg_ack !== clamp_en_port
        || clamped_scan_out !== (clamp_en_port ? 4'hF : 4'h0)) begin
      errors++;
      $display("ERROR at %0t: register port clamps do not follow their enable", $time);
    end
    checks++;
    if (clamped_tdata !== (clamp_en_stream ? ~pattern : 64'd0) || clamped_tvalid !== clamp_en_stream
        || clamped_tuser !== (clamp_en_stream ? pattern[15:0] : 16'd0) || clamped_overrun !== clamp_en_stream) begin
      errors++;
      $display("ERROR at %0t: stream clamps do not follow their enable", $time);
    end
    expect_bit("clamped idle", clamped_idle, ~clamp_en_port);
    cso_reg_ack = 1'b0;
    cso_tvalid  = 1'b0;
    cso_overrun = 1'b0;
    scan_out    = 4'h0;
    cso_idle    = 1'b1;
    #1;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int lost_before;
    int edges_before;

    $display("test reset");
    cycles(3);
    expect_bit("pg_sync in reset", pg_sync, 1'b0);
    expect_bit("cs_rst_n in reset", cs_rst_n, 1'b0);
    expect_bit("stream clamp in reset", clamp_en_stream, 1'b0);
    expect_bit("port clamp in reset", clamp_en_port, 1'b0);
    expect_bit("isolated in reset", isolated, 1'b1);
    cs_pwr_good = 1'b1;
    cycles(3);
    expect_bit("pg_sync held by reset", pg_sync, 1'b0);
    rst_n = 1'b1;

    $display("test power-good synchroniser");
    @(posedge clk);
    #1;
    expect_bit("pg_sync after one edge", pg_sync, 1'b0);
    @(posedge clk);
    #1;
    expect_bit("pg_sync after two edges", pg_sync, 1'b1);
    expect_bit("partition held in reset after power-good", cs_rst_n, 1'b0);
    expect_bit("partition not ready in reset", cs_ready, 1'b0);
    expect_bit("port clamp open", clamp_en_port, 1'b1);

    // Hold the partition's reset over two of its clock edges
    edges_before = gated_edges;
    @(posedge clk);
    #1;
    expect_bit("partition still in reset", cs_rst_n, 1'b0);
    @(posedge clk);
    #1;
    expect_bit("cs_rst_n released", cs_rst_n, 1'b1);
    expect_bit("partition ready", cs_ready, 1'b1);
    checks++;
    if (gated_edges - edges_before != 2) begin
      errors++;
      $display("ERROR: %0d partition clock edges in its reset after power-good, expected 2", gated_edges - edges_before);
    end
    expect_bit("stream clamp closed while isolated", clamp_en_stream, 1'b0);
    check_clamps();

    $display("test isolate release and request");
    cycles(2);
    cfg_isolate = 1'b0;
    #1;
    expect_bit("isolated cleared at once", isolated, 1'b0);
    expect_bit("stream clamp open", clamp_en_stream, 1'b1);
    check_clamps();

    // A line streams, then isolate is requested
    cso_idle = 1'b0;
    slice_idle = 1'b0;
    cycles(2);
    cfg_isolate = 1'b1;
    cycles(10);
    expect_bit("not isolated while the line streams", isolated, 1'b0);
    slice_idle = 1'b1;
    cycles(10);
    expect_bit("not isolated while the partition streams", isolated, 1'b0);
    slice_idle = 1'b0;
    cso_idle = 1'b1;
    cycles(10);
    expect_bit("not isolated while the slice holds beats", isolated, 1'b0);
    slice_idle = 1'b1;
    cycles(2);
    expect_bit("isolated once the slice is empty", isolated, 1'b1);
    cfg_isolate = 1'b0;
    cycles(2);
    cso_idle = 1'b0;
    cycles(2);
    cfg_isolate = 1'b1;
    cso_idle = 1'b1;
    cycles(3);
    expect_bit("not isolated before idle has held", isolated, 1'b0);
    cycles(3);
    expect_bit("isolated once idle", isolated, 1'b1);
    expect_bit("stream clamp closed", clamp_en_stream, 1'b0);
    expect_bit("port clamp still open", clamp_en_port, 1'b1);
    check_clamps();

    $display("test planned power-down and power-up");
    lost_before = lost_pulses;
    #2.1;
    cs_pwr_good = 1'b0;
    #0.1;
    expect_bit("port clamp closes at once", clamp_en_port, 1'b0);
    check_clamps();
    cycles(4);
    expect_bit("pg_sync low", pg_sync, 1'b0);
    expect_bit("partition in reset", cs_rst_n, 1'b0);
    expect_bit("still isolated", isolated, 1'b1);
    checks++;
    if (lost_pulses != lost_before) begin
      errors++;
      $display("ERROR: power lost reported after isolation");
    end
    edges_before = gated_edges;
    cycles(10);
    checks++;
    if (gated_edges != edges_before) begin
      errors++;
      $display("ERROR: partition clock runs while pg_sync is low");
    end
    cs_pwr_good = 1'b1;
    cycles(4);
    expect_bit("pg_sync back", pg_sync, 1'b1);
    expect_bit("still isolated after power-up", isolated, 1'b1);
    expect_bit("stream clamp closed after power-up", clamp_en_stream, 1'b0);
    checks++;
    if (gated_edges == edges_before) begin
      errors++;
      $display("ERROR: partition clock stopped with power");
    end
    cfg_isolate = 1'b0;
    cycles(2);

    $display("test power lost in mid-line");
    cso_idle = 1'b0;
    cycles(5);
    lost_before = lost_pulses;
    #1.3;
    cs_pwr_good = 1'b0;
    #0.1;
    expect_bit("stream clamp closes at once", clamp_en_stream, 1'b0);
    cycles(6);
    checks++;
    if (lost_pulses != lost_before + 1) begin
      errors++;
      $display("ERROR: %0d power-lost pulses, expected one", lost_pulses - lost_before);
    end
    cfg_isolate = 1'b1;
    cycles(3);
    expect_bit("isolated while off", isolated, 1'b1);
    cs_pwr_good = 1'b1;
    cso_idle = 1'b1;
    cycles(10);
    cfg_isolate = 1'b0;
    cycles(2);

    $display("test power lost while isolation is pending");
    cso_idle = 1'b0;
    cfg_isolate = 1'b1;
    cycles(5);
    lost_before = lost_pulses;
    cs_pwr_good = 1'b0;
    cycles(6);
    checks++;
    if (lost_pulses != lost_before + 1) begin
      errors++;
      $display("ERROR: power lost not reported while isolation was pending");
    end
    cs_pwr_good = 1'b1;
    cso_idle = 1'b1;
    cycles(10);

    $display("test test mode");
    test_mode = 1'b1;
    cs_pwr_good = 1'b0;
    cycles(4);
    expect_bit("stream clamp open in test mode", clamp_en_stream, 1'b1);
    expect_bit("port clamp open in test mode", clamp_en_port, 1'b1);
    expect_bit("cs_rst_n follows rst_n in test mode", cs_rst_n, 1'b1);
    check_clamps();
    edges_before = gated_edges;
    cycles(5);
    checks++;
    if (gated_edges == edges_before) begin
      errors++;
      $display("ERROR: partition clock off in test mode");
    end
    rst_n = 1'b0;
    #1;
    expect_bit("cs_rst_n with rst_n in test mode", cs_rst_n, 1'b0);
    rst_n = 1'b1;
    test_mode = 1'b0;
    cs_pwr_good = 1'b1;
    cycles(5);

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
    #(1_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
