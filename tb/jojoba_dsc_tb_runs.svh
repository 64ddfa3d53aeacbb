// Testbench runs

  // Asynchronous inputs, set through the module's drivers
  task automatic set_rst_n(bit value);
    rst_n_request = value;
    -> rst_n_go;
  endtask

  task automatic set_ring_rst_n(bit value);
    ring_rst_n_request = value;
    -> ring_rst_n_go;
  endtask

  task automatic set_cs_pwr_good(bit value);
    cs_pwr_good_request = value;
    -> cs_pwr_good_go;
  endtask

  // Ring frames and register access
  logic [75:0] ring_previous_frames[$];

  // Shift one frame, most significant bit first, then update
  task automatic ring_send(int command, int address, logic [63:0] data);
    logic [75:0] frame;
    frame = {2'(command), 10'(address), data};
    for (int position = 75; position >= 0; position--)
      ring_bits.push_back('{frame[position], 1'b0});
    ring_bits.push_back('{1'b0, 1'b1});
    while (ring_bits.size() > 0)
      @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  // Wait for the response of the latest update
  task automatic ring_wait_response(output ring_response_t response);
    longint number;
    number = ring_updates;
    repeat (200) begin
      if (ring_responses_done >= number)
        break;
      @(posedge ring_clk);
    end
    if (ring_responses_done < number)
      abandon($sformatf("no response of ring update %0d", number));
    response = ring_responses[number];
  endtask

  task automatic ring_write(int address, logic [63:0] data);
    ring_send(RING_COMMAND_WRITE, address, data);
    ring_previous_frames.push_back({2'(RING_COMMAND_WRITE), 10'(address), data});
    if (ring_previous_frames.size() > 2)
      void'(ring_previous_frames.pop_front());
    if (ring_responses.exists(ring_updates - 1) && ring_responses[ring_updates - 1].rejected) begin
      ring_responses[ring_updates - 1].rejected = 0;
      $display("  ring: resending the last two writes after a rejection");
      foreach (ring_previous_frames[i])
        ring_send(RING_COMMAND_WRITE, int'(ring_previous_frames[i][73:64]), ring_previous_frames[i][63:0]);
    end
  endtask

  // Confirm that the last request completed
  task automatic ring_sync();
    ring_response_t response;
    ring_send(RING_COMMAND_NONE, 0, 64'h0);
    ring_wait_response(response);
    if (!response.done && !response.in_reset)
      fail("ring response after a request shows done 0");
  endtask

  task automatic ring_read(int address, output logic [63:0] data);
    ring_response_t response;
    ring_send(RING_COMMAND_READ, address, 64'h0);
    ring_send(RING_COMMAND_NONE, 0, 64'h0);
    ring_wait_response(response);
    if (!response.done)
      fail($sformatf("ring read of %03h: done 0", address));
    data = response.data;
  endtask

  task automatic expect_register(int address, logic [63:0] expected, string what);
    logic [63:0] data;
    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %016h, expected %016h", what, address, data, expected));
  endtask

  // Read a list of addresses back to back: a read's data leaves after the next update
  task automatic ring_read_list(int addresses[$], output logic [63:0] values[$]);
    ring_response_t response;
    longint first;
    values.delete();
    first = ring_updates + 1;
    foreach (addresses[i])
      ring_send(RING_COMMAND_READ, addresses[i], 64'h0);
    ring_send(RING_COMMAND_NONE, 0, 64'h0);
    ring_wait_response(response);
    foreach (addresses[i])
      values.push_back(ring_responses[first + i + 1].data);
  endtask

  // Register writes that the models follow once the ring reports done
  task automatic write_sector(int law_count, int decim, int gain_shift);
    ring_write(ADDRESS_SECTOR, sector_word(law_count, decim, gain_shift));
    ring_sync();
    ingest.law_count = law_count;
    ingest.decim = decim;
    ingest.gain_shift = gain_shift;
  endtask

  task automatic write_gates(gate_t gate_a, gate_t gate_b);
    ring_write(ADDRESS_GATE_A, gate_word(gate_a));
    ring_write(ADDRESS_GATE_B, gate_word(gate_b));
    ring_sync();
    gate_mirror[0] = gate_a;
    gate_mirror[1] = gate_b;
    gate_configured[0] = gate_a;
    gate_configured[1] = gate_b;
    ingest.gate_setting[0] = gate_a;
    ingest.gate_setting[1] = gate_b;
  endtask

  task automatic write_table_entry(int law, logic [63:0] entry);
    ring_write(ADDRESS_TABLE + law, entry);
    table_mirror[law] = entry;
  endtask

  task automatic apply_table();
    ring_sync();
    cscan_taken.table_entry = table_mirror;
    if (cscan_overrun != null)
      cscan_overrun.table_entry = table_mirror;
  endtask

  task automatic write_run(bit run);
    ring_write(ADDRESS_CTRL, 64'(run));
    ring_sync();
    run_mirror = run;
  endtask

  task automatic write_isolate(bit isolate);
    isolate_state = ISOLATE_CHANGING;
    isolated_expect = -1;
    ring_write(ADDRESS_CS_CTRL, 64'(isolate));
    ring_sync();
    isolate_state = isolate;
  endtask

  // Grid load: every node, then the model follows
  task automatic load_grid(grid_model next, string name);
    $display("  loading the %s grid (%0d nodes) at ring_clk %0.1f ns", name, GRID_NODES, ring_period_ns);
    for (int index = 0; index < GRID_NODES; index++) begin
      ring_write(ADDRESS_GRID + index, next.get_node(index));
      if (index % 275 == 274)
        $display("    %0d nodes written by cycle %0d", index + 1, cycle);
    end
    ring_sync();
    grid = next;
    grid.refresh();
  endtask

  // Random table and gates suited to a law of samples_per_law samples
  task automatic load_cscan_setup(int samples_per_law);
    gate_t gate_a;
    gate_t gate_b;
    for (int law = 0; law < MAX_LAWS; law++)
      write_table_entry(law, table_word(random.range('h4000, 'h8000), random.range(0, samples_per_law / 8)));
    apply_table();
    gate_a = '{random.range(0, samples_per_law / 4), random.range(samples_per_law / 4, samples_per_law / 2)};
    gate_b = '{random.range(samples_per_law / 2, 3 * samples_per_law / 4), random.range(1, samples_per_law / 4)};
    write_gates(gate_a, gate_b);
  endtask

  // Beam stimulus
  function automatic void queue_law(int samples, int last_index, bit user_first, int surplus);
    law_samples envelope;
    beam_item_t item;
    int echo_index;
    int decim;
    decim = samples / POINTS;
    echo_index = random.range(0, samples - 1);
    envelope = new(random, samples, 900, echo_index, random.range(2000, 60000), random.range(2 * decim, 6 * decim));
    for (int index = 0; index < samples && index <= last_index; index++) begin
      item.data = envelope.data[index];
      item.user = user_first && index == 0;
      item.last = index == last_index;
      item.idle = 0;
      beam_queue.push_back(item);
    end
    for (int extra = 0; extra < surplus; extra++) begin
      item.data = random.range(0, 65535);
      item.user = 0;
      item.last = extra == surplus - 1;
      item.idle = 0;
      beam_queue.push_back(item);
    end
  endfunction

  function automatic void queue_sector(int law_count, int decim);
    for (int law = 0; law < law_count; law++)
      queue_law(POINTS * decim, POINTS * decim - 1, law == 0, 0);
  endfunction

  function automatic void queue_idle(int cycles);
    beam_item_t item;
    item = '{0, 0, 0, cycles};
    beam_queue.push_back(item);
  endfunction

  task automatic wait_beam_drained();
    longint start;
    longint accepted;
    start = cycle;
    accepted = beam_samples;
    while (beam_queue.size() > 0 || s_beam_tvalid || beam_idle_left > 0) begin
      @(posedge clk);
      if (beam_samples != accepted) begin
        start = cycle;
        accepted = beam_samples;
      end
      if (cycle - start > 200000)
        abandon($sformatf("s_beam took no sample for 200000 cycles, %0d samples still queued", beam_queue.size()));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_images(int count, int limit_cycles);
    longint start;
    start = cycle;
    while (images_done < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles)
        abandon($sformatf("image %0d did not complete within %0d cycles", images_done, limit_cycles));
    end
  endtask

  task automatic wait_cscan_idle(int limit_cycles);
    longint start;
    start = cycle;
    while (cscan_taken.closed.size() > 0 || cscan_beat_index > 0 || cscan_overrun != null) begin
      @(posedge clk);
      if (cycle - start > limit_cycles)
        abandon($sformatf("C-scan line %0d did not complete within %0d cycles", cscan_lines_done, limit_cycles));
    end
  endtask

  task automatic wait_step_free();
    longint start;
    start = cycle;
    while (!step_free()) begin
      @(posedge clk);
      if (cycle - start > 50000)
        abandon("no moment free for a step within 50000 cycles");
    end
  endtask

  // Pulse enc_step once and return after the monitor has taken it
  task automatic step_now();
    int count;
    count = step_count;
    @(negedge clk);
    step_request = 1;
    while (step_count == count)
      @(posedge clk);
    @(negedge clk);
  endtask

  // Step now and wait for the line to stream out
  task automatic step_and_drain();
    wait_step_free();
    step_now();
    wait_cscan_idle(20000);
  endtask

  // Reset of the core domain, with the bench's models following
  task automatic core_reset(real low_ns);
    set_rst_n(0);
    on_core_reset();
    #(low_ns);
    set_rst_n(1);
  endtask

  // Power loss of the C-scan domain; the open line ends in zero beats
  task automatic power_down();
    set_cs_pwr_good(0);
    cscan_domain_on = 0;
    isolate_state = 1;
    isolated_expect = -1;
    if (cscan_beat_index > 0 || (m_cs_tvalid && cscan_taken.closed.size() > 0)) begin
      power_lost_line = 1;
      power_lost_zeros = 0;
      power_lost_real_beats = 0;
      while (cscan_taken.closed.size() > 1)
        void'(cscan_taken.closed.pop_back());
    end
    else begin
      cscan_taken.reset();
      cscan_overrun = null;
    end
  endtask

  task automatic power_up();
    set_cs_pwr_good(1);
    wait_cycles(8);
    cscan_taken.reset();
    cscan_overrun = null;
    cscan_domain_on = 1;
  endtask

  // Status checks
  task automatic expect_status(logic [63:0] mask, logic [63:0] expected, string what);
    logic [63:0] data;
    ring_read(ADDRESS_STATUS, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS is %04h, expected %04h in the bits %04h", what, data, expected, mask));
  endtask

  task automatic clear_status();
    ring_write(ADDRESS_STATUS, 64'h1F);
    ring_sync();
    ingest.clear_status();
    overrun_seen = 0;
    overrun_possible = 0;
  endtask

  // Start of every run: resets from a random state
  // Resets fall 1 ns into the run, so that the asynchronous reset acts at once on a random start state
  task automatic power_on_reset();
    #1;
    set_rst_n(0);
    set_ring_rst_n(0);
    on_core_reset();
    #(200.0 + random.range(0, 9999) / 100.0);
    set_ring_rst_n(1);
    #(random.range(0, 9999) / 100.0);
    set_rst_n(1);
    wait_cycles(4);
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic read_lanes();
    logic [63:0] id;
    ring_read(ADDRESS_ID, id);
    lanes = int'(id[7:0]);
    $display("  ID %08h: %0d lanes, version %0d", id[31:0], lanes, id[15:8]);
    if (id[31:16] != 16'h4A44 || id[15:8] != 8'd1 || !(lanes == 4 || lanes == 8))
      fail($sformatf("ID reads %016h", id));
    if (lanes != 4 && lanes != 8)
      lanes = 8;
  endtask

  // Standard setup of a run: sector format, gates, table, isolation off
  task automatic setup(int law_count, int decim, int gain_shift);
    read_lanes();
    write_sector(law_count, decim, gain_shift);
    load_cscan_setup(POINTS * decim);
    write_isolate(0);
    isolated_expect = 0;
    clear_status();
  endtask

  function automatic void print_passes(string name, int law_count);
    int passes;
    passes = grid.image_passes(lanes, law_count);
    $display("  model: the %s geometry takes %0d passes at %0d lanes, %0d beyond one a group", name, passes, lanes,
             passes - IMAGE_WIDTH * IMAGE_HEIGHT / lanes);
  endfunction

  task automatic finish_run();
    wait_cycles(20);
    if (image_sector != null)
      $display("  image %0d was at frame address %0d when the run ended", images_done, image_address);
    if (ingest.completed.size() > 0 && run_mirror)
      $display("  %0d completed sectors were not shown before the end", ingest.completed.size());
    $display("summary: %0d images, %0d C-scan lines, %0d samples (%0d discarded, %0d sector restarts), %0d ring updates",
             images_done, cscan_lines_done, beam_samples, ingest.discarded, ingest.restarts, ring_updates);
    $display("summary: %0d ring frames rejected, %0d errors", ring_rejections, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask


  // Laws of a sector queued a few at a time
  int next_law = 0;

  function automatic void queue_next_laws(int count, int law_count, int decim);
    for (int law = 0; law < count; law++) begin
      queue_law(POINTS * decim, POINTS * decim - 1, next_law == 0, 0);
      next_law = (next_law + 1) % law_count;
    end
  endfunction

  // Law with typed peaks over a quiet background
  function automatic void queue_typed_law(int samples, bit user_first, int peak_index[$], int peak_value[$]);
    beam_item_t item;
    for (int index = 0; index < samples; index++) begin
      item.data = 0;
      foreach (peak_index[i])
        if (peak_index[i] == index)
          item.data = peak_value[i];
      item.user = user_first && index == 0;
      item.last = index == samples - 1;
      item.idle = 0;
      beam_queue.push_back(item);
    end
  endfunction

  function automatic int pixels_at_edges(int law_count, output int last_point);
    int last_law;
    position_t at;
    last_law = 0;
    last_point = 0;
    for (int y = 0; y < IMAGE_HEIGHT; y++)
      for (int x = 0; x < IMAGE_WIDTH; x++) begin
        at = grid.position(x, y, law_count);
        if (at.in_sector && at.law == law_count - 1)
          last_law++;
        if (at.in_sector && at.sample == POINTS - 1)
          last_point++;
      end
    return last_law;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "apex_top": test_apex_top();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "regmap": test_regmap();
      "isolate": test_isolate();
      "malformed": test_malformed();
      "short_steps": test_short_steps();
      "depth": test_depth();
      "dr01": test_dr01();
      "test_mode": test_test_mode();
      "short_laws": test_short_laws();
      "waiting_sector": test_waiting_sector();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Bounds of the sustained window in ns, from the first pixel beat of image 0 to its last
  realtime sustained_from_ns = 0.0;
  realtime sustained_to_ns = 0.0;

  // Sustained workload: figures for throughput and activity for power
  task automatic test_workload();
    longint cycles;
    longint samples;
    int decim;
    ring_period_ns = 50.0;
    read_lanes();
    $display("FIGURE lanes %0d", lanes);

    // A sector must take longer than an image, so that the ingest never waits: DECIM 2 at eight lanes, 4 at four
    decim = 16 / lanes;
    $display("  DECIM %0d, so that a sector of %0d cycles outlasts an image at %0d lanes", decim, MAX_LAWS * POINTS * decim,
             lanes);
    setup(MAX_LAWS, decim, 4);
    steps_on = 1;
    step_gap_low = 3000;
    step_gap_high = 6000;

    // Sector 0 streams while the grid loads
    queue_sector(MAX_LAWS, decim);
    load_grid(scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, MAX_LAWS), "workload");
    print_passes("workload", MAX_LAWS);
    wait_beam_drained();

    // Time image 0, which runs with all lanes busy while sector 1 streams and the C-scan engine steps
    fork
      begin
        wait (image_address > 0);
        sustained_from_ns = $realtime;
        wait (images_done > 0);
        sustained_to_ns = $realtime;
      end
    join_none

    // Image 0 is made while sector 1 streams
    queue_sector(MAX_LAWS, decim);
    queue_sector(MAX_LAWS, decim);
    write_run(1);
    wait_cycles(3000);
    expect_status(1 << STATUS_IMAGE_BUSY, 1 << STATUS_IMAGE_BUSY, "during an image");
    wait_images(1, 150000);
    steps_on = 0;
    step_and_drain();

    // Figures
    cycles = image_cycles[0];
    samples = image_samples[0];
    $display("FIGURE image_cycles %0d", cycles);
    $display("FIGURE sustained_from_ns %0.3f", sustained_from_ns);
    $display("FIGURE sustained_to_ns %0.3f", sustained_to_ns);
    $display("  sustained window: %0.1f us from the first beat of image 0 to its last",
             (sustained_to_ns - sustained_from_ns) / 1000.0);
    $display("  image 0: %0d cycles at %0d lanes, %0d at eight lanes (goal 25300); ingest took a sample in %0d%% of its cycles",
             cycles, lanes, cycles * lanes / 8, samples * 100 / cycles);
    if (samples * 100 < 99 * cycles)
      fail($sformatf("the ingest was not streaming during the measured image (%0d samples in %0d cycles)", samples, cycles));
    // A step in the window where either outcome is allowed may have set cs_overrun
    expect_status(overrun_possible ? 'h17 : 'h1F, 0, "after the workload");
  endtask

  // Apex on the top edge: many extra passes near the apex
  task automatic test_apex_top();
    ring_period_ns = 20.0;
    setup(MAX_LAWS, 1, 4);
    steps_on = 1;
    step_gap_low = 1500;
    step_gap_high = 4000;
    queue_sector(MAX_LAWS, 1);
    load_grid(scene::sector_grid(256.0, 0.0, 0.0, 608.0, 90.0, MAX_LAWS), "apex on the top edge");
    print_passes("apex on the top edge", MAX_LAWS);
    wait_beam_drained();
    queue_sector(MAX_LAWS, 1);
    write_run(1);
    wait_images(1, 120000);
    steps_on = 0;
    step_and_drain();
  endtask

  // DR-01: a group whose lowest law and lowest word come from different lanes must finish
  task automatic test_dr01();
    ring_period_ns = 20.0;
    setup(MAX_LAWS, 1, 4);
    queue_sector(MAX_LAWS, 1);
    load_grid(scene::sector_grid(256.0, -8.0, 0.0, 100.0, 90.0, MAX_LAWS), "DR-01");
    print_passes("DR-01", MAX_LAWS);
    $display("  model: the group at x 248 to 255 of row 0 takes %0d passes", grid.group_passes(248, 0, lanes, MAX_LAWS));
    wait_beam_drained();
    write_run(1);
    wait_images(1, 120000);
  endtask

  // Back-pressure on both outputs and forced writes of the store (DR-02, DR-12, DR-25)
  task automatic test_backpressure();
    longint ready_cycles;
    longint extra[2];
    int passes;
    int sector_end_beat;
    ring_period_ns = 20.0;
    setup(MAX_LAWS, 1, 3);
    cscan_ready_percent = 40;
    steps_on = 1;
    step_gap_low = 1000;
    step_gap_high = 3000;
    queue_sector(MAX_LAWS, 1);
    load_grid(scene::band_grid(62, 61), "banded zoom");
    passes = grid.image_passes(lanes, MAX_LAWS);
    print_passes("banded zoom", MAX_LAWS);
    wait_beam_drained();

    // Image 0 reads laws 62 to 64 in its upper band while sector 1 streams, so the words of laws 62 and 63 wait
    // for forced writes, and the last words of law 63 still wait when the sector ends
    $display("  image 0 without back-pressure, sector 1 streaming within its upper band");
    write_run(1);
    wait_image_beats(1);
    queue_sector(MAX_LAWS, 1);
    wait_beam_drained();
    sector_end_beat = image_address;
    wait_images(1, 200000);

    // Image 1 shows sector 1 and starts by reading those last words (DR-25); sector 2 streams within its lower
    // band, where the passes read laws 61 to 63 and leave banks 0 and 4 to the ingest
    $display("  image 1 without back-pressure, sector 2 streaming within its lower band");
    wait_image_beats(BAND_SPLIT_BEAT);
    queue_sector(MAX_LAWS, 1);
    wait_images(2, 200000);

    // Either band leaves one law in four to the ingest, so both sectors cost the same forced writes
    for (int image = 0; image < 2; image++) begin
      extra[image] = image_cycles[image] - passes;
      $display("  image %0d: %0d cycles for %0d passes, %0d samples taken meanwhile", image, image_cycles[image], passes,
               image_samples[image]);
    end
    $display("  sector 1 ended at frame address %0d of image 0", sector_end_beat);
    if (image_samples[0] != MAX_LAWS * POINTS)
      fail("bench: sector 1 did not stream entirely within image 0");
    if (lanes != 4)
      $display("  note: at %0d lanes a band is shorter than a sector, so the two bands are not compared", lanes);
    else if (sector_end_beat >= UPPER_BAND_BEATS || image_samples[1] != MAX_LAWS * POINTS)
      fail("bench: a sector did not stream entirely within its band");
    else if (extra[1] > extra[0] + BAND_TOLERANCE || extra[0] > extra[1] + BAND_TOLERANCE)
      fail($sformatf("forced writes cost %0d cycles in the band on laws 62 to 64 and %0d on laws 61 to 63", extra[0],
                     extra[1]));

    // Images 2 and 3 under random back-pressure: a beat in nearly every cycle that the sink is ready
    pixel_ready_percent = (lanes == 8) ? 50 : 35;
    pixel_hold_last = 1;
    queue_sector(MAX_LAWS, 1);
    for (int image = 2; image < 4; image++) begin
      wait_images(image + 1, 250000);
      ready_cycles = image_ready_cycles;
      $display("  image %0d: %0d beats in %0d ready cycles of %0d", image, BEATS_PER_IMAGE - 1, ready_cycles,
               image_stream_cycles);
      if (100 * (BEATS_PER_IMAGE - 1) < 95 * ready_cycles)
        fail($sformatf("image %0d: %0d beats in %0d cycles with m_pix_tready high", image, BEATS_PER_IMAGE - 1, ready_cycles));
    end
    steps_on = 0;
    step_and_drain();
    pixel_ready_percent = 100;
    pixel_hold_last = 0;
    cscan_ready_percent = 100;
  endtask

  // Register map read-back at ring_clk 50 ns
  task automatic test_regmap();
    int addresses[$];
    logic [63:0] values[$];
    logic [63:0] node_value[int];
    logic [63:0] entry_value[int];
    int reserved[$];
    ring_period_ns = 50.0;
    read_lanes();

    // Reset values
    $display("  reset values");
    expect_register(ADDRESS_CTRL, 64'h0, "CTRL after reset");
    expect_register(ADDRESS_SECTOR, 64'h3F, "SECTOR after reset");
    expect_register(ADDRESS_CS_CTRL, 64'h1, "CS_CTRL after reset");
    expect_register(ADDRESS_GATE_A, 64'h0, "CS_GATE_A after reset");
    expect_register(ADDRESS_GATE_B, 64'h0, "CS_GATE_B after reset");
    expect_status('hFFFF_FFFF_FFFF_FFFF, (1 << STATUS_CS_ISOLATED) | (1 << STATUS_CS_POWER), "after reset");

    // Unlisted bits read 0
    $display("  writable fields");
    ring_write(ADDRESS_CTRL, '1);
    ring_write(ADDRESS_SECTOR, '1);
    ring_write(ADDRESS_GATE_A, '1);
    ring_write(ADDRESS_GATE_B, 64'h1234_5678_0ABC_0DEF);
    ring_write(ADDRESS_ID, 64'h0);
    ring_sync();
    expect_register(ADDRESS_CTRL, 64'h1, "CTRL all ones");
    expect_register(ADDRESS_SECTOR, 64'h000F_0F3F, "SECTOR all ones");
    expect_register(ADDRESS_GATE_A, 64'h0FFF_0FFF, "CS_GATE_A all ones");
    expect_register(ADDRESS_GATE_B, 64'h0ABC_0DEF, "CS_GATE_B");
    expect_register(ADDRESS_ID, {32'h0, 16'h4A44, 8'd1, 8'(lanes)}, "ID after a write");
    ring_write(ADDRESS_CS_CTRL, '1);
    ring_sync();
    expect_register(ADDRESS_CS_CTRL, 64'h1, "CS_CTRL all ones");
    ring_write(ADDRESS_CTRL, 64'h0);
    ring_write(ADDRESS_SECTOR, sector_word(2, 1, 0));
    ring_sync();

    // Grid nodes and table entries hold all 64 bits
    $display("  grid and table samples");
    addresses = '{0, 1, 32, 33, 411, 412, 823, 824};
    for (int i = 0; i < 8; i++)
      addresses.push_back(random.range(0, GRID_NODES - 1));
    foreach (addresses[i]) begin
      node_value[addresses[i]] = {random.next(), random.next()};
      ring_write(ADDRESS_GRID + addresses[i], node_value[addresses[i]]);
    end
    for (int law = 0; law < MAX_LAWS; law += 9)
      entry_value[law] = {random.next(), random.next()};
    entry_value[63] = 64'hFFFF_0000_8000_7FFF;
    foreach (entry_value[law])
      ring_write(ADDRESS_TABLE + law, entry_value[law]);
    ring_sync();

    // Reserved addresses read 0 and ignore writes
    reserved = '{'h339, 'h33F, 'h382, 'h383, 'h3BF, 'h3C5, 'h3FF};
    for (int i = 0; i < 4; i++)
      reserved.push_back(random.range('h384, 'h3BE));
    foreach (reserved[i])
      ring_write(reserved[i], '1);
    ring_sync();
    addresses.delete();
    foreach (node_value[index])
      addresses.push_back(ADDRESS_GRID + index);
    foreach (entry_value[law])
      addresses.push_back(ADDRESS_TABLE + law);
    foreach (reserved[i])
      addresses.push_back(reserved[i]);
    ring_read_list(addresses, values);
    foreach (addresses[i]) begin
      logic [63:0] expected;
      if (addresses[i] < ADDRESS_TABLE)
        expected = node_value[addresses[i] - ADDRESS_GRID];
      else if (addresses[i] < ADDRESS_TABLE + MAX_LAWS)
        expected = entry_value[addresses[i] - ADDRESS_TABLE];
      else
        expected = 64'h0;
      if (values[i] !== expected)
        fail($sformatf("register %03h reads %016h, expected %016h", addresses[i], values[i], expected));
    end
    $display("  %0d addresses read back", addresses.size());

    // No operation commands change nothing and keep the last read data
    ring_send(RING_COMMAND_READ, ADDRESS_ID, 64'h0);
    ring_send(RING_COMMAND_SPARE, ADDRESS_CTRL, 64'h1);
    ring_send(RING_COMMAND_NONE, ADDRESS_CTRL, 64'h1);
    ring_send(RING_COMMAND_NONE, 0, 64'h0);
    begin
      ring_response_t response;
      ring_wait_response(response);
      if (response.data !== {32'h0, 16'h4A44, 8'd1, 8'(lanes)})
        fail($sformatf("ring response data after no-operation frames is %016h, not the last read", response.data));
    end
    expect_register(ADDRESS_CTRL, 64'h0, "CTRL after no-operation frames");

    // W1C: frame_error, law_short and law_long from a short sector of two laws
    $display("  status bits");
    write_sector(2, 1, 0);
    queue_law(POINTS, POINTS - 1, 0, 0);
    queue_law(POINTS, 100, 1, 0);
    queue_law(POINTS, POINTS, 0, 30);
    wait_beam_drained();
    wait_cycles(100);
    expect_status('h1F, 'h7, "after a stray sample, a short law and a long law");
    ring_write(ADDRESS_STATUS, 64'h2);
    ring_sync();
    expect_status('h1F, 'h5, "after clearing law_long");
    ring_write(ADDRESS_STATUS, 64'h0);
    ring_sync();
    expect_status('h1F, 'h5, "after writing 0");
    ring_write(ADDRESS_STATUS, '1);
    ring_sync();
    expect_status('hFFFF_FFFF_FFFF_FFFF, (1 << STATUS_CS_ISOLATED) | (1 << STATUS_CS_POWER),
                  "after clearing the rest, read-only bits kept");
    ingest.clear_status();
  endtask

  // CS_CTRL.isolate at random beats under back-pressure, and a power cycle (DR-06, DR-07, DR-09)
  task automatic test_isolate();
    int beats[3];
    logic [63:0] data;
    ring_period_ns = 20.0;
    setup(MAX_LAWS, 1, 4);
    cscan_ready_percent = 30;
    next_law = 0;
    beats = '{4, 33, 62};

    // Isolate while a line waits at a chosen beat
    foreach (beats[i]) begin
      $display("  isolate at beat %0d of a line", beats[i]);
      queue_next_laws(6, MAX_LAWS, 1);
      wait_beam_drained();
      step_and_hold(beats[i]);
      write_isolate(1);
      isolated_expect = 0;
      expect_status(1 << STATUS_CS_ISOLATED, 0, "line still streaming after isolate");
      cscan_ready_hold = 0;
      wait_cscan_idle(20000);
      wait_cycles(20);
      isolated_expect = 1;
      expect_status(1 << STATUS_CS_ISOLATED, 1 << STATUS_CS_ISOLATED, "line finished after isolate");
      expect_register(ADDRESS_CS_CTRL, 64'h1, "CS_CTRL after isolate");

      // Steps are ignored and laws still accumulate
      queue_next_laws(2, MAX_LAWS, 1);
      wait_beam_drained();
      step_now();
      wait_cycles(300);
      write_isolate(0);
      isolated_expect = 0;
    end

    // Isolate at a free moment of a streaming line
    $display("  isolate during a line under random back-pressure");
    queue_next_laws(5, MAX_LAWS, 1);
    wait_beam_drained();
    step_now();
    wait_cycles(random.range(20, 150));
    write_isolate(1);
    wait_cscan_idle(20000);
    wait_cycles(20);
    isolated_expect = 1;
    expect_status(1 << STATUS_CS_ISOLATED, 1 << STATUS_CS_ISOLATED, "after the line");
    write_isolate(0);
    isolated_expect = 0;

    // Power loss in mid-line: zero beats to tlast, power_lost and isolate set
    $display("  power loss in mid-line");
    queue_next_laws(7, MAX_LAWS, 1);
    wait_beam_drained();
    step_and_hold(20);
    #(random.range(100, 8000) / 1000.0);
    power_down();
    cscan_ready_hold = 0;
    wait_cscan_idle(20000);
    wait_cycles(20);
    isolated_expect = 1;
    expect_status('h1F | (1 << STATUS_CS_ISOLATED) | (1 << STATUS_CS_POWER), (1 << STATUS_POWER_LOST) | (1 << STATUS_CS_ISOLATED),
                  "after the power loss");
    expect_register(ADDRESS_CS_CTRL, 64'h1, "CS_CTRL after the power loss");

    // Partition access without power completes at once
    ring_write(ADDRESS_GATE_B, 64'h0100_0010);
    ring_sync();
    expect_register(ADDRESS_TABLE + 3, 64'h0, "CS_TABLE without power");
    expect_register(ADDRESS_GATE_B, 64'h0, "CS_GATE_B without power");

    // Power up and reload while still isolated (DR-06)
    $display("  power up and reload");
    #(random.range(100, 8000) / 1000.0);
    power_up();
    wait_cycles(20);
    expect_register(ADDRESS_GATE_B, 64'h0, "CS_GATE_B after power-up");
    load_cscan_setup(POINTS);
    expect_register(ADDRESS_TABLE + 3, table_mirror[3], "CS_TABLE reloaded while isolated");
    expect_register(ADDRESS_GATE_A, gate_word(gate_mirror[0]), "CS_GATE_A reloaded while isolated");
    ring_write(ADDRESS_STATUS, 64'h1 << STATUS_POWER_LOST);
    ring_sync();
    expect_status((1 << STATUS_POWER_LOST) | (1 << STATUS_CS_POWER), 1 << STATUS_CS_POWER, "power_lost cleared");
    write_isolate(0);
    isolated_expect = 0;

    // Lines again, numbered from 0
    cscan_ready_percent = 60;
    for (int line = 0; line < 3; line++) begin
      queue_next_laws(9, MAX_LAWS, 1);
      wait_beam_drained();
      step_and_drain();
    end
    cscan_ready_percent = 100;
  endtask

  // Step, then hold m_cs_tready low from the beat with index beat on
  task automatic step_and_hold(int beat);
    wait_step_free();
    cscan_hold_beat = beat;
    step_now();
    repeat (50000) begin
      if (cscan_beat_index == beat && m_cs_tvalid)
        break;
      @(posedge clk);
    end
    if (!(cscan_beat_index == beat && m_cs_tvalid))
      abandon($sformatf("the line did not reach beat %0d", beat));
    cscan_ready_hold = 1;
    cscan_hold_beat = -1;
  endtask

  // Malformed beam traffic and both halves busy
  task automatic test_malformed();
    int laws;
    ring_period_ns = 20.0;
    laws = 16;
    setup(laws, 1, 4);

    // Samples before the first tuser after reset
    $display("  samples before the first tuser");
    queue_law(POINTS, 40, 0, 0);
    queue_law(POINTS, POINTS - 1, 0, 0);
    wait_beam_drained();
    expect_status(1 << STATUS_FRAME_ERROR, 1 << STATUS_FRAME_ERROR, "after samples outside a sector");
    clear_status();
    load_grid(scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, MAX_LAWS), "workload");

    // Sector 0: short laws, cut laws, and a cut last law whose surplus ends at the next tuser
    $display("  short and long laws");
    for (int law = 0; law < laws; law++)
      case (law)
        2: queue_law(POINTS, 100, 0, 0);
        5: queue_law(POINTS, 0, 0, 0);
        6: queue_law(POINTS, POINTS - 2, 0, 0);
        9: queue_law(POINTS, POINTS, 0, 40);
        15: queue_law(POINTS, POINTS, 0, 0);
        default: queue_law(POINTS, POINTS - 1, law == 0, 0);
      endcase
    queue_idle(200);
    for (int extra = 0; extra < 25; extra++)
      queue_law(8, 99, 0, 0);

    // Sector 1: restarted by a tuser in law 7
    $display("  tuser in mid-sector");
    for (int law = 0; law < 7; law++)
      queue_law(POINTS, POINTS - 1, law == 0, 0);
    queue_law(77, POINTS, 0, 0);
    for (int law = 0; law < laws; law++)
      queue_law(POINTS, POINTS - 1, law == 0, 0);
    wait_beam_drained();
    wait_cycles(50);
    expect_status('h7, 'h7, "after short, long and restarted laws");
    clear_status();

    // Both halves ready: the next start sample waits
    $display("  both halves busy");
    queue_sector(laws, 1);
    wait_cycles(3000);
    if (!(s_beam_tvalid && s_beam_tuser && !s_beam_tready))
      fail("the start sample of a third sector was taken while both halves held sectors");
    write_run(1);
    wait_images(2, 100000);

    // Reset in mid-sector while an image runs: the beamformer goes on with the old sector
    $display("  rst_n in mid-sector");
    queue_sector(laws, 1);
    wait_cycles(random.range(1000, 4000));
    #(random.range(100, 8000) / 1000.0);
    core_reset(150.0);
    wait_cycles(600);
    expect_status(1 << STATUS_FRAME_ERROR, 1 << STATUS_FRAME_ERROR, "after samples of the old sector");
    setup(laws, 1, 4);
    wait_beam_drained();
    queue_sector(laws, 1);
    write_run(1);
    wait_images(3, 100000);
    step_and_drain();

    // A law 0 of one sample, whose tuser sample also carries tlast
    $display("  a start sample that also ends its law");
    clear_status();
    queue_law(POINTS, 0, 1, 0);
    for (int law = 1; law < laws; law++)
      queue_law(POINTS, POINTS - 1, 0, 0);
    wait_beam_drained();
    wait_cycles(50);
    expect_status('h7, 'h1, "after a one-sample law 0");
    wait_images(images_done + 1, 100000);
    step_and_drain();
  endtask

  // Short steps, few laws and the edges of the sector (DR-03, DR-12)
  task automatic test_short_steps();
    int last_point;
    int last_law;
    int delays[4];
    ring_period_ns = 20.0;
    setup(48, 1, 4);
    delays = '{1, 3, 6, 10};

    // A line right after reset holds no law, so every entry reads as unwritten
    $display("  a line before any law");
    step_and_drain();

    // Steps every few laws while the grid loads
    steps_on = 1;
    step_gap_low = 700;
    step_gap_high = 1500;
    queue_sector(48, 1);
    load_grid(scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, MAX_LAWS), "workload");
    last_law = pixels_at_edges(48, last_point);
    $display("  model: %0d pixels on law 47, %0d on point 255", last_law, last_point);
    if (last_law == 0 || last_point == 0)
      fail("bench: the geometry puts no pixel on the last law or the last point");
    wait_beam_drained();
    steps_on = 0;
    wait_cscan_idle(20000);

    // A step in the cycle of a law's last sample
    $display("  steps on a law's last sample");
    next_law = 0;
    for (int i = 0; i < 3; i++) begin
      queue_next_laws(3, 48, 1);
      wait_cycles(300);
      step_on_last_sample = 1;
      wait_beam_drained();
      wait_cycles(20);
      wait_cscan_idle(20000);
    end
    if (coincident_steps < 3)
      fail($sformatf("only %0d steps met a law's last sample", coincident_steps));

    // A step during law-end work belongs with the law
    $display("  steps during law-end work");
    foreach (delays[i]) begin
      queue_next_laws(2, 48, 1);
      wait_cycles(300);
      step_after_last = delays[i];
      wait_beam_drained();
      wait_cycles(20);
      wait_cscan_idle(20000);
    end

    // Overrun: a step while the line streams; the next step closes both
    $display("  overrun");
    queue_next_laws(3, 48, 1);
    wait_beam_drained();
    step_and_hold(20);
    wait_cycles(30);
    step_now();
    wait_cycles(100);
    cscan_ready_hold = 0;
    wait_cscan_idle(20000);
    if (!overrun_seen)
      fail("bench: the overrun step was not seen as one");
    expect_status(1 << STATUS_CS_OVERRUN, 1 << STATUS_CS_OVERRUN, "after an overrun");
    queue_next_laws(2, 48, 1);
    wait_beam_drained();
    step_and_drain();
    clear_status();
    expect_status(1 << STATUS_CS_OVERRUN, 0, "after clearing cs_overrun");

    // A step just before the handshake of beat 59 is still an overrun
    $display("  overrun just before beat 59");
    queue_next_laws(2, 48, 1);
    wait_beam_drained();
    step_and_hold(59);
    wait_cycles(30);
    overrun_seen = 0;
    step_now();
    wait_cycles(100);
    cscan_ready_hold = 0;
    wait_cscan_idle(20000);
    if (!overrun_seen)
      fail("bench: the step before beat 59 was not seen as an overrun");
    expect_status(1 << STATUS_CS_OVERRUN, 1 << STATUS_CS_OVERRUN, "after a step before beat 59");
    queue_next_laws(2, 48, 1);
    wait_beam_drained();
    step_and_drain();

    // Steps in each cycle around the end of a line that waits at beat 59
    $display("  steps around the end of a line held at beat 59");
    steps_at_line_end();

    // Image of 48 laws
    write_run(1);
    wait_images(1, 100000);
    write_run(0);

    // One law a sector; its tuser restarts the open sector
    $display("  one law a sector");
    write_sector(1, 1, 4);
    last_law = pixels_at_edges(1, last_point);
    $display("  model: %0d pixels on law 0 with one law", last_law);
    if (last_law == 0)
      fail("bench: the geometry puts no pixel on law 0");
    queue_sector(1, 1);
    wait_beam_drained();
    step_and_drain();
    write_run(1);
    wait_images(2, 100000);
  endtask

  // Steps in each cycle from 6 before the handshake of beat 59 to 13 after it, 9 after that of beat 63. The sink
  // holds the line at beat 59, so the slice is full and the engine waits with beat 63, and each turn holds one
  // cycle longer. From 3 cycles before that handshake either outcome may occur.
  task automatic steps_at_line_end();
    int offsets[$];
    int offset;
    longint handshake;
    offsets = '{-6, -5, -4, -3, -2, -1};
    for (int after = 0; after <= 13; after++)
      offsets.push_back(after);
    for (int turn = 0; turn < 2 * offsets.size(); turn++) begin
      offset = offsets[turn % offsets.size()];

      // Law 0 carries tuser, so the filling sector restarts and the store never fills
      queue_law(POINTS, POINTS - 1, 1, 0);
      queue_law(POINTS, POINTS - 1, 0, 0);
      wait_beam_drained();
      step_and_hold(59);

      // Laws of the next line while the sink holds
      queue_law(POINTS, POINTS - 1, 1, 0);
      queue_law(POINTS, POINTS - 1, 0, 0);
      wait_beam_drained();
      wait_cycles(20 + turn);

      // Release the sink so that beat 59 leaves in cycle handshake
      @(negedge clk);
      handshake = cycle + 12;
      step_at_cycle = handshake + offset;
      while (cycle < handshake - 2)
        @(negedge clk);
      @(posedge clk);
      #1;
      cscan_ready_hold = 0;
      @(posedge clk);
      #1;
      if (cycle != handshake || cscan_beat_index != 60)
        fail($sformatf("bench: beat 59 did not leave in cycle %0d (cycle %0d, beat %0d)", handshake, cycle,
                       cscan_beat_index));
      wait_cycles(150);
      wait_cscan_idle(20000);
    end

    // Step 3 cycles before the handshake of beat 59 after holds of 20 to 83 cycles
    // A step taken there lands just as the engine's last read of the line wraps to entry 0.
    for (int turn = 0; turn < 64; turn++) begin
      queue_law(POINTS, POINTS - 1, 1, 0);
      queue_law(POINTS, POINTS - 1, 0, 0);
      wait_beam_drained();
      step_and_hold(59);
      queue_law(POINTS, POINTS - 1, 1, 0);
      queue_law(POINTS, POINTS - 1, 0, 0);
      wait_beam_drained();
      wait_cycles(20 + turn);
      @(negedge clk);
      handshake = cycle + 12;
      step_at_cycle = handshake - 3;
      while (cycle < handshake - 2)
        @(negedge clk);
      @(posedge clk);
      #1;
      cscan_ready_hold = 0;
      wait_cycles(150);
      wait_cscan_idle(20000);
    end
  endtask

  // Hand-worked depths, apart from the model's formula
  task automatic test_depth();
    int samples;
    ring_period_ns = 20.0;
    samples = 8 * POINTS;
    read_lanes();
    write_sector(4, 8, 0);
    write_table_entry(0, table_word('h4000, 200));
    write_table_entry(1, table_word('h4000, 300));
    write_table_entry(2, table_word('h8000, 10));
    write_table_entry(3, table_word('h8000, 0));
    apply_table();
    write_gates('{900, 200}, '{100, 100});
    write_isolate(0);
    isolated_expect = 0;
    clear_status();

    // Line 0: one result a law
    for (int law = 0; law < MAX_LAWS; law++) begin
      typed_line[0][law] = EMPTY_ENTRY;
      typed_line[1][law] = EMPTY_ENTRY;
    end
    typed_line[0][0] = {16'd30000, 16'd400, 16'd500, 16'd0};
    typed_line[0][1] = {16'd1234, 16'd325, 16'd0, 16'd0};
    typed_line[0][2] = {16'd700, 16'd990, 16'd9, 16'd189};
    typed_line[0][3] = {16'd65535, 16'd1099, 16'd5, 16'd100};
    queue_typed_law(samples, 1, '{1000, 150, 1100}, '{30000, 500, 40000});
    queue_typed_law(samples, 0, '{950}, '{1234});
    queue_typed_law(samples, 0, '{1000, 1050, 199}, '{700, 700, 9});
    queue_typed_law(samples, 0, '{1099, 899, 100, 200}, '{65535, 50000, 5, 60000});
    wait_beam_drained();
    step_and_drain();

    // Line 1: two results a law, merged by amplitude
    write_sector(8, 8, 0);
    typed_line[1][0] = {16'd100, 16'd375, 16'd60, 16'd0};
    typed_line[1][1] = {16'd300, 16'd350, 16'd7, 16'd0};
    typed_line[1][2] = {16'd5, 16'd1089, 16'd20, 16'd189};
    typed_line[1][3] = {16'd65535, 16'd900, 16'd1, 16'd100};
    queue_typed_law(samples, 1, '{950, 120}, '{100, 50});
    queue_typed_law(samples, 0, '{1000}, '{300});
    queue_typed_law(samples, 0, '{199}, '{20});
    queue_typed_law(samples, 0, '{900, 100}, '{65535, 1});
    queue_typed_law(samples, 1, '{1000, 130}, '{100, 60});
    queue_typed_law(samples, 0, '{1050, 150}, '{200, 7});
    queue_typed_law(samples, 0, '{1099, 100}, '{5, 20});
    wait_beam_drained();
    step_and_drain();
    if (typed_checked != 2 * LINE_BEATS)
      fail($sformatf("%0d hand-worked entries checked, not %0d", typed_checked, 2 * LINE_BEATS));
  endtask

  // Short laws and restarts right after a law end: every law end gives its result, also with an encoder step
  // before, on, between or after the two law ends
  task automatic test_short_laws();
    int lengths[4];
    int restart_lengths[2];
    int step_lengths[2];
    int offsets[$];
    int sectors;
    int first_image;
    ring_period_ns = 20.0;
    lengths = '{1, 2, 17, 18};
    restart_lengths = '{1, 17};
    step_lengths = '{1, 17};
    read_lanes();
    write_sector(MAX_LAWS, 1, 4);
    for (int law = 0; law < MAX_LAWS; law++)
      write_table_entry(law, table_word(random.range('h4000, 'h8000), random.range(0, 8)));
    write_table_entry(0, table_word('h8000, 0));
    apply_table();
    write_gates('{0, 4095}, '{0, 8});
    write_isolate(0);
    isolated_expect = 0;
    clear_status();
    load_grid(scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, MAX_LAWS), "workload");
    first_image = images_done;
    sectors = 0;
    write_run(1);

    // Law 1 of k samples, accepted in the cycle after law 0's last sample
    foreach (lengths[i]) begin
      $display("  law 1 of %0d samples right after law 0", lengths[i]);
      short_law_sector(lengths[i], 0, 0, 0);
      sectors++;
    end

    // A tuser right after law 0 ends restarts the sector, and the new law 0 ends k cycles after the old one
    foreach (restart_lengths[i]) begin
      $display("  restart with a law 0 of %0d samples right after law 0", restart_lengths[i]);
      short_law_sector(restart_lengths[i], 1, 0, 0);
      sectors++;
    end

    // The same with an encoder step 2 cycles before the first law end, on it, 1 cycle after it, on the second law
    // end and 2 cycles after that
    for (int restart = 0; restart < 2; restart++)
      foreach (step_lengths[i]) begin
        offsets = '{-2, 0};
        if (step_lengths[i] > 1)
          offsets.push_back(1);
        offsets.push_back(step_lengths[i]);
        offsets.push_back(step_lengths[i] + 2);
        foreach (offsets[j]) begin
          $display("  %s of %0d samples, step %0d cycles from the first law end", restart ? "restart" : "law 1",
                   step_lengths[i], offsets[j]);
          short_law_sector(step_lengths[i], restart, 1, offsets[j]);
          sectors++;
        end
      end
    wait_images(first_image + sectors, 150000);
    write_run(0);
  endtask

  // One sector whose second law end comes k cycles after the first: law 1 of k samples, or a restart by a law 0
  // of k samples, with or without a step at an offset from the first law end
  // In a restart gate A of the new law 0 is larger. In gate B it is larger for k = 1 and equal at another index for
  // k = 17, where only the result that came first may stay. Without a step the model must hold both results in
  // the open line; with one they may fall in either line, and the beats of both lines are checked against the
  // model as they leave.
  task automatic short_law_sector(int length, bit restart, bit with_step, int step_offset);
    longint offset;
    law_end_cycles.delete();
    step_cycles.delete();
    if (with_step && step_offset < 0)
      step_before_last = -step_offset;
    else if (with_step && step_offset == 0)
      step_on_last_sample = 1;
    else if (with_step)
      step_after_last = step_offset + 1;
    if (restart) begin
      queue_typed_law(POINTS, 1, '{100, 5}, '{1000, 700});
      queue_typed_law(length, 1, '{0, length - 1}, '{700, 3000});
      for (int law = 1; law < MAX_LAWS; law++)
        queue_law(POINTS, POINTS - 1, 0, 0);
    end
    else begin
      queue_law(POINTS, POINTS - 1, 1, 0);
      queue_law(POINTS, length - 1, 0, 0);
      for (int law = 2; law < MAX_LAWS; law++)
        queue_law(POINTS, POINTS - 1, 0, 0);
    end
    wait_beam_drained();
    check_law_end_gap(length);
    if (!with_step && restart && cscan_taken.amplitude_a[0] != 3000)
      fail("bench: the model's law 0 did not take the larger peak");
    if (!with_step && !restart && !cscan_taken.valid[1])
      fail("bench: the model holds no result of law 1");
    if (with_step && step_cycles.size() != 1)
      fail($sformatf("bench: %0d steps in the sector, not 1", step_cycles.size()));
    if (with_step && step_cycles.size() == 1) begin
      offset = step_cycles[0] - law_end_cycles[0];
      if (step_offset < 0 ? offset >= 0 : offset != step_offset)
        fail($sformatf("bench: the step came %0d cycles from the first law end, not %0d", offset, step_offset));
    end
    wait_cycles(50);
    step_and_drain();
  endtask

  // The second law end of the last sector came k cycles after the first
  function automatic void check_law_end_gap(int gap);
    if (law_end_cycles.size() < 2 || law_end_cycles[1] - law_end_cycles[0] != gap)
      fail($sformatf("bench: the second law end did not come %0d cycles from the first", gap));
  endfunction

  // A sector that waits for its image keeps the law count taken at its start sample
  task automatic test_waiting_sector();
    int first_image;
    int on_last_law;
    int beyond_last_law;
    position_t at;
    ring_period_ns = 20.0;
    setup(MAX_LAWS, 1, 4);
    load_grid(scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, MAX_LAWS), "workload");

    // The geometry must put pixels on law 31 between laws, and beyond it
    on_last_law = 0;
    beyond_last_law = 0;
    for (int y = 0; y < IMAGE_HEIGHT; y++)
      for (int x = 0; x < IMAGE_WIDTH; x++) begin
        at = grid.position(x, y, MAX_LAWS);
        if (at.in_sector && at.law == 31 && at.law_fraction != 0)
          on_last_law++;
        if (at.in_sector && at.law > 31)
          beyond_last_law++;
      end
    $display("  model: %0d pixels between laws 31 and 32, %0d beyond law 31", on_last_law, beyond_last_law);
    if (on_last_law == 0 || beyond_last_law == 0)
      fail("bench: the geometry puts no pixel between laws 31 and 32 or beyond law 31");

    // Both halves hold 64 laws
    $display("  two sectors of 64 laws");
    first_image = images_done;
    queue_sector(MAX_LAWS, 1);
    queue_sector(MAX_LAWS, 1);
    write_run(1);
    wait_images(first_image + 2, 200000);
    write_run(0);

    // A sector of 32 laws fills a half and waits, and SECTOR goes back to 64 laws before its image
    $display("  a sector of 32 laws waits while SECTOR is written");
    write_sector(32, 1, 4);
    queue_sector(32, 1);
    wait_beam_drained();
    wait_cycles(100);
    expect_status(1 << STATUS_IMAGE_BUSY, 0, "while a sector waits");
    write_sector(MAX_LAWS, 1, 4);
    write_run(1);
    wait_images(first_image + 3, 100000);
    write_run(0);
  endtask

  // Resets alone and together, in mid-traffic and in each cycle of a ring transfer (DR-08, DR-11)
  task automatic test_resets();
    ring_period_ns = 20.0;
    setup(16, 1, 4);
    load_grid(scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, MAX_LAWS), "workload");
    ring_period_ns = 50.0;
    repeat (4) @(posedge ring_clk);

    // rst_n alone in mid-traffic, with a frame that updates at the third ring edge after it ends
    $display("  rst_n alone in mid-traffic");
    start_traffic(2);
    wait_image_beats(random.range(2000, 20000));
    reset_with_first_frame(1, 0);
    restore_after_core_reset();
    start_traffic(2);

    // ring_rst_n alone in mid-traffic, cutting a frame
    $display("  ring_rst_n alone in mid-traffic");
    wait_image_beats(random.range(2000, 20000));
    reset_with_first_frame(0, 1);
    check_registers_kept();
    wait_images(images_done + 1, 100000);

    // Both together, in the next image
    $display("  rst_n and ring_rst_n together in mid-traffic");
    wait_image_beats(random.range(2000, 20000));
    reset_with_first_frame(1, 1);
    restore_after_core_reset();
    start_traffic(1);
    wait_images(images_done + 1, 100000);
    stop_traffic();

    // Each cycle of a ring transfer, a quarter ring_clk period apart
    $display("  ring_rst_n in each cycle of a ring transfer");
    for (int offset = 0; offset < 16; offset++)
      reset_in_transfer(0, 18.75 * offset + random.range(0, 999) / 100.0);
    $display("  rst_n in each cycle of a ring transfer");
    for (int offset = 0; offset < 16; offset++)
      reset_in_transfer(1, 18.75 * offset + random.range(0, 999) / 100.0);

    // A frame during rst_n is not executed
    $display("  frame during rst_n");
    frame_during_reset();

    // rst_n in each cycle that carries a law's last sample into the partition: the law leaves no result
    $display("  rst_n in each cycle after a law's last sample");
    restore_after_core_reset();
    for (int offset = 0; offset < 6; offset++)
      reset_after_law_end(offset);

    // Traffic again
    $display("  traffic after the resets");
    restore_after_core_reset();
    start_traffic(1);
    wait_images(images_done + 1, 100000);
    stop_traffic();
  endtask

  task automatic start_traffic(int sectors);
    if (!run_mirror)
      write_run(1);
    cscan_ready_percent = 40;
    steps_on = 1;
    step_gap_low = 600;
    step_gap_high = 1500;
    for (int i = 0; i < sectors; i++)
      queue_sector(16, 1);
  endtask

  task automatic stop_traffic();
    steps_on = 0;
    wait_beam_drained();
    wait_images(images_done + ingest.completed.size() + (image_sector != null), 150000);
    wait_cycles(50);
    wait_cscan_idle(20000);
    cscan_ready_percent = 100;
  endtask

  task automatic wait_image_beats(int beats);
    longint start;
    start = cycle;
    while (image_address < beats || image_sector == null) begin
      @(posedge clk);
      if (cycle - start > 100000)
        abandon("no image reached the beat chosen for a reset");
    end
  endtask

  // Reset at a random point; the first frame after it updates at the third ring edge after release
  task automatic reset_with_first_frame(bit core, bit ring);
    real phase;
    longint update;
    phase = random.range(100, int'(ring_period_ns * 1000.0) - 100) / 1000.0;
    @(posedge ring_clk);
    update = ring_updates + 1;
    if (ring) begin
      // The ring reset cuts this frame in mid-shift, so it must not execute
      fork
        ring_send(RING_COMMAND_WRITE, ADDRESS_TABLE + 50, 64'hDEAD_BEEF_0BAD_F00D);
      join_none
      repeat (30) @(posedge ring_clk);
    end
    else begin
      // Shifted through the reset: its update is the third edge after rst_n rises
      fork
        ring_send(RING_COMMAND_WRITE, ADDRESS_SECTOR, sector_word(16, 1, 4));
      join_none
      repeat (71) @(posedge ring_clk);
    end
    #(phase);

    // The beamformer goes on with the old sector, which a core reset discards
    if (core) begin
      beam_queue.delete();
      steps_on = 0;
    end
    fork
      if (core)
        core_reset(3.0 * ring_period_ns);
      if (ring)
        ring_reset(3.0 * ring_period_ns);
    join

    // After a ring reset the shift path takes its first bit at the third edge
    if (ring) begin
      repeat (2) @(posedge ring_clk);
      ring_send(RING_COMMAND_WRITE, ADDRESS_SECTOR, sector_word(16, 1, 4));
    end
    else begin
      while (ring_updates < update)
        @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_sync();
    expect_register(ADDRESS_SECTOR, sector_word(16, 1, 4), "first frame after the reset");
    if (ring)
      expect_register(ADDRESS_TABLE + 50, table_mirror[50], "table entry of the frame cut by ring_rst_n");
  endtask

  // Ring reset held for low_ns; the shift path reads 0 once the reset has passed its synchroniser
  task automatic ring_reset(real low_ns);
    ring_bits.delete();
    set_ring_rst_n(0);
    fork
      begin
        repeat (4) @(posedge ring_clk);
        if (ring_sdo !== 1'b0)
          fail("ring_sdo is not 0 while ring_rst_n holds the shift path");
      end
    join_none
    #(low_ns);
    set_ring_rst_n(1);
  endtask

  // Register settings that a core reset cleared
  task automatic restore_after_core_reset();
    wait_cycles(20);
    write_sector(16, 1, 4);
    write_gates(gate_configured[0], gate_configured[1]);
    write_isolate(0);
    isolated_expect = 0;
    clear_status();
    cscan_taken.table_entry = table_mirror;
  endtask

  task automatic check_registers_kept();
    expect_register(ADDRESS_CTRL, 64'(run_mirror), "CTRL after ring_rst_n");
    expect_register(ADDRESS_SECTOR, sector_word(16, 1, 4), "SECTOR after ring_rst_n");
    expect_register(ADDRESS_CS_CTRL, 64'h0, "CS_CTRL after ring_rst_n");
    expect_register(ADDRESS_GATE_A, gate_word(gate_mirror[0]), "CS_GATE_A after ring_rst_n");
    expect_register(ADDRESS_GRID, grid.get_node(0), "node 0 after ring_rst_n");
  endtask

  // One write, then a reset offset_ns after its update edge
  task automatic reset_in_transfer(bit core, real offset_ns);
    logic [63:0] marker;
    logic [63:0] old;
    logic [63:0] values[$];
    int addresses[$];
    ring_response_t response;
    longint update;
    int law;
    law = core ? 61 : 60;
    old = table_mirror[law];
    marker = {16'hA5A5, 16'(core), 16'(int'(offset_ns * 100.0)), 16'h5A5A};
    update = ring_updates + 1;
    fork
      ring_send(RING_COMMAND_WRITE, ADDRESS_TABLE + law, marker);
      begin
        while (ring_updates < update)
          @(posedge ring_clk);
        #(offset_ns);
        if (core)
          core_reset(3.0 * ring_period_ns);
        else
          ring_reset(3.0 * ring_period_ns);
      end
    join
    repeat (2) @(posedge ring_clk);

    // The first read's response tells what became of the write
    addresses = '{ADDRESS_TABLE + law, ADDRESS_GRID};
    ring_read_list(addresses, values);
    response = ring_responses[update + 1];
    if (!core) begin
      if (!response.done || response.lost)
        fail($sformatf("ring_rst_n %0.2f ns after an update: done %0d, lost %0d", offset_ns, response.done, response.lost));
      if (values[0] !== marker)
        fail($sformatf("ring_rst_n %0.2f ns after an update: the write reads %016h, not %016h", offset_ns, values[0], marker));
    end
    else begin
      if (offset_ns < ring_period_ns && !response.lost)
        fail($sformatf("rst_n %0.2f ns after an update: the pending write was not reported lost", offset_ns));
      if (!response.lost && values[0] !== marker)
        fail($sformatf("rst_n %0.2f ns after an update: not lost, yet the entry reads %016h", offset_ns, values[0]));
      if (values[0] !== marker && values[0] !== old)
        fail($sformatf("rst_n %0.2f ns after an update: the entry reads %016h", offset_ns, values[0]));
    end
    if (values[1] !== grid.get_node(0))
      fail($sformatf("node 0 reads %016h after a reset in a transfer", values[1]));
    table_mirror[law] = values[0];
  endtask

  // Reset offset cycles after a law's last sample, then step: the next line holds no entry
  task automatic reset_after_law_end(int offset);
    longint seen;
    longint start;
    seen = law_ends;
    start = cycle;
    queue_law(POINTS, POINTS - 1, 1, 0);
    while (law_ends == seen) begin
      @(negedge clk);
      if (cycle - start > 20000)
        abandon("the law before a reset did not end within 20000 cycles");
    end
    repeat (offset)
      @(negedge clk);
    #(random.range(10, 400) / 100.0);
    core_reset(3.0 * ring_period_ns);
    restore_after_core_reset();
    step_and_drain();
  endtask

  // A write whose update falls inside rst_n
  task automatic frame_during_reset();
    logic [63:0] value;
    set_rst_n(0);
    on_core_reset();
    ring_send(RING_COMMAND_WRITE, ADDRESS_TABLE + 62, ~table_mirror[62]);
    repeat (3) @(posedge ring_clk);
    set_rst_n(1);
    repeat (3) @(posedge ring_clk);
    ring_sync();
    ring_read(ADDRESS_TABLE + 62, value);
    if (value !== table_mirror[62])
      fail($sformatf("a frame updated during rst_n was executed: CS_TABLE 62 reads %016h", value));
  endtask

  // Scan capture at the ports: test_mode passes rst_n straight through and resets the partition by rst_n alone (DR-10)
  task automatic test_test_mode();
    ring_response_t response;
    gate_t gate_a;
    gate_t gate_b;
    ring_period_ns = 20.0;
    read_lanes();

    // In functional use a frame updated at the first ring_clk edge after rst_n rises is not executed
    $display("  frame at the first ring_clk edge after rst_n, functional");
    write_at_reset_release(ADDRESS_SECTOR, sector_word(5, 3, 2), response);
    if (!response.in_reset)
      fail("a frame at the first ring_clk edge after rst_n did not report in_reset");
    expect_register(ADDRESS_SECTOR, 64'h3F, "SECTOR after a frame at the release of rst_n");

    // The same frame executes in test_mode, since both reset synchronisers pass rst_n
    $display("  frame at the first ring_clk edge after rst_n, test_mode");
    reset_with_test_mode(1);
    write_at_reset_release(ADDRESS_SECTOR, sector_word(5, 3, 2), response);
    if (response.in_reset)
      fail("test_mode: a frame at the first ring_clk edge after rst_n reported in_reset");
    expect_register(ADDRESS_SECTOR, sector_word(5, 3, 2), "test_mode: SECTOR after a frame at the release of rst_n");
    write_sector(MAX_LAWS, 1, 0);

    // Power-good low leaves the partition's registers, which rst_n alone resets in test_mode
    $display("  power-good low in test_mode");
    gate_a = '{random.range(0, 4095), random.range(1, 4095)};
    gate_b = '{random.range(0, 4095), random.range(1, 4095)};
    write_gates(gate_a, gate_b);
    power_down();
    wait_cycles(20);
    expect_register(ADDRESS_GATE_A, 64'h0, "test_mode: CS_GATE_A while power-good is low");
    power_up();
    wait_cycles(20);
    expect_register(ADDRESS_GATE_A, gate_word(gate_a), "test_mode: CS_GATE_A after power-good returns");
    expect_register(ADDRESS_GATE_B, gate_word(gate_b), "test_mode: CS_GATE_B after power-good returns");

    // Back to functional use through a core reset, which clears the partition
    $display("  functional use again");
    reset_with_test_mode(0);
    expect_register(ADDRESS_GATE_A, 64'h0, "CS_GATE_A after the core reset");
    expect_register(ADDRESS_SECTOR, 64'h3F, "SECTOR after the core reset");
  endtask

  // Change test_mode only while rst_n is low. The module has no driver for it, so a gate that it feeds is
  // evaluated again only when the reset moves.
  task automatic reset_with_test_mode(bit value);
    set_rst_n(0);
    on_core_reset();
    @(negedge clk);
    test_mode = value;
    #(200.0);
    set_rst_n(1);
    wait_cycles(20);
    repeat (4) @(posedge ring_clk);
  endtask

  // Write with rst_n low, released half a ring_clk period before the frame's update edge
  task automatic write_at_reset_release(int address, logic [63:0] data, output ring_response_t response);
    longint update;
    set_rst_n(0);
    on_core_reset();
    update = ring_updates + 1;
    fork
      ring_send(RING_COMMAND_WRITE, address, data);
    join_none
    @(posedge ring_upd);
    set_rst_n(1);
    while (ring_updates < update)
      @(posedge ring_clk);
    ring_wait_response(response);
    repeat (4) @(posedge ring_clk);
  endtask
