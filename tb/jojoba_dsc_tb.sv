// Top-level testbench
module jojoba_dsc_tb;
  import jojoba_model::*;
  import jojoba_stimulus::*;

  localparam int RING_COMMAND_NONE = 0;
  localparam int RING_COMMAND_WRITE = 1;
  localparam int RING_COMMAND_READ = 2;
  localparam int RING_COMMAND_SPARE = 3;
  localparam int ISOLATE_CHANGING = 2;

  // Bands of the banded grid: pixel rows 0 to 191 and 208 to 383, and the spread allowed between them
  localparam int UPPER_BAND_BEATS = 192 * IMAGE_WIDTH / 8;
  localparam int BAND_SPLIT_BEAT = 208 * IMAGE_WIDTH / 8;
  localparam int BAND_TOLERANCE = 48;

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
  logic m_pix_tready = 1'b0;
  logic m_pix_tlast;
  logic [15:0] m_pix_tuser;
  logic [63:0] m_cs_tdata;
  logic m_cs_tvalid;
  logic m_cs_tready = 1'b0;
  logic m_cs_tlast;
  logic [15:0] m_cs_tuser;
  logic enc_step = 1'b0;
  logic cs_pwr_good = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_sdi = 1'b0;
  logic ring_sdo;
  logic ring_upd = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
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
    .m_cs_tready(m_cs_tready),
    .m_cs_tlast(m_cs_tlast),
    .m_cs_tuser(m_cs_tuser),
    .enc_step(enc_step),
    .cs_pwr_good(cs_pwr_good),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_upd(ring_upd),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Protocol checkers
  axis_checker #(.NAME("s_beam"), .DATA_WIDTH(16), .USER_WIDTH(1), .PACKET_BEATS(0), .QUIET_IN_RESET(0)) beam_checker (
    .clk(clk), .rst_n(rst_n), .tvalid(s_beam_tvalid), .tready(s_beam_tready), .tdata(s_beam_tdata),
    .tlast(s_beam_tlast), .tuser(s_beam_tuser));

  axis_checker #(.NAME("m_pix"), .DATA_WIDTH(64), .USER_WIDTH(16), .PACKET_BEATS(BEATS_PER_IMAGE)) pixel_checker (
    .clk(clk), .rst_n(rst_n), .tvalid(m_pix_tvalid), .tready(m_pix_tready), .tdata(m_pix_tdata),
    .tlast(m_pix_tlast), .tuser(m_pix_tuser));

  axis_checker #(.NAME("m_cs"), .DATA_WIDTH(64), .USER_WIDTH(16), .PACKET_BEATS(LINE_BEATS)) cscan_checker (
    .clk(clk), .rst_n(rst_n), .tvalid(m_cs_tvalid), .tready(m_cs_tready), .tdata(m_cs_tdata),
    .tlast(m_cs_tlast), .tuser(m_cs_tuser));

  // Run settings
  real period_ns = 8.695;
  real ring_period_ns = 50.0;
  string tests = "workload";
  int seed = 1;
  random_source random;
  longint cycle = 0;
  int errors = 0;
  bit armed = 0;
  int lanes = 8;
  bit verbose = 0;

  // Core clock at the period that signoff passes
  initial begin : core_clock
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // Ring clock, asynchronous to the core clock
  initial begin : ring_clock
    #(7.3);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Report an error and go on
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s (cycle %0d, %0t ps)", message, cycle, $time);
    if (errors == 41)
      $display("ERROR: further errors are counted, not printed");
  endfunction

  // Stop the run at once
  task automatic abandon(string message);
    $display("ERROR: %s (cycle %0d, %0t ps)", message, cycle, $time);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // Watchdog, 12 ms for each test named
  real watchdog_ns = 12.0e6;

  initial begin : watchdog
    string names;
    if ($value$plusargs("test=%s", names))
      for (int index = 0; index < names.len(); index++)
        if (names[index] == ",")
          watchdog_ns += 12.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    abandon($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
  end

  // Models
  ingest_model ingest;
  cscan_model cscan_taken;
  cscan_model cscan_overrun;
  grid_model grid;

  initial begin
    ingest = new();
    cscan_taken = new();
    grid = new();
  end

  // Register mirrors; the configured gates survive a reset of the mirror
  logic [63:0] table_mirror[MAX_LAWS];
  gate_t gate_mirror[2];
  gate_t gate_configured[2];
  bit run_mirror = 0;

  // Beam driver
  typedef struct {
    int data;
    bit last;
    bit user;
    int idle;
  } beam_item_t;

  beam_item_t beam_queue[$];
  bit beam_accepted = 0;
  bit beam_pause = 0;
  int beam_idle_left = 0;
  longint beam_samples = 0;
  int beam_stall = 0;
  int release_edges = 0;

  always @(negedge clk) begin : drive_beam
    beam_item_t item;
    if (!s_beam_tvalid || beam_accepted) begin
      s_beam_tvalid = 1'b0;
      if (beam_idle_left > 0)
        beam_idle_left--;
      else if (!beam_pause && beam_queue.size() > 0) begin
        item = beam_queue.pop_front();
        if (item.idle > 0)
          beam_idle_left = item.idle - 1;
        else begin
          s_beam_tvalid = 1'b1;
          s_beam_tdata = 16'(item.data);
          s_beam_tlast = item.last;
          s_beam_tuser = item.user;
        end
      end
    end
    beam_accepted = 0;
  end

  // Sinks and the encoder step
  int pixel_ready_percent = 100;
  int cscan_ready_percent = 100;
  bit cscan_ready_hold = 0;
  int cscan_hold_beat = -1;
  bit step_request = 0;
  bit step_on_last_sample = 0;
  longint step_at_cycle = -1;

  // The last beat of an image can be held for a few cycles, so that its tlast has to survive a stall
  bit pixel_hold_last = 0;
  int pixel_last_waits = 0;

  always @(negedge clk) begin : drive_sinks
    m_pix_tready = (pixel_ready_percent >= 100) || random.chance(pixel_ready_percent);
    if (!(m_pix_tvalid && m_pix_tuser == 16'(BEATS_PER_IMAGE - 1)))
      pixel_last_waits = 0;
    else if (pixel_hold_last && pixel_last_waits < 3) begin
      m_pix_tready = 1'b0;
      pixel_last_waits++;
    end
    m_cs_tready = !cscan_ready_hold && cscan_beat_index != cscan_hold_beat
                  && ((cscan_ready_percent >= 100) || random.chance(cscan_ready_percent));
    enc_step = step_request || (step_at_cycle == cycle + 1);
    step_request = 0;

    // Put a step on the cycle that accepts a law's last sample
    #1;
    if (step_on_last_sample && s_beam_tvalid && s_beam_tlast && s_beam_tready && rst_n) begin
      enc_step = 1'b1;
      step_on_last_sample = 0;
    end
  end

  // Image checking
  sector_points image_sector;
  int image_address = 0;
  int images_done = 0;
  longint image_first_cycle;
  longint image_cycles[$];
  longint image_ready_cycles = 0;
  longint image_stream_cycles = 0;
  longint image_samples_at_start = 0;
  longint image_samples[$];
  int pixel_errors = 0;
  int image_beat_errors = 0;
  int image_pixel_errors = 0;

  function automatic void pixel_beat();
    logic [63:0] expected;
    if (image_sector == null) begin
      if (ingest.completed.size() == 0) begin
        fail($sformatf("pixel beat at frame address %0d with no completed sector to show", m_pix_tuser));
        return;
      end
      image_sector = ingest.completed.pop_front();
      image_address = 0;
      image_first_cycle = cycle;
      image_ready_cycles = 0;
      image_stream_cycles = 0;
      image_samples_at_start = beam_samples;
      image_beat_errors = 0;
      image_pixel_errors = 0;
      $display("  image %0d: first beat at cycle %0d, from sector %0d", images_done, cycle, image_sector.number);
    end
    expected = grid.beat(image_sector, image_address);
    if (m_pix_tuser != 16'(image_address))
      fail($sformatf("image %0d: frame address %0d where %0d was due", images_done, m_pix_tuser, image_address));
    if (m_pix_tdata != expected) begin
      pixel_errors++;
      image_beat_errors++;
      for (int lane = 0; lane < 8; lane++)
        if (m_pix_tdata[8 * lane +: 8] != expected[8 * lane +: 8])
          image_pixel_errors++;
      if (pixel_errors <= 8)
        report_pixels(expected);
      else
        errors++;
    end
    if (m_pix_tlast != (image_address == BEATS_PER_IMAGE - 1))
      fail($sformatf("image %0d: tlast %0d on frame address %0d", images_done, m_pix_tlast, image_address));
    image_address++;
    if (image_address == BEATS_PER_IMAGE) begin
      image_cycles.push_back(cycle - image_first_cycle + 8);
      image_samples.push_back(beam_samples - image_samples_at_start);
      $display("  image %0d: last beat at cycle %0d, %0d cycles from first issue, %0d samples accepted meanwhile",
               images_done, cycle, cycle - image_first_cycle + 8, beam_samples - image_samples_at_start);
      if (image_beat_errors > 0)
        $display("  image %0d: %0d beats (%0d pixels) differ from the model", images_done, image_beat_errors,
                 image_pixel_errors);
      images_done++;
      image_sector = null;
    end
  endfunction

  // Name each pixel of a wrong beat with its position
  function automatic void report_pixels(logic [63:0] expected);
    int y;
    int x0;
    y = image_address / (IMAGE_WIDTH / 8);
    x0 = 8 * (image_address % (IMAGE_WIDTH / 8));
    fail($sformatf("image %0d: beat %0d (x %0d to %0d, y %0d) is %016h, model %016h",
                   images_done, image_address, x0, x0 + 7, y, m_pix_tdata, expected));
    for (int lane = 0; lane < 8; lane++)
      if (m_pix_tdata[8 * lane +: 8] != expected[8 * lane +: 8]) begin
        position_t at;
        at = grid.position(x0 + lane, y, image_sector.law_count);
        $display("    pixel (%0d, %0d): %0d, model %0d; in sector %0d, law %0d + %0d/64, point %0d + %0d/64",
                 x0 + lane, y, m_pix_tdata[8 * lane +: 8], expected[8 * lane +: 8], at.in_sector,
                 at.law, at.law_fraction, at.sample, at.sample_fraction);
      end
  endfunction

  // C-scan checking
  int isolate_state = 1;
  bit cscan_domain_on = 1;
  int cscan_beat_index = 0;
  longint cscan_line_start = 0;
  bit cscan_rate_open = 0;
  int cscan_ready_cycles = 0;
  int cscan_lines_done = 0;
  longint cscan_last_end = -1000;
  longint outcome_deadline = -1;
  bit outcome_while_streaming = 0;
  bit overrun_seen = 0;
  bit overrun_possible = 0;
  int step_count = 0;
  bit power_lost_line = 0;
  bit power_lost_zeros = 0;
  int power_lost_real_beats = 0;
  logic [63:0] typed_line[int][LINE_BEATS];
  int typed_checked = 0;

  function automatic void apply_law_results();
    law_result_t result;
    while (ingest.results.size() > 0) begin
      result = ingest.results.pop_front();
      if (!cscan_domain_on)
        continue;
      cscan_taken.law_done(result);
      if (cscan_overrun != null)
        cscan_overrun.law_done(result);
    end
  endfunction

  function automatic void cscan_step();
    bit streaming;
    step_count++;
    if (verbose)
      $display("  step at cycle %0d: domain %0d, isolate %0d, %0d lines closed, beat %0d, %0d laws in the line",
               cycle, cscan_domain_on, isolate_state, cscan_taken.closed.size(), cscan_beat_index,
               cscan_taken.laws_in_line);
    if (!cscan_domain_on)
      return;
    if (isolate_state == 1)
      return;
    if (isolate_state == ISOLATE_CHANGING) begin
      fail("bench: a step while CS_CTRL.isolate changes has no defined outcome");
      return;
    end
    if (cscan_overrun != null) begin
      fail("bench: a step while an earlier step's outcome is open");
      return;
    end
    streaming = cscan_taken.closed.size() > 0 || cscan_beat_index > 0;

    // Four or more cycles before the handshake of beat 59 a step is always an overrun
    // Fewer than 56 beats gone means at least four handshakes, so four cycles, before that of beat 59.
    if (streaming && (cscan_taken.closed.size() > 1 || cscan_beat_index < 56)) begin
      overrun_seen = 1;
      overrun_possible = 1;
      return;
    end

    // Eight cycles after the last beat a step always closes the line
    if (!streaming && cycle - cscan_last_end >= 8) begin
      cscan_taken.close_line();
      return;
    end

    // Keep both outcomes until the ports show which one happened
    cscan_overrun = cscan_taken.copy();
    cscan_taken.close_line();
    outcome_while_streaming = streaming;
    outcome_deadline = streaming ? -1 : cycle + 100;
    overrun_possible = 1;
  endfunction

  function automatic void choose_overrun();
    cscan_taken = cscan_overrun;
    cscan_overrun = null;
    outcome_deadline = -1;
    overrun_seen = 1;
  endfunction

  function automatic void choose_taken();
    cscan_overrun = null;
    outcome_deadline = -1;
  endfunction

  // Settle an open step outcome from what the ports show
  function automatic void settle_outcome();
    if (cscan_overrun == null)
      return;
    if (outcome_deadline < 0)
      return;
    if (m_cs_tvalid && cscan_beat_index == 0)
      choose_taken();
    else if (cycle > outcome_deadline)
      choose_overrun();
  endfunction

  function automatic void cscan_beat();
    cscan_line line;
    logic [63:0] expected;
    bit outcome_open;
    if (cscan_taken.closed.size() == 0) begin
      fail($sformatf("C-scan beat (line %0d, tdata %016h) with no closed line", m_cs_tuser, m_cs_tdata));
      return;
    end
    line = cscan_taken.closed[0];
    expected = line.entry[cscan_beat_index];
    if (power_lost_line) begin
      if (verbose)
        $display("  beat %0d after the power loss: %016h, model %016h", cscan_beat_index, m_cs_tdata, expected);

      // The four beats that the always-on slice can hold may still leave, then zeros to tlast
      if (m_cs_tdata == 64'h0)
        power_lost_zeros = 1;
      else if (power_lost_zeros || m_cs_tdata != expected || power_lost_real_beats >= 4)
        fail($sformatf("C-scan line %0d beat %0d after the power loss is %016h, not 0", line.number, cscan_beat_index,
                       m_cs_tdata));
      else
        power_lost_real_beats++;
    end
    else if (m_cs_tdata != expected)
      fail($sformatf("C-scan line %0d beat %0d is %016h, model %016h", line.number, cscan_beat_index, m_cs_tdata, expected));

    // Check that a line leaves in 64 consecutive cycles while m_cs_tready stays high from 16 cycles before it
    if (cscan_beat_index == 0) begin
      cscan_line_start = cycle;
      cscan_rate_open = cscan_ready_cycles < 16;
    end
    else if (!cscan_rate_open && !power_lost_line && cycle != cscan_line_start + cscan_beat_index)
      fail($sformatf("C-scan line %0d beat %0d left %0d cycles after beat 0 with m_cs_tready high", line.number,
                     cscan_beat_index, cycle - cscan_line_start));
    if (m_cs_tuser != 16'(line.number))
      fail($sformatf("C-scan line number %0d where %0d was due", m_cs_tuser, line.number));
    if (m_cs_tlast != (cscan_beat_index == LINE_BEATS - 1))
      fail($sformatf("C-scan tlast %0d on beat %0d", m_cs_tlast, cscan_beat_index));

    // Typed entries of the depth run, apart from the model
    if (typed_line.exists(line.number) && !power_lost_line) begin
      if (m_cs_tdata != typed_line[line.number][cscan_beat_index])
        fail($sformatf("C-scan line %0d law %0d is %016h, worked by hand %016h", line.number, cscan_beat_index,
                       m_cs_tdata, typed_line[line.number][cscan_beat_index]));
      typed_checked++;
    end

    cscan_beat_index++;
    if (cscan_beat_index < LINE_BEATS)
      return;

    // Line complete
    cscan_beat_index = 0;
    cscan_lines_done++;
    cscan_last_end = cycle;
    void'(cscan_taken.closed.pop_front());
    outcome_open = cscan_overrun != null;
    if (outcome_open)
      if (cscan_overrun.closed.size() > 0)
        void'(cscan_overrun.closed.pop_front());
    if (power_lost_line) begin
      power_lost_line = 0;
      cscan_taken.reset();
      cscan_overrun = null;
    end
    outcome_open = cscan_overrun != null;
    if (outcome_open && outcome_while_streaming)
      outcome_deadline = cycle + 100;
  endfunction

  // Port monitor
  always @(posedge clk) begin : monitor
    int sectors_before;
    int completed_before;
    cycle++;
    if (!rst_n) begin
      armed = 1;
      release_edges = 0;
    end
    else
      release_edges++;
    if (armed) begin
      // Beam handshakes, law ends and steps in port order
      if (s_beam_tvalid && s_beam_tready) begin
        if (!rst_n || release_edges <= 2)
          fail("s_beam_tready high during rst_n or the two cycles of its release");
        beam_accepted = 1;
        beam_samples++;
        sectors_before = ingest.sectors_started;
        completed_before = ingest.completed.size();
        ingest.sample(int'(s_beam_tdata), s_beam_tlast, s_beam_tuser, cycle);
        if (verbose && ingest.sectors_started != sectors_before)
          $display("  sector %0d starts at cycle %0d", ingest.sectors_started - 1, cycle);
        if (verbose && ingest.completed.size() > completed_before)
          $display("  sector %0d completes at cycle %0d", ingest.completed[$].number, cycle);
        apply_law_results();
      end
      // Within a sector only padding holds a sample back; between sectors tready waits for a half
      if (s_beam_tvalid && !s_beam_tready && !s_beam_tuser && rst_n && release_edges > 2 && ingest.sector_filling()) begin
        beam_stall++;
        if (beam_stall == 41)
          fail("s_beam_tready low for over 40 cycles within a law");
      end
      else
        beam_stall = 0;
      if (enc_step && rst_n)
        cscan_step();

      // Output beats
      settle_outcome();
      if (cscan_beat_index > 0 && !m_cs_tready)
        cscan_rate_open = 1;
      if (m_cs_tvalid && m_cs_tready && rst_n)
        cscan_beat();
      cscan_ready_cycles = m_cs_tready ? cscan_ready_cycles + 1 : 0;
      if (image_sector != null) begin
        image_stream_cycles++;
        if (m_pix_tready)
          image_ready_cycles++;
      end
      if (m_pix_tvalid && m_pix_tready && rst_n)
        pixel_beat();
      if (rst_n && !test_mode && release_edges > 2 && scan_out != 24'h0)
        fail($sformatf("scan_out is %06h in functional use", scan_out));
    end
  end

  // Input drivers
  // Every input is written here and never by a class method, because Verilator does not settle logic again
  // after a class method writes a signal that feeds it (ring_upd reached the ring node's decode an edge late).
  typedef struct packed {
    logic sdi;
    logic upd;
  } ring_bit_t;

  ring_bit_t ring_bits[$];
  bit rst_n_request = 0;
  bit ring_rst_n_request = 0;
  bit cs_pwr_good_request = 1;
  event rst_n_go;
  event ring_rst_n_go;
  event cs_pwr_good_go;

  always @(negedge ring_clk) begin : drive_ring
    ring_bit_t next;
    next = '{1'b0, 1'b0};
    if (ring_bits.size() > 0)
      next = ring_bits.pop_front();
    ring_sdi = next.sdi;
    ring_upd = next.upd;
  end

  always begin : drive_rst_n
    @(rst_n_go);
    rst_n = rst_n_request;
  end

  always begin : drive_ring_rst_n
    @(ring_rst_n_go);
    ring_rst_n = ring_rst_n_request;
  end

  always begin : drive_cs_pwr_good
    @(cs_pwr_good_go);
    cs_pwr_good = cs_pwr_good_request;
  end

  // Ring monitor: the response of an update leaves in the 76 edges after it
  typedef struct {
    bit done;
    bit in_reset;
    bit lost;
    bit isolated;
    bit rejected;
    logic [63:0] data;
    longint number;
  } ring_response_t;

  ring_response_t ring_response;
  ring_response_t ring_responses[longint];
  logic [75:0] ring_collect;
  int ring_collected = 76;
  longint ring_updates = 0;
  longint ring_responses_done = 0;
  int core_release_ring_edges = 0;
  bit core_reset_since_update = 0;
  bit core_reset_before_update = 0;
  bit ring_in_reset_expect = 0;
  bit ring_in_reset_free = 0;
  int isolated_expect = -1;
  int ring_rejections = 0;

  always @(negedge rst_n)
    core_reset_since_update = 1;

  always @(posedge ring_clk) begin : ring_monitor
    if (!rst_n)
      core_release_ring_edges = 0;
    else
      core_release_ring_edges++;
    if (!ring_rst_n)
      ring_collected = 76;
    else if (ring_upd) begin
      if (ring_collected < 76)
        fail("bench: ring update before the previous response left");
      ring_collected = 0;
      ring_updates++;
      ring_in_reset_expect = !rst_n;
      ring_in_reset_free = rst_n && core_release_ring_edges < 3;
      core_reset_before_update = core_reset_since_update;
      core_reset_since_update = 0;
    end
    else if (ring_collected < 76) begin
      ring_collect[75 - ring_collected] = ring_sdo;
      ring_collected++;
      if (ring_collected == 76)
        take_response();
    end
  end

  function automatic void take_response();
    ring_response.done = ring_collect[75];
    ring_response.in_reset = ring_collect[74];
    ring_response.lost = ring_collect[73];
    ring_response.isolated = ring_collect[72];
    ring_response.rejected = ring_collect[71];
    ring_response.data = ring_collect[63:0];
    ring_response.number = ring_updates;
    ring_responses[ring_updates] = ring_response;
    ring_responses_done = ring_updates;
    if (ring_collect[70:64] != 7'h0)
      fail($sformatf("ring response bits 70:64 are %02h, not 0", ring_collect[70:64]));
    if (!ring_in_reset_free && ring_response.in_reset != ring_in_reset_expect)
      fail($sformatf("ring response in_reset %0d at an update %s rst_n", ring_response.in_reset,
                     ring_in_reset_expect ? "during" : "three edges after"));
    if (ring_response.lost && !core_reset_before_update)
      fail("ring response reports lost with no core reset since the last update");
    if (ring_response.rejected) begin
      ring_rejections++;
      fail("ring frame rejected although frames are 78 ring_clk periods apart");
    end
    if (isolated_expect >= 0 && !ring_response.in_reset && ring_response.isolated != isolated_expect)
      fail($sformatf("ring response isolated %0d, expected %0d", ring_response.isolated, isolated_expect));
  endfunction























  // Steps at random intervals, only while no line streams
  bit steps_on = 0;
  int step_gap_low = 2000;
  int step_gap_high = 5000;

  // Null tests go into a variable first, because Verilator 5.046 gets a bit ANDed with one wrong
  function automatic bit step_free();
    bit settled;
    settled = cscan_overrun == null;
    return rst_n && cscan_domain_on && isolate_state == 0 && settled && cscan_taken.closed.size() == 0
           && cscan_beat_index == 0 && cycle - cscan_last_end > 12 && step_at_cycle < cycle;
  endfunction

  initial begin : step_source
    int gap;
    forever begin
      wait (steps_on);
      gap = random.range(step_gap_low, step_gap_high);
      repeat (gap) @(posedge clk);
      while (steps_on && !step_free())
        @(posedge clk);
      if (steps_on)
        step_request = 1;
    end
  end



  function automatic void on_core_reset();
    if (image_sector != null)
      $display("  image %0d: cut by rst_n at frame address %0d", images_done, image_address);
    ingest.reset();
    ingest.law_count = MAX_LAWS;
    ingest.decim = 1;
    ingest.gain_shift = 0;
    ingest.gate_setting[0] = '{0, 0};
    ingest.gate_setting[1] = '{0, 0};
    gate_mirror[0] = '{0, 0};
    gate_mirror[1] = '{0, 0};
    image_sector = null;
    image_address = 0;
    run_mirror = 0;
    cscan_taken.reset();
    cscan_overrun = null;
    cscan_beat_index = 0;
    power_lost_line = 0;
    isolate_state = 1;
    isolated_expect = -1;
    overrun_seen = 0;
    overrun_possible = 0;
  endfunction









  // Steps placed before, on or after a law's last sample, and the cycles of the steps taken
  // A step before the last sample counts from the first sample of a sector's law 0 of POINTS samples.
  int coincident_steps = 0;
  int step_after_last = 0;
  int step_before_last = 0;
  longint law_ends = 0;
  longint law_end_cycles[$];
  longint step_cycles[$];

  always @(posedge clk) begin
    if (rst_n && enc_step)
      step_cycles.push_back(cycle);
    if (rst_n && s_beam_tvalid && s_beam_tready && s_beam_tuser && step_before_last > 0) begin
      step_at_cycle = cycle + POINTS - 1 - step_before_last;
      step_before_last = 0;
    end
    if (rst_n && s_beam_tvalid && s_beam_tready && s_beam_tlast) begin
      law_ends++;
      law_end_cycles.push_back(cycle);
      if (enc_step)
        coincident_steps++;
      if (step_after_last > 0) begin
        step_at_cycle = cycle + step_after_last;
        step_after_last = 0;
      end
    end
  end

  // Test sequences, in a class so that Verilator compiles each task once
  class test_runner;
    `include "jojoba_dsc_tb_runs.svh"
  endclass


  // Run the tests named by +test, separated by commas
  initial begin : main
    test_runner runner;
    string name;
    int start;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("test=%s", tests));
    verbose = $test$plusargs("verbose");
    random = new(longint'(seed));
    foreach (table_mirror[law])
      table_mirror[law] = '0;
    $display("jojoba_dsc_tb: tests %s, seed %0d, clk %0.3f ns", tests, seed, period_ns);
    runner = new();
    runner.power_on_reset();
    start = 0;
    for (int index = 0; index <= tests.len(); index++)
      if (index == tests.len() || tests[index] == ",") begin
        name = tests.substr(start, index - 1);
        start = index + 1;
        $display("test %s: start at cycle %0d", name, cycle);
        runner.run_test(name);
        $display("test %s: end at cycle %0d", name, cycle);
      end
    runner.finish_run();
  end


endmodule
