// Retained macro written from a register with an asynchronous reset
// The write enable's register takes rst_n at its RESET_B through a buffer, so the check must name it. Every other
// register has its RESET_B tied high, and the BIST port and bit mask are tied.
module macro_case (clk, rst_n, write, read, addr, wdata);
  input clk;
  input rst_n;
  input write;
  input read;
  input addr;
  input wdata;
  wire high;
  wire low;
  wire reset_buffered;
  wire mem_write;
  wire mem_read;
  wire mem_addr;
  wire mem_wdata;
  wire mem_enable;
  wire [63:0] mem_rdata;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_buf_1 reset_buffer (.A(rst_n), .X(reset_buffered));

  sg13g2_dfrbpq_1 \u_table.mem_write$_DFF_PN0_  (.CLK(clk), .D(write), .Q(mem_write), .RESET_B(reset_buffered));
  sg13g2_dfrbpq_1 \u_table.mem_read$_DFF_  (.CLK(clk), .D(read), .Q(mem_read), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_table.mem_addr$_DFF_  (.CLK(clk), .D(addr), .Q(mem_addr), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_table.mem_wdata$_DFF_  (.CLK(clk), .D(wdata), .Q(mem_wdata), .RESET_B(high));
  sg13g2_or2_1 enable (.A(mem_read), .B(mem_write), .X(mem_enable));

  RM_IHPSG13_1P_64x64_c2_bm_bist \u_table.u_sram.u_macro  (
    .A_ADDR({ mem_addr, mem_addr, mem_addr, mem_addr, mem_addr, mem_addr }),
    .A_BIST_ADDR({ low, low, low, low, low, low }),
    .A_BIST_BM({ low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low }),
    .A_BIST_CLK(low),
    .A_BIST_DIN({ low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low }),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_REN(low),
    .A_BIST_WEN(low),
    .A_BM({ high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high }),
    .A_CLK(clk),
    .A_DIN({ mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata, mem_wdata }),
    .A_DLY(high),
    .A_DOUT(mem_rdata),
    .A_MEN(mem_enable),
    .A_REN(mem_read),
    .A_WEN(mem_write)
  );
endmodule
