// Testbench stimulus
package jojoba_stimulus;
  import jojoba_model::*;

  localparam real PI = 3.14159265358979;

  // Seeded generator, so that a run repeats in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Fixed-point position with 6 fraction bits
  function automatic int fixed(real value);
    real scaled;
    scaled = value * 64.0;
    if (scaled > 32767.0)
      scaled = 32767.0;
    if (scaled < -32768.0)
      scaled = -32768.0;
    return int'($floor(scaled + 0.5));
  endfunction

  // Grids of the runs, as class methods so that each is compiled once
  class scene;

    // Sector seen from an apex: laws spread over the span, points over the radii
    static function grid_model sector_grid(real apex_x, real apex_y, real radius_first, real radius_last,
                                           real span_degrees, int laws);
      grid_model grid;
      grid = new();
      for (int index = 0; index < GRID_NODES; index++) begin
        real dx;
        real dy;
        real radius;
        real angle;
        real law;
        real sample;
        bit outside;
        dx = CELL * (index % GRID_COLUMNS) - apex_x;
        dy = CELL * (index / GRID_COLUMNS) - apex_y;
        radius = $sqrt(dx * dx + dy * dy);
        angle = $atan2(dx, dy) * 180.0 / PI;
        law = (angle + span_degrees / 2.0) / span_degrees * (laws - 1);
        sample = (radius - radius_first) / (radius_last - radius_first) * (POINTS - 1);

        // Flag only nodes above the apex or far from the sector, so that the edge tests decide its border
        outside = dy < 0.0 || law < -16.0 || law > laws + 15.0 || sample > POINTS + 64.0;
        grid.set_node(index, node_word(fixed(law), fixed(sample), outside));
      end
      return grid;
    endfunction

    // Zoomed grid: laws from law_first on the left to law_first + 2 on the right
    static function grid_model zoom_grid(int law_first);
      grid_model grid;
      grid = new();
      for (int index = 0; index < GRID_NODES; index++) begin
        real law;
        real sample;
        law = law_first + 1.98 * (index % GRID_COLUMNS) / (GRID_COLUMNS - 1);
        sample = 250.0 * (index / GRID_COLUMNS) / (GRID_ROWS - 1) + 4.0 * (index % GRID_COLUMNS) / (GRID_COLUMNS - 1);
        grid.set_node(index, node_word(fixed(law), fixed(sample), 0));
      end
      return grid;
    endfunction

    // Zoomed grid in two bands: laws from law_upper to law_upper + 0.98 across the upper half and from
    // law_lower across the lower half, so that every pass of a band reads one fixed set of banks.
    // Points run from 254 on the top row down to 0, so that an image reads the last words of its laws first.
    static function grid_model band_grid(int law_upper, int law_lower);
      grid_model grid;
      grid = new();
      for (int index = 0; index < GRID_NODES; index++) begin
        int row;
        int column;
        real law;
        real sample;
        row = index / GRID_COLUMNS;
        column = index % GRID_COLUMNS;
        law = ((row <= GRID_ROWS / 2) ? law_upper : law_lower) + 0.98 * column / (GRID_COLUMNS - 1);
        sample = 254.0 - 250.0 * row / (GRID_ROWS - 1) - 4.0 * column / (GRID_COLUMNS - 1);
        grid.set_node(index, node_word(fixed(law), fixed(sample), 0));
      end
      return grid;
    endfunction
  endclass

  // Envelope of one law: noise and one echo
  class law_samples;
    int data[];

    function new(random_source random, int samples, int noise, int echo_index, int echo_amplitude, int echo_width);
      data = new[samples];
      foreach (data[index]) begin
        int distance;
        data[index] = random.range(0, noise);
        distance = (index > echo_index) ? index - echo_index : echo_index - index;
        if (distance < echo_width)
          data[index] += echo_amplitude - echo_amplitude * distance / echo_width;
        if (data[index] > 65535)
          data[index] = 65535;
      end
    endfunction
  endclass

endpackage
