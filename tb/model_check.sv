// Reference model checks
module model_check;
  import jojoba_model::*;
  import jojoba_stimulus::*;

  int errors = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      $display("ERROR: %s: expected %0d, model gives %0d", what, expected, seen);
      errors++;
    end
    else
      $display("  %s = %0d", what, seen);
  endtask

  initial begin
    grid_model grid;
    sector_points sector;
    ingest_model ingest;
    cscan_model cscan;
    position_t at;
    law_result_t result;

    $display("model_check: arithmetic worked by hand");

    // Bilinear pixel: 100, 200, 50, 0 at a quarter point and half a law
    expect_equal("pixel 0.25 0.5", interpolate(100, 200, 50, 0, 32, 16), 81);
    expect_equal("pixel full scale", interpolate(255, 255, 255, 255, 63, 63), 255);
    expect_equal("pixel rounds up", interpolate(1, 2, 1, 2, 0, 32), 2);

    // Depths
    expect_equal("depth 1000 200 0.5", depth(1000, table_word('h4000, 200)), 400);
    expect_equal("depth below wedge", depth(150, table_word('h4000, 200)), 0);
    expect_equal("depth cosine 1.0", depth(777, table_word('h8000, 77)), 700);
    expect_equal("depth cosine 0.75", depth(301, table_word('h6000, 1)), 225);

    // Grid: L of 0, 1, 2, 3 at the four corners of cell 0, pixel (8, 4) gives 1.0
    grid = new();
    foreach (grid.node[row, column])
      grid.node[row][column] = node_word(64 * (column + 2 * row), 64 * 3 * column - 5, 0);
    grid.refresh();
    at = grid.position(8, 4, 64);
    expect_equal("law at (8, 4)", at.law * 64 + at.law_fraction, 64);
    expect_equal("sample at (8, 4)", at.sample * 64 + at.sample_fraction, 64 * 3 / 2 - 5);
    at = grid.position(0, 0, 64);
    expect_equal("negative sample is outside", at.in_sector, 0);
    at = grid.position(16 * 31 + 15, 16 * 23 + 15, 64);
    expect_equal("law past 63 is outside", at.in_sector, 0);

    // Edge tests at the last law: integer kept, fraction forced to 0
    foreach (grid.node[row, column])
      grid.node[row][column] = node_word(64 * 47 + 40, 64 * 255 + 20, 0);
    grid.refresh();
    at = grid.position(100, 100, 48);
    expect_equal("last law inside", at.in_sector, 1);
    expect_equal("last law fraction", at.law_fraction, 0);
    expect_equal("last point fraction", at.sample_fraction, 0);
    at = grid.position(100, 100, 47);
    expect_equal("law 47 with 47 laws", at.in_sector, 0);

    // Outside flag of one node covers the four cells around it
    foreach (grid.node[row, column])
      grid.node[row][column] = node_word(64 * 2, 64 * 2, (row == 1 && column == 1));
    grid.refresh();
    expect_equal("flag below right", grid.position(31, 31, 64).in_sector, 0);
    expect_equal("flag above left", grid.position(0, 0, 64).in_sector, 0);
    expect_equal("flag clear", grid.position(32, 32, 64).in_sector, 1);

    // Ingest: DECIM 2, gain shift 1, a short law and a cut law
    ingest = new();
    ingest.law_count = 2;
    ingest.decim = 2;
    ingest.gain_shift = 1;
    ingest.gate_setting[0] = '{3, 4};
    ingest.sample(9, 0, 0, 1);
    expect_equal("sample before tuser discarded", ingest.frame_error, 1);
    ingest.clear_status();
    ingest.sample(100, 0, 1, 2);
    ingest.sample(300, 0, 0, 3);
    ingest.sample(40, 0, 0, 4);
    ingest.sample(1000, 0, 0, 5);
    ingest.sample(700, 0, 0, 6);
    ingest.sample(1000, 1, 0, 7);
    expect_equal("point 0 is 300 >> 1", ingest.filling.point[0][0], 150);
    expect_equal("point 1 saturates", ingest.filling.point[0][1], 255);
    expect_equal("point 2 of the short law", ingest.filling.point[0][2], 255);
    expect_equal("point 3 padded", ingest.filling.point[0][3], 0);
    expect_equal("law_short", ingest.law_short, 1);
    expect_equal("gate A peak", ingest.results[0].amplitude_a, 1000);
    expect_equal("gate A first index of the peak", ingest.results[0].index_a, 3);
    expect_equal("empty gate B index", ingest.results[0].index_b, 0);
    for (int index = 0; index < 2 * POINTS; index++)
      ingest.sample(index % 7, 0, 0, 10 + index);
    expect_equal("cut law ends the sector", ingest.completed.size(), 1);
    expect_equal("law_long", ingest.law_long, 1);
    ingest.sample(5, 0, 0, 1000);
    ingest.sample(5, 1, 0, 1001);
    ingest.sample(5, 0, 0, 1002);
    expect_equal("surplus then wait for tuser", ingest.frame_error, 1);
    sector = ingest.completed.pop_front();
    expect_equal("packed word", sector.word(0, 0), 64'h0000_0000_00FF_FF96);

    // Line merge: first result replaces, later only when strictly larger
    cscan = new();
    cscan.table_entry[5] = table_word('h8000, 10);
    result = '{law: 5, amplitude_a: 100, index_a: 50, amplitude_b: 7, index_b: 5, cycle: 0};
    cscan.law_done(result);
    result = '{law: 5, amplitude_a: 100, index_a: 60, amplitude_b: 8, index_b: 30, cycle: 0};
    cscan.law_done(result);
    cscan.close_line();
    expect_equal("line entry law 5", cscan.closed[0].entry[5], {16'd100, 16'd40, 16'd8, 16'd20});
    expect_equal("line entry no law", cscan.closed[0].entry[6], EMPTY_ENTRY);
    expect_equal("line number", cscan.closed[0].number, 0);

    // Pass counts of the planned geometries
    grid = scene::sector_grid(256.0, -224.0, 0.0, 608.0, 90.0, 64);
    grid.refresh();
    $display("  workload geometry: %0d passes at 8 lanes, %0d at 4 lanes", grid.image_passes(8, 64), grid.image_passes(4, 64));
    grid = scene::sector_grid(256.0, 0.0, 0.0, 608.0, 90.0, 64);
    grid.refresh();
    $display("  apex on the top edge: %0d passes at 8 lanes", grid.image_passes(8, 64));
    grid = scene::sector_grid(256.0, -8.0, 0.0, 100.0, 90.0, 64);
    grid.refresh();
    $display("  DR-01 geometry: %0d passes at 8 lanes, group 31 of row 0 takes %0d", grid.image_passes(8, 64),
             grid.group_passes(248, 0, 8, 64));
    grid = scene::zoom_grid(61);
    grid.refresh();
    $display("  zoomed grid: %0d passes at 8 lanes", grid.image_passes(8, 64));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d model checks", errors);
    $finish;
  end
endmodule
