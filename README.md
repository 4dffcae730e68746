# Golmud-PMU

Golmud-PMU is an eight-partition pattern memory cluster for a reconfigurable
dataflow AI processor, built in ASAP7 for 1.0 GHz. Each partition (`pmu`) is
a 16 KB scratchpad in 16 banks of `fakeregfile_128x64`, with its own write
and read address generators, bank-conflict check, crossbars and token
controller. The top (`pmu_cluster`) switches two 256-bit write streams and
two 256-bit read streams between the partitions, routes done and release
tokens, and gives an AHB-Lite host access to configuration and status. The
partition is hardened once and placed eight times on an L-shaped outline.

![Routed PMU](runs/pmu_final.png)

*The routed partition (130.5 x 132.0 um): 16 register files in pairs along
the south edge, logic between them and the port edge on the north side
(runs/pmu_routing.rst). The placed cluster on its L outline is in
runs/pmu_cluster_place.png.*

## Status

**Nothing is signed off.** The PMU is routed, repaired on the routed
block, extracted and streamed to GDS, and its whole sign-off ran twice:
the second run (`signoff run signoff/pmu.toml`, routing of commit e25c167
with the repair of 241a5db and the RTL of b2b38c9) passed 23 checks and
failed 4: routing and lvs (16 router violations in one spot, two of them
shorts), clocks (clock slew at TT) and electrical (slew on the scan
enable's pins). The flow's clock-tree stage has the fixes for the last two
since 0dd1b4a, and a stage that routes the nets of the router's last
violations again since d8ebaa2 (on a copy of the signed-off routing it
cleared all 16); the PMU has not been through them yet. The top is
placed and given its clock tree on the routed PMU's views; a probe global
route of ten overflow iterations leaves 3,317 overflowing tracks (43,984
after five on the earlier floorplan), at two slice junctions under the
notch. The top has no finished global route, no detailed route, no GDS
and no sign-off run. PMU figures come from the runs named above, top
figures from commit 5c57145, and runs/runs.rst lists the runs.

| target (the specification's) | measured | from |
|---|---|---|
| read and write rate per PMU, 32 GB/s each way | 32.00 GB/s (lowest PMU, `FIGURE min_gbps`) | bench, workload run; sign-off figure bench_min_gbps |
| read latency at most 8 cycles | 5 cycles, 6 for PMUs 2 to 4 (register count, read-pipeline model) | doc/specification.rst |
| 28,000 cells per partition (planned) | 27,892 after synthesis, 35,023 routed (fill, decap and taps aside) | runs/pmu_first_synthesis.rst, runs/pmu_routing.rst |
| 16,000 cells at the top (planned) | 42,934 after synthesis, PMUs as black boxes (the two read FIFOs hold 6,144 flops) | runs/pmu_first_synthesis.rst |
| 53% utilization in the partition | 51.4% placed, 56.1% routed (130.5 x 132.0 um) | runs/pmu_routing.rst |
| setup at SS with OCV, 1.0 GHz, partition | +6.9 ps routed and extracted, after 229 cells went to SLVT (-70.1 ps before) | sign-off slack, runs/pmu_signoff.rst |
| hold at SS and FF, partition | +3.0 ps (sign-off, all corners and modes) | runs/pmu_signoff.rst |
| DRC-clean routing, LVS | PMU: 16 router violations in one 2.3 x 3.7 um spot, 2 of them shorts (open); drc passed on 40 of 196 windows | runs/pmu_routing.rst, runs/pmu_signoff.rst |
| clock slew at most 60 ps at TT, pin slew at most 320 ps | PMU: 102.4 ps at 166 clock pins; 369 pins over 320 ps, on the scan enable (open) | runs/pmu_signoff.rst |
| IR drop 3% (PMU share 1%) | PMU: passed (static, supplies on the 75 M6 pin shapes each) | sign-off ir |
| equivalence, gate simulation, coverage 90%, mutants | PMU: all passed (22 of 22 gate runs; coverage top 99.38%/99.42%, PMU 100%/100%) | runs/pmu_signoff.rst |
| setup at SS with OCV, 1.0 GHz, top | -8.7 ps placed; -40.7 ps after the clock tree | runs/top_clock_tree.rst |
| hold at SS and FF, top | -53.8 ps and -44.7 ps after the clock tree, 11,138 hold buffers (7.31%) (open) | runs/top_clock_tree.rst |
| PMU clock: pin to flop or macro at most 250 ps, spread 40 ps | 168.9 to 255.2 ps at SS routed (86.3 ps, open) | runs/pmu_routing.rst |
| top clock: pin to PMU pin at most 300 ps, total at most 600 ps | 297.4 to 306.2 ps to the PMU pins, top registers 445.8 to 554.4 ps at SS (placement estimates, open) | runs/top_clock_tree.rst |
| top global route without overflow | 3,317 overflowing tracks after ten iterations (probe, open) | runs/top_global_route.rst |
| flat skew at most 100 ps | 112.9 ps at SS with the PMU view's own spread (placement estimates, open) | runs/top_clock_tree.rst |
| hold buffers under 10% of cell area | PMU 4.3% routed; top 7.31% after the clock tree | runs/pmu_routing.rst, runs/top_clock_tree.rst |
| channels between partitions at most 12 um | 9.9 um | scripts/check_floorplan.tcl, scripts/utilization.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 15 x 939 (clk) and 1 x 95 (fclk) at the top | scripts/check_floorplan.tcl, scan simulation on placed netlists |
| SLVT at most 32% of cells | PMU 229 of 35,023 cells (0.65%), and 60 on RVT | runs/pmu_routing.rst |

Open: the PMU's 16 routing violations, its clock slew and scan-enable
slew (each with a change in the flow that the PMU has not been built
with), the top's global route, its
hold and clock spread, its detailed route, GDS and whole sign-off, flat
timing and scan shift on routed netlists, and RTL freeze. Closed: the
bench and its rate, coverage, the mutant bars, the floorplan and scan
targets, `signoff run --early` at both levels, and at the PMU the
sign-off checks other than the four named. The project's own checks
(flat timing, utilization, scan shift, four-state reset) exist and each
fails on its bad input (`make checks-selftest`); on placed data the scan
shift passes through all 88 chains and no control output is unknown
after reset.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; rtl/model/ holds the macro's simulation model |
| tb/ | the self-checking cluster bench (11 runs) |
| model/ | Murphi models (`make model`) and the transaction-level reference model the bench uses (model/ref/) |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | synthesis settings and the Tcl stages of each level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the floorplan and scan target check, flat timing, utilization, scan shift and four-state checks, and the global-route probe |
| tests/ | bad inputs that each check must fail on, and the benches of the scan and four-state checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), Yosys, Verilator, KLayout, `jq`, and the `signoff` command,
which is the project's sign-off. `make model` needs rumur from Debian's
packages.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs (the test command): `signoff run --only lock,design,bench` at both levels with mutants at the top, the partition flow through placement, the floorplan and scan check and its failing case, views of the partition, the top's floorplan and its check, and `signoff run --early` at both levels |
| `make pmu-gds`, `make top-gds` | one level to GDS, stage by stage under build/ (placement, clock tree, global route, detailed route, reroute of the router's last violations, repair on the routed block, extraction) |
| `make pmu-views` | the PMU's LEF and its SS, TT and FF Liberty views, one corner per session |
| `make signoff` | both levels to GDS, `signoff run` on signoff/pmu.toml and then signoff/pmu_cluster.toml, and the project's own checks |
| `make checks`, `make checks-selftest` | the project's own checks on the routed levels, and each on its bad input |
| `make model` | the Murphi models, outside CI |

Each stage reruns when the content of its inputs changes.
