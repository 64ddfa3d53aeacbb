// C-scan gate peak

module cscan_gate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [15:0] sample_data,
  input  logic [11:0] sample_index,

  input  logic [11:0] gate_start,
  input  logic [12:0] gate_end,

  output logic [15:0] peak,
  output logic [11:0] peak_index
);

  logic [11:0] law_start;
  logic [12:0] law_end;
  logic [11:0] start;
  logic [12:0] stop;

  logic        check_valid;
  logic        check_first;
  logic        check_inside;
  logic [15:0] check_data;
  logic [11:0] check_index;

  logic [15:0] base_peak;
  logic [11:0] base_index;

  // Take the settings at the first sample
  assign start = sample_first ? gate_start : law_start;
  assign stop  = sample_first ? gate_end : law_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      law_start <= 12'd0;
      law_end   <= 13'd0;
    end else if (sample_valid & sample_first) begin
      law_start <= gate_start;
      law_end   <= gate_end;
    end
  end

  // Test the index against the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      check_first  <= 1'b0;
      check_inside <= 1'b0;
    end else begin
      check_valid  <= sample_valid;
      check_first  <= sample_valid & sample_first;
      check_inside <= sample_valid & (sample_index >= start) & ({1'b0, sample_index} < stop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_data  <= 16'd0;
      check_index <= 12'd0;
    end else if (sample_valid) begin
      check_data  <= sample_data;
      check_index <= sample_index;
    end
  end

  // Restart from amplitude 0 at the gate start
  assign base_peak  = check_first ? 16'd0 : peak;
  assign base_index = check_first ? law_start : peak_index;

  // Keep the first occurrence of the peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak       <= 16'd0;
      peak_index <= 12'd0;
    end else if (check_valid) begin
      if (check_inside & (check_data > base_peak)) begin
        peak       <= check_data;
        peak_index <= check_index;
      end else begin
        peak       <= base_peak;
        peak_index <= base_index;
      end
    end
  end

endmodule
