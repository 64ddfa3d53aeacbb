// Coordinate skid buffer

module coord_skid #(
  parameter int WIDTH = 245,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             almost_full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0]        slot [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   claimed;
  logic [COUNT_BITS-1:0]   claimed_kept;
  logic [COUNT_BITS-1:0]   claimed_popped;

  // Store pushed groups
  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_data;
    end
  end

  assign head_valid = count != '0;
  assign head_data = slot[read_pointer];

  // Count groups claimed by the coordinate stage, stored or still in flight
  assign claimed_kept = claimed + COUNT_BITS'(reserve);
  assign claimed_popped = claimed_kept - 1'b1;

  // Select the counts late by pop, which comes from the issue stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      claimed <= '0;
      almost_full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (pop) begin
        claimed <= claimed_popped;
        almost_full <= claimed_popped >= FULL;
      end else begin
        claimed <= claimed_kept;
        almost_full <= claimed_kept >= FULL;
      end
    end
  end

  // Check the buffer bounds
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count != FULL);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
