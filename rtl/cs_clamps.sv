// C-scan partition clamps

module cs_clamps (
  input  logic        clamp_en_stream,
  input  logic        clamp_en_port,

  input  logic [3:0]  scan_out,
  input  logic        cso_reg_ack,
  input  logic [63:0] cso_reg_rdata,
  input  logic        cso_tvalid,
  input  logic [63:0] cso_tdata,
  input  logic [15:0] cso_tuser,
  input  logic        cso_idle,
  input  logic        cso_overrun,

  output logic [3:0]  clamped_scan_out,
  output logic        clamped_reg_ack,
  output logic [63:0] clamped_reg_rdata,
  output logic        clamped_tvalid,
  output logic [63:0] clamped_tdata,
  output logic [15:0] clamped_tuser,
  output logic        clamped_idle,
  output logic        clamped_overrun
);

  // Register port and scan chains
  clamp_and #(.WIDTH(4)) u_scan_out (
    .enable   (clamp_en_port),
    .data_in  (scan_out),
    .data_out (clamped_scan_out)
  );

  clamp_and #(.WIDTH(1)) u_reg_ack (
    .enable   (clamp_en_port),
    .data_in  (cso_reg_ack),
    .data_out (clamped_reg_ack)
  );

  clamp_and #(.WIDTH(64)) u_reg_rdata (
    .enable   (clamp_en_port),
    .data_in  (cso_reg_rdata),
    .data_out (clamped_reg_rdata)
  );

  // Line stream and overrun
  clamp_and #(.WIDTH(1)) u_tvalid (
    .enable   (clamp_en_stream),
    .data_in  (cso_tvalid),
    .data_out (clamped_tvalid)
  );

  clamp_and #(.WIDTH(64)) u_tdata (
    .enable   (clamp_en_stream),
    .data_in  (cso_tdata),
    .data_out (clamped_tdata)
  );

  clamp_and #(.WIDTH(16)) u_tuser (
    .enable   (clamp_en_stream),
    .data_in  (cso_tuser),
    .data_out (clamped_tuser)
  );

  clamp_and #(.WIDTH(1)) u_overrun (
    .enable   (clamp_en_stream),
    .data_in  (cso_overrun),
    .data_out (clamped_overrun)
  );

  // Idle reads 1 while the partition is off
  clamp_or #(.WIDTH(1)) u_idle (
    .enable   (clamp_en_port),
    .data_in  (cso_idle),
    .data_out (clamped_idle)
  );

endmodule
