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

# No writable PMU register has a field in bits 31:28 or 15:13 (Golmud-PMU
# interface, "PMU registers"), so those write-data bits are read by nothing.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has a field in bits 31:28 or 15:13 (interface, PMU registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORT BUDGETS
# From the integration notes: every PMU port is registered inside and the
# spine slice beside the port edge registers the other end. The scan enable
# arrives through the top's own tree, so the base entry is its 400 ps and
# every other group tightens it to 600 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "tk_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "dbg_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.60]
