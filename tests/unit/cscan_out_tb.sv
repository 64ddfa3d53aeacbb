// C-scan output slice unit bench

`timescale 1ns/1ps

module cscan_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pg_sync = 1'b0;
  logic        pg_capture = 1'b0;

  logic        cso_tvalid = 1'b0;
  logic [63:0] cso_tdata = '0;
  logic [15:0] cso_tuser = '0;
  logic        cs_tready;

  logic        m_cs_tvalid;
  logic        m_cs_tready = 1'b0;
  logic [63:0] m_cs_tdata;
  logic        m_cs_tlast;
  logic [15:0] m_cs_tuser;
  logic        slice_idle;

  cscan_out dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pg_sync     (pg_sync),
    .pg_capture  (pg_capture),
    .cso_tvalid  (cso_tvalid),
    .cso_tdata   (cso_tdata),
    .cso_tuser   (cso_tuser),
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
  int edge_count = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, what);
  endtask

  function automatic logic [63:0] beat_data(input int line, input int index);
    return {16'hC5C5, 16'(line), 16'(index), 16'hACE1};
  endfunction

  // Partition model

  bit          powered = 1'b0;
  bit          garbage_next = 1'b0;
  int          part_line = 0;
  int          part_beat = 0;
  int          part_gap = 0;
  int          valid_percent = 80;
  int          ready_percent = 70;
  bit          part_handshake;
  bit          stop_lines = 1'b0;

  always @(negedge clk) begin
    m_cs_tready <= ($urandom % 100) < ready_percent;

    if (!powered || !rst_n) begin
      // Clamps hold the slice inputs at 0, apart from one beat caught while they close
      cso_tvalid <= garbage_next;
      cso_tdata  <= garbage_next ? {16'hBAD0, 16'($urandom), 32'($urandom)} : 64'd0;
      cso_tuser  <= garbage_next ? 16'($urandom) : 16'd0;
      garbage_next = 1'b0;
    end else if (cso_tvalid & ~part_handshake) begin
      // Hold the beat until it is taken
    end else begin
      if (part_handshake) begin
        part_beat++;
        if (part_beat == 64) begin
          part_beat = 0;
          part_line++;
          part_gap = $urandom % 60;
        end
      end
      if (part_gap > 0 || (stop_lines && part_beat == 0)) begin
        part_gap = (part_gap > 0) ? part_gap - 1 : 0;
        cso_tvalid <= 1'b0;
      end else if (($urandom % 100) < valid_percent) begin
        cso_tvalid <= 1'b1;
        cso_tdata  <= beat_data(part_line, part_beat);
        cso_tuser  <= 16'(part_line);
      end else begin
        cso_tvalid <= 1'b0;
      end
    end
  end

  // Accepted beats

  typedef struct {
    logic [63:0] data;
    logic [15:0] user;
    int          accepted;
    bit          discardable;
  } beat_t;

  beat_t       accepted [$];
  int          fall_edge = -100;
  int          restore_edge = -100;
  bit          last_pg = 1'b0;
  bit          last_capture = 1'b0;
  bit          fill_allowed = 1'b0;
  bit          filling_line = 1'b0;
  int          out_position = 0;
  logic [15:0] out_user = '0;
  int          lines_out = 0;
  int          fill_beats = 0;
  int          discarded = 0;
  int          garbage_caught = 0;

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data;
  logic        last_last;
  logic [15:0] last_user;

  // Drop what the slice was allowed to discard, then match the beat
  task automatic match_beat(input logic [63:0] data, input logic [15:0] user);
    bit found;
    found = 1'b0;
    while (accepted.size() != 0 && !found) begin
      beat_t head;
      head = accepted.pop_front();
      if (head.data === data && head.user === user) begin
        found = 1'b1;
      end else if (head.discardable) begin
        discarded++;
      end else begin
        fail($sformatf("beat %h lost", head.data));
      end
    end
    if (!found) begin
      fail($sformatf("beat %h never entered", data));
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    part_handshake <= cso_tvalid & cs_tready & powered & rst_n;

    if (!rst_n) begin
      if (m_cs_tvalid) begin
        fail("m_cs_tvalid high in reset");
      end
      last_valid <= 1'b0;
    end else begin
      // Note the first edge that sees pg_sync low
      // Beats taken in the two edges before it may be dropped
      if (last_pg && !pg_sync) begin
        fall_edge = edge_count;
        fill_allowed = 1'b1;
        for (int i = 0; i < accepted.size(); i++) begin
          if (fall_edge - accepted[i].accepted inside {1, 2}) begin
            accepted[i].discardable = 1'b1;
          end
        end
      end
      if (!last_pg && pg_sync) begin
        restore_edge = edge_count;
      end
      last_pg = pg_sync;

      // Beats taken in the two edges before the first that sees pg_capture low may be dropped too
      if (last_capture && !pg_capture) begin
        for (int i = 0; i < accepted.size(); i++) begin
          if (edge_count - accepted[i].accepted inside {1, 2}) begin
            accepted[i].discardable = 1'b1;
          end
        end
      end
      last_capture = pg_capture;

      if (cso_tvalid & cs_tready & pg_sync) begin
        if (cso_tdata[63:48] == 16'hBAD0) begin
          garbage_caught++;
        end
        accepted.push_back('{cso_tdata, cso_tuser, edge_count, 1'b0});
      end

      // Hold a beat until it is taken
      if (last_valid & ~last_ready) begin
        checks++;
        if (!m_cs_tvalid || m_cs_tdata !== last_data || m_cs_tlast !== last_last || m_cs_tuser !== last_user) begin
          fail("m_cs beat changed before its handshake");
        end
      end
      last_valid <= m_cs_tvalid;
      last_ready <= m_cs_tready;
      last_data  <= m_cs_tdata;
      last_last  <= m_cs_tlast;
      last_user  <= m_cs_tuser;

      if (slice_idle && m_cs_tvalid) begin
        fail("slice idle with a beat at the output");
      end

      if (m_cs_tvalid & m_cs_tready) begin
        checks++;
        if (m_cs_tlast !== (out_position == 63)) begin
          fail($sformatf("tlast %b at beat %0d", m_cs_tlast, out_position));
        end
        if (out_position == 0) begin
          out_user = m_cs_tuser;
          filling_line = 1'b0;
        end else if (m_cs_tuser !== out_user) begin
          fail("tuser changed within a line");
        end
        if (m_cs_tdata == 64'd0) begin
          fill_beats++;
          filling_line = 1'b1;
          if (!fill_allowed) begin
            fail("zero beat without a power loss");
          end
        end else if (m_cs_tdata[63:48] == 16'hBAD0) begin
          fail("a beat caught while the clamps closed left the slice");
        end else begin
          if (filling_line) begin
            fail("data beat after the zero beats of a line");
          end
          if (m_cs_tdata[31:16] != 16'(out_position) || m_cs_tdata[47:32] != m_cs_tuser) begin
            fail($sformatf("beat %h at position %0d of line %0d", m_cs_tdata, out_position, m_cs_tuser));
          end
          match_beat(m_cs_tdata, m_cs_tuser);
          if (out_position == 0 && edge_count > restore_edge && restore_edge > fall_edge) begin
            fill_allowed = 1'b0;
          end
        end
        if (out_position == 63) begin
          out_position = 0;
          lines_out++;
        end else begin
          out_position++;
        end
      end
    end
  end

  // Power and reset events

  // Change the model state on the rising edge, away from its own updates
  task automatic power_loss(input int off_cycles);
    int waited;
    bit capture_late;
    bit sync_late;
    // The clamps catch one beat as they close. pg_capture and the first stage of pg_sync each see the fall at the
    // edge that takes that beat or at the next one, so each falls one edge later than the other in half the cases.
    @(posedge clk);
    powered = 1'b0;
    garbage_next = ($urandom % 2) == 1;
    capture_late = ($urandom % 2) == 1;
    sync_late = ($urandom % 2) == 1;
    repeat (2) @(negedge clk);
    if (!capture_late) begin
      pg_capture <= 1'b0;
    end
    @(negedge clk);
    pg_capture <= 1'b0;
    if (!sync_late) begin
      pg_sync <= 1'b0;
    end
    @(negedge clk);
    pg_sync <= 1'b0;
    repeat (off_cycles) @(negedge clk);

    // The open line must end while the power is off
    waited = 0;
    while (out_position != 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (out_position != 0) begin
      fail("line left open after a power loss");
    end
    pg_sync <= 1'b1;
    pg_capture <= 1'b1;
    repeat (3) @(negedge clk);
    @(posedge clk);
    part_line = 0;
    part_beat = 0;
    part_gap = 20 + ($urandom % 40);
    powered = 1'b1;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    ready_percent = 100;
    @(posedge clk);
    stop_lines = 1'b1;
    while ((!slice_idle || cso_tvalid || out_position != 0 || part_beat != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("slice did not drain");
    end
  endtask

  initial begin
    int seed;
    int rounds;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 60;
    end

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    pg_sync <= 1'b1;
    pg_capture <= 1'b1;
    @(posedge clk);
    powered = 1'b1;

    $display("test lines under random back-pressure");
    repeat (3000) @(negedge clk);

    $display("test power loss at random points, %0d rounds", rounds);
    for (int r = 0; r < rounds; r++) begin
      ready_percent = 10 + ($urandom % 91);
      valid_percent = 30 + ($urandom % 71);
      repeat (50 + ($urandom % 400)) @(negedge clk);
      power_loss(5 + ($urandom % 200));
    end

    $display("test power loss with the output stalled");
    ready_percent = 0;
    repeat (200) @(negedge clk);
    fork
      power_loss(300);
      begin
        repeat (100) @(negedge clk);
        ready_percent = 50;
      end
    join
    repeat (500) @(negedge clk);

    $display("test reset in mid-line");
    ready_percent = 50;
    repeat (137) @(negedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    powered = 1'b0;
    @(negedge clk);
    accepted.delete();
    out_position = 0;
    fill_allowed = 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    checks++;
    if (m_cs_tvalid || cs_tready) begin
      fail("slice not cleared by reset");
    end
    @(posedge clk);
    part_line = 0;
    part_beat = 0;
    powered = 1'b1;
    repeat (1000) @(negedge clk);

    $display("test drain");
    drain(4000);
    repeat (5) @(negedge clk);
    checks++;
    for (int i = 0; i < accepted.size(); i++) begin
      if (!accepted[i].discardable) begin
        fail($sformatf("beat %h never left", accepted[i].data));
      end
    end

    $display("lines %0d, zero beats %0d, beats discarded %0d, caught while closing %0d", lines_out, fill_beats,
             discarded, garbage_caught);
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
    #(50_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
