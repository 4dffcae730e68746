include = "signoff/pmu.limits.toml"
design = "designs/pmu.json"

[files]
synth = "build/pmu/synth.v"
odb = "build/pmu/final.odb"
gds = "build/pmu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmu.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORT BUDGETS
# Derived in the integration notes: every PMU port is registered inside and
# the spine slice beside the port edge registers the other end.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
