// C-scan sample input

module cscan_samples (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cs_smp_valid,
  input  logic [15:0] cs_smp_data,
  input  logic [5:0]  cs_smp_law,
  input  logic        cs_smp_first,
  input  logic        cs_smp_last,
  input  logic        cs_step,
  input  logic        cs_isolate,

  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic [11:0] sample_index,
  output logic [5:0]  sample_law,
  output logic        sample_first,
  output logic        sample_last,
  output logic        step,
  output logic        step_arriving
);

  logic [11:0] next_index;
  logic [11:0] index;

  // Number the samples of a law
  assign index = cs_smp_first ? 12'd0 : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 12'd0;
    end else if (cs_smp_valid) begin
      next_index <= index + 12'd1;
    end
  end

  // Register the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= cs_smp_valid;
      sample_first <= cs_smp_valid & cs_smp_first;
      sample_last  <= cs_smp_valid & cs_smp_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data  <= 16'd0;
      sample_index <= 12'd0;
      sample_law   <= 6'd0;
    end else if (cs_smp_valid) begin
      sample_data  <= cs_smp_data;
      sample_index <= index;
      sample_law   <= cs_smp_law;
    end
  end

  // Drop steps while isolated
  assign step_arriving = cs_step & ~cs_isolate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= step_arriving;
    end
  end

endmodule
