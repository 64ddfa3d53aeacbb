// Latency of groups without contention
module latency_tb;
  import jojoba_model::*;
  import jojoba_stimulus::*;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] s_beam_tdata = '0;
  logic s_beam_tvalid = 1'b0;
  logic s_beam_tready;
  logic s_beam_tlast = 1'b0;
  logic s_beam_tuser = 1'b0;
  logic [63:0] m_pix_tdata;
  logic m_pix_tvalid;
  logic m_pix_tready = 1'b1;
  logic m_pix_tlast;
  logic [15:0] m_pix_tuser;
  logic [63:0] m_cs_tdata;
  logic m_cs_tvalid;
  logic m_cs_tlast;
  logic [15:0] m_cs_tuser;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_sdi = 1'b0;
  logic ring_sdo;
  logic ring_upd = 1'b0;
  logic [23:0] scan_out;

  jojoba_dsc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_beam_tdata(s_beam_tdata),
    .s_beam_tvalid(s_beam_tvalid),
    .s_beam_tready(s_beam_tready),
    .s_beam_tlast(s_beam_tlast),
    .s_beam_tuser(s_beam_tuser),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tuser(m_pix_tuser),
    .m_cs_tdata(m_cs_tdata),
    .m_cs_tvalid(m_cs_tvalid),
    .m_cs_tready(1'b1),
    .m_cs_tlast(m_cs_tlast),
    .m_cs_tuser(m_cs_tuser),
    .enc_step(1'b0),
    .cs_pwr_good(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_upd(ring_upd),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'h0),
    .scan_out(scan_out)
  );

  int limit = 9;
  longint cycle = 0;

  // Clocks: clk at 8.695 ns, ring_clk at 20 ns for a quick grid load
  always begin
    #4.347;
    clk = 1'b1;
    #4.348;
    clk = 1'b0;
  end

  always begin
    #10.0;
    ring_clk = ~ring_clk;
  end

  // Ring frames and beam samples, driven from module processes only
  logic [1:0] ring_bits[$];
  int beam_data[$];
  bit beam_last[$];
  bit beam_user[$];

  always @(negedge ring_clk) begin
    logic [1:0] next;
    next = 2'b00;
    if (ring_bits.size() > 0)
      next = ring_bits.pop_front();
    ring_sdi = next[1];
    ring_upd = next[0];
  end

  always @(negedge clk)
    if (!s_beam_tvalid || s_beam_tready) begin
      s_beam_tvalid = 1'b0;
      if (beam_data.size() > 0) begin
        s_beam_tvalid = 1'b1;
        s_beam_tdata = 16'(beam_data.pop_front());
        s_beam_tlast = beam_last.pop_front();
        s_beam_tuser = beam_user.pop_front();
      end
    end

  function automatic void queue_frame(int address, logic [63:0] data);
    logic [75:0] frame;
    frame = {2'd1, 10'(address), data};
    for (int position = 75; position >= 0; position--)
      ring_bits.push_back({frame[position], 1'b0});
    ring_bits.push_back(2'b01);
    ring_bits.push_back(2'b00);
  endfunction

  function automatic void queue_sector(random_source random);
    for (int law = 0; law < MAX_LAWS; law++)
      for (int index = 0; index < POINTS; index++) begin
        beam_data.push_back(random.range(0, 4000));
        beam_last.push_back(index == POINTS - 1);
        beam_user.push_back(law == 0 && index == 0);
      end
  endfunction

  // Groups seen in the coordinate register, by frame address
  typedef struct {
    longint first_cycle;
    bit clean;
    int count;
  } beat_groups_t;

  beat_groups_t groups[int];
  int measured = 0;
  int others = 0;
  int worst = 0;
  int late = 0;
  int histogram[int];
  int beats = 0;

  // Group issued in one pass in its first cycle, with no forced write and a free output entry
  bit entering = 0;

  always @(posedge clk) begin : watch_issue
    int address;
    bit clean;
    cycle++;

    // A group enters the coordinate register in the cycle after head_pop
    if (rst_n && entering && dut.u_imaging.u_issue.coord_valid) begin
      address = int'(dut.u_imaging.u_issue.coord_address);
      clean = dut.u_imaging.u_issue.send && dut.u_imaging.u_issue.group_done;
      if (!groups.exists(address))
        groups[address] = '{cycle, clean, 1};
      else begin
        // A paired beat is clean only if its second group follows at once
        groups[address].clean = groups[address].clean && clean && groups[address].count == 1
                                && cycle == groups[address].first_cycle + 1;
        groups[address].count++;
      end
    end
    entering = rst_n && dut.u_imaging.u_issue.head_pop;
  end

  // Coordinate register to m_pix_tvalid of the group's beat
  always @(posedge clk) begin : watch_output
    int address;
    int latency;
    if (rst_n && m_pix_tvalid && m_pix_tready) begin
      address = int'(m_pix_tuser);
      beats++;
      if (!groups.exists(address))
        $display("ERROR: beat at frame address %0d with no group seen in the coordinate register", address);
      else begin
        if (groups[address].clean)
          // The groups of a beat entered the coordinate register in consecutive cycles
          for (int group = 0; group < groups[address].count; group++) begin
            latency = int'(cycle - groups[address].first_cycle) - group;
            measured++;
            if (!histogram.exists(latency))
              histogram[latency] = 0;
            histogram[latency]++;
            if (latency > worst)
              worst = latency;
            if (latency > limit) begin
              late++;
              if (late <= 10)
                $display("ERROR: frame address %0d: %0d cycles from the coordinate register, limit %0d", address, latency, limit);
            end
          end
        else
          others += groups[address].count;
        groups.delete(address);
      end
    end
  end

  initial begin
    random_source random;
    grid_model grid;
    void'($value$plusargs("limit=%d", limit));
    $display("latency_tb: limit %0d cycles", limit);
    random = new(5);

    // Reset
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    ring_rst_n = 1'b1;
    #13;
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Grid of the workload geometry, then run, while sector 0 streams
    grid = scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, MAX_LAWS);
    $display("loading the grid");
    for (int index = 0; index < GRID_NODES; index++)
      queue_frame(ADDRESS_GRID + index, grid.get_node(index));
    queue_frame(ADDRESS_CTRL, 64'h1);
    queue_sector(random);
    wait (ring_bits.size() == 0);
    $display("grid loaded and run set at cycle %0d", cycle);

    // Sector 1 streams during image 0, so that forced writes also occur
    wait (beam_data.size() == 0);
    queue_sector(random);
    while (beats < BEATS_PER_IMAGE) begin
      @(posedge clk);
      if (cycle > 2000000) begin
        $display("ERROR: the image did not complete");
        $display("LATENCY FAIL");
        $finish;
      end
    end

    // Report
    $display("%0d groups issued in one pass without contention, %0d other groups", measured, others);
    foreach (histogram[latency])
      $display("  %0d cycles: %0d groups", latency, histogram[latency]);
    $display("worst %0d cycles, limit %0d", worst, limit);
    if (late == 0 && measured > 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL %0d groups over %0d cycles", late, limit);
    $finish;
  end

endmodule
