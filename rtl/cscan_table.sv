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

  logic        access_law;
  logic        access_reg;
  logic [5:0]  law_addr;

  logic        mem_read;
  logic        mem_write;
  logic [5:0]  mem_addr;
  logic [63:0] mem_rdata;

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
  // These flops take no reset, so that a reset never changes the macro's pins between clock edges. law_read and the
  // request are reset at once, so the accesses end at the first clock edge of rst_n. access_reg alone decides a
  // register access and selects its address, so a write that rst_n cuts lands whole at its own entry or not at all.
  always_ff @(posedge clk) begin
    access_law <= law_read;
    access_reg <= reg_go;
    if (law_read) begin
      law_addr <= law;
    end
  end

  // The register port holds the address, direction and data until the access is acknowledged
  assign mem_read  = access_law | (access_reg & ~reg_write);
  assign mem_write = access_reg & reg_write;
  assign mem_addr  = access_reg ? reg_addr : law_addr;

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
