# Golmud-PMU

Golmud-PMU is an eight-partition pattern memory cluster for a reconfigurable
dataflow AI processor, built in ASAP7 for 1.0 GHz. Each partition (`pmu`) is
a 16 KB scratchpad in 16 banks of `fakeregfile_128x64`, with its own write
and read address generators, bank-conflict check, crossbars and token
controller. The top (`pmu_cluster`) switches two 256-bit write streams and
two 256-bit read streams between the partitions, routes done and release
tokens, and gives an AHB-Lite host access to configuration and status. The
partition is hardened once and placed eight times on an L-shaped outline.

![Placed PMU](runs/pmu_place.png)

*The placed partition: 16 macros in two rows against the south edge, logic
between them and the port edge on the north side (runs/pmu_placement.rst).
The placed cluster on its L outline is in runs/pmu_cluster_place.png.*

## Status

Both levels are synthesized at full size, placed on their floorplans and
given clock trees. The PMU is routed with five DRC violations left on M3
and no antenna violation; its repair on the routed block is running. The
top's global route does not converge (runs/top_global_route.rst). The whole sign-off has not run at either
level, so **nothing is signed off**. Figures come from commit 2551c68
and the runs that runs/runs.rst lists.

| target (the specification's) | measured | from |
|---|---|---|
| read and write rate per PMU, 32 GB/s each way | 32.00 GB/s (lowest PMU, `FIGURE min_gbps`) | bench, workload run |
| read latency at most 8 cycles | 5 cycles, 6 for PMUs 2 to 4 (register count, read-pipeline model) | doc/specification.rst |
| 28,000 cells per partition (planned) | 27,892 after synthesis, 38,019 instances after global-route repair | runs/pmu_first_synthesis.rst, runs/pmu_routing.rst |
| 16,000 cells at the top (planned) | 42,975 after synthesis, PMUs as black boxes (the two read FIFOs hold 6,144 flops) | runs/pmu_first_synthesis.rst |
| 53% utilization in the partition | 51.4% placed, 56.1% after global-route repair (130.5 x 132.0 um) | runs/pmu_routing.rst |
| setup at SS with OCV, 1.0 GHz, partition | +5.9 ps after the clock tree; -39.5 ps at global route; -59.0 ps routed and extracted (TNS -572 ps) | runs/pmu_clock_tree.rst, runs/pmu_routing.rst |
| hold at SS and FF, partition | +6.5 ps after the clock tree; -2.6 ps at global route; +0.1 ps routed and extracted | runs/pmu_routing.rst |
| DRC-clean routing | PMU: 5 violations on M3 after 30 router iterations, no antenna violation | runs/pmu_routing.rst |
| setup at SS with OCV, 1.0 GHz, top | -5.4 ps placed; -3.9 ps after the clock tree (trial PMU views) | runs/top_clock_tree.rst |
| hold at SS and FF, top | -28.8 ps and -29.6 ps after the clock tree (open) | runs/top_clock_tree.rst |
| PMU clock: pin to flop or macro at most 250 ps, spread 40 ps | 223 to 266 ps at SS from the driving cell's input, 44 ps spread (placement estimates) | runs/pmu_clock_tree.rst |
| top clock: pin to PMU pin at most 300 ps, total at most 600 ps | 285 to 293 ps to the PMU pins, top registers 495 to 563 ps at SS (placement estimates) | runs/top_clock_tree.rst |
| flat skew at most 100 ps | not measured on a routed layout (115.6 ps at SS with the PMU view's own spread, placement estimates) | runs/top_clock_tree.rst |
| hold buffers under 10% of cell area | PMU 4.3% at global route; top 7.66% after the clock tree | runs/pmu_routing.rst, runs/top_clock_tree.rst |
| channels between partitions at most 12 um | 9.9 um | scripts/check_floorplan.tcl, scripts/utilization.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 15 x 939 (clk) and 1 x 95 (fclk) at the top | scripts/check_floorplan.tcl, scan simulation on placed netlists |
| SLVT at most 32% of cells | 0% (LVT only) | scripts/utilization.tcl on the placed levels |
| coverage 90% of lines and branches | top 99.38% and 99.42%, PMU 100% and 100% | `signoff run --only coverage` |
| IR drop 3%, DRC, LVS, equivalence, gate simulation | not run: no finished layout yet | |

Open: the PMU's five routing violations, its setup after routing and the
repair on the routed block, its GDS and views, the top's routing
congestion, the top's hold, every sign-off check that needs
a layout, flat timing on routed netlists, and RTL freeze. Closed at this
stage: the bench and its rate, coverage, the mutant bars, the floorplan
and scan targets, and `signoff run --early` at both levels. The project's
own checks (flat timing, utilization, scan shift, four-state reset) exist
and each fails on its bad input (`make checks-selftest`); on placed data
the scan shift passes through all 88 chains and no control output is
unknown after reset.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; rtl/model/ holds the macro's simulation model |
| tb/ | the self-checking cluster bench (11 runs) |
| model/ | Murphi models (`make model`) and the transaction-level reference model the bench uses (model/ref/) |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | synthesis settings and the Tcl stages of each level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the floorplan and scan target check, flat timing, utilization, scan shift and four-state checks |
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
| `make pmu-gds`, `make top-gds` | one level to GDS, stage by stage under build/ (placement, clock tree, global route, detailed route, repair on the routed block, extraction) |
| `make pmu-views` | the PMU's LEF and its SS, TT and FF Liberty views, one corner per session |
| `make signoff` | both levels to GDS, `signoff run` on signoff/pmu.toml and then signoff/pmu_cluster.toml, and the project's own checks |
| `make checks`, `make checks-selftest` | the project's own checks on the routed levels, and each on its bad input |
| `make model` | the Murphi models, outside CI |

Each stage reruns when the content of its inputs changes.
