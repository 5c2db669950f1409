# hibiscus_prc sign-off configuration of ECO 2 (release 1.5), 1.6 GHz grade
include = ["signoff/hibiscus_prc_fast.limits.toml", "signoff/hibiscus_prc.power.toml"]
name = "hibiscus_prc_fast-eco2"
design = "eco/eco2/design_fast.json"
patience = 3

[files]
synth = "build/eco2/synth/hibiscus_prc.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hibiscus_prc.func.sdc"]
vars = { CLOCK_PERIOD_PS = "625" }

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

# directed cases for the backoff update and its hold band, the set lock edge
# and the record copy index
[[extra_bench]]
top = "hibiscus_prc_tb"
files = ["build/eco2/src/tb/hibiscus_prc_tb.sv"]
plusargs = ["+test=backoff", "+test=lock_edge", "+test=record_copy", "+test=hold_counts",
            "+test=hold_floor", "+test=budget_zero", "+test=hold_settle", "+test=hold_wide"]

# workload window of the bench's workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# ECO 2 rewires spare cells of the release 1.4 layout and nothing else
[frozen]
start = "build/hibiscus_prc/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the spare cells that ECO 2 takes stay where they are, every other cell and the fill keep their places and masters, and only wires and vias change"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Workload power at the grade's period and standard-cell area, spares
# included, at most release 1.4's
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 11391.5
