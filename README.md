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
(third routing, runs/pmu_routing.rst). The placed cluster on its L
outline, with each slice spread over its strip (commit bee0f0c), is in
runs/pmu_cluster_place.png.*

## Status

**Nothing is signed off.** The PMU was routed a third time with the
changed clock-tree stage (gates of at most 12 registers, scan-enable tree
repaired after the split). Its last router violations were routed again,
it was repaired on the routed block by Vt swaps, extracted, streamed to
GDS and given views. Its third whole sign-off run (`signoff run
signoff/pmu.toml`, runs/pmu_signoff.rst) passes routing, lvs and clocks,
which failed before. Two checks still miss:
- slack: setup -0.002 ps on one input path into a clock-gate enable;
- electrical: 21 pins over the 320 ps slew limit at SS.

The route of that run was made by `make` at commit 3dbeeee. The reroute,
repair, views and GDS were run by hand at 4 threads with the stages of
commits f6cffa4 and a4e20a8. A clean `make` routes the block again
(runs/pmu_routing.rst).

The top was built again on the views of the PMU's second routing
(`make PMU_VIEWS=build/pmu_v2`, views kept from the earlier run):
- Placement now spreads each slice over its strip, which took a probe
  global route from 1,969 overflowing tracks to 21.
- The clock tree's gate taps take the shortest path. Flat skew is now
  72.9 ps at SS and the PMU pins see 285 to 293 ps (placement estimates).
- With no adjustment on the vertical layers, the global route converges
  in 9 iterations with no overflow.

On routed estimates the taps spread over 128 ps, and the stage read setup
-167.9 ps and hold -170.9 ps before its repair, which ran for more than two
hours and was stopped. The top has no detailed
route, no GDS and no sign-off run. PMU figures come from the runs named
above, top figures from commits bee0f0c and f6cffa4, and runs/runs.rst
lists the runs.

| target (the specification's) | measured | from |
|---|---|---|
| read and write rate per PMU, 32 GB/s each way | 32.00 GB/s (lowest PMU, `FIGURE min_gbps`) | bench, workload run; sign-off figure bench_min_gbps |
| read latency at most 8 cycles | 5 cycles, 6 for PMUs 2 to 4 (register count, read-pipeline model) | doc/specification.rst |
| 28,000 cells per partition (planned) | 27,892 after synthesis; 35,023 routed in the second routing (fill, decap and taps aside) | runs/pmu_first_synthesis.rst, runs/pmu_routing.rst |
| 16,000 cells at the top (planned) | 42,934 after synthesis, PMUs as black boxes (the two read FIFOs hold 6,144 flops) | runs/pmu_first_synthesis.rst |
| 53% utilization in the partition | 51.4% placed, 58.2% routed in the third routing (130.5 x 132.0 um) | runs/pmu_routing.rst |
| setup at SS with OCV, 1.0 GHz, partition | -0.002 ps at sign-off on one input path into a clock-gate enable (open); the final stage read +3.7 ps after 220 cells went to SLVT (-56.2 ps before) | sign-off slack, runs/pmu_signoff.rst |
| hold at SS and FF, partition | +4.6 ps (sign-off, all corners and modes) | runs/pmu_signoff.rst |
| DRC-clean routing, LVS | PMU: routing and lvs pass (7 router violations routed again to 0); drc passed | runs/pmu_routing.rst, runs/pmu_signoff.rst |
| clock slew at most 60 ps at TT, pin slew at most 320 ps | PMU: clocks pass; 21 pins over 320 ps at SS, up to 495 ps behind four long nets (open) | runs/pmu_signoff.rst |
| IR drop 3% (PMU share 1%) | PMU: passed (static, supplies on the 75 M6 pin shapes each) | sign-off ir |
| equivalence, gate simulation, coverage 90%, mutants | PMU: all passed (22 of 22 gate runs; coverage top 99.38%/99.42%, PMU 100%/100%) | runs/pmu_signoff.rst |
| setup at SS with OCV, 1.0 GHz, top | -66.2 ps placed; -28.3 ps after the clock tree; -167.9 ps at global route before repair (open) | runs/top_clock_tree.rst, runs/top_global_route.rst |
| hold at SS and FF, top | -5.3 ps and -33.4 ps after the clock tree, 11,601 hold buffers (7.42%); -170.9 ps at global route before repair (open) | runs/top_clock_tree.rst |
| PMU clock: pin to flop or macro at most 250 ps, spread 40 ps | 182.4 to 275.7 ps at SS routed (93.3 ps, open) | runs/pmu_routing.rst |
| top clock: pin to PMU pin at most 300 ps, total at most 600 ps | 284.9 to 292.7 ps to the PMU pins, top registers 437.8 to 502.0 ps at SS (placement estimates); taps' mean late arrivals 531 to 659 ps on global-route estimates (open) | runs/top_clock_tree.rst, runs/top_global_route.rst |
| top global route without overflow | no overflow after 9 iterations | runs/top_global_route.rst |
| flat skew at most 100 ps | 72.9 ps at SS, 55.8 ps at FF with the PMU view's own spread (placement estimates; open until routed) | runs/top_clock_tree.rst |
| hold buffers under 10% of cell area | PMU 5.1% routed; top 7.42% after the clock tree | runs/pmu_routing.rst, runs/top_clock_tree.rst |
| channels between partitions at most 12 um | 9.9 um | scripts/check_floorplan.tcl, scripts/utilization.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 15 x 939 (clk) and 1 x 95 (fclk) at the top | scripts/check_floorplan.tcl, scan simulation on placed netlists |
| SLVT at most 32% of cells | PMU 220 cells on SLVT (under 1%), and 45 on RVT | runs/pmu_routing.rst |

Open:
- PMU: one setup path at -0.002 ps and 21 slew pins.
- Top: its clock tree on routed estimates, setup and hold, its detailed
  route, GDS and whole sign-off.
- Flat timing on routed netlists (it needs the routed top), and RTL
  freeze.

Closed: the bench and its rate, coverage, the mutant bars, the floorplan
and scan targets, `signoff run --early` at both levels, and at the PMU
the sign-off checks other than the two named. The project's own checks
(flat timing, utilization, scan shift, four-state reset) exist and each
fails on its bad input (`make checks-selftest`). On placed data the scan
shift passes through all 88 chains, and no control output is unknown
after reset. On the routed PMU netlists of the second and third routings
the scan shift passes through all 8 chains.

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
| `make PMU_VIEWS=DIR top-gds` | the top on the PMU views in DIR (pmu.lef, pmu_ss.lib, pmu_tt.lib, pmu_ff.lib, final.gds), for instance a kept copy of an earlier routing's; `signoff run signoff/pmu_cluster.toml -D views=DIR` reads the same |
| `make signoff` | both levels to GDS, `signoff run` on signoff/pmu.toml and then signoff/pmu_cluster.toml, and the project's own checks |
| `make checks`, `make checks-selftest` | the project's own checks on the routed levels, and each on its bad input |
| `make model` | the Murphi models, outside CI |

Each stage reruns when the content of its inputs changes.
