include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth/mig_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after a first placement"

# slice port budgets, derived in the floorplan guide so that they hold in all
# four mirrored placements
[[timing.port]]
name = ["xm_*", "xs_*", "ctl_*", "slice_id*"]
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.1, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["clk_core"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

[[allow]]
what = "unread_input"
names = ["test_mode", "xm_rsp_valid"]
reason = "the slice has no test clock or reset bypass of its own, and the turn engine takes returned words by their fixed nine-cycle latency, so neither input is read"

# full-load window of the workload run: three steady angle periods
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[coverage.exclude]]
module = "mig_interp"
text = ["if (!value[18] && value[17:15] != 3'b000)", "else if (value[18] && value[17:15] != 3'b111)"]
reason = "the weight is at most 65535/65536, so a + rnd((b - a) * frac, 16) lies between the two 16-bit source bins and the clamp of v never acts"
