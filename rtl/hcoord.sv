// Horizontal coordinate stage

module hcoord #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0][5:0]         half_law_count_m1,

  input  logic                    cell_valid,
  input  logic [8:0]              cell_y,
  input  logic [4:0]              cell_c,
  input  logic [21:0]             cell_l0,
  input  logic [21:0]             cell_s0,
  input  logic                    cell_o0,
  input  logic [21:0]             cell_l1,
  input  logic [21:0]             cell_s1,
  input  logic                    cell_o1,
  input  logic                    cell_half,
  input  logic                    cell_last,
  output logic                    cell_credit,

  input  logic                    skid_almost_full,
  output logic                    group_start,
  output logic                    group_valid,
  output logic [LANES-1:0][5:0]   group_law_index,
  output logic [LANES-1:0][5:0]   group_law_fraction,
  output logic [LANES-1:0][7:0]   group_sample_index,
  output logic [LANES-1:0][5:0]   group_sample_fraction,
  output logic [LANES-1:0]        group_inside,
  output logic [5:0]              group_law_base,
  output logic [4:0]              group_word_base,
  output logic [14:0]             group_address,
  output logic                    group_upper,
  output logic                    group_half,
  output logic                    group_image_last
);

  localparam int CELL_DEPTH = 4;
  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_BITS = (GROUPS > 2) ? 2 : 1;
  localparam int LANE_SHIFT = (LANES > 4) ? 3 : 2;
  localparam int PAIRS = LANES / 2;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while ((value > 0) && (value % 2 == 0)) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  function automatic logic [25:0] widen(input logic [22:0] value);
    return {{3{value[22]}}, value};
  endfunction

  // Multiply a step by 1, 3, 5 or 7 with one adder
  function automatic logic [25:0] odd_multiple(input logic [22:0] step, input int factor);
    logic [25:0] wide;
    wide = widen(step);
    case (factor)
      1: return wide;
      3: return (wide << 1) + wide;
      5: return (wide << 2) + wide;
      default: return (wide << 3) - wide;
    endcase
  endfunction

  // Cell queue, oldest cell in entry 0
  logic [21:0] cell_law_start [CELL_DEPTH];
  logic [22:0] cell_law_step [CELL_DEPTH];
  logic [21:0] cell_sample_start [CELL_DEPTH];
  logic [22:0] cell_sample_step [CELL_DEPTH];
  logic [8:0]  cell_row [CELL_DEPTH];
  logic [4:0]  cell_column [CELL_DEPTH];
  logic        cell_outside [CELL_DEPTH];
  logic        cell_store_half [CELL_DEPTH];
  logic        cell_image_last [CELL_DEPTH];
  logic [2:0]  cell_count;
  logic [1:0]  cell_append;
  logic        cell_pop;
  logic [GROUP_BITS-1:0] group_index;

  // Start a group while the skid buffer has room
  assign group_start = (cell_count != 3'd0) && !skid_almost_full;
  assign cell_pop = group_start && (group_index == LAST_GROUP);
  assign cell_append = 2'(cell_count - {2'd0, cell_pop});

  // Shift the queue on a pop and append each arriving cell with its column difference
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CELL_DEPTH; entry++) begin
      if (cell_valid && (cell_append == 2'(entry))) begin
        cell_law_start[entry] <= cell_l0;
        cell_law_step[entry] <= {cell_l1[21], cell_l1} - {cell_l0[21], cell_l0};
        cell_sample_start[entry] <= cell_s0;
        cell_sample_step[entry] <= {cell_s1[21], cell_s1} - {cell_s0[21], cell_s0};
        cell_row[entry] <= cell_y;
        cell_column[entry] <= cell_c;
        cell_outside[entry] <= cell_o0 | cell_o1;
        cell_store_half[entry] <= cell_half;
        cell_image_last[entry] <= cell_last;
      end else if (cell_pop && (entry < CELL_DEPTH - 1)) begin
        cell_law_start[entry] <= cell_law_start[entry + 1];
        cell_law_step[entry] <= cell_law_step[entry + 1];
        cell_sample_start[entry] <= cell_sample_start[entry + 1];
        cell_sample_step[entry] <= cell_sample_step[entry + 1];
        cell_row[entry] <= cell_row[entry + 1];
        cell_column[entry] <= cell_column[entry + 1];
        cell_outside[entry] <= cell_outside[entry + 1];
        cell_store_half[entry] <= cell_store_half[entry + 1];
        cell_image_last[entry] <= cell_image_last[entry + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_count <= 3'd0;
      group_index <= '0;
      cell_credit <= 1'b0;
    end else begin
      cell_count <= cell_count + {2'd0, cell_valid} - {2'd0, cell_pop};
      if (group_start) begin
        group_index <= (group_index == LAST_GROUP) ? '0 : group_index + 1'b1;
      end
      cell_credit <= cell_pop;
    end
  end

  // Read stage
  logic                          read_valid;
  logic [25:0]                   read_law_base;
  logic [25:0]                   read_sample_base;
  logic [PAIRS-1:0][25:0]        read_law_odd;
  logic [PAIRS-1:0][25:0]        read_sample_odd;
  logic [1:0]                    read_x;
  logic [8:0]                    read_row;
  logic [4:0]                    read_column;
  logic                          read_outside;
  logic                          read_half;
  logic                          read_image_last;
  logic [22:0]                   head_law_step;
  logic [22:0]                   head_sample_step;
  logic [25:0]                   head_law_offset;
  logic [25:0]                   head_sample_offset;
  logic [1:0]                    group_x;

  assign head_law_step = cell_law_step[0];
  assign head_sample_step = cell_sample_step[0];
  // Take bits 3 and 2 of the group's first pixel within the cell
  assign group_x = 2'(group_index << (LANE_SHIFT - 2));

  // Offset the base to the group's first pixel
  assign head_law_offset = 26'(widen(head_law_step) * 26'(group_index)) << LANE_SHIFT;
  assign head_sample_offset = 26'(widen(head_sample_step) * 26'(group_index)) << LANE_SHIFT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= group_start;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      read_law_base <= {cell_law_start[0], 4'd0} + head_law_offset;
      read_sample_base <= {cell_sample_start[0], 4'd0} + head_sample_offset;
      for (int pair = 0; pair < PAIRS; pair++) begin
        read_law_odd[pair] <= odd_multiple(head_law_step, 2 * pair + 1);
        read_sample_odd[pair] <= odd_multiple(head_sample_step, 2 * pair + 1);
      end
      read_x <= group_x;
      read_row <= cell_row[0];
      read_column <= cell_column[0];
      read_outside <= cell_outside[0];
      read_half <= cell_store_half[0];
      read_image_last <= cell_image_last[0] && (group_index == LAST_GROUP);
    end
  end

  // Position stage
  logic                    position_valid;
  logic [LANES-1:0][17:0]  position_law;
  logic [LANES-1:0][17:0]  position_sample;
  logic [1:0]              position_x;
  logic [8:0]              position_row;
  logic [4:0]              position_column;
  logic                    position_outside;
  logic                    position_half;
  logic [5:0]              position_law_count_m1;
  logic                    position_image_last;
  logic [LANES-1:0][25:0]  lane_law_sum;
  logic [LANES-1:0][25:0]  lane_sample_sum;

  // Add each lane's multiple of the step, H = 16 V0 + kx (V1 - V0)
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_sum
    localparam int SHIFT = trailing_zeros(lane);
    localparam int ODD = lane >> SHIFT;

    if (lane == 0) begin : first
      assign lane_law_sum[lane] = read_law_base;
      assign lane_sample_sum[lane] = read_sample_base;
    end else begin : other
      assign lane_law_sum[lane] = read_law_base + (read_law_odd[ODD / 2] << SHIFT);
      assign lane_sample_sum[lane] = read_sample_base + (read_sample_odd[ODD / 2] << SHIFT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= read_valid;
    end
  end

  // Keep P = H >>> 8, which fits 18 bits because H fits 26
  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        position_law[lane] <= lane_law_sum[lane][25:8];
        position_sample[lane] <= lane_sample_sum[lane][25:8];
      end
      position_x <= read_x;
      position_row <= read_row;
      position_column <= read_column;
      position_outside <= read_outside;
      position_half <= read_half;
      position_law_count_m1 <= half_law_count_m1[read_half];
      position_image_last <= read_image_last;
    end
  end

  // Edge stage
  logic [PAIRS-1:0][10:0]  edge_pair_key;
  logic [LANES-1:0]        lane_inside;
  logic [LANES-1:0]        lane_law_edge;
  logic [LANES-1:0]        lane_sample_edge;
  logic [LANES-1:0][10:0]  lane_key;

  // Test each lane against the sector edges
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] law_whole;
      logic [10:0] sample_whole;
      logic        law_over;
      logic        sample_over;
      law_whole = position_law[lane][16:6];
      sample_whole = position_sample[lane][16:6];
      law_over = law_whole > {5'd0, position_law_count_m1};
      sample_over = sample_whole[10:8] != 3'd0;
      lane_law_edge[lane] = law_whole[5:0] == position_law_count_m1;
      lane_sample_edge[lane] = sample_whole[7:0] == 8'd255;
      lane_inside[lane] = !position_outside
                          && !position_law[lane][17]
                          && !position_sample[lane][17]
                          && !law_over
                          && !sample_over;
    end
  end

  // Key each lane by law, then word, for the first window
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[lane] = lane_inside[lane] ? {position_law[lane][11:6], position_sample[lane][13:9]} : '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= position_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (position_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_law_index[lane] <= position_law[lane][11:6];
        group_law_fraction[lane] <= lane_law_edge[lane] ? 6'd0 : position_law[lane][5:0];
        group_sample_index[lane] <= position_sample[lane][13:6];
        group_sample_fraction[lane] <= lane_sample_edge[lane] ? 6'd0 : position_sample[lane][5:0];
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (lane_key[2 * pair + 1] < lane_key[2 * pair]) begin
          edge_pair_key[pair] <= lane_key[2 * pair + 1];
        end else begin
          edge_pair_key[pair] <= lane_key[2 * pair];
        end
      end
      group_inside <= lane_inside;
      group_address <= {position_row, position_column, position_x[1]};
      group_upper <= position_x[0];
      group_half <= position_half;
      group_image_last <= position_image_last;
    end
  end

  // Reduce the pair keys as a tree into the skid buffer
  logic [PAIRS-1:0][10:0] key_tree;

  always_comb begin
    key_tree = edge_pair_key;
    for (int width = PAIRS / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        if (key_tree[2 * node + 1] < key_tree[2 * node]) begin
          key_tree[node] = key_tree[2 * node + 1];
        end else begin
          key_tree[node] = key_tree[2 * node];
        end
      end
    end
  end

  assign group_law_base = key_tree[0][10:5];
  assign group_word_base = key_tree[0][4:0];

  // Check that the sender keeps to its four credits
  assert property (@(posedge clk) disable iff (!rst_n) cell_valid |-> (cell_count != 3'd4) || cell_pop);

endmodule
