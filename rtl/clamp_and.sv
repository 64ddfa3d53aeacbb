// AND clamp

module clamp_and #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Place one kit gate per bit so that the clamps keep their names
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A (data_in[i]),
      .B (enable),
      .X (data_out[i])
    );
  end

endmodule
