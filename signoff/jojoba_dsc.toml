include = "signoff/jojoba_dsc.limits.toml"
design = "design.json"

[files]
synth = "build/jojoba_dsc/1_2_yosys.v"
odb = "build/jojoba_dsc/final.odb"
gds = "build/jojoba_dsc/final.gds"

# Modes
[[mode]]
name = "func_cs_on"
sdc = ["constraints/jojoba_dsc/func_cs_on.sdc", "constraints/jojoba_dsc/clocks.sdc", "constraints/jojoba_dsc/boundary.sdc",
       "constraints/jojoba_dsc/beam.sdc", "constraints/jojoba_dsc/pixel.sdc", "constraints/jojoba_dsc/cscan_stream.sdc",
       "constraints/jojoba_dsc/ring.sdc", "constraints/jojoba_dsc/scan.sdc", "constraints/jojoba_dsc/asynchronous.sdc"]

[[mode]]
name = "func_cs_off"
sdc = ["constraints/jojoba_dsc/func_cs_off.sdc", "constraints/jojoba_dsc/clocks.sdc", "constraints/jojoba_dsc/boundary.sdc",
       "constraints/jojoba_dsc/beam.sdc", "constraints/jojoba_dsc/pixel.sdc", "constraints/jojoba_dsc/cscan_stream.sdc",
       "constraints/jojoba_dsc/ring.sdc", "constraints/jojoba_dsc/scan.sdc", "constraints/jojoba_dsc/asynchronous.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/jojoba_dsc/scan_shift.sdc", "constraints/jojoba_dsc/clocks.sdc", "constraints/jojoba_dsc/boundary.sdc",
       "constraints/jojoba_dsc/beam.sdc", "constraints/jojoba_dsc/pixel.sdc", "constraints/jojoba_dsc/cscan_stream.sdc",
       "constraints/jojoba_dsc/ring.sdc", "constraints/jojoba_dsc/scan.sdc", "constraints/jojoba_dsc/asynchronous.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/jojoba_dsc/scan_capture.sdc", "constraints/jojoba_dsc/clocks.sdc", "constraints/jojoba_dsc/boundary.sdc",
       "constraints/jojoba_dsc/beam.sdc", "constraints/jojoba_dsc/pixel.sdc", "constraints/jojoba_dsc/cscan_stream.sdc",
       "constraints/jojoba_dsc/ring.sdc", "constraints/jojoba_dsc/scan.sdc", "constraints/jojoba_dsc/asynchronous.sdc"]

# Port budgets in the modes that the specification leaves open
# The scan ports take 40% of the period outside shift, as they take 20 ns of 50 while shifting.
[[timing.port]]
name = ["scan_*"]
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name = ["s_beam_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["m_pix_*", "m_cs_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["enc_step"]
modes = ["scan_shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["ring_sd*", "ring_upd"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Power over the sustained window
# The grid load over the ring takes most of the workload run, so power is averaged over image 0 alone, while every
# lane is busy, the next sector streams and the C-scan engine steps. The run prints the window's bounds in ns.
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "cscan"
lef = "build/cscan/views/cscan.lef"
gds = "build/cscan/final.gds"
lib = { slow = "build/cscan/views/cscan_slow_1p08V_125C.lib", typical = "build/cscan/views/cscan_typ_1p20V_25C.lib", fast = "build/cscan/views/cscan_fast_1p32V_m40C.lib" }

# Coverage
[[coverage.exclude]]
module = "ingest"
text = ["end else if (wb_room) begin"]
reason = "from four words on the write buffer writes a word in every cycle and takes at most one, so it never fills and wb_room stays high while a padding word waits"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["m_pix_tuser[15]"]
reason = "m_pix_tuser is the frame address 64 y + x div 8, whose largest value (24,575 for the last beat of a 512 x 384 image) leaves bit 15 at 0"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are stitched after synthesis, so functional comparison holds scan_en low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_cs_on", "func_cs_off"]
reason = "rst_n is asserted at once and released through a two-flop reset synchroniser of clk and another of ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in test_mode the reset synchronisers pass rst_n straight through, and the tester moves it only while the clocks stand"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
reason = "ring_rst_n is synchronised to ring_clk on both edges and then clears the shift path synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["cs_pwr_good"]
to = ["u_pwr.u_pg_sync.*"]
reason = "power-good is synchronised to clk on both edges into pg_sync"

[[crossing]]
scheme = "other"
from = ["cs_pwr_good"]
to = ["u_csout.cs_tready", "u_csout.entry_valid*", "u_csout.entry_age*", "u_csout.entry_data*", "u_csout.entry_user*"]
reason = "the raw power-good also closes the clamps at once, so no unknown from a dying domain reaches an always-on flop, and the C-scan slice sends a beat only if pg_capture shows power-good still high at the edge after the one that took the beat, else drops it"

[[crossing]]
scheme = "other"
from = ["cs_pwr_good"]
to = ["u_pwr.pg_capture"]
reason = "this one flop samples the raw power-good for the C-scan slice, which reads it a cycle later, and in the cycle in which power-good falls either value is safe, since the beats that the slice can send then were taken before the fall"

[[crossing]]
scheme = "other"
from = ["cs_pwr_good"]
to = ["u_regs.port_ack", "u_regs.port_rdata*"]
reason = "the register port's acknowledge and read data pass this one capture stage, and the access completes three edges later, with the captured data only if pg_sync shows power-good still high at the edge after the capture, else with 0"

[[crossing]]
scheme = "other"
from = ["cs_pwr_good"]
to = ["u_pwr.idle_history[0]", "u_pwr.isolated_state"]
reason = "the raw power-good forces the clamped idle to 1, which can only set isolated_state while isolate is 1 and up to three cycles before the fall of pg_sync sets it anyway"

[[crossing]]
scheme = "other"
from = ["cs_pwr_good"]
to = ["u_regs.sticky[3]"]
reason = "the raw power-good clears the clamped overrun pulse, which reaches this one flop alone, so an overrun in the cycle of the power loss is recorded whole or not at all, and power_lost is set in either case"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle*"]
reason = "the ring request toggle enters clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle*", "u_regs.cs_isolated*"]
reason = "the acknowledge toggle and the isolated state enter ring_clk through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write*", "u_ring.req_addr*", "u_ring.req_wdata*"]
reason = "the held frame stays unchanged from the request toggle until its acknowledge, and the core captures it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata*"]
reason = "the held response stays unchanged from the acknowledge toggle until the next request, and the ring captures it on the synchronised toggle"
