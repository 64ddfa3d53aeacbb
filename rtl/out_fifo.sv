// Output FIFO

module out_fifo #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             taken
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        slot [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    bypass;
  logic                    write;
  logic                    read;

  // Pass a beat straight on when the FIFO is empty and the writer takes it
  assign empty = count == '0;
  assign out_valid = !empty || in_valid;
  assign out_data = empty ? in_data : slot[read_pointer];
  assign taken = out_valid && out_ready;
  assign bypass = empty && out_ready;
  assign write = in_valid && !bypass;
  assign read = !empty && out_ready;

  // Store every arriving beat, so that the slot enables do not wait for out_ready.
  // A bypassed beat leaves the write pointer in place and is overwritten by the next one.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(read);
    end
  end

  // Check that the issue credits keep the FIFO from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> count != COUNT_BITS'(DEPTH));

endmodule
