// C-scan line memories

module cscan_lines (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        swap,
  output logic        accumulating,

  input  logic        line_read,
  input  logic        line_merge,
  input  logic        line_write,
  input  logic [5:0]  line_addr,
  input  logic [63:0] line_wdata,
  output logic [63:0] line_data,
  output logic        line_entry_valid,

  input  logic        stream_read,
  input  logic [5:0]  stream_addr,
  input  logic        stream_capture,
  input  logic [5:0]  stream_entry_addr,
  output logic [63:0] stream_data,
  output logic        stream_entry_valid
);

  logic [63:0] written [2];

  logic        mem_read [2];
  logic        mem_write [2];
  logic [5:0]  mem_addr [2];
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata [2];
  logic        land [2];
  logic [63:0] captured [2];

  // Swap the lines and clear the new line's entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
    end else if (swap) begin
      accumulating <= ~accumulating;
    end
  end

  // Only the accumulating line is written, so both share the write data
  // The law-end unit gives an entry's amplitudes when it merges them and its depths when it writes the entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= 64'd0;
    end else begin
      if (line_merge) begin
        mem_wdata[63:48] <= line_wdata[63:48];
        mem_wdata[31:16] <= line_wdata[31:16];
      end
      if (line_write) begin
        mem_wdata[47:32] <= line_wdata[47:32];
        mem_wdata[15:0]  <= line_wdata[15:0];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_line
    logic owner;

    assign owner = accumulating == m[0];

    // Mark the entries that a law wrote
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[m] <= 64'd0;
      end else if (swap & ~owner) begin
        written[m] <= 64'd0;
      end else if (owner & line_write) begin
        written[m][line_addr] <= 1'b1;
      end
    end

    // Drive the macro from flops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_read[m]  <= 1'b0;
        mem_write[m] <= 1'b0;
        mem_addr[m]  <= 6'd0;
      end else begin
        mem_read[m]  <= owner ? line_read : stream_read;
        mem_write[m] <= owner & line_write;
        mem_addr[m]  <= owner ? line_addr : stream_addr;
      end
    end

    sram_64x64 u_sram (
      .clk   (clk),
      .read  (mem_read[m]),
      .write (mem_write[m]),
      .addr  (mem_addr[m]),
      .wdata (mem_wdata),
      .rdata (mem_rdata[m])
    );

    // Capture the read data at the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        land[m] <= 1'b0;
      end else begin
        land[m] <= mem_read[m];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[m] <= 64'd0;
      end else if (land[m] & (owner | stream_capture)) begin
        captured[m] <= mem_rdata[m];
      end
    end
  end

  // Select each side's line
  assign line_data          = captured[accumulating];
  assign line_entry_valid   = written[accumulating][line_addr];
  assign stream_data        = captured[~accumulating];
  assign stream_entry_valid = written[~accumulating][stream_entry_addr];

endmodule
