// Store write buffer

module write_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wb_push,
  input  logic [63:0] wb_word,
  input  logic [2:0]  wb_bank,
  input  logic [8:0]  wb_addr,
  output logic        wb_room,
  output logic        wb_stall,

  input  logic [7:0]  rd_bank_en,

  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_word,
  output logic [1:0]  half_pending
);

  localparam int Slots = 8;

  logic [Slots-1:0]       slot_valid;
  logic [Slots-1:0][2:0]  slot_bank;
  logic [Slots-1:0][8:0]  slot_addr;
  logic [Slots-1:0][63:0] slot_word;
  logic [Slots-1:0]       slot_half;

  // Bit j of older[i] is set when slot i holds an older word than slot j
  logic [Slots-1:0][Slots-1:0] older;

  logic [Slots-1:0] eligible;
  logic [Slots-1:0] selected;
  logic [Slots-1:0] free_slot;
  logic [Slots-1:0] push_slot;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             stall_seen;

  // Find the words whose bank is idle
  always_comb begin
    for (int i = 0; i < Slots; i++) begin
      eligible[i] = slot_valid[i] & ~rd_bank_en[slot_bank[i]];
    end
  end

  // Pick the oldest of them
  always_comb begin
    for (int i = 0; i < Slots; i++) begin
      selected[i] = eligible[i] & ~|(eligible & ~older[i] & ~(Slots'(1) << i));
    end
  end

  // Drive the chosen word to the banks
  always_comb begin
    write_bank = '0;
    write_addr = '0;
    write_word = '0;
    for (int i = 0; i < Slots; i++) begin
      write_bank = write_bank | (slot_bank[i] & {3{selected[i]}});
      write_addr = write_addr | (slot_addr[i] & {9{selected[i]}});
      write_word = write_word | (slot_word[i] & {64{selected[i]}});
    end
  end

  assign write_valid = |eligible;

  // Take the lowest free slot for a push
  assign free_slot = ~slot_valid;
  assign push_slot = {Slots{wb_push}} & free_slot & (~free_slot + Slots'(1));

  // Track occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~selected) | push_slot;
    end
  end

  // Store pushed words
  always_ff @(posedge clk) begin
    for (int i = 0; i < Slots; i++) begin
      if (push_slot[i]) begin
        slot_bank[i] <= wb_bank;
        slot_addr[i] <= wb_addr;
        slot_word[i] <= wb_word;
      end
    end
  end

  // Age a pushed word behind every other word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < Slots; i++) begin
        if (push_slot[i]) begin
          older[i] <= '0;
        end else begin
          older[i] <= older[i] | push_slot;
        end
      end
    end
  end

  // Count words and flag the thresholds
  assign count_next = count + 4'(wb_push) - 4'(write_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      wb_stall <= 1'b0;
      wb_room  <= 1'b1;
    end else begin
      count    <= count_next;
      wb_stall <= count_next >= 4'd4;
      wb_room  <= count_next < 4'(Slots);
    end
  end

  // Check that no bank is read in the cycle after a stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= wb_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && stall_seen) begin
      assert (rd_bank_en == '0);
    end
  end

  // Report which halves still have words waiting
  for (genvar i = 0; i < Slots; i++) begin : g_slot_half
    assign slot_half[i] = slot_addr[i][8];
  end

  assign half_pending[0] = |(slot_valid & ~slot_half);
  assign half_pending[1] = |(slot_valid & slot_half);

endmodule
