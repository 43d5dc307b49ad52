# Top level after its first functional ECO
# It runs at commit b5e5d17, where make eco-signoff builds the ECO top; the top of later commits
# is laid out from RTL that carries the change.

include = ["signoff/wdb_top.limits.toml", "signoff/wdb_top.bumps.toml", "signoff/wdb_top.crossings.toml"]
design = "build/eco1/src/designs/wdb_top_eco1.json"

# The top's DRC and mutant runs take several times the default time-outs
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wdb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdb_top_shift.sdc"]

# Staging macros
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Entry data macros inside the slices
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Slice partition, placed four times
[[macro]]
name = "wdb_slice"
lef = "build/pd/results/asap7/wdb_slice/base/wdb_slice.lef"
gds = "build/gds/wdb_slice.gds"
lib = { slow = "build/pd/results/asap7/wdb_slice/base/wdb_slice_slow.lib", typical = "build/pd/results/asap7/wdb_slice/base/wdb_slice_typical.lib", fast = "build/pd/results/asap7/wdb_slice/base/wdb_slice_fast.lib" }
report = "build/so_wdb_slice_full/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; scan_en also opens the clock gates"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["dfi_wrdata_mask_p0", "dfi_wrdata_mask_p1"]
reason = "writes are full lines, so the DFI write masks are tied low"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte offset in csr_addr bits 1:0 is ignored"

[[allow]]
what = "unread_input"
names = ["wr_addr[30]", "wr_addr[31]", "lkp_addr[30]", "lkp_addr[31]"]
reason = "address bits 31:30 are not used and the fabric drives them low"

[files]
synth = "build/synth/wdb_top_eco1/synth.v"
def = "build/pd/results/asap7/wdb_top/eco1/7_eco.def"
gds = "build/gds/wdb_top_eco1.gds"

# The ECO starts from the routed base top and may change wiring alone. The changed nets are
# routed on M2 to M4, so M5 to M9 and the vias above M4 must stay as they were.
[frozen]
start = "build/pd/results/asap7/wdb_top/base/7_eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only ECO on spare cells: every cell, pin and the outline stay, and the rerouted nets use M1 to M4 alone"

# No cell is added, removed or moved; the rerouted nets are recorded
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
