// C-scan engine partition

module cscan (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  input  logic        cs_smp_valid,
  input  logic [15:0] cs_smp_data,
  input  logic [5:0]  cs_smp_law,
  input  logic        cs_smp_first,
  input  logic        cs_smp_last,
  input  logic        cs_step,
  input  logic        cs_isolate,
  input  logic        cs_tready,

  input  logic        cs_reg_req,
  input  logic        cs_reg_write,
  input  logic [6:0]  cs_reg_addr,
  input  logic [63:0] cs_reg_wdata,
  output logic        cso_reg_ack,
  output logic [63:0] cso_reg_rdata,

  output logic        cso_tvalid,
  output logic [63:0] cso_tdata,
  output logic [15:0] cso_tuser,
  output logic        cso_idle,
  output logic        cso_overrun
);

  logic        sample_valid;
  logic [15:0] sample_data;
  logic [11:0] sample_index;
  logic [5:0]  sample_law;
  logic        sample_first;
  logic        sample_last;
  logic        step;
  logic        step_arriving;

  logic [11:0] gate_a_start;
  logic [12:0] gate_a_end;
  logic [11:0] gate_b_start;
  logic [12:0] gate_b_end;
  logic [15:0] gate_a_peak;
  logic [11:0] gate_a_index;
  logic [15:0] gate_b_peak;
  logic [11:0] gate_b_index;

  logic        reg_table_request;
  logic        reg_table_write;
  logic [5:0]  reg_table_addr;
  logic [63:0] reg_table_wdata;
  logic        reg_table_done;
  logic [63:0] table_data;

  logic        table_read;
  logic        table_ready;
  logic [5:0]  law;

  logic        line_read;
  logic        line_merge;
  logic        line_write;
  logic [63:0] line_wdata;
  logic [63:0] line_data;
  logic        line_entry_valid;
  logic        law_busy;

  logic        swap;
  logic        accumulating;
  logic        closing;
  logic        stream_read;
  logic [5:0]  stream_addr;
  logic        stream_capture;
  logic [5:0]  stream_entry_addr;
  logic [63:0] stream_data;
  logic        stream_entry_valid;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  cscan_samples u_samples (
    .clk           (clk),
    .rst_n         (rst_n),
    .cs_smp_valid  (cs_smp_valid),
    .cs_smp_data   (cs_smp_data),
    .cs_smp_law    (cs_smp_law),
    .cs_smp_first  (cs_smp_first),
    .cs_smp_last   (cs_smp_last),
    .cs_step       (cs_step),
    .cs_isolate    (cs_isolate),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_index  (sample_index),
    .sample_law    (sample_law),
    .sample_first  (sample_first),
    .sample_last   (sample_last),
    .step          (step),
    .step_arriving (step_arriving)
  );

  cscan_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cs_reg_req    (cs_reg_req),
    .cs_reg_write  (cs_reg_write),
    .cs_reg_addr   (cs_reg_addr),
    .cs_reg_wdata  (cs_reg_wdata),
    .cso_reg_ack   (cso_reg_ack),
    .cso_reg_rdata (cso_reg_rdata),
    .table_request (reg_table_request),
    .table_write   (reg_table_write),
    .table_addr    (reg_table_addr),
    .table_wdata   (reg_table_wdata),
    .table_done    (reg_table_done),
    .table_rdata   (table_data),
    .gate_a_start  (gate_a_start),
    .gate_a_end    (gate_a_end),
    .gate_b_start  (gate_b_start),
    .gate_b_end    (gate_b_end)
  );

  cscan_gate u_gate_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .sample_index (sample_index),
    .gate_start   (gate_a_start),
    .gate_end     (gate_a_end),
    .peak         (gate_a_peak),
    .peak_index   (gate_a_index)
  );

  cscan_gate u_gate_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .sample_index (sample_index),
    .gate_start   (gate_b_start),
    .gate_end     (gate_b_end),
    .peak         (gate_b_peak),
    .peak_index   (gate_b_index)
  );

  cscan_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .law_read    (table_read),
    .law         (law),
    .law_ready   (table_ready),
    .reg_request (reg_table_request),
    .reg_write   (reg_table_write),
    .reg_addr    (reg_table_addr),
    .reg_wdata   (reg_table_wdata),
    .reg_done    (reg_table_done),
    .table_data  (table_data)
  );

  cscan_law_end u_law_end (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_last      (sample_last),
    .sample_law       (sample_law),
    .line             (accumulating),
    .closing          (closing),
    .gate_a_peak      (gate_a_peak),
    .gate_a_index     (gate_a_index),
    .gate_b_peak      (gate_b_peak),
    .gate_b_index     (gate_b_index),
    .table_read       (table_read),
    .law              (law),
    .table_ready      (table_ready),
    .table_entry      (table_data[31:0]),
    .line_read        (line_read),
    .line_merge       (line_merge),
    .line_write       (line_write),
    .line_wdata       (line_wdata),
    .line_data        (line_data),
    .line_entry_valid (line_entry_valid),
    .busy             (law_busy)
  );

  cscan_lines u_lines (
    .clk                (clk),
    .rst_n              (rst_n),
    .swap               (swap),
    .accumulating       (accumulating),
    .line_read          (line_read),
    .line_merge         (line_merge),
    .line_write         (line_write),
    .line_addr          (law),
    .line_wdata         (line_wdata),
    .line_data          (line_data),
    .line_entry_valid   (line_entry_valid),
    .stream_read        (stream_read),
    .stream_addr        (stream_addr),
    .stream_capture     (stream_capture),
    .stream_entry_addr  (stream_entry_addr),
    .stream_data        (stream_data),
    .stream_entry_valid (stream_entry_valid)
  );

  cscan_stream u_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .step               (step),
    .step_arriving      (step_arriving),
    .law_busy           (law_busy),
    .swap               (swap),
    .closing            (closing),
    .stream_read        (stream_read),
    .stream_addr        (stream_addr),
    .stream_capture     (stream_capture),
    .stream_entry_addr  (stream_entry_addr),
    .stream_data        (stream_data),
    .stream_entry_valid (stream_entry_valid),
    .cs_tready          (cs_tready),
    .cso_tvalid         (cso_tvalid),
    .cso_tdata          (cso_tdata),
    .cso_tuser          (cso_tuser),
    .cso_idle           (cso_idle),
    .cso_overrun        (cso_overrun)
  );

endmodule
