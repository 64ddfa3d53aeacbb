// OR clamp

module clamp_or #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic closed;

  // Force every bit high while closed
  assign closed = ~enable;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_or2_1 u_or (
      .A (data_in[i]),
      .B (closed),
      .X (data_out[i])
    );
  end

endmodule
