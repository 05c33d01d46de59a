# ---------------------------------------------------------------------------
# xdb_port.toml  Sign-off configuration of the port partition
# ---------------------------------------------------------------------------

include = "signoff/xdb_port.limits.toml"
design  = "designs/xdb_port.json"

# -D stage=3_place judges the placed database with --only
[vars]
stage = "6_final"

[files]
synth = "build/xdb_port/1_synth.v"
odb   = "build/xdb_port/$stage.odb"
gds   = "build/xdb_port/$stage.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xdb_port.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/xdb_port.scan.sdc"]

# ---------------------------------------------------------------------------
# Partition port budgets (doc/spec.rst, Partition budgets)
# ---------------------------------------------------------------------------

# Scan ports, and every port in scan mode, are held to the tightest budget
[[timing.port]]
name      = "*"
modes     = ["func", "scan"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3.0

[[timing.port]]
name      = "s_*"
modes     = ["func"]
input_ns  = [-0.005, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "n_*"
modes     = ["func"]
input_ns  = [-0.005, 0.650]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "evt_*"
modes     = ["func"]
output_ns = [-0.030, 0.600]

[[timing.port]]
name      = "err_*"
modes     = ["func"]
output_ns = [-0.030, 0.600]

# ---------------------------------------------------------------------------
# Fabric header fields that the partition does not use
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["n_ig_hdr[160]", "n_ig_hdr[161]", "n_ig_hdr[162]", "n_ig_hdr[163]", "n_ig_hdr[164]", "n_ig_hdr[165]"]
reason = "reserved bits 5:0 of the fabric header, sent as 0 (interface specification, Header formats)"

[[allow]]
what   = "unread_input"
names  = ["n_eg_hdr[160]", "n_eg_hdr[161]", "n_eg_hdr[162]", "n_eg_hdr[163]", "n_eg_hdr[164]", "n_eg_hdr[165]", "n_eg_hdr[166]", "n_eg_hdr[167]", "n_eg_hdr[168]", "n_eg_hdr[169]", "n_eg_hdr[170]", "n_eg_hdr[171]", "n_eg_hdr[172]", "n_eg_hdr[173]", "n_eg_hdr[174]", "n_eg_hdr[175]", "n_eg_hdr[184]", "n_eg_hdr[185]", "n_eg_hdr[186]", "n_eg_hdr[187]", "n_eg_hdr[188]", "n_eg_hdr[189]", "n_eg_hdr[190]", "n_eg_hdr[191]"]
reason = "of a received fabric header only src_domain is used; dst_domain, fabric_tag, class and the reserved bits are routing fields of the crossbar (interface specification, Header formats)"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan and resets
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through xdb_rst_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan"]
reason = "scan_mode bypasses the reset synchronizer so that the tester drives reset directly"

# ---------------------------------------------------------------------------
# Partition bench
# ---------------------------------------------------------------------------

# The error report's outputs reach no pin of the top, so their rule for
# err_valid 0 is checked on the partition alone
[[extra_bench]]
top      = "xdb_port_tb"
files    = ["tb/xdb_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
