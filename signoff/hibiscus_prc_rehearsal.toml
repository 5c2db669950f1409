# hibiscus_prc sign-off configuration of the metal-only change rehearsal
# The 1.6 GHz grade is the default. The 1.47 GHz grade runs with
# -D grade= -D period=680.
include = ["signoff/hibiscus_prc$grade.limits.toml", "signoff/hibiscus_prc.power.toml"]
name = "hibiscus_prc_rehearsal_$period"
design = "design$grade.json"
patience = 3

[vars]
grade = "_fast"
period = "625"

# The function is unchanged, so the release's synthesised netlist stands
[files]
synth = "build/hibiscus_prc/synth/hibiscus_prc.v"
def = "build/rehearsal/final.def"
gds = "build/rehearsal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hibiscus_prc.func.sdc"]
vars = { CLOCK_PERIOD_PS = "$period" }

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
files = ["tb/hibiscus_prc_tb.sv"]
plusargs = ["+test=backoff", "+test=lock_edge", "+test=record_copy"]

# workload window of the bench's workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The rehearsal rewires spare cells of the release layout and nothing else
[frozen]
start = "build/hibiscus_prc/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the spare inverters that the rehearsal takes stay where they are, every other cell and the fill keep their places and masters, and only wires and vias change"

# Goals of the 1.6 GHz grade, which the slower grade meets too
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 11700
