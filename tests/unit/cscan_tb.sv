// C-scan partition unit bench

`timescale 1ns/1ps

module cscan_tb;

  localparam logic [63:0] UNWRITTEN = 64'h0000_FFFF_0000_FFFF;
  localparam int NONE = -1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        cs_smp_valid = 1'b0;
  logic [15:0] cs_smp_data = '0;
  logic [5:0]  cs_smp_law = '0;
  logic        cs_smp_first = 1'b0;
  logic        cs_smp_last = 1'b0;
  logic        cs_step = 1'b0;
  logic        cs_isolate = 1'b0;
  logic        cs_tready = 1'b0;
  logic        cs_reg_req = 1'b0;
  logic        cs_reg_write = 1'b0;
  logic [6:0]  cs_reg_addr = '0;
  logic [63:0] cs_reg_wdata = '0;

  logic [3:0]  scan_out;
  logic        cso_reg_ack;
  logic [63:0] cso_reg_rdata;
  logic        cso_tvalid;
  logic [63:0] cso_tdata;
  logic [15:0] cso_tuser;
  logic        cso_idle;
  logic        cso_overrun;

  cscan dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .cs_smp_valid  (cs_smp_valid),
    .cs_smp_data   (cs_smp_data),
    .cs_smp_law    (cs_smp_law),
    .cs_smp_first  (cs_smp_first),
    .cs_smp_last   (cs_smp_last),
    .cs_step       (cs_step),
    .cs_isolate    (cs_isolate),
    .cs_tready     (cs_tready),
    .cs_reg_req    (cs_reg_req),
    .cs_reg_write  (cs_reg_write),
    .cs_reg_addr   (cs_reg_addr),
    .cs_reg_wdata  (cs_reg_wdata),
    .cso_reg_ack   (cso_reg_ack),
    .cso_reg_rdata (cso_reg_rdata),
    .cso_tvalid    (cso_tvalid),
    .cso_tdata     (cso_tdata),
    .cso_tuser     (cso_tuser),
    .cso_idle      (cso_idle),
    .cso_overrun   (cso_overrun)
  );

  real period_ns = 8.695;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Reference state

  logic [63:0]   table_model [64];
  logic [11:0]   start_model [2];
  logic [11:0]   width_model [2];
  logic [63:0]   line_model [64];
  bit            written_model [64];
  logic [4095:0] expected [$];

  int            errors = 0;
  int            checks = 0;
  int            cycle = 0;
  int            lines_seen = 0;
  int            overruns_seen = 0;
  int            beat = 0;
  logic [15:0]   line_number = 0;
  int            tready_percent = 100;
  int            busy_run = 0;
  int            busy_longest = 0;
  bit            monitor_on = 1'b1;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  task automatic check64(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %h, expected %h", what, got, want));
    end
  endtask

  function automatic logic [15:0] depth_of(input int index, input logic [63:0] entry);
    int travel;
    longint product;
    travel = index - int'(entry[31:16]);
    if (travel < 0) begin
      travel = 0;
    end
    product = longint'(travel) * longint'(entry[15:0]);
    return 16'(product >> 15);
  endfunction

  // Clear the model line
  task automatic model_clear_line();
    for (int l = 0; l < 64; l++) begin
      line_model[l] = UNWRITTEN;
      written_model[l] = 1'b0;
    end
  endtask

  // Close the model line and queue it for the stream
  task automatic model_close_line();
    logic [4095:0] packed_line;
    for (int l = 0; l < 64; l++) begin
      packed_line[l * 64 +: 64] = line_model[l];
    end
    expected.push_back(packed_line);
    model_clear_line();
  endtask

  // Merge one law into the model line
  task automatic model_merge(input int law, input logic [15:0] amplitude_a, input int index_a,
                             input logic [15:0] amplitude_b, input int index_b);
    logic [63:0] entry;
    entry = {amplitude_a, depth_of(index_a, table_model[law]), amplitude_b, depth_of(index_b, table_model[law])};
    if (!written_model[law]) begin
      line_model[law] = entry;
      written_model[law] = 1'b1;
    end else begin
      if (amplitude_a > line_model[law][63:48]) begin
        line_model[law][63:32] = entry[63:32];
      end
      if (amplitude_b > line_model[law][31:16]) begin
        line_model[law][31:0] = entry[31:0];
      end
    end
  endtask

  // Read one entry of a queued line
  function automatic logic [63:0] queued_entry(input int position, input int law);
    logic [4095:0] line_copy;
    line_copy = expected[position];
    return line_copy[law * 64 +: 64];
  endfunction

  // Stream monitor

  logic        last_valid = 1'b0;
  logic        last_handshake = 1'b0;
  logic [63:0] last_data;
  logic [15:0] last_user;

  // Drive inputs on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    cs_tready <= ($urandom % 100) < tready_percent;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (dut.u_law_end.phase != 2'd0) begin
      busy_run = busy_run + 1;
      if (busy_run > busy_longest) begin
        busy_longest = busy_run;
      end
    end else begin
      busy_run = 0;
    end

    if (!rst_n) begin
      if (cso_tvalid) begin
        fail("cso_tvalid high in reset");
      end
      last_valid <= 1'b0;
    end else if (monitor_on) begin
      if ((^{cso_tvalid, cso_idle, cso_overrun, cso_reg_ack, scan_out}) === 1'bx) begin
        fail("unknown on a control output");
      end
      if (cso_overrun) begin
        overruns_seen = overruns_seen + 1;
      end

      // Hold a beat until it is taken
      if (last_valid & ~last_handshake) begin
        checks++;
        if (!cso_tvalid || cso_tdata !== last_data || cso_tuser !== last_user) begin
          fail("beat changed before its handshake");
        end
      end
      last_valid     <= cso_tvalid;
      last_handshake <= cso_tvalid & cs_tready;
      last_data      <= cso_tdata;
      last_user      <= cso_tuser;

      if (cso_tvalid & cs_tready) begin
        if (expected.size() == 0) begin
          fail("beat with no line expected");
        end else begin
          check64($sformatf("line %0d law %0d", line_number, beat), cso_tdata, queued_entry(0, beat));
          checks++;
          if (cso_tuser !== line_number) begin
            fail($sformatf("tuser %0d, expected %0d", cso_tuser, line_number));
          end
        end
        if (cso_idle) begin
          fail("idle while a line streams");
        end
        if (beat == 63) begin
          beat = 0;
          line_number = line_number + 1;
          lines_seen = lines_seen + 1;
          if (expected.size() != 0) begin
            void'(expected.pop_front());
          end
        end else begin
          beat = beat + 1;
        end
      end
    end
  end

  // Register port

  task automatic reg_access(input bit write, input int addr, input logic [63:0] wdata, output logic [63:0] rdata);
    int wait_cycles;
    @(negedge clk);
    cs_reg_req   <= 1'b1;
    cs_reg_write <= write;
    cs_reg_addr  <= 7'(addr);
    cs_reg_wdata <= wdata;
    @(negedge clk);
    cs_reg_req   <= 1'b0;
    cs_reg_wdata <= {$urandom, $urandom};
    wait_cycles = 0;
    while (!cso_reg_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 60) begin
        fail($sformatf("no acknowledge for address %0d", addr));
        break;
      end
    end
    rdata = cso_reg_rdata;
  endtask

  task automatic write_table(input int law, input logic [15:0] cosine, input logic [15:0] wedge);
    logic [63:0] value;
    logic [63:0] unused;
    value = {$urandom, wedge, cosine};
    table_model[law] = value;
    reg_access(1'b1, law, value, unused);
  endtask

  task automatic write_gate(input int gate, input int start, input int width);
    logic [63:0] unused;
    start_model[gate] = 12'(start);
    width_model[gate] = 12'(width);
    reg_access(1'b1, 64 + gate, {$urandom, 4'hF, 12'(width), 4'hF, 12'(start)}, unused);
  endtask

  // Sample stream

  logic [15:0] samples [4096];

  // Send one law and its step, at step_offset cycles from the last sample
  task automatic send_law(input int law, input int length, input int step_offset, input bit step_closes);
    logic [15:0] amplitude [2];
    int          index [2];
    int          send_at;

    // Work out the gate results
    for (int g = 0; g < 2; g++) begin
      amplitude[g] = 16'd0;
      index[g] = int'(start_model[g]);
      for (int i = int'(start_model[g]); i < int'(start_model[g]) + int'(width_model[g]); i++) begin
        if (i < length && samples[i] > amplitude[g]) begin
          amplitude[g] = samples[i];
          index[g] = i;
        end
      end
    end

    // A step before the last sample closes the line first
    if (step_offset != NONE && step_offset < 0 && step_closes) begin
      model_close_line();
    end
    model_merge(law, amplitude[0], index[0], amplitude[1], index[1]);
    if (step_offset != NONE && step_offset >= 0 && step_closes) begin
      model_close_line();
    end

    send_at = 0;
    for (int i = 0; i < length + ((step_offset > 0) ? step_offset : 0); i++) begin
      @(negedge clk);
      cs_smp_valid <= i < length;
      cs_smp_data  <= (i < length) ? samples[i] : 16'($urandom);
      cs_smp_law   <= 6'(law);
      cs_smp_first <= i == 0;
      cs_smp_last  <= i == length - 1;
      cs_step      <= (step_offset != NONE) && (i == length - 1 + step_offset);
    end
    @(negedge clk);
    cs_smp_valid <= 1'b0;
    cs_smp_first <= 1'b0;
    cs_smp_last  <= 1'b0;
    cs_step      <= 1'b0;
  endtask

  // Laws sent one after another, each followed by its idle cycles
  localparam int TRAIN_LAWS = 8;

  int          train_law [TRAIN_LAWS];
  int          train_length [TRAIN_LAWS];
  int          train_gap [TRAIN_LAWS];
  logic [15:0] train_samples [TRAIN_LAWS][256];

  // Give a law of this length the idle cycles that the ingest leaves after it
  function automatic int ingest_gap(input int length);
    if (length == 256) begin
      return 0;
    end
    return 33 - (length - 1) / 8;
  endfunction

  // Send a train of laws with a step in cycle step_at of the train
  task automatic send_train(input int count, input int step_at);
    logic [15:0] amplitude [2];
    int          index [2];
    int          last_at;
    int          total;
    int          position;
    bit          closed;

    // Merge each law into the line that its last sample meets
    closed = 1'b0;
    last_at = -1;
    for (int n = 0; n < count; n++) begin
      last_at = last_at + train_length[n];
      for (int g = 0; g < 2; g++) begin
        amplitude[g] = 16'd0;
        index[g] = int'(start_model[g]);
        for (int i = int'(start_model[g]); i < int'(start_model[g]) + int'(width_model[g]); i++) begin
          if (i < train_length[n] && train_samples[n][i] > amplitude[g]) begin
            amplitude[g] = train_samples[n][i];
            index[g] = i;
          end
        end
      end
      if (step_at != NONE && !closed && last_at > step_at) begin
        model_close_line();
        closed = 1'b1;
      end
      model_merge(train_law[n], amplitude[0], index[0], amplitude[1], index[1]);
      last_at = last_at + train_gap[n];
    end
    if (step_at != NONE && !closed) begin
      model_close_line();
    end

    // Drive the samples
    total = last_at + 1;
    if (step_at != NONE && step_at >= total) begin
      total = step_at + 1;
    end
    position = 0;
    for (int n = 0; n < count; n++) begin
      for (int i = 0; i < train_length[n] + train_gap[n]; i++) begin
        @(negedge clk);
        cs_smp_valid <= i < train_length[n];
        cs_smp_data  <= (i < train_length[n]) ? train_samples[n][i] : 16'($urandom);
        cs_smp_law   <= 6'(train_law[n]);
        cs_smp_first <= i == 0;
        cs_smp_last  <= i == train_length[n] - 1;
        cs_step      <= position == step_at;
        position++;
      end
    end
    while (position < total) begin
      @(negedge clk);
      cs_smp_valid <= 1'b0;
      cs_smp_first <= 1'b0;
      cs_smp_last  <= 1'b0;
      cs_step      <= position == step_at;
      position++;
    end
    @(negedge clk);
    cs_smp_valid <= 1'b0;
    cs_smp_first <= 1'b0;
    cs_smp_last  <= 1'b0;
    cs_step      <= 1'b0;
  endtask

  // Fill one law of the train
  task automatic train_entry(input int n, input int law, input int length, input int ceiling);
    train_law[n] = law;
    train_length[n] = length;
    train_gap[n] = ingest_gap(length);
    for (int i = 0; i < 256; i++) begin
      train_samples[n][i] = 16'($urandom % ceiling);
    end
  endtask

  task automatic random_samples(input int length, input int ceiling);
    for (int i = 0; i < length; i++) begin
      samples[i] = 16'($urandom % ceiling);
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_stream_done(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || beat != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("stream did not finish");
    end
  endtask

  task automatic pulse_step();
    @(negedge clk);
    cs_step <= 1'b1;
    @(negedge clk);
    cs_step <= 1'b0;
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst_n <= 1'b0;
    cs_smp_valid <= 1'b0;
    cs_smp_first <= 1'b0;
    cs_smp_last  <= 1'b0;
    cs_step      <= 1'b0;
    cs_reg_req   <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    expected.delete();
    model_clear_line();
    beat = 0;
    line_number = 0;
    start_model[0] = 0;
    start_model[1] = 0;
    width_model[0] = 0;
    width_model[1] = 0;
    @(negedge clk);
  endtask

  // Reset with a register write in the first cycle after it
  task automatic reset_dut_with_access();
    logic [63:0] value;
    int waited;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n        <= 1'b1;
    cs_reg_req   <= 1'b1;
    cs_reg_write <= 1'b1;
    cs_reg_addr  <= 7'd65;
    cs_reg_wdata <= 64'h0000_0000_0021_0007;
    @(negedge clk);
    cs_reg_req <= 1'b0;
    waited = 0;
    while (!cso_reg_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (!cso_reg_ack) begin
      fail("no acknowledge for an access in the first cycle after reset");
    end
    start_model[1] = 12'd7;
    width_model[1] = 12'd33;
    reg_access(1'b0, 65, 64'd0, value);
    check64("gate B written in the first cycle after reset", value, 64'h0000_0000_0021_0007);
  endtask

  // Tests

  task automatic test_registers();
    logic [63:0] value;
    logic [63:0] data [64];
    $display("test registers: table, gates and unused addresses");
    for (int l = 0; l < 64; l++) begin
      data[l] = {$urandom, $urandom};
      table_model[l] = data[l];
      reg_access(1'b1, l, data[l], value);
    end
    for (int l = 63; l >= 0; l--) begin
      reg_access(1'b0, l, 64'd0, value);
      check64($sformatf("table %0d", l), value, data[l]);
    end
    write_gate(0, 12'h123, 12'h456);
    write_gate(1, 12'hABC, 12'hDEF);
    reg_access(1'b0, 64, 64'd0, value);
    check64("gate A", value, 64'h0000_0000_0456_0123);
    reg_access(1'b0, 65, 64'd0, value);
    check64("gate B", value, 64'h0000_0000_0DEF_0ABC);
    reg_access(1'b1, 66, 64'hFFFF_FFFF_FFFF_FFFF, value);
    reg_access(1'b0, 66, 64'd0, value);
    check64("address 66", value, 64'd0);
    reg_access(1'b0, 127, 64'd0, value);
    check64("address 127", value, 64'd0);
  endtask

  task automatic test_depths();
    $display("test depths worked out by hand");
    // Cosine 0.5 and wedge 200: a peak at index 1000 lies at depth 400
    write_table(3, 16'h4000, 16'd200);
    write_gate(0, 900, 200);
    write_gate(1, 0, 150);
    for (int i = 0; i < 1200; i++) begin
      samples[i] = 16'd10;
    end
    samples[1000] = 16'd5000;
    samples[1001] = 16'd5000;
    samples[100]  = 16'd700;
    send_law(3, 1200, 5, 1'b1);
    check64("hand case law 3", queued_entry(expected.size() - 1, 3),
            {16'd5000, 16'd400, 16'd700, 16'd0});
    check64("hand case law 4 unwritten", queued_entry(expected.size() - 1, 4), UNWRITTEN);
    wait_stream_done(400);

    // The longest law: 4095 x 0xFFFF >> 15 is 8189, and gate A runs past the last sample
    write_table(63, 16'hFFFF, 16'd0);
    write_gate(0, 4000, 4095);
    write_gate(1, 4095, 1);
    for (int i = 0; i < 4096; i++) begin
      samples[i] = 16'd1;
    end
    samples[4095] = 16'd9;
    samples[3999] = 16'd50;
    send_law(63, 4096, 0, 1'b1);
    check64("hand case law 63", queued_entry(expected.size() - 1, 63), {16'd9, 16'd8189, 16'd9, 16'd8189});
    wait_stream_done(400);
  endtask

  task automatic test_gate_write_in_law();
    $display("test gate write during a law");
    write_table(12, 16'h8000, 16'd0);
    write_gate(0, 0, 10);
    write_gate(1, 0, 10);
    for (int i = 0; i < 100; i++) begin
      samples[i] = 16'(i);
    end
    fork
      send_law(12, 100, NONE, 1'b0);
      begin
        idle_cycles(30);
        write_gate(0, 50, 20);
      end
    join

    // The new setting counts from the next law on
    send_law(13, 100, 2, 1'b1);
    check64("law 12 with the old gate", queued_entry(expected.size() - 1, 12), {16'd9, 16'd9, 16'd9, 16'd9});
    wait_stream_done(400);
  endtask

  task automatic test_merge();
    $display("test merge of two results of one law");
    write_table(7, 16'h8000, 16'd0);
    write_gate(0, 0, 64);
    write_gate(1, 64, 64);
    for (int i = 0; i < 128; i++) begin
      samples[i] = 16'd0;
    end
    samples[10] = 16'd300;
    samples[80] = 16'd900;
    send_law(7, 128, NONE, 1'b0);
    samples[10] = 16'd0;
    samples[20] = 16'd500;
    samples[80] = 16'd0;
    samples[90] = 16'd200;
    send_law(7, 128, NONE, 1'b0);
    samples[20] = 16'd0;
    samples[30] = 16'd500;
    samples[90] = 16'd0;
    samples[70] = 16'd900;
    send_law(7, 128, 3, 1'b1);
    check64("merged law 7", queued_entry(expected.size() - 1, 7),
            {16'd500, 16'd20, 16'd900, 16'd80});
    wait_stream_done(400);
  endtask

  task automatic test_step_timing();
    $display("test steps around the law end");
    write_gate(0, 0, 40);
    write_gate(1, 20, 40);
    for (int offset = -3; offset <= 20; offset++) begin
      random_samples(48, 4000);
      send_law(offset + 3, 48, offset, 1'b1);
      idle_cycles(30);
      wait_stream_done(400);
    end
  endtask

  task automatic test_step_while_pending();
    int overruns_earlier;
    $display("test a second step while the first waits for the law end");
    write_gate(0, 0, 40);
    write_gate(1, 0, 40);
    overruns_earlier = overruns_seen;
    random_samples(48, 3000);
    fork
      send_law(14, 48, 0, 1'b1);
      begin
        idle_cycles(48 + 6);
        pulse_step();
      end
    join
    idle_cycles(10);
    checks++;
    if (overruns_seen != overruns_earlier + 1) begin
      fail("no overrun for a step while another waits");
    end
    wait_stream_done(400);
    random_samples(48, 3000);
    send_law(15, 48, 0, 1'b1);
    wait_stream_done(400);
  endtask

  task automatic test_overrun();
    int overruns_earlier;
    $display("test overrun while a line streams");
    write_gate(0, 0, 40);
    write_gate(1, 0, 40);
    tready_percent = 0;
    random_samples(48, 3000);
    send_law(1, 48, 2, 1'b1);
    idle_cycles(40);
    overruns_earlier = overruns_seen;
    random_samples(48, 3000);
    send_law(2, 48, 2, 1'b0);
    idle_cycles(10);
    checks++;
    if (overruns_seen != overruns_earlier + 1) begin
      fail("no overrun pulse for a step during streaming");
    end
    random_samples(48, 3000);
    send_law(5, 48, NONE, 1'b0);
    tready_percent = 60;
    wait_stream_done(1000);
    random_samples(48, 3000);
    send_law(6, 48, 0, 1'b1);
    wait_stream_done(1000);
    tready_percent = 100;
  endtask

  task automatic test_isolate();
    int lines_at_isolate;
    int overruns_at_isolate;
    $display("test isolate in mid-line under back-pressure");
    write_gate(0, 0, 40);
    write_gate(1, 5, 30);
    tready_percent = 30;
    random_samples(48, 3000);
    send_law(9, 48, 1, 1'b1);
    idle_cycles(60);
    @(negedge clk);
    cs_isolate <= 1'b1;
    checks++;
    if (beat == 0) begin
      fail("line not yet streaming when isolate rose");
    end

    // Steps are ignored while isolated, laws keep accumulating
    lines_at_isolate = lines_seen;
    overruns_at_isolate = overruns_seen;
    random_samples(48, 3000);
    send_law(10, 48, 4, 1'b0);
    wait_stream_done(1000);
    idle_cycles(4);
    checks++;
    if (!cso_idle) begin
      fail("not idle after the line finished under isolate");
    end
    checks++;
    if (lines_seen != lines_at_isolate + 1 || overruns_seen != overruns_at_isolate) begin
      fail("isolate did not just finish the streaming line");
    end
    pulse_step();
    idle_cycles(100);
    checks++;
    if (cso_tvalid || !cso_idle || lines_seen != lines_at_isolate + 1) begin
      fail("a step was taken while isolated");
    end

    // Clear isolate and close the line that accumulated meanwhile
    @(negedge clk);
    cs_isolate <= 1'b0;
    model_close_line();
    pulse_step();
    idle_cycles(2);
    checks++;
    if (cso_idle) begin
      fail("idle with a step pending");
    end
    wait_stream_done(1000);
    tready_percent = 100;
  endtask

  task automatic test_table_during_law_end();
    logic [63:0] value;
    $display("test register reads while laws end");
    write_gate(0, 0, 48);
    write_gate(1, 10, 30);

    // Sweep the read across the cycle in which the law-end work reads the table
    for (int n = 0; n < 18; n++) begin
      fork
        begin
          random_samples(40, 60000);
          send_law(20 + n, 40, (n == 17) ? 2 : NONE, n == 17);
        end
        begin
          int law;
          law = 40 + ($urandom % 20);
          idle_cycles(40 + (n % 9) - 3);
          reg_access(1'b0, law, 64'd0, value);
          check64($sformatf("table %0d read during a law end", law), value, table_model[law]);
        end
      join
    end
    wait_stream_done(1000);
  endtask

  task automatic test_short_laws();
    $display("test short laws right after a full law");
    write_gate(0, 0, 4095);
    write_gate(1, 0, 8);
    for (int length = 1; length <= 20; length++) begin
      train_entry(0, 0, 256, 60000);
      train_entry(1, 1, length, 60000);
      train_entry(2, 2, 1, 60000);
      train_entry(3, 3, 256, 60000);
      send_train(4, 256 + length + 50);
      wait_stream_done(400);
    end
  endtask

  task automatic test_restart_after_law_end();
    $display("test a restart of law 0 right after its end");
    write_gate(0, 0, 24);
    write_gate(1, 30, 200);
    for (int length = 1; length <= 20; length++) begin
      // Make the second result larger in gate A and smaller in gate B
      train_entry(0, 0, 256, 1000);
      train_entry(1, 0, length, 1000);
      train_samples[0][100] = 16'd30000;
      train_samples[1][length - 1] = 16'd20000;
      send_train(2, 256 + length + 40);
      wait_stream_done(400);
    end
  endtask

  task automatic test_steps_around_short_laws();
    $display("test steps around two law ends one cycle apart");
    write_gate(0, 0, 64);
    write_gate(1, 10, 30);
    for (int offset = -3; offset <= 22; offset++) begin
      train_entry(0, 5, 256, 60000);
      train_entry(1, (offset % 2 == 0) ? 6 : 5, 1, 60000);
      train_entry(2, 7, 1, 60000);
      send_train(3, 255 + offset);
      wait_stream_done(400);
    end
  endtask

  task automatic test_random_trains(input int trains);
    int count;
    int length;
    int law;
    $display("test random trains of short and full laws");
    for (int t = 0; t < trains; t++) begin
      if (t % 5 == 0) begin
        write_gate(0, $urandom % 40, 1 + $urandom % 300);
        write_gate(1, $urandom % 200, 1 + $urandom % 60);
      end
      tready_percent = 20 + ($urandom % 81);
      count = 2 + ($urandom % (TRAIN_LAWS - 1));
      for (int n = 0; n < count; n++) begin
        case ($urandom % 4)
          0: length = 256;
          1: length = 240 + ($urandom % 17);
          default: length = 1 + ($urandom % 24);
        endcase
        law = ($urandom % 3 == 0) ? 0 : ($urandom % 64);
        train_entry(n, law, length, ($urandom % 2 == 0) ? 8 : 65536);
      end
      wait_stream_done(2000);
      send_train(count, ($urandom % 4 == 0) ? NONE : int'($urandom % 600));
    end
    wait_stream_done(2000);
    send_law(0, 40, 0, 1'b1);
    wait_stream_done(4000);
    tready_percent = 100;
  endtask

  task automatic test_random(input int laws);
    int step_gap;
    int overruns_expected;
    int overruns_start;
    $display("test random laws, tables, gates, overruns and back-pressure");
    tready_percent = 70;
    for (int l = 0; l < 64; l++) begin
      write_table(l, 16'($urandom), 16'($urandom % 300));
    end
    step_gap = 0;
    overruns_expected = 0;
    overruns_start = overruns_seen;
    for (int n = 0; n < laws; n++) begin
      int law;
      int length;
      bit step_now;
      if (n % 7 == 0) begin
        write_gate(0, $urandom % 60, $urandom % 80);
        write_gate(1, $urandom % 100, $urandom % 40);
      end
      law = (n % 3 == 0) ? ($urandom % 8) : ($urandom % 64);
      length = 32 + ($urandom % 100);
      random_samples(length, (n % 5 == 0) ? 4 : 65536);
      step_gap++;
      step_now = (step_gap > 6) && ($urandom % 4 == 0);

      // A step in mid-line is an overrun
      if (expected.size() == 1 && beat >= 2 && beat <= 40 && ($urandom % 3 == 0)) begin
        pulse_step();
        overruns_expected++;
      end

      if (step_now) begin
        // Let the previous line finish so that the step closes this one
        wait_stream_done(2000);
        tready_percent = 20 + ($urandom % 81);
        send_law(law, length, int'($urandom % 40) - 20, 1'b1);
        step_gap = 0;
      end else begin
        send_law(law, length, NONE, 1'b0);
      end
    end
    wait_stream_done(2000);
    send_law(0, 40, 0, 1'b1);
    wait_stream_done(4000);
    checks++;
    if (overruns_seen - overruns_start != overruns_expected) begin
      fail($sformatf("%0d overruns, expected %0d", overruns_seen - overruns_start, overruns_expected));
    end
    $display("random test: %0d overruns", overruns_expected);
    tready_percent = 100;
  endtask

  task automatic test_reset_in_traffic();
    $display("test reset in mid-line");
    tready_percent = 40;
    write_gate(0, 0, 40);
    random_samples(48, 3000);
    send_law(30, 48, 0, 1'b1);
    idle_cycles(50);
    monitor_on = 1'b0;
    reset_dut();
    monitor_on = 1'b1;
    checks++;
    if (cso_tvalid || cso_tuser != 0 || !cso_idle) begin
      fail("partition not cleared by reset");
    end

    // Write a gate in the first cycle after reset, then read it back
    reset_dut_with_access();

    // The first line after reset is line 0 with every entry unwritten but one
    write_gate(0, 0, 40);
    random_samples(48, 3000);
    send_law(31, 48, 0, 1'b1);
    wait_stream_done(1000);
    tready_percent = 100;
  endtask

  initial begin
    int seed;
    int laws;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("laws=%d", laws)) begin
      laws = 300;
    end
    model_clear_line();
    start_model[0] = 0;
    start_model[1] = 0;
    width_model[0] = 0;
    width_model[1] = 0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    test_registers();
    test_depths();
    test_merge();
    test_gate_write_in_law();
    test_step_timing();
    test_step_while_pending();
    test_overrun();
    test_isolate();
    test_table_during_law_end();
    test_short_laws();
    test_restart_after_law_end();
    test_steps_around_short_laws();
    test_random_trains(laws / 10);
    test_random(laws);
    test_reset_in_traffic();

    idle_cycles(20);
    $display("lines streamed %0d, overruns %0d, longest law-end work %0d cycles", lines_seen, overruns_seen,
             busy_longest);
    $display("FIGURE law_end_cycles %0d", busy_longest);
    if (busy_longest > 24) begin
      fail("law-end work longer than 24 cycles");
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

  // Watchdog
  initial begin
    #(20_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
