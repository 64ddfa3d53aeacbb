// Issue stage

module issue #(
  parameter int LANES = 8,
  parameter int FIFO_DEPTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    head_valid,
  input  logic [LANES-1:0][5:0]   head_law_index,
  input  logic [LANES-1:0][5:0]   head_law_fraction,
  input  logic [LANES-1:0][7:0]   head_sample_index,
  input  logic [LANES-1:0][5:0]   head_sample_fraction,
  input  logic [LANES-1:0]        head_inside,
  input  logic [5:0]              head_law_base,
  input  logic [4:0]              head_word_base,
  input  logic [14:0]             head_address,
  input  logic                    head_upper,
  input  logic                    head_half,
  input  logic                    head_image_last,
  output logic                    head_pop,

  input  logic                    wb_stall,
  input  logic                    beat_taken,

  output logic [7:0]              rd_bank_en,
  output logic [7:0][8:0]         rd_bank_addr,
  output logic                    rd_release,
  output logic                    rd_release_half,

  output logic                    pass_valid,
  output logic                    pass_read,
  output logic [1:0]              pass_law_phase,
  output logic                    pass_word_odd,
  output logic [LANES-1:0]        pass_fit,
  output logic [LANES-1:0]        pass_law_slot,
  output logic [LANES-1:0][3:0]   pass_point,
  output logic [LANES-1:0][5:0]   pass_law_fraction,
  output logic [LANES-1:0][5:0]   pass_sample_fraction,
  output logic                    pass_first,
  output logic                    pass_last,
  output logic                    pass_upper,
  output logic [14:0]             pass_address
);

  localparam bit PAIRED = LANES < 8;
  localparam logic [3:0] CREDITS = 4'(FIFO_DEPTH);

  // Coordinate register
  logic                    coord_valid;
  logic [LANES-1:0][5:0]   coord_law_index;
  logic [LANES-1:0][5:0]   coord_law_fraction;
  logic [LANES-1:0][7:0]   coord_sample_index;
  logic [LANES-1:0][5:0]   coord_sample_fraction;
  logic [LANES-1:0]        coord_remaining;
  logic [5:0]              coord_law_base;
  logic [4:0]              coord_word_base;
  logic [14:0]             coord_address;
  logic                    coord_upper;
  logic                    coord_half;
  logic                    coord_image_last;
  logic                    coord_first;

  // Fit check
  logic [6:0]              law_above_base;
  logic [5:0]              word_above_base;
  logic [LANES-1:0]        law_at_base;
  logic [LANES-1:0]        law_above;
  logic [LANES-1:0]        word_at_base;
  logic [LANES-1:0]        word_above;
  logic [LANES-1:0]        fit;
  logic [LANES-1:0]        left;
  logic [LANES-1:0]        lowest;
  logic [5:0]              next_law_base;
  logic [4:0]              next_word_base;
  logic                    group_done;
  logic                    send;
  logic                    advance;

  // Output credits
  logic [3:0]              committed;
  logic                    credit_room;
  logic                    credit_return;
  logic [3:0]              committed_kept;
  logic [3:0]              committed_added;
  logic                    allocate;

  // Widen the bases so that law 64 and word 32 never alias
  assign law_above_base = {1'b0, coord_law_base} + 7'd1;
  assign word_above_base = {1'b0, coord_word_base} + 6'd1;

  // Fit each remaining lane against the window
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      law_at_base[lane] = coord_law_index[lane] == coord_law_base;
      law_above[lane] = {1'b0, coord_law_index[lane]} == law_above_base;
      word_at_base[lane] = coord_sample_index[lane][7:3] == coord_word_base;
      word_above[lane] = ({1'b0, coord_sample_index[lane][7:3]} == word_above_base)
                         && (coord_sample_index[lane][2:0] != 3'd7);
    end
  end

  assign fit = coord_remaining & (law_at_base | law_above) & (word_at_base | word_above);
  assign left = coord_remaining & ~fit;
  assign group_done = left == '0;

  // Send only with no forced write and a free output entry
  assign send = coord_valid && !wb_stall && credit_room;
  assign advance = !coord_valid || (send && group_done);
  assign head_pop = advance && head_valid;

  // Take the next window from the lowest remaining lane
  assign lowest = left & ~(left - 1'b1);

  always_comb begin
    next_law_base = '0;
    next_word_base = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_law_base = next_law_base | (lowest[lane] ? coord_law_index[lane] : 6'd0);
      next_word_base = next_word_base | (lowest[lane] ? coord_sample_index[lane][7:3] : 5'd0);
    end
  end

  // Load or step the coordinate register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
      coord_remaining <= '0;
      coord_first <= 1'b0;
    end else begin
      if (advance) begin
        coord_valid <= head_valid;
      end
      if (head_pop) begin
        coord_remaining <= head_inside;
        coord_first <= 1'b1;
      end else if (send) begin
        coord_remaining <= left;
        coord_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      coord_law_base <= head_law_base;
      coord_word_base <= head_word_base;
    end else if (send) begin
      coord_law_base <= next_law_base;
      coord_word_base <= next_word_base;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      coord_law_index <= head_law_index;
      coord_law_fraction <= head_law_fraction;
      coord_sample_index <= head_sample_index;
      coord_sample_fraction <= head_sample_fraction;
      coord_address <= head_address;
      coord_upper <= head_upper;
      coord_half <= head_half;
      coord_image_last <= head_image_last;
    end
  end

  // Bank addresses of the three laws
  logic [3:0]       law_group;
  logic [3:0]       law_group_next;
  logic [3:0]       even_word_address;
  logic [1:0]       unused_bank;
  logic [7:0]       bank_enable;
  logic [7:0][8:0]  bank_address;

  assign law_group = coord_law_base[5:2];
  assign law_group_next = law_group + 4'd1;
  assign even_word_address = coord_word_base[4:1] + {3'd0, coord_word_base[0]};
  assign unused_bank = coord_law_base[1:0] + 2'd3;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [3:0] group;
      group = (2'(bank) < coord_law_base[1:0]) ? law_group_next : law_group;
      bank_address[bank] = {coord_half, group, even_word_address};
      bank_address[bank + 4] = {coord_half, group, coord_word_base[4:1]};
      bank_enable[bank] = 2'(bank) != unused_bank;
      bank_enable[bank + 4] = 2'(bank) != unused_bank;
    end
  end

  // Issue register
  logic pass_release;
  logic pass_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_read <= 1'b0;
      pass_fit <= '0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      pass_release <= 1'b0;
      rd_bank_en <= '0;
      rd_bank_addr <= '0;
    end else begin
      pass_valid <= send;
      pass_release <= send && group_done && coord_image_last;
      rd_bank_en <= (send && (coord_remaining != '0)) ? bank_enable : 8'd0;
      if (send) begin
        pass_read <= coord_remaining != '0;
        pass_fit <= fit;
        pass_first <= coord_first;
        pass_last <= group_done;
      end
      if (send && (coord_remaining != '0)) begin
        rd_bank_addr <= bank_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pass_law_phase <= coord_law_base[1:0];
      pass_word_odd <= coord_word_base[0];
      pass_law_slot <= ~law_at_base;
      for (int lane = 0; lane < LANES; lane++) begin
        pass_point[lane] <= {!word_at_base[lane], coord_sample_index[lane][2:0]};
      end
      pass_law_fraction <= coord_law_fraction;
      pass_sample_fraction <= coord_sample_fraction;
      pass_upper <= coord_upper;
      pass_address <= coord_address;
      pass_half <= coord_half;
    end
  end

  // Release the half once the image's last pass has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_release <= 1'b0;
      rd_release_half <= 1'b0;
    end else begin
      rd_release <= pass_release;
      if (pass_release) begin
        rd_release_half <= pass_half;
      end
    end
  end

  // Count beats between the issue register and the writer
  assign allocate = send && group_done && (!PAIRED || coord_upper);
  assign committed_kept = committed - {3'd0, credit_return};
  assign committed_added = committed_kept + 4'd1;

  // Return a credit one cycle after its beat left, which keeps m_pix_tready off this counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 4'd0;
      credit_room <= 1'b1;
      credit_return <= 1'b0;
    end else begin
      credit_return <= beat_taken;
      if (allocate) begin
        committed <= committed_added;
        credit_room <= committed_added < CREDITS;
      end else begin
        committed <= committed_kept;
        credit_room <= committed_kept < CREDITS;
      end
    end
  end

  // Check that every pass with lanes left issues one (DR-01)
  assert property (@(posedge clk) disable iff (!rst_n) (send && (coord_remaining != '0)) |-> (fit != '0));

  // Check that the coordinate register keeps an unfinished group
  assert property (@(posedge clk) disable iff (!rst_n)
                   (coord_valid && !(send && group_done))
                   |=> (coord_valid && $stable(coord_address) && $stable(coord_upper)));

  // Check the credit count bounds
  assert property (@(posedge clk) disable iff (!rst_n) committed <= CREDITS);
  assert property (@(posedge clk) disable iff (!rst_n) credit_return |-> (committed != 4'd0));

endmodule
