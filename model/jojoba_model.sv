// Reference model
package jojoba_model;

  // Sizes
  localparam int IMAGE_WIDTH = 512;
  localparam int IMAGE_HEIGHT = 384;
  localparam int CELL = 16;
  localparam int GRID_COLUMNS = 33;
  localparam int GRID_ROWS = 25;
  localparam int GRID_NODES = GRID_COLUMNS * GRID_ROWS;
  localparam int MAX_LAWS = 64;
  localparam int POINTS = 256;
  localparam int WORDS_PER_LAW = 32;
  localparam int BEATS_PER_IMAGE = IMAGE_WIDTH * IMAGE_HEIGHT / 8;
  localparam int LINE_BEATS = 64;
  localparam logic [63:0] EMPTY_ENTRY = 64'h0000_FFFF_0000_FFFF;

  // Register addresses
  localparam int ADDRESS_GRID = 'h000;
  localparam int ADDRESS_TABLE = 'h340;
  localparam int ADDRESS_GATE_A = 'h380;
  localparam int ADDRESS_GATE_B = 'h381;
  localparam int ADDRESS_CTRL = 'h3C0;
  localparam int ADDRESS_SECTOR = 'h3C1;
  localparam int ADDRESS_CS_CTRL = 'h3C2;
  localparam int ADDRESS_STATUS = 'h3C3;
  localparam int ADDRESS_ID = 'h3C4;

  // Status bits
  localparam int STATUS_LAW_SHORT = 0;
  localparam int STATUS_LAW_LONG = 1;
  localparam int STATUS_FRAME_ERROR = 2;
  localparam int STATUS_CS_OVERRUN = 3;
  localparam int STATUS_POWER_LOST = 4;
  localparam int STATUS_CS_ISOLATED = 8;
  localparam int STATUS_IMAGE_BUSY = 9;
  localparam int STATUS_CS_POWER = 10;

  typedef struct {
    int start;
    int width;
  } gate_t;

  typedef struct {
    int law;
    int amplitude_a;
    int index_a;
    int amplitude_b;
    int index_b;
    longint cycle;
  } law_result_t;

  // Display point of a peak
  function automatic int display_point(int peak, int gain_shift);
    int shifted;
    shifted = peak >> gain_shift;
    return (shifted > 255) ? 255 : shifted;
  endfunction

  // Sector register fields
  function automatic logic [63:0] sector_word(int law_count, int decim, int gain_shift);
    logic [63:0] word;
    word = '0;
    word[5:0] = 6'(law_count - 1);
    word[11:8] = 4'(decim - 1);
    word[19:16] = 4'(gain_shift);
    return word;
  endfunction

  function automatic logic [63:0] gate_word(gate_t gate);
    logic [63:0] word;
    word = '0;
    word[11:0] = 12'(gate.start);
    word[27:16] = 12'(gate.width);
    return word;
  endfunction

  function automatic logic [63:0] table_word(int cosine, int wedge);
    logic [63:0] word;
    word = '0;
    word[15:0] = 16'(cosine);
    word[31:16] = 16'(wedge);
    return word;
  endfunction

  // Grid node fields
  function automatic logic [63:0] node_word(int law_position, int sample_position, bit outside);
    logic [63:0] word;
    word = '0;
    word[15:0] = 16'(sample_position);
    word[31:16] = 16'(law_position);
    word[32] = outside;
    return word;
  endfunction

  function automatic int node_law(logic [63:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int node_sample(logic [63:0] word);
    return int'($signed(word[15:0]));
  endfunction

  // Depth of a gate result
  function automatic int depth(int index, logic [63:0] entry);
    longint travelled;
    longint cosine;
    cosine = longint'(entry[15:0]);
    travelled = longint'(index) - longint'(entry[31:16]);
    if (travelled < 0)
      travelled = 0;
    return int'((travelled * cosine) >>> 15);
  endfunction

  // Bilinear interpolation of four points
  function automatic int interpolate(int p00, int p01, int p10, int p11, int law_fraction, int sample_fraction);
    int near;
    int far;
    near = p00 * (64 - sample_fraction) + p01 * sample_fraction;
    far = p10 * (64 - sample_fraction) + p11 * sample_fraction;
    return (near * (64 - law_fraction) + far * law_fraction + 2048) >> 12;
  endfunction

  // Pixel position after the edge tests
  typedef struct {
    bit in_sector;
    int law;
    int law_fraction;
    int sample;
    int sample_fraction;
  } position_t;

  // Display points of one sector
  class sector_points;
    byte unsigned point[MAX_LAWS][POINTS];
    int law_count;
    int number;

    function new(int law_count = MAX_LAWS, int number = 0);
      this.law_count = law_count;
      this.number = number;
      foreach (point[law, p])
        point[law][p] = 0;
    endfunction

    function int at(int law, int p);
      if (law < 0 || law >= MAX_LAWS || p < 0 || p >= POINTS)
        return 0;
      return int'(point[law][p]);
    endfunction

    // Pack eight points into one store word
    function logic [63:0] word(int law, int index);
      logic [63:0] packed_word;
      for (int lane = 0; lane < 8; lane++)
        packed_word[8 * lane +: 8] = point[law][8 * index + lane];
      return packed_word;
    endfunction
  endclass

  // Ingest framing, point packing and gate results
  class ingest_model;
    typedef enum {WAIT_START, IN_LAW, SURPLUS} state_t;

    int law_count = MAX_LAWS;
    int decim = 1;
    int gain_shift = 0;
    gate_t gate_setting[2];

    state_t state;
    int sector_law_count;
    int sector_decim;
    int sector_gain_shift;
    int law;
    int index;
    int peak;
    int sectors_started;
    sector_points filling;
    sector_points completed[$];
    law_result_t results[$];

    bit law_short;
    bit law_long;
    bit frame_error;
    int restarts;
    int discarded;

    gate_t law_gate[2];
    int gate_amplitude[2];
    int gate_index[2];

    function new();
      gate_setting[0] = '{0, 0};
      gate_setting[1] = '{0, 0};
      reset();
    endfunction

    // Reset of the ingest and its sector store halves
    function void reset();
      state = WAIT_START;
      law = 0;
      index = 0;
      peak = 0;
      filling = null;
      completed.delete();
      results.delete();
    endfunction

    function void clear_status();
      law_short = 0;
      law_long = 0;
      frame_error = 0;
    endfunction

    function void start_law();
      index = 0;
      peak = 0;
    endfunction

    // Gate settings are taken at the law's first sample
    function void take_gates();
      for (int gate = 0; gate < 2; gate++) begin
        law_gate[gate] = gate_setting[gate];
        gate_amplitude[gate] = 0;
        gate_index[gate] = gate_setting[gate].start;
      end
    endfunction

    // Null tests go into a variable first, because Verilator 5.046 gets a bit ANDed with one wrong
    function bit sector_filling();
      bit open;
      open = filling != null;
      return state == IN_LAW || (state == SURPLUS && open);
    endfunction

    function void start_sector();
      if (sector_filling())
        restarts++;
      sector_law_count = law_count;
      sector_decim = decim;
      sector_gain_shift = gain_shift;
      filling = new(sector_law_count, sectors_started);
      sectors_started++;
      law = 0;
      state = IN_LAW;
      start_law();
    endfunction

    // Close the point that holds the current sample
    function void close_point();
      filling.point[law][index / sector_decim] = byte'(display_point(peak, sector_gain_shift));
      peak = 0;
    endfunction

    function void finish_law(longint cycle);
      law_result_t result;
      result.law = law;
      result.amplitude_a = gate_amplitude[0];
      result.index_a = gate_index[0];
      result.amplitude_b = gate_amplitude[1];
      result.index_b = gate_index[1];
      result.cycle = cycle;
      results.push_back(result);
    endfunction

    function void next_law();
      if (law == sector_law_count - 1) begin
        completed.push_back(filling);
        filling = null;
        state = WAIT_START;
      end
      else begin
        law++;
        state = IN_LAW;
        start_law();
      end
    endfunction

    // The sector's last law was cut: wait for the next sector
    function void end_surplus();
      if (filling == null)
        state = WAIT_START;
      else
        next_law();
    endfunction

    // One accepted sample
    function void sample(int data, bit last, bit user, longint cycle);
      int samples_per_law;
      if (user) begin
        if (sector_filling())
          frame_error = 1;
        start_sector();
      end
      else if (state == WAIT_START) begin
        frame_error = 1;
        discarded++;
        return;
      end
      else if (state == SURPLUS) begin
        discarded++;
        if (last)
          end_surplus();
        return;
      end

      // Peak hold and gates
      samples_per_law = POINTS * sector_decim;
      if (index == 0)
        take_gates();
      if (data > peak)
        peak = data;
      for (int gate = 0; gate < 2; gate++)
        if (index >= law_gate[gate].start && index < law_gate[gate].start + law_gate[gate].width
            && data > gate_amplitude[gate]) begin
          gate_amplitude[gate] = data;
          gate_index[gate] = index;
        end

      // Point and law ends
      if (last || index % sector_decim == sector_decim - 1)
        close_point();
      if (last && index < samples_per_law - 1) begin
        law_short = 1;
        finish_law(cycle);
        next_law();
      end
      else if (index == samples_per_law - 1) begin
        finish_law(cycle);
        if (last)
          next_law();
        else begin
          law_long = 1;
          state = SURPLUS;
          if (law == sector_law_count - 1) begin
            completed.push_back(filling);
            filling = null;
          end
        end
      end
      else
        index++;
    endfunction
  endclass

  // One C-scan line
  class cscan_line;
    logic [63:0] entry[LINE_BEATS];
    int number;
  endclass

  // C-scan gates, depth and line merge
  class cscan_model;
    logic [63:0] table_entry[MAX_LAWS];
    int amplitude_a[MAX_LAWS];
    int depth_a[MAX_LAWS];
    int amplitude_b[MAX_LAWS];
    int depth_b[MAX_LAWS];
    bit valid[MAX_LAWS];
    int line_number;
    int laws_in_line;
    cscan_line closed[$];

    function new();
      foreach (table_entry[law])
        table_entry[law] = '0;
      reset();
    endfunction

    // Reset of the partition
    function void reset();
      line_number = 0;
      closed.delete();
      clear_line();
    endfunction

    function void clear_line();
      laws_in_line = 0;
      foreach (valid[law])
        valid[law] = 0;
    endfunction

    // Merge one law's gate results into the accumulating line
    function void law_done(law_result_t result);
      int law;
      int new_depth_a;
      int new_depth_b;
      law = result.law;
      new_depth_a = depth(result.index_a, table_entry[law]);
      new_depth_b = depth(result.index_b, table_entry[law]);
      laws_in_line++;
      if (!valid[law]) begin
        valid[law] = 1;
        amplitude_a[law] = result.amplitude_a;
        depth_a[law] = new_depth_a;
        amplitude_b[law] = result.amplitude_b;
        depth_b[law] = new_depth_b;
        return;
      end
      if (result.amplitude_a > amplitude_a[law]) begin
        amplitude_a[law] = result.amplitude_a;
        depth_a[law] = new_depth_a;
      end
      if (result.amplitude_b > amplitude_b[law]) begin
        amplitude_b[law] = result.amplitude_b;
        depth_b[law] = new_depth_b;
      end
    endfunction

    function logic [63:0] entry(int law);
      if (!valid[law])
        return EMPTY_ENTRY;
      return {16'(amplitude_a[law]), 16'(depth_a[law]), 16'(amplitude_b[law]), 16'(depth_b[law])};
    endfunction

    // Close the accumulating line and queue it for streaming
    function void close_line();
      cscan_line line;
      line = new();
      line.number = line_number & 'hFFFF;
      foreach (line.entry[law])
        line.entry[law] = entry(law);
      closed.push_back(line);
      line_number++;
      clear_line();
    endfunction

    function cscan_model copy();
      cscan_model other;
      other = new();
      other.table_entry = table_entry;
      other.amplitude_a = amplitude_a;
      other.depth_a = depth_a;
      other.amplitude_b = amplitude_b;
      other.depth_b = depth_b;
      other.valid = valid;
      other.line_number = line_number;
      other.laws_in_line = laws_in_line;
      foreach (closed[i])
        other.closed.push_back(closed[i]);
      return other;
    endfunction
  endclass

  // Grid, coordinate generator and pixel lanes
  class grid_model;
    logic [63:0] node[GRID_ROWS][GRID_COLUMNS];
    int position_law[IMAGE_HEIGHT][IMAGE_WIDTH];
    int position_sample[IMAGE_HEIGHT][IMAGE_WIDTH];
    bit flagged[IMAGE_HEIGHT][IMAGE_WIDTH];

    function new();
      foreach (node[row, column])
        node[row][column] = '0;
    endfunction

    function void set_node(int index, logic [63:0] word);
      node[index / GRID_COLUMNS][index % GRID_COLUMNS] = word;
    endfunction

    function logic [63:0] get_node(int index);
      return node[index / GRID_COLUMNS][index % GRID_COLUMNS];
    endfunction

    // Vertical stage: V has 10 fraction bits
    function int vertical(int upper, int lower, int weight);
      return 16 * upper + weight * (lower - upper);
    endfunction

    // Horizontal stage: P = H >>> 8 has 6 fraction bits
    function int horizontal(int left, int right, int weight);
      int h;
      h = 16 * left + weight * (right - left);
      return h >>> 8;
    endfunction

    // Positions of every pixel before the edge tests
    function void refresh();
      for (int y = 0; y < IMAGE_HEIGHT; y++) begin
        int row;
        int weight_y;
        row = y / CELL;
        weight_y = y % CELL;
        for (int column = 0; column < GRID_COLUMNS - 1; column++) begin
          int law_left;
          int law_right;
          int sample_left;
          int sample_right;
          bit flag_left;
          bit flag_right;
          law_left = vertical(node_law(node[row][column]), node_law(node[row + 1][column]), weight_y);
          law_right = vertical(node_law(node[row][column + 1]), node_law(node[row + 1][column + 1]), weight_y);
          sample_left = vertical(node_sample(node[row][column]), node_sample(node[row + 1][column]), weight_y);
          sample_right = vertical(node_sample(node[row][column + 1]), node_sample(node[row + 1][column + 1]), weight_y);
          flag_left = node[row][column][32] | node[row + 1][column][32];
          flag_right = node[row][column + 1][32] | node[row + 1][column + 1][32];
          for (int weight_x = 0; weight_x < CELL; weight_x++) begin
            int x;
            x = CELL * column + weight_x;
            position_law[y][x] = horizontal(law_left, law_right, weight_x);
            position_sample[y][x] = horizontal(sample_left, sample_right, weight_x);
            flagged[y][x] = flag_left | flag_right;
          end
        end
      end
    endfunction

    // Edge tests against the last law and the last point
    function position_t position(int x, int y, int law_count);
      position_t result;
      int law_position;
      int sample_position;
      law_position = position_law[y][x];
      sample_position = position_sample[y][x];
      result.law = law_position >>> 6;
      result.law_fraction = law_position & 63;
      result.sample = sample_position >>> 6;
      result.sample_fraction = sample_position & 63;
      result.in_sector = !flagged[y][x] && law_position >= 0 && sample_position >= 0
                      && result.law <= law_count - 1 && result.sample <= POINTS - 1;
      if (result.law == law_count - 1)
        result.law_fraction = 0;
      if (result.sample == POINTS - 1)
        result.sample_fraction = 0;
      return result;
    endfunction

    function int pixel(sector_points sector, int x, int y);
      position_t at;
      at = position(x, y, sector.law_count);
      if (!at.in_sector)
        return 0;
      return interpolate(sector.at(at.law, at.sample),
                         sector.at(at.law, at.sample + 1),
                         sector.at(at.law + 1, at.sample),
                         sector.at(at.law + 1, at.sample + 1),
                         at.law_fraction, at.sample_fraction);
    endfunction

    // Beat at a frame address: pixel x mod 8 in byte x mod 8
    function logic [63:0] beat(sector_points sector, int address);
      logic [63:0] data;
      int y;
      int x0;
      y = address / (IMAGE_WIDTH / 8);
      x0 = 8 * (address % (IMAGE_WIDTH / 8));
      for (int lane = 0; lane < 8; lane++)
        data[8 * lane +: 8] = 8'(pixel(sector, x0 + lane, y));
      return data;
    endfunction

    // Passes of the group that starts at pixel x0 of row y
    function int group_passes(int x0, int y, int lanes, int law_count);
      position_t at[8];
      bit left[8];
      int base_law;
      int base_word;
      int passes;
      int remaining;
      remaining = 0;
      for (int lane = 0; lane < lanes; lane++) begin
        at[lane] = position(x0 + lane, y, law_count);
        left[lane] = at[lane].in_sector;
        if (left[lane])
          remaining++;
      end
      if (remaining == 0)
        return 1;

      // First pass: lowest law, then lowest sample at that law
      base_law = 1 << 30;
      for (int lane = 0; lane < lanes; lane++)
        if (left[lane] && at[lane].law < base_law)
          base_law = at[lane].law;
      base_word = 1 << 30;
      for (int lane = 0; lane < lanes; lane++)
        if (left[lane] && at[lane].law == base_law && at[lane].sample / 8 < base_word)
          base_word = at[lane].sample / 8;
      passes = 0;
      while (remaining > 0) begin
        passes++;
        for (int lane = 0; lane < lanes; lane++)
          if (left[lane] && at[lane].law >= base_law && at[lane].law <= base_law + 1
              && at[lane].sample >= 8 * base_word && at[lane].sample <= 8 * base_word + 14) begin
            left[lane] = 0;
            remaining--;
          end

        // Later passes: the lowest-numbered lane left
        for (int lane = lanes - 1; lane >= 0; lane--)
          if (left[lane]) begin
            base_law = at[lane].law;
            base_word = at[lane].sample / 8;
          end
      end
      return passes;
    endfunction

    function int image_passes(int lanes, int law_count);
      int total;
      total = 0;
      for (int y = 0; y < IMAGE_HEIGHT; y++)
        for (int x0 = 0; x0 < IMAGE_WIDTH; x0 += lanes)
          total += group_passes(x0, y, lanes, law_count);
      return total;
    endfunction
  endclass

endpackage
