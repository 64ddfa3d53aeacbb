// Vertical coordinate stage unit testbench

`timescale 1ns / 1ps

module vcoord_tb;

  localparam real Period = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(Period / 2.0) clk = ~clk;

  logic        cfg_run = 1'b0;
  logic        rd_ready = 1'b0;
  logic        rd_ready_half = 1'b0;
  logic        rd_take;
  logic        rd_release = 1'b0;
  logic        rd_release_half = 1'b0;
  logic        st_image_busy;

  logic        cell_valid;
  logic [8:0]  cell_y;
  logic [4:0]  cell_c;
  logic [21:0] cell_l0;
  logic [21:0] cell_s0;
  logic        cell_o0;
  logic [21:0] cell_l1;
  logic [21:0] cell_s1;
  logic        cell_o1;
  logic        cell_half;
  logic        cell_last;
  logic        cell_credit = 1'b0;

  logic        grid_req = 1'b0;
  logic        grid_write = 1'b0;
  logic [9:0]  grid_addr = '0;
  logic [63:0] grid_wdata = '0;
  logic        grid_ack;
  logic [63:0] grid_rdata;

  vcoord u_vcoord (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_run         (cfg_run),
    .rd_ready        (rd_ready),
    .rd_ready_half   (rd_ready_half),
    .rd_take         (rd_take),
    .rd_release      (rd_release),
    .rd_release_half (rd_release_half),
    .st_image_busy   (st_image_busy),
    .cell_valid      (cell_valid),
    .cell_y          (cell_y),
    .cell_c          (cell_c),
    .cell_l0         (cell_l0),
    .cell_s0         (cell_s0),
    .cell_o0         (cell_o0),
    .cell_l1         (cell_l1),
    .cell_s1         (cell_s1),
    .cell_o1         (cell_o1),
    .cell_half       (cell_half),
    .cell_last       (cell_last),
    .cell_credit     (cell_credit),
    .grid_req        (grid_req),
    .grid_write      (grid_write),
    .grid_addr       (grid_addr),
    .grid_wdata      (grid_wdata),
    .grid_ack        (grid_ack),
    .grid_rdata      (grid_rdata)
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
      if (failed < 20) begin
        $display("  FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Grid contents as the bench wrote them
  logic [63:0] grid[25][33];

  function automatic logic [63:0] random_node();
    logic [63:0] node;
    node = {$urandom, $urandom};
    node[32] = ($urandom_range(9) == 0);
    return node;
  endfunction

  // Reference vertical interpolation
  function automatic logic [44:0] column_value(input int y, input int c);
    int r;
    int ky;
    logic signed [15:0] top_l;
    logic signed [15:0] top_s;
    logic signed [15:0] bottom_l;
    logic signed [15:0] bottom_s;
    int value_l;
    int value_s;
    r  = y / 16;
    ky = y % 16;
    top_l    = grid[r][c][31:16];
    top_s    = grid[r][c][15:0];
    bottom_l = grid[r + 1][c][31:16];
    bottom_s = grid[r + 1][c][15:0];
    value_l  = 16 * int'(top_l) + ky * (int'(bottom_l) - int'(top_l));
    value_s  = 16 * int'(top_s) + ky * (int'(bottom_s) - int'(top_s));
    return {grid[r][c][32] | grid[r + 1][c][32], 22'(value_l), 22'(value_s)};
  endfunction

  // Grid port access
  task automatic port_access(input bit write, input int index, input logic [63:0] data,
                             output logic [63:0] read_data, output int latency);
    @(posedge clk);
    #1;
    grid_req   = 1'b1;
    grid_write = write;
    grid_addr  = 10'(index);
    grid_wdata = data;
    @(posedge clk);
    #1;
    grid_req   = 1'b0;
    grid_write = 1'($urandom);
    grid_addr  = 10'($urandom);
    grid_wdata = {$urandom, $urandom};
    latency = 1;
    while (!grid_ack && latency < 100) begin
      @(posedge clk);
      #1;
      latency++;
    end
    check(grid_ack, $sformatf("grid port acknowledges node %0d", index));
    read_data = grid_rdata;
    @(posedge clk);
    #1;
    check(!grid_ack, "grid_ack is a pulse");
  endtask

  // Receiver: input register, four-entry FIFO, a consumer and a registered credit
  logic [105:0] receive_fifo[$];
  int           consume_period = 2;
  int           consume_wait = 0;
  int           pause_percent = 0;
  bit           credit_next = 1'b0;
  int           max_fifo = 0;
  bit           input_valid = 1'b0;
  logic [105:0] input_cell;
  int           cells_received = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      receive_fifo.delete();
      input_valid <= 1'b0;
      credit_next = 1'b0;
      cell_credit <= 1'b0;
    end else begin
      cell_credit <= credit_next;
      credit_next = 1'b0;
      if (receive_fifo.size() != 0) begin
        if (consume_wait == 0) begin
          void'(receive_fifo.pop_front());
          credit_next  = 1'b1;
          consume_wait = consume_period - 1;
          if ($urandom_range(99) < pause_percent) begin
            consume_wait += $urandom_range(40);
          end
        end else begin
          consume_wait--;
        end
      end
      if (input_valid) begin
        receive_fifo.push_back(input_cell);
        check(receive_fifo.size() <= 4, "receiver FIFO never holds more than four cells");
        if (receive_fifo.size() > max_fifo) begin
          max_fifo = receive_fifo.size();
        end
      end
      input_valid <= cell_valid;
      input_cell  <= {cell_y, cell_c, cell_l0, cell_s0, cell_o0, cell_l1, cell_s1, cell_o1, cell_half, cell_last};
    end
  end

  // Check each cell in raster order
  int      expect_y = 0;
  int      expect_c = 0;
  bit      expect_half = 1'b0;
  int      cell_errors = 0;
  longint  last_cell_cycle = 0;
  int      images_done = 0;

  always @(posedge clk) begin
    if (rst_n && cell_valid) begin
      logic [44:0] left;
      logic [44:0] right;
      bit          ok;
      left  = column_value(expect_y, expect_c);
      right = column_value(expect_y, expect_c + 1);
      ok = cell_y == 9'(expect_y) && cell_c == 5'(expect_c) && cell_half == expect_half
           && cell_last == (expect_y == 383 && expect_c == 31)
           && {cell_o0, cell_l0, cell_s0} == left && {cell_o1, cell_l1, cell_s1} == right;
      if (!ok) begin
        cell_errors++;
        if (cell_errors < 5) begin
          $display("  cell mismatch: got y %0d c %0d half %b last %b l0 %h s0 %h o0 %b l1 %h s1 %h o1 %b",
                   cell_y, cell_c, cell_half, cell_last, cell_l0, cell_s0, cell_o0, cell_l1, cell_s1, cell_o1);
          $display("                 expected y %0d c %0d: %h %h", expect_y, expect_c, left, right);
        end
      end
      cells_received++;
      last_cell_cycle = cycle;
      if (expect_c == 31) begin
        expect_c = 0;
        if (expect_y == 383) begin
          expect_y = 0;
          images_done++;
        end else begin
          expect_y++;
        end
      end else begin
        expect_c++;
      end
    end
  end

  // Count takes and watch the busy flag
  int      takes = 0;
  bit      take_half = 1'b0;

  always @(posedge clk) begin
    if (rst_n && rd_take) begin
      takes++;
      take_half  = rd_ready_half;
      check(rd_ready && cfg_run, "rd_take only with a ready half and run");
      check(expect_y == 0 && expect_c == 0, "rd_take only after the previous image's last cell");
    end
  end

  // Run one image and time it
  task automatic run_image(input bit half, input int period, input string name);
    longint start;
    int     cells_before;
    consume_period = period;
    cells_before   = cells_received;
    @(posedge clk);
    #1;
    rd_ready      = 1'b1;
    rd_ready_half = half;
    expect_half   = half;
    cfg_run       = 1'b1;
    wait (rd_take);
    start = cycle;
    @(posedge clk);
    #1;
    rd_ready = 1'b0;
    check(st_image_busy, "image_busy set at rd_take");
    wait (images_done != 0 && cells_received - cells_before == 12288);
    @(posedge clk);
    $display("  %s: %0d cells in %0d cycles, receiver FIFO peak %0d", name, cells_received - cells_before,
             last_cell_cycle - start, max_fifo);
    check(cell_errors == 0, $sformatf("%s: every cell matches the interpolated grid", name));
    check(takes != 0 && take_half == half, $sformatf("%s: image taken on half %0d", name, half));
    if (period == 2) begin
      check(last_cell_cycle - start < 12288 * 2 + 40, $sformatf("%s: cells keep pace with 8 lanes", name));
    end
    #1;
    rd_release      = 1'b1;
    rd_release_half = half;
    @(posedge clk);
    #1;
    rd_release = 1'b0;
    @(posedge clk);
    #1;
    check(!st_image_busy, "image_busy cleared at rd_release");
    images_done = 0;
  endtask

  initial begin
    logic [63:0] data;
    int latency;
    int worst_latency;

    $display("vcoord_tb: reset");
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    check(!cell_valid && !rd_take && !grid_ack && !st_image_busy, "quiet after reset");

    // Load every node through the port, then read it back
    $display("vcoord_tb: grid load through the port");
    worst_latency = 0;
    for (int r = 0; r < 25; r++) begin
      for (int c = 0; c < 33; c++) begin
        grid[r][c] = random_node();
        port_access(1'b1, 33 * r + c, grid[r][c], data, latency);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
    end
    $display("  slowest access %0d cycles", worst_latency);
    check(worst_latency <= 20, "grid port access within 20 cycles");
    for (int r = 0; r < 25; r++) begin
      for (int c = 0; c < 33; c++) begin
        data = (r % 2 == 0) ? u_vcoord.g_grid[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[33 * (r / 2) + c]
                            : u_vcoord.g_grid[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[33 * (r / 2) + c];
        check(data == grid[r][c], $sformatf("node %0d stored in bank %0d at %0d", 33 * r + c, r % 2, 33 * (r / 2) + c));
        port_access(1'b0, 33 * r + c, '0, data, latency);
        check(data == grid[r][c], $sformatf("node %0d reads back", 33 * r + c));
      end
    end

    // Images at the pace of eight lanes, then a slow receiver
    $display("vcoord_tb: image at two cycles a cell");
    run_image(1'b0, 2, "eight lanes");
    $display("vcoord_tb: image at five cycles a cell");
    run_image(1'b1, 5, "slow receiver");
    $display("vcoord_tb: image at one cycle a cell");
    run_image(1'b0, 1, "fast receiver");

    // A receiver that pauses fills its FIFO
    $display("vcoord_tb: image with receiver pauses");
    pause_percent = 10;
    run_image(1'b1, 1, "pausing receiver");
    check(max_fifo == 4, "receiver FIFO reaches four cells");
    pause_percent = 0;

    // Port reads and unchanged writes in mid-image
    $display("vcoord_tb: port access during an image");
    fork
      run_image(1'b1, 2, "with port traffic");
      begin
        repeat (50) @(posedge clk);
        for (int i = 0; i < 40; i++) begin
          int r;
          int c;
          r = $urandom_range(24);
          c = $urandom_range(32);
          port_access(i % 2 == 0, 33 * r + c, grid[r][c], data, latency);
          if (i % 2 == 1) begin
            check(data == grid[r][c], "read in mid-image returns the stored node");
          end
          repeat ($urandom_range(300)) @(posedge clk);
        end
      end
    join

    // New grid between images
    $display("vcoord_tb: new grid between images");
    for (int r = 0; r < 25; r++) begin
      for (int c = 0; c < 33; c++) begin
        grid[r][c] = random_node();
        grid[r][c][15:0]  = 16'($urandom_range(16383));
        grid[r][c][31:16] = 16'($urandom_range(4095));
        port_access(1'b1, 33 * r + c, grid[r][c], data, latency);
      end
    end
    run_image(1'b0, 2, "new grid");

    // Clearing run stops new images
    $display("vcoord_tb: run cleared");
    @(posedge clk);
    #1;
    cfg_run  = 1'b0;
    rd_ready = 1'b1;
    repeat (50) @(posedge clk);
    check(takes == 6, "no image starts while run is 0");
    rd_ready = 1'b0;

    // Reset in mid-image, then a clean image
    $display("vcoord_tb: reset in mid-image");
    cfg_run  = 1'b1;
    rd_ready = 1'b1;
    wait (cells_received > 6 * 12288 + 1000);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    rd_ready = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expect_y = 0;
    expect_c = 0;
    images_done = 0;
    check(!st_image_busy && !cell_valid, "reset clears the image");
    run_image(1'b1, 2, "after reset");

    $display("vcoord_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(Period * 1000000);
    $display("vcoord_tb: watchdog expired");
    $display("vcoord_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
