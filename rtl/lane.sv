// Pixel lane

module lane (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   enable,
  input  logic [2:0][15:0][7:0]  window_points,
  input  logic                   law_slot,
  input  logic [3:0]             point,
  input  logic [5:0]             law_fraction,
  input  logic [5:0]             sample_fraction,

  output logic [7:0]             pixel
);

  // Neighbour selection
  logic [2:0][15:0] slot_pair;
  logic [15:0]      near_pair;
  logic [15:0]      far_pair;
  logic [7:0]       near_base;
  logic [7:0]       near_next;
  logic [7:0]       far_base;
  logic [7:0]       far_next;
  logic [7:0]       point_00;
  logic [7:0]       point_01;
  logic [7:0]       point_10;
  logic [7:0]       point_11;

  // Take the point pair at the sample offset in each law slot
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_pair[slot] = 16'(128'(window_points[slot]) >> {point, 3'b000});
    end
  end

  assign near_pair = law_slot ? slot_pair[1] : slot_pair[0];
  assign far_pair = law_slot ? slot_pair[2] : slot_pair[1];
  assign near_base = near_pair[7:0];
  assign near_next = near_pair[15:8];
  assign far_base = far_pair[7:0];
  assign far_next = far_pair[15:8];

  // Replace a neighbour whose weight is 0 by the base point
  assign point_00 = near_base;
  assign point_01 = (sample_fraction == 6'd0) ? near_base : near_next;
  assign point_10 = (law_fraction == 6'd0) ? near_base : far_base;
  assign point_11 = (law_fraction == 6'd0) ? point_01
                  : (sample_fraction == 6'd0) ? far_base : far_next;

  // Select stage
  logic       select_valid;
  logic [7:0] select_00;
  logic [7:0] select_01;
  logic [7:0] select_10;
  logic [7:0] select_11;
  logic [5:0] select_law_fraction;
  logic [5:0] select_sample_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      select_00 <= point_00;
      select_01 <= point_01;
      select_10 <= point_10;
      select_11 <= point_11;
      select_law_fraction <= law_fraction;
      select_sample_fraction <= sample_fraction;
    end
  end

  // Blend along the sample axis as P0 * 64 + (P1 - P0) * fs
  logic signed [15:0] near_scaled;
  logic signed [15:0] far_scaled;
  logic signed [8:0]  near_step;
  logic signed [8:0]  far_step;
  logic signed [6:0]  sample_weight;
  logic [13:0]        near_blend;
  logic [13:0]        far_blend;

  assign near_scaled = {2'd0, select_00, 6'd0};
  assign far_scaled = {2'd0, select_10, 6'd0};
  assign near_step = {1'b0, select_01} - {1'b0, select_00};
  assign far_step = {1'b0, select_11} - {1'b0, select_10};
  assign sample_weight = {1'b0, select_sample_fraction};
  assign near_blend = 14'(near_scaled + near_step * sample_weight);
  assign far_blend = 14'(far_scaled + far_step * sample_weight);

  // Sample stage
  logic [13:0] sample_near;
  logic [13:0] sample_far;
  logic [5:0]  sample_law_fraction;

  always_ff @(posedge clk) begin
    if (select_valid) begin
      sample_near <= near_blend;
      sample_far <= far_blend;
      sample_law_fraction <= select_law_fraction;
    end
  end

  // Blend along the law axis and round
  logic signed [21:0] law_scaled;
  logic signed [14:0] law_step;
  logic signed [6:0]  law_weight;
  logic signed [21:0] law_blend;

  assign law_scaled = {2'd0, sample_near, 6'd0};
  assign law_step = {1'b0, sample_far} - {1'b0, sample_near};
  assign law_weight = {1'b0, sample_law_fraction};
  assign law_blend = law_scaled + law_step * law_weight + 22'sd2048;
  assign pixel = 8'(law_blend >>> 12);

endmodule
