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

# frst_n is released on an fclk edge, as AHB-Lite's HRESETn, and has the AHB
# inputs' budget (Golmud-PMU interface, Resets).
[[timing.port]]
name = "frst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.1]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["tok_out_data[4]", "tok_out_data[5]", "tok_out_data[6]", "tok_out_data[7]"]
reason = "tok_out_data[7:4] is zero: a token is {kind, pmu[2:0]} in bits 3:0 (Golmud-PMU interface, Token links)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
    "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
    "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
    "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "only ahb_haddr[11:0] is decoded (Golmud-PMU interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]",
    "ahb_hprot[3]"]
reason = "the slave ignores HBURST and HPROT and takes each beat as one access (Golmud-PMU interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get OKAY with no wait (Golmud-PMU interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["tok_in_data[4]", "tok_in_data[5]", "tok_in_data[6]", "tok_in_data[7]"]
reason = "tok_in_data[7:4] is ignored: a token is {kind, pmu[2:0]} in bits 3:0 (Golmud-PMU interface, Token links)"

# CROSSINGS
# The AHB crossing (cl_cdc) joins the slave on fclk to the configuration bus
# on clk with a request toggle and an acknowledge toggle, and each half's
# hold request, armed flag and acknowledge for the resets (Golmud-PMU
# specification, Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.acknowledge_toggle", "u_cdc.core_hold", "u_cdc.core_armed",
    "u_cdc.core_hold_ack", "u_cdc.fabric_hold", "u_cdc.fabric_armed", "u_cdc.fabric_hold_ack"]
reason = "the request and acknowledge toggles and the hold handshake of the resets, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_core_rst_sync.meta", "u_core_reset_sync.meta"]
reason = "rst_n is released through the clk reset synchroniser, and seen by the fabric half through its own synchroniser so that a core reset resets both halves"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_addr", "u_ahb_slave.request_wdata"]
to = ["u_cdc.bus_write", "u_cdc.bus_addr", "u_cdc.bus_wdata"]
reason = "the slave holds the request until its acknowledge returns; the core half takes it through a clock gate opened by start, which follows from the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_error", "u_cdc.response_rdata"]
to = ["u_ahb_slave.ahb_hrdata", "u_ahb_slave.ahb_hreadyout", "u_ahb_slave.ahb_hresp", "u_ahb_slave.state"]
reason = "the core half holds the response from its acknowledge toggle until the next request; the slave reads it only when the synchronised acknowledge equals its request toggle (link_busy low)"
