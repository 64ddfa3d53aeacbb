// Group assembly

module group_assemble #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pass_valid,
  input  logic [LANES-1:0]       pass_fit,
  input  logic                   pass_first,
  input  logic                   pass_last,
  input  logic                   pass_upper,
  input  logic [14:0]            pass_address,

  input  logic [LANES-1:0][7:0]  lane_pixel,

  output logic                   beat_valid,
  output logic [7:0][7:0]        beat_data,
  output logic [14:0]            beat_address,
  output logic                   beat_last
);

  localparam bit PAIRED = LANES < 8;
  localparam logic [14:0] LAST_ADDRESS = 15'd24575;

  // Select and sample stages
  logic              select_valid;
  logic [LANES-1:0]  select_fit;
  logic              select_first;
  logic              select_last;
  logic              select_upper;
  logic [14:0]       select_address;
  logic              sample_valid;
  logic [LANES-1:0]  sample_fit;
  logic              sample_first;
  logic              sample_last;
  logic              sample_upper;
  logic [14:0]       sample_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_fit <= '0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_upper <= 1'b0;
      sample_valid <= 1'b0;
      sample_fit <= '0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample_upper <= 1'b0;
    end else begin
      select_valid <= pass_valid;
      sample_valid <= select_valid;
      if (pass_valid) begin
        select_fit <= pass_fit;
        select_first <= pass_first;
        select_last <= pass_last;
        select_upper <= pass_upper;
      end
      if (select_valid) begin
        sample_fit <= select_fit;
        sample_first <= select_first;
        sample_last <= select_last;
        sample_upper <= select_upper;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      select_address <= pass_address;
    end
    if (select_valid) begin
      sample_address <= select_address;
    end
  end

  // Merge the lanes that fit into the beat
  logic [7:0][7:0] merged;

  always_comb begin
    merged = beat_data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int half = 0; half < 8 / LANES; half++) begin
        if (!PAIRED || (sample_upper == (half == 1))) begin
          if (sample_fit[lane]) begin
            merged[half * LANES + lane] = lane_pixel[lane];
          end else if (sample_first) begin
            merged[half * LANES + lane] = 8'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= sample_valid && sample_last && (!PAIRED || sample_upper);
      if (sample_valid) begin
        beat_last <= sample_address == LAST_ADDRESS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      beat_data <= merged;
      beat_address <= sample_address;
    end
  end

endmodule
