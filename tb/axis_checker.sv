// AXI4-Stream protocol checker
module axis_checker #(
  parameter string NAME = "stream",
  parameter int DATA_WIDTH = 64,
  parameter int USER_WIDTH = 16,
  parameter int PACKET_BEATS = 0,
  parameter bit QUIET_IN_RESET = 1
) (
  input logic clk,
  input logic rst_n,
  input logic tvalid,
  input logic tready,
  input logic [DATA_WIDTH-1:0] tdata,
  input logic tlast,
  input logic [USER_WIDTH-1:0] tuser
);

  bit armed = 0;
  int beats = 0;
  longint handshakes = 0;

  // Arm once reset has acted, since a gate-level run starts from a random state
  always @(posedge clk)
    if (!rst_n)
      armed <= 1;

  // Count beats of a packet
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      beats <= 0;
    else if (tvalid && tready) begin
      handshakes <= handshakes + 1;
      beats <= tlast ? 0 : beats + 1;
    end

  // Hold everything while a beat waits
  property stalled_beat_holds;
    @(posedge clk) disable iff (!rst_n || !armed)
      (tvalid && !tready) |=> (tvalid && $stable(tdata) && $stable(tlast) && $stable(tuser));
  endproperty

  a_stalled_beat_holds: assert property (stalled_beat_holds)
    else $error("%s: tvalid fell or the beat changed before its handshake", NAME);

  // Keep control signals known
  a_known: assert property (@(posedge clk) disable iff (!armed) rst_n |-> !$isunknown({tvalid, tready}))
    else $error("%s: tvalid or tready unknown", NAME);

  // Stay quiet in reset
  if (QUIET_IN_RESET) begin : quiet
    a_quiet_in_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> !tvalid)
      else $error("%s: tvalid high during reset", NAME);
  end

  // Mark the last beat of a packet of fixed length
  if (PACKET_BEATS > 0) begin : packet
    a_tlast_place: assert property (@(posedge clk) disable iff (!rst_n || !armed)
                                    (tvalid && tready) |-> (tlast == (beats == PACKET_BEATS - 1)))
      else $error("%s: tlast on beat %0d of a %0d-beat packet", NAME, beats, PACKET_BEATS);
  end

endmodule
