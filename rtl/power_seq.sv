// C-scan power sequencer

module power_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic cs_pwr_good,
  input  logic cfg_isolate,
  input  logic cso_idle,
  input  logic slice_idle,

  output logic pg_sync,
  output logic pg_capture,
  output logic cs_ready,
  output logic isolated,
  output logic cs_rst_n,
  output logic cs_clk,
  output logic clamp_en_stream,
  output logic clamp_en_port,
  output logic pwr_set_isolate,
  output logic st_power_lost
);

  logic       pg_sync_last;
  logic       isolate_last;
  logic [2:0] idle_history;
  logic       idle_confirmed;
  logic       isolated_state;
  logic       power_lost;
  logic       partition_reset_n;
  logic       pg_held;
  logic       partition_run;

  // Synchronise power-good
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_pg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cs_pwr_good),
    .q     (pg_sync)
  );

  // Capture power-good once for the C-scan slice
  // A beat taken at one edge is whole only if power-good is still high at the next, which pg_sync shows a cycle
  // too late for the slice to drop the beat. The flop resets to 1, unlike the synchroniser's first stage, so that
  // synthesis keeps the two apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pg_capture <= 1'b1;
    end else begin
      pg_capture <= cs_pwr_good;
    end
  end

  // Gate the partition clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pg_sync | test_mode),
    .test_enable (scan_en),
    .gclk        (cs_clk)
  );

  // Hold the partition in reset for two cycles of its running clock after power-good, so that its
  // registers are cleared while clocked; a single register releases and asserts the reset, so that
  // it cannot glitch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pg_held       <= 1'b0;
      partition_run <= 1'b0;
    end else begin
      pg_held       <= pg_sync;
      partition_run <= pg_sync & pg_held;
    end
  end

  assign cs_ready = partition_run;

  // Reset the partition, bypassing power-good in test mode
  assign partition_reset_n = rst_n & partition_run;

  sg13g2_mux2_1 u_reset_bypass (
    .A0 (partition_reset_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (cs_rst_n)
  );

  // Idle is forced high as soon as power-good falls, up to three cycles before pg_sync does,
  // so it counts only after it has held for four cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_history <= 3'd0;
      isolate_last <= 1'b1;
    end else begin
      idle_history <= {idle_history[1:0], cso_idle};
      isolate_last <= cfg_isolate;
    end
  end

  assign idle_confirmed = cso_idle & (&idle_history) & slice_idle;

  // Isolate once the line has left, and release at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolated_state <= 1'b1;
    end else begin
      isolated_state <= cfg_isolate & (isolated_state | ~pg_sync | (isolate_last & idle_confirmed));
    end
  end

  assign isolated = isolated_state & cfg_isolate;

  // Open the clamps
  assign clamp_en_stream = (~isolated & pg_sync & cs_pwr_good) | test_mode;
  assign clamp_en_port   = (pg_sync & cs_pwr_good) | test_mode;

  // Flag power lost while the clamps were open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pg_sync_last <= 1'b0;
      power_lost   <= 1'b0;
    end else begin
      pg_sync_last <= pg_sync;
      power_lost   <= pg_sync_last & ~pg_sync & ~isolated;
    end
  end

  assign pwr_set_isolate = power_lost;
  assign st_power_lost   = power_lost;

endmodule
