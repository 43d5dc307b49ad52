include = "signoff/wdb_slice.limits.toml"
design = "designs/wdb_slice.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wdb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdb_slice_shift.sdc"]

# Port budgets of the partition: 70% of the period outside, in every mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.583]
output_ns = [0.0, 0.583]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Entry data macros
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; scan_en also opens the clock gates"

[files]
synth = "build/synth/wdb_slice/synth.v"
def = "build/pd/results/asap7/wdb_slice/base/7_eco.def"
gds = "build/gds/wdb_slice.gds"
