// Law-slot rotation and window register

module window #(
  parameter int TAG_WIDTH = 162
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        pass_valid,
  input  logic                        pass_read,
  input  logic [1:0]                  pass_law_phase,
  input  logic                        pass_word_odd,
  input  logic [TAG_WIDTH-1:0]        pass_tag,

  input  logic [7:0][63:0]            rd_data,

  output logic                        window_valid,
  output logic [2:0][15:0][7:0]       window_points,
  output logic [TAG_WIDTH-1:0]        window_tag
);

  // Access stage
  logic                     access_valid;
  logic                     access_read;
  logic [1:0]               access_law_phase;
  logic                     access_word_odd;
  logic [TAG_WIDTH-1:0]     access_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
    end else begin
      access_valid <= pass_valid;
      access_read <= pass_valid && pass_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      access_law_phase <= pass_law_phase;
      access_word_odd <= pass_word_odd;
      access_tag <= pass_tag;
    end
  end

  // Capture stage
  logic                     capture_valid;
  logic                     capture_read;
  logic [1:0]               capture_law_phase;
  logic                     capture_word_odd;
  logic [TAG_WIDTH-1:0]     capture_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      capture_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      capture_law_phase <= access_law_phase;
      capture_word_odd <= access_word_odd;
      capture_tag <= access_tag;
    end
  end

  // Rotate each channel's banks into law slots and order the words
  logic [2:0][127:0] slot_points;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic [1:0]  bank;
      logic [63:0] even_word;
      logic [63:0] odd_word;
      bank = capture_law_phase + 2'(slot);
      even_word = rd_data[bank];
      odd_word = rd_data[4 + bank];
      slot_points[slot] = capture_word_odd ? {even_word, odd_word} : {odd_word, even_word};
    end
  end

  // Window register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_read) begin
      window_points <= slot_points;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      window_tag <= capture_tag;
    end
  end

endmodule
