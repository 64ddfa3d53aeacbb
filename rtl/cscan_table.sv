// C-scan law table

module cscan_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        law_read,
  input  logic [5:0]  law,
  output logic        law_ready,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_done,

  output logic [63:0] table_data
);

  logic        reg_pending;
  logic        reg_go;

  logic        mem_read;
  logic        mem_write;
  logic [5:0]  mem_addr;
  logic [63:0] mem_rdata;

  logic        access_law;
  logic        access_reg;
  logic        land_law;
  logic        land_reg;
  logic        land_read;

  // Give the law-end read priority
  assign reg_go = (reg_request | reg_pending) & ~law_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
    end else begin
      reg_pending <= (reg_request | reg_pending) & law_read;
    end
  end

  // Drive the macro from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read   <= 1'b0;
      mem_write  <= 1'b0;
      access_law <= 1'b0;
      access_reg <= 1'b0;
    end else begin
      mem_read   <= law_read | (reg_go & ~reg_write);
      mem_write  <= reg_go & reg_write;
      access_law <= law_read;
      access_reg <= reg_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= 6'd0;
    end else if (law_read | reg_go) begin
      mem_addr <= law_read ? law : reg_addr;
    end
  end

  // The write data stays in the register port until it is acknowledged
  sram_64x64 u_sram (
    .clk   (clk),
    .read  (mem_read),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (reg_wdata),
    .rdata (mem_rdata)
  );

  // Capture the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_law  <= 1'b0;
      land_reg  <= 1'b0;
      land_read <= 1'b0;
    end else begin
      land_law  <= access_law;
      land_reg  <= access_reg;
      land_read <= mem_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data <= 64'd0;
    end else if (land_read) begin
      table_data <= mem_rdata;
    end
  end

  // Report completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      law_ready <= 1'b0;
      reg_done  <= 1'b0;
    end else begin
      law_ready <= land_law;
      reg_done  <= land_reg;
    end
  end

endmodule
