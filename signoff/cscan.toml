include = "signoff/cscan.limits.toml"
design = "designs/cscan.json"

[files]
synth = "build/cscan/1_2_yosys.v"
odb = "build/cscan/final.odb"
gds = "build/cscan/final.gds"

# Modes
[[mode]]
name = "func_cs_on"
sdc = ["constraints/cscan/func_cs_on.sdc", "constraints/cscan/clocks.sdc", "constraints/cscan/boundary.sdc",
       "constraints/cscan/samples.sdc", "constraints/cscan/register_port.sdc", "constraints/cscan/line_stream.sdc",
       "constraints/cscan/scan.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cscan/scan_shift.sdc", "constraints/cscan/clocks.sdc", "constraints/cscan/boundary.sdc",
       "constraints/cscan/samples.sdc", "constraints/cscan/register_port.sdc", "constraints/cscan/line_stream.sdc",
       "constraints/cscan/scan.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/cscan/scan_capture.sdc", "constraints/cscan/clocks.sdc", "constraints/cscan/boundary.sdc",
       "constraints/cscan/samples.sdc", "constraints/cscan/register_port.sdc", "constraints/cscan/line_stream.sdc",
       "constraints/cscan/scan.sdc"]

# Port budgets against the top's registers, derived in constraints/cscan/boundary.sdc
[[timing.port]]
name = ["cs_*", "rst_n"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cso_*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# Power over the sustained window
# The partition is tested in the top's bench, so its window is image 0 of the same workload run, whose bounds
# the run prints in ns.
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are stitched after synthesis, so functional comparison holds scan_en low"
