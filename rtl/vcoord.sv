// Vertical coordinate stage

module vcoord (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_run,

  input  logic        rd_ready,
  input  logic        rd_ready_half,
  output logic        rd_take,
  input  logic        rd_release,
  input  logic        rd_release_half,
  output logic        st_image_busy,

  output logic        cell_valid,
  output logic [8:0]  cell_y,
  output logic [4:0]  cell_c,
  output logic [21:0] cell_l0,
  output logic [21:0] cell_s0,
  output logic        cell_o0,
  output logic [21:0] cell_l1,
  output logic [21:0] cell_s1,
  output logic        cell_o1,
  output logic        cell_half,
  output logic        cell_last,
  input  logic        cell_credit,

  input  logic        grid_req,
  input  logic        grid_write,
  input  logic [9:0]  grid_addr,
  input  logic [63:0] grid_wdata,
  output logic        grid_ack,
  output logic [63:0] grid_rdata
);

  // Columns in flight or queued before the output. Four slots cover the five-cycle
  // refill latency at one cell every two cycles, and the queue pointers wrap by themselves.
  localparam int Depth = 4;
  localparam int Credits = 4;

  // Image control
  logic              image_open;
  logic [1:0]        busy_half;

  // Row and column walk
  logic              walk_active;
  logic [8:0]        walk_row;
  logic [5:0]        walk_column;
  logic [8:0]        base_even;
  logic [8:0]        base_odd;
  logic [2:0]        slots;
  logic              issue;

  // Grid banks
  logic              vertical_read;
  logic [1:0][8:0]   vertical_addr;
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [1:0][8:0]   bank_addr;
  logic [1:0][63:0]  bank_dout;
  logic [1:0]        bank_read_seen;
  logic [1:0][63:0]  node;

  // Vertical pipeline
  logic [3:0]        access_weight;
  logic              access_odd;
  logic              output_valid;
  logic [3:0]        output_weight;
  logic              output_odd;
  logic              capture_valid;
  logic [3:0]        capture_weight;
  logic              capture_odd;
  logic [32:0]       node_top;
  logic [32:0]       node_bottom;
  logic              delta_valid;
  logic [3:0]        delta_weight;
  logic signed [15:0] delta_base_l;
  logic signed [15:0] delta_base_s;
  logic signed [16:0] delta_l;
  logic signed [16:0] delta_s;
  logic              delta_outside;
  logic signed [21:0] value_l;
  logic signed [21:0] value_s;

  // Column queue
  logic [Depth-1:0][21:0] queue_l;
  logic [Depth-1:0][21:0] queue_s;
  logic [Depth-1:0]       queue_outside;
  logic [1:0]        queue_write_ptr;
  logic [1:0]        queue_read_ptr;
  logic [2:0]        queue_count;
  logic              queue_pop;

  // Cell output
  logic              have_previous;
  logic [8:0]        out_row;
  logic [4:0]        out_column;
  logic [2:0]        credits;
  logic              credit_seen;
  logic              send;
  logic              send_last;

  // Grid access port
  logic              port_converting;
  logic              port_ready;
  logic [9:0]        port_remainder;
  logic [8:0]        port_base;
  logic              port_upper;
  logic [5:0]        port_column;
  logic              port_write;
  logic              port_bank;
  logic [8:0]        port_addr;
  logic [63:0]       port_wdata;
  logic [1:0]        port_select;
  logic              port_seen;
  logic              port_bank_seen;
  logic              port_bank_done;

  // Start an image once the previous one has left
  assign rd_take = cfg_run & rd_ready & ~image_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_open <= 1'b0;
      cell_half  <= 1'b0;
    end else if (rd_take) begin
      image_open <= 1'b1;
      cell_half  <= rd_ready_half;
    end else if (send_last) begin
      image_open <= 1'b0;
    end
  end

  // Mark the halves between take and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_half <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (rd_take && rd_ready_half == 1'(h)) begin
          busy_half[h] <= 1'b1;
        end else if (rd_release && rd_release_half == 1'(h)) begin
          busy_half[h] <= 1'b0;
        end
      end
    end
  end

  assign st_image_busy = |busy_half;

  // Issue a column while a queue slot is free and the port is idle
  assign issue = walk_active & (slots != 3'(Depth)) & ~port_ready;

  // Walk the rows and columns of the image
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_row    <= '0;
      walk_column <= '0;
      base_even   <= '0;
      base_odd    <= '0;
    end else if (rd_take) begin
      walk_active <= 1'b1;
      walk_row    <= '0;
      walk_column <= '0;
      base_even   <= '0;
      base_odd    <= '0;
    end else if (issue) begin
      if (walk_column == 6'd32) begin
        walk_column <= '0;
        walk_row    <= walk_row + 9'd1;
        if (walk_row == 9'd383) begin
          walk_active <= 1'b0;
        end

        // Step the base of the bank whose row moves down
        if (walk_row[3:0] == 4'd15) begin
          if (walk_row[4]) begin
            base_odd <= base_odd + 9'd33;
          end else begin
            base_even <= base_even + 9'd33;
          end
        end
      end else begin
        walk_column <= walk_column + 6'd1;
      end
    end
  end

  // Count slots from issue to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
    end else begin
      slots <= slots + 3'(issue) - 3'(queue_pop);
    end
  end

  // Register the bank addresses
  // The flops at the grid macros' pins take no reset, so that a reset never changes them between clock edges. issue
  // and port_ready are reset at once, so the enables fall at the first clock edge of rst_n.
  always_ff @(posedge clk) begin
    vertical_read <= issue;
    if (issue) begin
      vertical_addr[0] <= base_even + 9'(walk_column);
      vertical_addr[1] <= base_odd + 9'(walk_column);
      access_weight    <= walk_row[3:0];
      access_odd       <= walk_row[4];
    end
  end

  // Grid banks
  for (genvar b = 0; b < 2; b++) begin : g_grid
    assign bank_read[b]  = vertical_read | (port_select[b] & ~port_write);
    assign bank_write[b] = port_select[b] & port_write;
    assign bank_addr[b]  = port_select[b] ? port_addr : vertical_addr[b];

    sram_512x64 u_sram (
      .clk   (clk),
      .read  (bank_read[b]),
      .write (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (port_wdata),
      .rdata (bank_dout[b])
    );

    // Capture the read word at the macro pins
    always_ff @(posedge clk) begin
      if (bank_read_seen[b]) begin
        node[b] <= bank_dout[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_seen <= '0;
      output_valid   <= 1'b0;
      capture_valid  <= 1'b0;
    end else begin
      bank_read_seen <= bank_read;
      output_valid   <= vertical_read;
      capture_valid  <= output_valid;
    end
  end

  // Carry the row weight beside the read
  always_ff @(posedge clk) begin
    if (vertical_read) begin
      output_weight <= access_weight;
      output_odd    <= access_odd;
    end
    if (output_valid) begin
      capture_weight <= output_weight;
      capture_odd    <= output_odd;
    end
  end

  // Order the two rows
  assign node_top    = capture_odd ? node[1][32:0] : node[0][32:0];
  assign node_bottom = capture_odd ? node[0][32:0] : node[1][32:0];

  // Form the row differences
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      delta_weight  <= capture_weight;
      delta_base_l  <= node_top[31:16];
      delta_base_s  <= node_top[15:0];
      delta_l       <= 17'(signed'(node_bottom[31:16])) - 17'(signed'(node_top[31:16]));
      delta_s       <= 17'(signed'(node_bottom[15:0])) - 17'(signed'(node_top[15:0]));
      delta_outside <= node_top[32] | node_bottom[32];
    end
  end

  // Interpolate down the column
  assign value_l = signed'({{2{delta_base_l[15]}}, delta_base_l, 4'd0}) + delta_l * signed'({1'b0, delta_weight});
  assign value_s = signed'({{2{delta_base_s[15]}}, delta_base_s, 4'd0}) + delta_s * signed'({1'b0, delta_weight});

  // Queue the column values
  always_ff @(posedge clk) begin
    if (delta_valid) begin
      queue_l[queue_write_ptr]       <= value_l;
      queue_s[queue_write_ptr]       <= value_s;
      queue_outside[queue_write_ptr] <= delta_outside;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 2'(delta_valid);
      queue_read_ptr  <= queue_read_ptr + 2'(queue_pop);
      queue_count     <= queue_count + 3'(delta_valid) - 3'(queue_pop);
    end
  end

  // Take a column as the left edge, or send it with a credit
  assign send      = (queue_count != 3'd0) & have_previous & (credits != 3'd0);
  assign queue_pop = (queue_count != 3'd0) & (~have_previous | (credits != 3'd0));

  assign send_last = send & (out_row == 9'd383) & (out_column == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid    <= 1'b0;
      have_previous <= 1'b0;
      out_row       <= '0;
      out_column    <= '0;
    end else begin
      cell_valid <= send;
      if (queue_pop) begin
        have_previous <= ~have_previous | (out_column != 5'd31);
      end
      if (send) begin
        out_column <= out_column + 5'd1;
        if (out_column == 5'd31) begin
          out_row <= (out_row == 9'd383) ? 9'd0 : out_row + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      cell_l1 <= queue_l[queue_read_ptr];
      cell_s1 <= queue_s[queue_read_ptr];
      cell_o1 <= queue_outside[queue_read_ptr];
    end
    if (send) begin
      cell_l0   <= cell_l1;
      cell_s0   <= cell_s1;
      cell_o0   <= cell_o1;
      cell_y    <= out_row;
      cell_c    <= out_column;
      cell_last <= send_last;
    end
  end

  // Return credits through a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credits     <= 3'(Credits);
    end else begin
      credit_seen <= cell_credit;
      credits     <= credits - 3'(send) + 3'(credit_seen);
    end
  end

  // Take a port request
  always_ff @(posedge clk) begin
    if (grid_req) begin
      port_write <= grid_write;
      port_wdata <= grid_wdata;
    end
  end

  // Split the node index into bank and address by subtracting row pairs
  assign port_upper  = port_remainder >= 10'd33;
  assign port_column = port_upper ? 6'(port_remainder - 10'd33) : port_remainder[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_converting <= 1'b0;
      port_ready      <= 1'b0;
      port_remainder  <= '0;
      port_base       <= '0;
    end else if (grid_req) begin
      port_converting <= 1'b1;
      port_remainder  <= grid_addr;
      port_base       <= '0;
    end else if (port_converting) begin
      if (port_remainder >= 10'd66) begin
        port_remainder <= port_remainder - 10'd66;
        port_base      <= port_base + 9'd33;
      end else begin
        port_converting <= 1'b0;
        port_ready      <= 1'b1;
      end
    end else if (port_ready) begin
      port_ready <= 1'b0;
    end
  end

  // Capture the bank and word
  always_ff @(posedge clk) begin
    if (!grid_req && port_converting && port_remainder < 10'd66) begin
      port_bank <= port_upper;
      port_addr <= port_base + 9'(port_column);
    end
  end

  // Give the port one cycle of its bank, then return the captured word
  // port_select alone decides a port access while the bank, address and data stay held, so a write that rst_n cuts
  // lands whole at its own word or not at all.
  always_ff @(posedge clk) begin
    port_select <= {port_ready & port_bank, port_ready & ~port_bank};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_seen      <= 1'b0;
      port_bank_seen <= 1'b0;
      grid_ack       <= 1'b0;
      port_bank_done <= 1'b0;
    end else begin
      port_seen      <= |port_select;
      port_bank_seen <= port_select[1];
      grid_ack       <= port_seen;
      port_bank_done <= port_bank_seen;
    end
  end

  assign grid_rdata = port_bank_done ? node[1] : node[0];

endmodule
