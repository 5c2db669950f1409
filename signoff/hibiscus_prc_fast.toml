# hibiscus_prc sign-off configuration, 1.6 GHz grade
include = ["signoff/hibiscus_prc_fast.limits.toml", "signoff/hibiscus_prc.power.toml"]
design = "design_fast.json"
patience = 3

[files]
synth = "build/hibiscus_prc/synth/hibiscus_prc.v"
def = "build/hibiscus_prc/final.def"
gds = "build/hibiscus_prc/final.gds"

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

# directed cases for the backoff update, the set lock edge, the record copy index
# and the hold band of the backoff update (release 1.5)
[[extra_bench]]
top = "hibiscus_prc_tb"
files = ["tb/hibiscus_prc_tb.sv"]
plusargs = ["+test=backoff", "+test=lock_edge", "+test=record_copy", "+test=hold_counts",
            "+test=hold_floor", "+test=budget_zero", "+test=hold_settle", "+test=hold_wide"]

# workload window of the bench's workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 1.3 goals: workload power at 625 ps and standard-cell area
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 11700
