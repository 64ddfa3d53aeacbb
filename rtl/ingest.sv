// Beam ingest

module ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  cfg_law_count_m1,
  input  logic [3:0]  cfg_decim_m1,
  input  logic [3:0]  cfg_gain_shift,

  input  logic [15:0] s_beam_tdata,
  input  logic        s_beam_tvalid,
  output logic        s_beam_tready,
  input  logic        s_beam_tlast,
  input  logic        s_beam_tuser,

  output logic        wb_push,
  output logic [63:0] wb_word,
  output logic [2:0]  wb_bank,
  output logic [8:0]  wb_addr,
  input  logic        wb_room,

  input  logic        fill_half,
  input  logic        fill_ok,
  output logic        fill_start,
  output logic        fill_done,
  output logic [1:0][5:0] half_law_count_m1,

  output logic        smp_valid,
  output logic [15:0] smp_data,
  output logic [5:0]  smp_law,
  output logic        smp_first,
  output logic        smp_last,

  output logic        st_law_short,
  output logic        st_law_long,
  output logic        st_frame_error
);

  typedef enum logic [1:0] {
    ModeIdle    = 2'd0,
    ModeLaw     = 2'd1,
    ModeSurplus = 2'd2
  } mode_t;

  // Framing state
  logic [1:0] start_delay;
  logic       fill_ok_seen;
  mode_t      mode;
  logic       sector_receiving;
  logic       sector_open;
  logic       pad_busy;
  logic [5:0] law;
  logic [7:0] point;
  logic [3:0] phase;
  logic [5:0] law_count_m1;
  logic [3:0] decim_m1;
  logic [3:0] gain_shift;
  logic       half;

  // Accepted sample
  logic       handshake;
  logic [5:0] law_step;
  logic [7:0] point_step;
  logic [3:0] phase_step;
  logic       continue_done;
  logic       continue_full;
  logic       continue_final;
  logic       start_done;
  logic       start_final;
  logic [5:0] incoming_law;
  logic [7:0] incoming_point;
  logic [3:0] incoming_phase;
  logic       in_law;
  logic       point_done;
  logic       law_full;
  logic       law_end;
  logic       law_cut;
  logic       law_early;
  logic       law_final;

  // Peak stage
  logic [7:0] sample_point;
  logic       sample_point_start;
  logic       sample_point_end;
  logic       sample_early;
  logic       sample_final;
  logic [15:0] shifted;
  logic [7:0] sample_byte;
  logic [7:0] peak;
  logic [7:0] peak_next;

  // Packing stage
  logic       pack_valid;
  logic [7:0] pack_byte;
  logic [7:0] pack_point;
  logic [5:0] pack_law;
  logic       pack_law_end;
  logic       pack_early;
  logic       pack_final;
  logic [55:0] pack;
  logic [63:0] pack_next;
  logic [2:0] byte_index;
  logic [4:0] word_index;
  logic       point_emit;
  logic       can_emit;

  // Padding
  logic       pad_active;
  logic [4:0] pad_word;
  logic [5:0] pad_law;
  logic       pad_final;
  logic       pad_emit;

  // Output word
  logic       word_valid;
  logic       word_last;

  // Accept samples while a sector runs, or while a new one can start
  assign s_beam_tready = start_delay[1] & wb_room & ~pad_busy & (sector_receiving | (~sector_open & fill_ok_seen));
  assign handshake     = s_beam_tvalid & s_beam_tready;

  // Classify a continuing sample and a start sample from registers alone
  assign law_step       = law + 6'd1;
  assign point_step     = point + 8'd1;
  assign phase_step     = phase + 4'd1;
  assign continue_done  = phase == decim_m1;
  assign continue_full  = (point == 8'd255) & continue_done;
  assign continue_final = law == law_count_m1;
  assign start_done     = cfg_decim_m1 == 4'd0;
  assign start_final    = cfg_law_count_m1 == 6'd0;

  // Let the start flag choose late, because it arrives late in the cycle
  assign incoming_law   = s_beam_tuser ? 6'd0 : law;
  assign incoming_point = s_beam_tuser ? 8'd0 : point;
  assign incoming_phase = s_beam_tuser ? 4'd0 : phase;
  assign in_law         = s_beam_tuser | (mode == ModeLaw);
  assign point_done     = s_beam_tuser ? start_done : continue_done;
  assign law_full       = ~s_beam_tuser & continue_full;
  assign law_final      = s_beam_tuser ? start_final : continue_final;
  assign law_end        = s_beam_tlast | law_full;
  assign law_cut        = ~s_beam_tlast & law_full;
  assign law_early      = s_beam_tlast & ~law_full;

  // Hold the beam port for two cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], 1'b1};
    end
  end

  // Register the empty-half flag, which only this unit can clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ok_seen <= 1'b0;
    end else begin
      fill_ok_seen <= fill_ok;
    end
  end

  // Follow the sector framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode             <= ModeIdle;
      sector_receiving <= 1'b0;
      law              <= '0;
      point            <= '0;
      phase            <= '0;
      fill_start       <= 1'b0;
      st_law_short     <= 1'b0;
      st_law_long      <= 1'b0;
      st_frame_error   <= 1'b0;
    end else begin
      fill_start     <= handshake & s_beam_tuser;
      st_law_short   <= handshake & in_law & law_early;
      st_law_long    <= handshake & in_law & law_cut;
      st_frame_error <= handshake & (s_beam_tuser ? sector_receiving : (mode == ModeIdle));

      if (handshake) begin
        if (s_beam_tuser) begin
          sector_receiving <= 1'b1;
        end

        if (in_law) begin
          if (law_end) begin
            point <= '0;
            phase <= '0;
            law   <= s_beam_tuser ? 6'd1 : law_step;
            if (law_final) begin
              sector_receiving <= 1'b0;
            end
            if (law_cut) begin
              mode <= ModeSurplus;
            end else if (law_final) begin
              mode <= ModeIdle;
            end else begin
              mode <= ModeLaw;
            end
          end else if (point_done) begin
            point <= s_beam_tuser ? 8'd1 : point_step;
            phase <= '0;
            law   <= incoming_law;
            mode  <= ModeLaw;
          end else begin
            point <= incoming_point;
            phase <= s_beam_tuser ? 4'd1 : phase_step;
            law   <= incoming_law;
            mode  <= ModeLaw;
          end
        end else if (mode == ModeSurplus && s_beam_tlast && sector_receiving) begin
          mode <= ModeLaw;
        end else if (mode == ModeSurplus && s_beam_tlast) begin
          mode <= ModeIdle;
        end
      end
    end
  end

  // Latch the sector format
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      law_count_m1 <= '0;
      decim_m1     <= '0;
      gain_shift   <= '0;
    end else if (handshake && s_beam_tuser) begin
      law_count_m1 <= cfg_law_count_m1;
      decim_m1     <= cfg_decim_m1;
      gain_shift   <= cfg_gain_shift;
    end
  end

  // Keep the half that the sector fills
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (fill_start) begin
      half <= fill_half;
    end
  end

  // Keep the law count of each half for its image
  always_ff @(posedge clk) begin
    if (fill_start) begin
      half_law_count_m1[fill_half] <= law_count_m1;
    end
  end

  // Forward the sample and its position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid          <= 1'b0;
      smp_first          <= 1'b0;
      smp_last           <= 1'b0;
      sample_point_start <= 1'b0;
      sample_point_end   <= 1'b0;
      sample_early       <= 1'b0;
      sample_final       <= 1'b0;
    end else begin
      smp_valid <= handshake & in_law;
      if (handshake && in_law) begin
        smp_first          <= (incoming_point == 8'd0) & (incoming_phase == 4'd0);
        smp_last           <= law_end;
        sample_point_start <= incoming_phase == 4'd0;
        sample_point_end   <= point_done | s_beam_tlast;
        sample_early       <= law_early;
        sample_final       <= law_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake && in_law) begin
      smp_data     <= s_beam_tdata;
      smp_law      <= incoming_law;
      sample_point <= incoming_point;
    end
  end

  // Scale and saturate the sample before the peak, which gives the same point value
  assign shifted     = smp_data >> gain_shift;
  assign sample_byte = (|shifted[15:8]) ? 8'hFF : shifted[7:0];

  // Hold the peak over the point
  assign peak_next = (sample_point_start || sample_byte > peak) ? sample_byte : peak;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      peak <= peak_next;
    end
  end

  // Pass each finished point to packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid   <= 1'b0;
      pack_law_end <= 1'b0;
      pack_early   <= 1'b0;
      pack_final   <= 1'b0;
    end else begin
      pack_valid <= smp_valid & sample_point_end;
      if (smp_valid && sample_point_end) begin
        pack_law_end <= smp_last;
        pack_early   <= sample_early;
        pack_final   <= sample_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && sample_point_end) begin
      pack_byte  <= peak_next;
      pack_point <= sample_point;
      pack_law   <= smp_law;
    end
  end

  // Insert the point into its word
  assign byte_index = pack_point[2:0];
  assign word_index = pack_point[7:3];

  always_comb begin
    pack_next = (byte_index == 3'd0) ? 64'd0 : {8'd0, pack};
    for (int index = 0; index < 8; index++) begin
      if (byte_index == 3'(index)) begin
        pack_next[8*index +: 8] = pack_byte;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      pack <= pack_next[55:0];
    end
  end

  // Emit a word when it is full or its law ends
  assign point_emit = pack_valid & ((byte_index == 3'd7) | pack_law_end);
  assign can_emit   = ~word_valid | wb_room;
  assign pad_emit   = pad_active & can_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      pad_active <= 1'b0;
      pad_word   <= '0;
      pad_law    <= '0;
      pad_final  <= 1'b0;
    end else begin
      if (point_emit) begin
        word_valid <= 1'b1;
        word_last  <= pack_final & (word_index == 5'd31);
        if (pack_early && word_index != 5'd31) begin
          pad_active <= 1'b1;
          pad_word   <= word_index + 5'd1;
          pad_law    <= pack_law;
          pad_final  <= pack_final;
        end
      end else if (pad_emit) begin
        word_valid <= 1'b1;
        word_last  <= pad_final & (pad_word == 5'd31);
        pad_word   <= pad_word + 5'd1;
        if (pad_word == 5'd31) begin
          pad_active <= 1'b0;
        end
      end else if (wb_room) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_emit) begin
      wb_word <= pack_next;
      wb_bank <= {word_index[0], pack_law[1:0]};
      wb_addr <= {half, pack_law[5:2], word_index[4:1]};
    end else if (pad_emit) begin
      wb_word <= '0;
      wb_bank <= {pad_word[0], pad_law[1:0]};
      wb_addr <= {half, pad_law[5:2], pad_word[4:1]};
    end
  end

  // Check that a full word never meets a waiting one
  always_ff @(posedge clk) begin
    if (point_emit) begin
      assert (can_emit);
    end
  end

  assign wb_push = word_valid & wb_room;

  // Close the sector when its last word is pushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done   <= 1'b0;
      sector_open <= 1'b0;
    end else begin
      fill_done <= wb_push & word_last;
      if (handshake && s_beam_tuser) begin
        sector_open <= 1'b1;
      end else if (wb_push && word_last) begin
        sector_open <= 1'b0;
      end
    end
  end

  // Release the beam port once the padded law is complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_busy <= 1'b0;
    end else if (handshake && in_law && law_early) begin
      pad_busy <= 1'b1;
    end else if ((point_emit && pack_early && word_index == 5'd31) || (pad_emit && pad_word == 5'd31)) begin
      pad_busy <= 1'b0;
    end
  end

endmodule
