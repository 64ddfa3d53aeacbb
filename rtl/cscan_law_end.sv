// C-scan law-end work

module cscan_law_end (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_last,
  input  logic [5:0]  sample_law,
  input  logic        line,
  input  logic        closing,

  input  logic [15:0] gate_a_peak,
  input  logic [11:0] gate_a_index,
  input  logic [15:0] gate_b_peak,
  input  logic [11:0] gate_b_index,

  output logic        table_read,
  output logic [5:0]  law,
  input  logic        table_ready,
  input  logic [31:0] table_entry,

  output logic        line_read,
  output logic        line_merge,
  output logic        line_write,
  output logic [63:0] line_wdata,
  input  logic [63:0] line_data,
  input  logic        line_entry_valid,

  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    MULTIPLY,
    WRITE
  } phase_t;

  phase_t      phase;
  logic [3:0]  step_count;

  logic        last_check;
  logic [5:0]  law_check;
  logic        result_valid;
  logic [5:0]  result_law;
  logic        result_line;

  logic        queued;
  logic        queued_line;
  logic [5:0]  queued_law;
  logic [15:0] queued_amplitude_a;
  logic [11:0] queued_index_a;
  logic [15:0] queued_amplitude_b;
  logic [11:0] queued_index_b;
  logic        start;
  logic [5:0]  work_law;

  logic [15:0] cosine;
  logic [15:0] wedge;
  logic [16:0] lead_a;
  logic [16:0] lead_b;
  logic [11:0] travel_a;
  logic [11:0] travel_b;
  logic        merge_a;
  logic        merge_b;
  logic        take_a;
  logic        take_b;

  logic [15:0] product_a_high;
  logic [11:0] product_a_low;
  logic [15:0] product_b_high;
  logic [11:0] product_b_low;
  logic [16:0] sum_a;
  logic [16:0] sum_b;
  logic [15:0] depth_a;
  logic [15:0] depth_b;

  // Follow the gate pipeline to the law end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_check <= 1'b0;
      law_check  <= 6'd0;
    end else begin
      last_check <= sample_last;
      law_check  <= sample_law;
    end
  end

  // Take the law number with its gate results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_law   <= 6'd0;
    end else begin
      result_valid <= last_check;
      result_law   <= law_check;
    end
  end

  // A law ending after a step that still waits belongs to the next line
  assign result_line = line ^ closing;

  // Queue one law's results. Two law ends can be one cycle apart (a full law,
  // then a law of one sample or a restart of law 0), but the ingest holds the
  // beam port while it pads a law that ends early, so any three law ends span
  // at least 35 cycles, against 17 cycles of work for each law.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= 1'b0;
      queued_line <= 1'b0;
      queued_law  <= 6'd0;
    end else if (result_valid) begin
      queued      <= 1'b1;
      queued_line <= result_line;
      queued_law  <= result_law;
    end else if (start) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_amplitude_a <= 16'd0;
      queued_index_a     <= 12'd0;
      queued_amplitude_b <= 16'd0;
      queued_index_b     <= 12'd0;
    end else if (result_valid) begin
      queued_amplitude_a <= gate_a_peak;
      queued_index_a     <= gate_a_index;
      queued_amplitude_b <= gate_b_peak;
      queued_index_b     <= gate_b_index;
    end
  end

  // Check that a waiting result is never overwritten
  // The check waits for the reset, since a gate-level bench starts the registers at random values.
  always_ff @(posedge clk) begin
    if (rst_n & result_valid) begin
      assert (~queued | start);
    end
  end

  // Start a law once its line is accumulating
  assign start = (phase == IDLE) & queued & (queued_line == line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_law <= 6'd0;
    end else if (start) begin
      work_law <= queued_law;
    end
  end

  assign law = start ? queued_law : work_law;

  // Hold a swap for the accumulating line's laws
  assign busy = (phase != IDLE) | (queued & (queued_line == line)) | (result_valid & (result_line == line));

  // Step through the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      step_count <= 4'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= TABLE;
          end
        end
        TABLE: begin
          if (table_ready) begin
            phase      <= MULTIPLY;
            step_count <= 4'd0;
          end
        end
        MULTIPLY: begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd11) begin
            phase <= WRITE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Read the table and the accumulating entry
  assign table_read = start;
  assign line_read  = start;

  // Remove the wedge delay: the index less the delay is negative where the delay exceeds it, and the travel is then 0
  assign wedge    = table_entry[31:16];
  assign lead_a   = {5'd0, product_a_low} - {1'b0, wedge};
  assign lead_b   = {5'd0, product_b_low} - {1'b0, wedge};
  assign travel_a = lead_a[16] ? 12'd0 : lead_a[11:0];
  assign travel_b = lead_b[16] ? 12'd0 : lead_b[11:0];

  // Decide the merge per gate once the table entry lands, and hand the merged amplitudes to the line then
  assign merge_a    = ~line_entry_valid | (product_a_high > line_data[63:48]);
  assign merge_b    = ~line_entry_valid | (product_b_high > line_data[31:16]);
  assign line_merge = (phase == TABLE) & table_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= 16'd0;
      take_a <= 1'b0;
      take_b <= 1'b0;
    end else if (line_merge) begin
      cosine <= table_entry[15:0];
      take_a <= merge_a;
      take_b <= merge_b;
    end
  end

  // Hold the amplitude and index from the start to the table entry, then multiply the travel by the cosine, one
  // bit a cycle
  assign sum_a = {1'b0, product_a_high} + (product_a_low[0] ? {1'b0, cosine} : 17'd0);
  assign sum_b = {1'b0, product_b_high} + (product_b_low[0] ? {1'b0, cosine} : 17'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a_high <= 16'd0;
      product_a_low  <= 12'd0;
      product_b_high <= 16'd0;
      product_b_low  <= 12'd0;
    end else if (start) begin
      product_a_high <= queued_amplitude_a;
      product_a_low  <= queued_index_a;
      product_b_high <= queued_amplitude_b;
      product_b_low  <= queued_index_b;
    end else if (line_merge) begin
      product_a_high <= 16'd0;
      product_a_low  <= travel_a;
      product_b_high <= 16'd0;
      product_b_low  <= travel_b;
    end else if (phase == MULTIPLY) begin
      product_a_high <= sum_a[16:1];
      product_a_low  <= {sum_a[0], product_a_low[11:1]};
      product_b_high <= sum_b[16:1];
      product_b_low  <= {sum_b[0], product_b_low[11:1]};
    end
  end

  // Keep bits 27 to 15 of the product
  assign depth_a = {3'd0, product_a_high[15:3]};
  assign depth_b = {3'd0, product_b_high[15:3]};

  // Merge into the entry: the amplitudes with line_merge, the depths with line_write
  assign line_write = phase == WRITE;

  assign line_wdata[63:48] = merge_a ? product_a_high : line_data[63:48];
  assign line_wdata[47:32] = take_a ? depth_a : line_data[47:32];
  assign line_wdata[31:16] = merge_b ? product_b_high : line_data[31:16];
  assign line_wdata[15:0]  = take_b ? depth_b : line_data[15:0];

endmodule
