// Imaging core

module imaging_core #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][5:0]  half_law_count_m1,

  input  logic             cell_valid,
  input  logic [8:0]       cell_y,
  input  logic [4:0]       cell_c,
  input  logic [21:0]      cell_l0,
  input  logic [21:0]      cell_s0,
  input  logic             cell_o0,
  input  logic [21:0]      cell_l1,
  input  logic [21:0]      cell_s1,
  input  logic             cell_o1,
  input  logic             cell_half,
  input  logic             cell_last,
  output logic             cell_credit,

  output logic [7:0]       rd_bank_en,
  output logic [7:0][8:0]  rd_bank_addr,
  input  logic             wb_stall,
  input  logic [7:0][63:0] rd_data,
  output logic             rd_release,
  output logic             rd_release_half,

  output logic             m_pix_tvalid,
  input  logic             m_pix_tready,
  output logic [63:0]      m_pix_tdata,
  output logic [15:0]      m_pix_tuser,
  output logic             m_pix_tlast
);

  localparam int SKID_DEPTH = 6;
  localparam int FIFO_DEPTH = 12;
  localparam int GROUP_WIDTH = 27 * LANES + 29;
  localparam int TAG_WIDTH = 18 * LANES + 18;
  localparam int BEAT_WIDTH = 80;

  // Horizontal stage to skid buffer
  logic                    group_start;
  logic                    group_valid;
  logic [LANES-1:0][5:0]   group_law_index;
  logic [LANES-1:0][5:0]   group_law_fraction;
  logic [LANES-1:0][7:0]   group_sample_index;
  logic [LANES-1:0][5:0]   group_sample_fraction;
  logic [LANES-1:0]        group_inside;
  logic [5:0]              group_law_base;
  logic [4:0]              group_word_base;
  logic [14:0]             group_address;
  logic                    group_upper;
  logic                    group_half;
  logic                    group_image_last;
  logic                    skid_almost_full;

  hcoord #(
    .LANES(LANES)
  ) u_hcoord (
    .clk,
    .rst_n,
    .half_law_count_m1,
    .cell_valid,
    .cell_y,
    .cell_c,
    .cell_l0,
    .cell_s0,
    .cell_o0,
    .cell_l1,
    .cell_s1,
    .cell_o1,
    .cell_half,
    .cell_last,
    .cell_credit,
    .skid_almost_full,
    .group_start,
    .group_valid,
    .group_law_index,
    .group_law_fraction,
    .group_sample_index,
    .group_sample_fraction,
    .group_inside,
    .group_law_base,
    .group_word_base,
    .group_address,
    .group_upper,
    .group_half,
    .group_image_last
  );

  // Skid buffer in front of the coordinate register
  logic [GROUP_WIDTH-1:0]  group_record;
  logic [GROUP_WIDTH-1:0]  head_record;
  logic                    head_valid;
  logic                    head_pop;
  logic [LANES-1:0][5:0]   head_law_index;
  logic [LANES-1:0][5:0]   head_law_fraction;
  logic [LANES-1:0][7:0]   head_sample_index;
  logic [LANES-1:0][5:0]   head_sample_fraction;
  logic [LANES-1:0]        head_inside;
  logic [5:0]              head_law_base;
  logic [4:0]              head_word_base;
  logic [14:0]             head_address;
  logic                    head_upper;
  logic                    head_half;
  logic                    head_image_last;

  assign group_record = {group_law_index, group_law_fraction, group_sample_index, group_sample_fraction,
                         group_inside, group_law_base, group_word_base, group_address, group_upper,
                         group_half, group_image_last};

  coord_skid #(
    .WIDTH(GROUP_WIDTH),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk,
    .rst_n,
    .reserve(group_start),
    .push(group_valid),
    .push_data(group_record),
    .pop(head_pop),
    .head_valid,
    .head_data(head_record),
    .almost_full(skid_almost_full)
  );

  assign {head_law_index, head_law_fraction, head_sample_index, head_sample_fraction,
          head_inside, head_law_base, head_word_base, head_address, head_upper,
          head_half, head_image_last} = head_record;

  // Issue stage
  logic                    beat_taken;
  logic                    pass_valid;
  logic                    pass_read;
  logic [1:0]              pass_law_phase;
  logic                    pass_word_odd;
  logic [LANES-1:0]        pass_fit;
  logic [LANES-1:0]        pass_law_slot;
  logic [LANES-1:0][3:0]   pass_point;
  logic [LANES-1:0][5:0]   pass_law_fraction;
  logic [LANES-1:0][5:0]   pass_sample_fraction;
  logic                    pass_first;
  logic                    pass_last;
  logic                    pass_upper;
  logic [14:0]             pass_address;

  issue #(
    .LANES(LANES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_issue (
    .clk,
    .rst_n,
    .head_valid,
    .head_law_index,
    .head_law_fraction,
    .head_sample_index,
    .head_sample_fraction,
    .head_inside,
    .head_law_base,
    .head_word_base,
    .head_address,
    .head_upper,
    .head_half,
    .head_image_last,
    .head_pop,
    .wb_stall,
    .beat_taken,
    .rd_bank_en,
    .rd_bank_addr,
    .rd_release,
    .rd_release_half,
    .pass_valid,
    .pass_read,
    .pass_law_phase,
    .pass_word_odd,
    .pass_fit,
    .pass_law_slot,
    .pass_point,
    .pass_law_fraction,
    .pass_sample_fraction,
    .pass_first,
    .pass_last,
    .pass_upper,
    .pass_address
  );

  // Window register
  logic [TAG_WIDTH-1:0]    pass_tag;
  logic [TAG_WIDTH-1:0]    window_tag;
  logic                    window_valid;
  logic [2:0][15:0][7:0]   window_points;
  logic [LANES-1:0]        window_fit;
  logic [LANES-1:0]        window_law_slot;
  logic [LANES-1:0][3:0]   window_point;
  logic [LANES-1:0][5:0]   window_law_fraction;
  logic [LANES-1:0][5:0]   window_sample_fraction;
  logic                    window_first;
  logic                    window_last;
  logic                    window_upper;
  logic [14:0]             window_address;

  assign pass_tag = {pass_fit, pass_law_slot, pass_point, pass_law_fraction, pass_sample_fraction,
                     pass_first, pass_last, pass_upper, pass_address};

  window #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_window (
    .clk,
    .rst_n,
    .pass_valid,
    .pass_read,
    .pass_law_phase,
    .pass_word_odd,
    .pass_tag,
    .rd_data,
    .window_valid,
    .window_points,
    .window_tag
  );

  assign {window_fit, window_law_slot, window_point, window_law_fraction, window_sample_fraction,
          window_first, window_last, window_upper, window_address} = window_tag;

  // Lanes
  logic [LANES-1:0]      lane_enable;
  logic [LANES-1:0][7:0] lane_pixel;

  assign lane_enable = window_valid ? window_fit : '0;

  lane u_lane [LANES-1:0] (
    .clk,
    .rst_n,
    .enable(lane_enable),
    .window_points,
    .law_slot(window_law_slot),
    .point(window_point),
    .law_fraction(window_law_fraction),
    .sample_fraction(window_sample_fraction),
    .pixel(lane_pixel)
  );

  // Group assembly
  logic             beat_valid;
  logic [7:0][7:0]  beat_data;
  logic [14:0]      beat_address;
  logic             beat_last;

  group_assemble #(
    .LANES(LANES)
  ) u_assemble (
    .clk,
    .rst_n,
    .pass_valid(window_valid),
    .pass_fit(window_fit),
    .pass_first(window_first),
    .pass_last(window_last),
    .pass_upper(window_upper),
    .pass_address(window_address),
    .lane_pixel,
    .beat_valid,
    .beat_data,
    .beat_address,
    .beat_last
  );

  // Output FIFO and pixel stream
  logic                  writer_ready;
  logic                  writer_valid;
  logic [BEAT_WIDTH-1:0] writer_beat;

  out_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_ofifo (
    .clk,
    .rst_n,
    .in_valid(beat_valid),
    .in_data({beat_data, beat_address, beat_last}),
    .out_ready(writer_ready),
    .out_valid(writer_valid),
    .out_data(writer_beat),
    .taken(beat_taken)
  );

  pixel_writer u_writer (
    .clk,
    .rst_n,
    .beat_valid(writer_valid),
    .beat_data(writer_beat[79:16]),
    .beat_address(writer_beat[15:1]),
    .beat_last(writer_beat[0]),
    .beat_ready(writer_ready),
    .m_pix_tvalid,
    .m_pix_tready,
    .m_pix_tdata,
    .m_pix_tuser,
    .m_pix_tlast
  );

endmodule
