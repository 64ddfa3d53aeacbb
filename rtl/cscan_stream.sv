// C-scan steps and line stream

module cscan_stream (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step,
  input  logic        step_arriving,
  input  logic        law_busy,

  output logic        swap,
  output logic        closing,
  output logic        stream_read,
  output logic [5:0]  stream_addr,
  output logic        stream_capture,
  output logic [5:0]  stream_entry_addr,
  input  logic [63:0] stream_data,
  input  logic        stream_entry_valid,

  input  logic        cs_tready,
  output logic        cso_tvalid,
  output logic [63:0] cso_tdata,
  output logic [15:0] cso_tuser,
  output logic        cso_idle,
  output logic        cso_overrun
);

  localparam logic [63:0] UNWRITTEN = 64'h0000_FFFF_0000_FFFF;

  logic        step_check;
  logic        step_due;
  logic        pending;
  logic        streaming;

  logic [6:0]  fetch_addr;
  logic [6:0]  store_addr;
  logic [6:0]  read_target;
  logic        rewind;
  logic        throttle;

  logic        read_valid;
  logic [5:0]  read_addr;
  logic        land_valid;
  logic [5:0]  land_addr;
  logic        land_match;

  logic        held_valid;
  logic        held_entry_valid;
  logic        held_last;
  logic        held_move;
  logic        room;
  logic        out_last;
  logic        handshake;
  logic        line_end;

  // Delay steps as far as the law ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_check <= 1'b0;
      step_due   <= 1'b0;
    end else begin
      step_check <= step;
      step_due   <= step_check;
    end
  end

  // Let the accumulating line's law-end work finish before a swap
  assign swap    = (pending | (step_due & ~streaming)) & ~law_busy;
  assign closing = pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      cso_overrun <= 1'b0;
    end else begin
      pending     <= (pending | (step_due & ~streaming)) & ~swap;
      cso_overrun <= step_due & (streaming | pending);
    end
  end

  // Report idle one cycle behind, counting a step that is arriving
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cso_idle <= 1'b1;
    end else begin
      cso_idle <= ~(step_arriving | step | step_check | step_due | pending | streaming | swap);
    end
  end

  // Stream the finished line
  assign handshake = cso_tvalid & cs_tready;
  assign line_end  = handshake & out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      cso_tuser <= 16'd0;
    end else if (swap) begin
      streaming <= 1'b1;
    end else if (line_end) begin
      streaming <= 1'b0;
      cso_tuser <= cso_tuser + 16'd1;
    end
  end

  // Land a read only in order and with room, else fetch it again
  assign held_move  = held_valid & (~cso_tvalid | cs_tready);
  assign room       = ~held_valid | held_move;
  assign land_match = land_valid & ({1'b0, land_addr} == store_addr);

  assign stream_capture    = land_match & room;
  assign stream_entry_addr = land_addr;
  assign rewind            = land_match & ~room;

  // Read ahead while fewer than four beats are on their way
  assign throttle = ({2'd0, read_valid} + {2'd0, land_valid} + {2'd0, held_valid} + {2'd0, cso_tvalid}
                     - {2'd0, handshake}) > 3'd3;

  assign read_target = rewind ? store_addr : fetch_addr;
  assign stream_read = streaming & ~read_target[6] & ~throttle;
  assign stream_addr = read_target[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr <= 7'd0;
      store_addr <= 7'd0;
    end else if (swap) begin
      fetch_addr <= 7'd0;
      store_addr <= 7'd0;
    end else begin
      if (stream_read) begin
        fetch_addr <= read_target + 7'd1;
      end else if (rewind) begin
        fetch_addr <= store_addr;
      end
      if (stream_capture) begin
        store_addr <= store_addr + 7'd1;
      end
    end
  end

  // Follow each read to its landing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr  <= 6'd0;
      land_valid <= 1'b0;
      land_addr  <= 6'd0;
    end else begin
      read_valid <= stream_read;
      read_addr  <= stream_addr;
      land_valid <= read_valid;
      land_addr  <= read_addr;
    end
  end

  // Hold the captured beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid       <= 1'b0;
      held_entry_valid <= 1'b0;
      held_last        <= 1'b0;
    end else if (stream_capture) begin
      held_valid       <= 1'b1;
      held_entry_valid <= stream_entry_valid;
      held_last        <= store_addr == 7'd63;
    end else if (held_move) begin
      held_valid <= 1'b0;
    end
  end

  // Load the output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cso_tvalid <= 1'b0;
      out_last   <= 1'b0;
    end else if (held_move) begin
      cso_tvalid <= 1'b1;
      out_last   <= held_last;
    end else if (handshake) begin
      cso_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cso_tdata <= 64'd0;
    end else if (held_move) begin
      cso_tdata <= held_entry_valid ? stream_data : UNWRITTEN;
    end
  end

endmodule
