include = "signoff/rdoq.limits.toml"
design = "design.json"

# The design is large enough that the mutant proofs need longer than the default.
patience = 4

# The flow's output folder; -D pnr=DIR judges another build of the layout.
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/rdoq_synth.v"
odb = "$pnr/6_final.odb"
gds = "$pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdoq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdoq.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and the RTL ties scan_out low"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
