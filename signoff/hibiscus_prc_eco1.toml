# hibiscus_prc sign-off configuration of ECO 1 (release 1.1)
include = ["signoff/hibiscus_prc.limits.toml", "signoff/hibiscus_prc.power.toml"]
name = "hibiscus_prc-eco1"
design = "eco/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/hibiscus_prc.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hibiscus_prc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hibiscus_prc.shift.sdc"]

# kit SRAMs with the project's simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after placement; the RTL declares the ports and ties scan_out low"

# directed cases for the backoff update, the set lock edge and the record copy index
[[extra_bench]]
top = "hibiscus_prc_tb"
files = ["build/eco1/src/tb/hibiscus_prc_tb.sv"]
plusargs = ["+test=backoff", "+test=lock_edge", "+test=record_copy"]

# workload window of the bench's workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"


# The ECO changes the release 1.0 layout and nothing else of it
[frozen]
start = "build/hibiscus_prc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds the clamp of the output samples to the routed layout of release 1.0"

# At most twice the 64 cells estimated ahead of the first run, and no
# start cell moved
[[goal]]
figure = "cells_added"
max = 128

[[goal]]
figure = "cells_moved"
max = 0
