include = "signoff/pmu_cluster.limits.toml"
design = "designs/pmu_cluster.json"
patience = 4

# The PMU's views (abstract, timing views and GDS): the routed block's, or the placed block's early views
# (-D views=build/pmu/early) for the checks that run before it is routed.
[vars]
views = "build/pmu"

[files]
synth = "build/pmu_cluster/synth.v"
odb = "build/pmu_cluster/final.odb"
gds = "build/pmu_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmu_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmu_cluster.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.v"]

[[macro]]
name = "pmu"
lef = "$views/pmu.lef"
gds = "$views/final.gds"
lib = { slow = "$views/pmu_ss.lib", typical = "$views/pmu_tt.lib", fast = "$views/pmu_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORT BUDGETS
# The locked budgets are for the functional mode. The shift mode keeps them,
# and the scan ports are driven and sampled by the tester beside the pins.
[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "tok_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.1]
