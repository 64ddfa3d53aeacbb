// C-scan register port

module cscan_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cs_reg_req,
  input  logic        cs_reg_write,
  input  logic [6:0]  cs_reg_addr,
  input  logic [63:0] cs_reg_wdata,
  output logic        cso_reg_ack,
  output logic [63:0] cso_reg_rdata,

  output logic        table_request,
  output logic        table_write,
  output logic [5:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata,

  output logic [11:0] gate_a_start,
  output logic [12:0] gate_a_end,
  output logic [11:0] gate_b_start,
  output logic [12:0] gate_b_end
);

  localparam logic [6:0] GATE_A = 7'd64;
  localparam logic [6:0] GATE_B = 7'd65;

  logic        request;
  logic        write;
  logic [6:0]  addr;
  logic [63:0] wdata;

  logic [11:0] gate_a_width;
  logic [11:0] gate_b_width;

  logic        local_ack;
  logic [63:0] local_rdata;

  // Register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cs_reg_req;
    end
  end

  // Hold the access without a reset, since it drives the table macro's pins
  always_ff @(posedge clk) begin
    if (cs_reg_req) begin
      write <= cs_reg_write;
      addr  <= cs_reg_addr;
      wdata <= cs_reg_wdata;
    end
  end

  // Pass table accesses on
  assign table_request = request & ~addr[6];
  assign table_write   = write;
  assign table_addr    = addr[5:0];
  assign table_wdata   = wdata;

  // Write the gate registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_a_start <= 12'd0;
      gate_a_width <= 12'd0;
      gate_a_end   <= 13'd0;
    end else if (request & write & (addr == GATE_A)) begin
      gate_a_start <= wdata[11:0];
      gate_a_width <= wdata[27:16];
      gate_a_end   <= {1'b0, wdata[11:0]} + {1'b0, wdata[27:16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_b_start <= 12'd0;
      gate_b_width <= 12'd0;
      gate_b_end   <= 13'd0;
    end else if (request & write & (addr == GATE_B)) begin
      gate_b_start <= wdata[11:0];
      gate_b_width <= wdata[27:16];
      gate_b_end   <= {1'b0, wdata[11:0]} + {1'b0, wdata[27:16]};
    end
  end

  // Answer the gate and unused addresses at once
  assign local_ack = request & addr[6];

  always_comb begin
    local_rdata = 64'd0;
    if (addr == GATE_A) begin
      local_rdata[11:0]  = gate_a_start;
      local_rdata[27:16] = gate_a_width;
    end else if (addr == GATE_B) begin
      local_rdata[11:0]  = gate_b_start;
      local_rdata[27:16] = gate_b_width;
    end
  end

  // Return the acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cso_reg_ack <= 1'b0;
    end else begin
      cso_reg_ack <= local_ack | table_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cso_reg_rdata <= 64'd0;
    end else if (local_ack & ~write) begin
      cso_reg_rdata <= local_rdata;
    end else if (table_done & ~write) begin
      cso_reg_rdata <= table_rdata;
    end
  end

endmodule
