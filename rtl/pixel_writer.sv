// Pixel stream slice

module pixel_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [14:0] beat_address,
  input  logic        beat_last,
  output logic        beat_ready,

  output logic        m_pix_tvalid,
  input  logic        m_pix_tready,
  output logic [63:0] m_pix_tdata,
  output logic [15:0] m_pix_tuser,
  output logic        m_pix_tlast
);

  // Load when the slice is empty or its beat leaves
  assign beat_ready = !m_pix_tvalid || m_pix_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tdata <= '0;
      m_pix_tuser <= '0;
      m_pix_tlast <= 1'b0;
    end else if (beat_ready) begin
      m_pix_tvalid <= beat_valid;
      if (beat_valid) begin
        m_pix_tdata <= beat_data;
        m_pix_tuser <= {1'b0, beat_address};
        m_pix_tlast <= beat_last;
      end
    end
  end

endmodule
