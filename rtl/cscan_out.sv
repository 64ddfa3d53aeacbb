// C-scan output slice

module cscan_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pg_sync,
  input  logic        pg_capture,

  input  logic        cso_tvalid,
  input  logic [63:0] cso_tdata,
  input  logic [15:0] cso_tuser,
  output logic        cs_tready,

  output logic        m_cs_tvalid,
  input  logic        m_cs_tready,
  output logic [63:0] m_cs_tdata,
  output logic        m_cs_tlast,
  output logic [15:0] m_cs_tuser,

  output logic        slice_idle
);

  localparam int DEPTH = 3;

  logic        entry_valid [DEPTH];
  logic [1:0]  entry_age [DEPTH];
  logic [63:0] entry_data [DEPTH];
  logic [15:0] entry_user [DEPTH];

  logic        keep [DEPTH];
  logic [1:0]  aged [DEPTH];
  logic [1:0]  kept_count;
  logic        accept;

  logic        pop_ready;
  logic        fill_ready;
  logic        load_ready;
  logic [5:0]  free_index;
  logic        free_last;
  logic        line_open;
  logic        finish_line;
  logic        completing_free;
  logic [2:0]  queue_blocked;
  logic [2:0]  queue_free;
  logic        tready_free;
  logic        tready_blocked;

  logic        output_free;
  logic        handshake;
  logic        pop;
  logic        load;
  logic        completing;
  logic [5:0]  beat_count;
  logic [15:0] line_number;

  // m_cs_tready arrives late in the cycle. Every next state below is therefore formed for both outcomes of the
  // output slot, and m_cs_tready only selects between them in the last gate.

  // Take a beat from the partition
  assign accept = cso_tvalid & cs_tready & pg_sync;

  // Drop beats younger than two cycles once pg_sync or pg_capture has fallen
  // At age 1 pg_capture holds power-good as sampled one edge after the beat was taken, so a beat that the clamps
  // cut as they closed is never sent.
  always_comb begin
    kept_count = 2'd0;
    for (int i = 0; i < DEPTH; i++) begin
      keep[i] = entry_valid[i] & ((pg_sync & pg_capture) | (entry_age[i] == 2'd2));
      aged[i] = (entry_age[i] == 2'd2) ? 2'd2 : entry_age[i] + 2'd1;
      kept_count = kept_count + {1'b0, keep[i]};
    end
  end

  // Prepare the output slot as if it were free
  // free_index is the beat count after the beat at the output has left.
  assign pop_ready  = keep[0] & (entry_age[0] != 2'd0);
  assign free_index = beat_count + {5'd0, m_cs_tvalid};
  assign free_last  = free_index == 6'd63;
  assign line_open  = free_index != 6'd0;

  // Finish an open line with zero beats after a power loss
  assign finish_line     = completing | (~pg_sync & line_open);
  assign fill_ready      = (completing | ~pg_sync) & ~keep[0] & line_open;
  assign load_ready      = pop_ready | fill_ready;
  assign completing_free = finish_line & ~(load_ready & free_last);

  // Accept only while room is certain in the next cycle
  assign queue_blocked  = {1'b0, kept_count} + {2'd0, accept};
  assign queue_free     = queue_blocked - {2'd0, pop_ready};
  assign tready_blocked = pg_sync & ~finish_line & (queue_blocked < 3'(DEPTH));
  assign tready_free    = pg_sync & ~completing_free & (queue_free < 3'(DEPTH));

  // Select with m_cs_tready
  assign output_free = ~m_cs_tvalid | m_cs_tready;
  assign handshake   = m_cs_tvalid & m_cs_tready;
  assign pop         = pop_ready & output_free;
  assign load        = load_ready & output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completing <= 1'b0;
      cs_tready  <= 1'b0;
    end else begin
      completing <= output_free ? completing_free : finish_line;
      cs_tready  <= output_free ? tready_free : tready_blocked;
    end
  end

  // Count the beats that leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
    end else if (handshake) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  // Keep the queue, shifted past a sent beat when pop is high
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        shifts;
    logic        behind_keep;
    logic [1:0]  behind_aged;
    logic        append_stay;
    logic        append_shift;
    logic        enable;
    logic [63:0] next_data;
    logic [15:0] next_user;

    // Find the append position with and without the shift
    assign append_stay  = accept & (kept_count == 2'(i));
    assign append_shift = accept & (kept_count == 2'(i + 1));

    // Load the new beat at the end of the queue, else the beat behind
    // An entry at or just past the end takes cso_tdata whether or not the queue shifts, because in the one case
    // where the shift would bring the beat behind instead, that beat is not kept and the entry is left empty.
    // So m_cs_tready reaches only the enable of these flops. The tail loads only by appending.
    if (i < DEPTH - 1) begin : g_shift
      logic at_end;

      assign at_end      = (kept_count == 2'(i)) | (kept_count == 2'(i + 1));
      assign shifts      = 1'b1;
      assign behind_keep = keep[i + 1];
      assign behind_aged = aged[i + 1];
      assign next_data   = at_end ? cso_tdata : entry_data[i + 1];
      assign next_user   = at_end ? cso_tuser : entry_user[i + 1];
    end else begin : g_tail
      assign shifts      = 1'b0;
      assign behind_keep = 1'b0;
      assign behind_aged = 2'd0;
      assign next_data   = cso_tdata;
      assign next_user   = cso_tuser;
    end

    assign enable = pop ? (append_shift | shifts) : append_stay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_age[i]   <= 2'd0;
      end else if (pop) begin
        entry_valid[i] <= append_shift | behind_keep;
        entry_age[i]   <= append_shift ? 2'd0 : behind_aged;
      end else begin
        entry_valid[i] <= append_stay | keep[i];
        entry_age[i]   <= append_stay ? 2'd0 : aged[i];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[i] <= 64'd0;
        entry_user[i] <= 16'd0;
      end else if (enable) begin
        entry_data[i] <= next_data;
        entry_user[i] <= next_user;
      end
    end
  end

  // Load the output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cs_tvalid <= 1'b0;
    end else begin
      m_cs_tvalid <= output_free ? load_ready : 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cs_tdata <= 64'd0;
      m_cs_tuser <= 16'd0;
      m_cs_tlast <= 1'b0;
    end else if (load) begin
      m_cs_tdata <= pop_ready ? entry_data[0] : 64'd0;
      m_cs_tuser <= pop_ready ? entry_user[0] : line_number;
      m_cs_tlast <= free_last;
    end
  end

  // Remember the line number for zero beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 16'd0;
    end else if (pop) begin
      line_number <= entry_user[0];
    end
  end

  assign slice_idle = ~entry_valid[0] & ~m_cs_tvalid & ~completing;

endmodule
