// C-scan output slice

module cscan_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pg_sync,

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
  logic        shifted_valid [DEPTH];
  logic [1:0]  shifted_age [DEPTH];
  logic [1:0]  kept_count;
  logic [1:0]  queue_count;

  logic        accept;
  logic        output_free;
  logic        handshake;
  logic        pop;
  logic        fill;
  logic        load;
  logic [5:0]  beat_count;
  logic [5:0]  next_index;
  logic        next_last;
  logic        completing;
  logic        completing_next;
  logic        line_open;
  logic [15:0] line_number;

  // Take a beat from the partition
  assign accept = cso_tvalid & cs_tready & pg_sync;

  // Drop beats younger than two cycles once pg_sync has fallen
  always_comb begin
    kept_count = 2'd0;
    for (int i = 0; i < DEPTH; i++) begin
      keep[i] = entry_valid[i] & (pg_sync | (entry_age[i] == 2'd2));
      kept_count = kept_count + {1'b0, keep[i]};
    end
  end

  // Send the oldest beat once it has been held two cycles
  assign handshake   = m_cs_tvalid & m_cs_tready;
  assign output_free = ~m_cs_tvalid | m_cs_tready;
  assign pop         = keep[0] & (entry_age[0] != 2'd0) & output_free;

  // Finish an open line with zero beats after a power loss
  assign next_index = beat_count + {5'd0, handshake};
  assign next_last  = next_index == 6'd63;
  assign fill       = (completing | ~pg_sync) & ~keep[0] & output_free & (next_index != 6'd0);
  assign load       = pop | fill;

  assign line_open       = (beat_count + {5'd0, m_cs_tvalid}) != 6'd0;
  assign completing_next = (completing | (~pg_sync & line_open)) & ~(load & next_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completing <= 1'b0;
      beat_count <= 6'd0;
    end else begin
      completing <= completing_next;
      beat_count <= next_index;
    end
  end

  // Shift the queue past a sent beat
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop & (i < DEPTH - 1)) begin
        shifted_valid[i] = keep[i + 1];
        shifted_age[i]   = entry_age[i + 1];
      end else if (pop) begin
        shifted_valid[i] = 1'b0;
        shifted_age[i]   = 2'd0;
      end else begin
        shifted_valid[i] = keep[i];
        shifted_age[i]   = entry_age[i];
      end
    end
  end

  assign queue_count = kept_count - {1'b0, pop};

  // Age the beats and append the new one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
        entry_age[i]   <= 2'd0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (accept & (queue_count == i[1:0])) begin
          entry_valid[i] <= 1'b1;
          entry_age[i]   <= 2'd0;
        end else begin
          entry_valid[i] <= shifted_valid[i];
          entry_age[i]   <= (shifted_age[i] == 2'd2) ? 2'd2 : shifted_age[i] + 2'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        shift;
    logic [63:0] behind_data;
    logic [15:0] behind_user;

    if (i < DEPTH - 1) begin : g_shift
      assign shift       = pop;
      assign behind_data = entry_data[i + 1];
      assign behind_user = entry_user[i + 1];
    end else begin : g_tail
      assign shift       = 1'b0;
      assign behind_data = entry_data[i];
      assign behind_user = entry_user[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[i] <= 64'd0;
        entry_user[i] <= 16'd0;
      end else if (accept & (queue_count == i)) begin
        entry_data[i] <= cso_tdata;
        entry_user[i] <= cso_tuser;
      end else if (shift) begin
        entry_data[i] <= behind_data;
        entry_user[i] <= behind_user;
      end
    end
  end

  // Accept only while room is certain in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_tready <= 1'b0;
    end else begin
      cs_tready <= pg_sync & ~completing_next & (({1'b0, queue_count} + {2'd0, accept}) < 3'(DEPTH));
    end
  end

  // Load the output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cs_tvalid <= 1'b0;
    end else if (load) begin
      m_cs_tvalid <= 1'b1;
    end else if (handshake) begin
      m_cs_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cs_tdata  <= 64'd0;
      m_cs_tuser  <= 16'd0;
      m_cs_tlast  <= 1'b0;
      line_number <= 16'd0;
    end else if (pop) begin
      m_cs_tdata  <= entry_data[0];
      m_cs_tuser  <= entry_user[0];
      m_cs_tlast  <= next_last;
      line_number <= entry_user[0];
    end else if (fill) begin
      m_cs_tdata  <= 64'd0;
      m_cs_tuser  <= line_number;
      m_cs_tlast  <= next_last;
    end
  end

  assign slice_idle = ~entry_valid[0] & ~m_cs_tvalid & ~completing;

endmodule
