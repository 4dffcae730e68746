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
outline, with the spine's crowded row spread by a partial blockage
during global placement (commit 8dde7c8), is in
runs/pmu_cluster_place.png.*

## Status

**The design is not signed off**: the top is not routed, and no
`make signoff` has run from a clean checkout. The RTL is frozen at commit
b2b38c9 (doc/specification.rst, RTL freeze, with the measured outlines).

PMU: `signoff run signoff/pmu.toml` gives **SIGNOFF PASS** (28 checks) on
its third routing, repaired by the committed stages run by hand: the
repair on the routed block of commit aa17ccd and the repair that routes
again of commit 94f0b4b, then the final stage and GDS
(runs/pmu_signoff.rst). That database was not rebuilt by `make`: its
detailed route came from `make` at commit 3dbeeee and its reroute and
later stages were run by hand. The new stage closed the last miss,
electrical: it put a buffer halfway along each of the four nets that
route round the register files, routed them again to no violation, and
setup stayed at +12.3 ps, hold at +4.7 ps. The scan shift passes through
all 8 chains of that final netlist.

The fifth routing of the PMU, built by `make` to GDS and views (commit
fddad94), does not pass: `signoff run signoff/pmu.toml` fails routing and
lvs on 4 router violations in one spot of the read crossbar, beside the
M2-to-M5 via stacks of the strap at x 49 um (two of them M2 shorts), and
clocks on 69.3 ps of clock slew at TT (limit 60 ps) at 9 clock pins of
`u_rd_xbar.index_clock`; setup is +4.3 ps, hold +5.4 ps, and the 25
other checks pass (runs/pmu_signoff.rst, pending rows in
signoff/pending). The recorded sign-off figures in runs/signoff.csv are
still the third routing's.

Top, built by `make` on the fifth routing's PMU views: the global-route
stage routes the clock nets alone first and gives them those guides for
the detailed route (commit 272989f), and now routes every net again
after its setup repair (commit fddad94), since the repair's incremental
route stopped with congestion on the spread placement. The detailed
route did not converge: 8,267 violations after seven iterations, falling
6 to 8% an iteration, most of them in the switch's read side, where the
clock-tree stage had filled the placement's blockage again with hold
buffers. 8,843 of its 11,642 hold buffers served scan inputs, since the
chains, stitched at placement, crossed clock leaves at 11,535 links. The
clock-tree stage now orders the chains again on the built tree, leaf by
leaf (commit 3c2089c): 2,915 links between leaves, chain wire 87.8 to
44.2 mm, hold buffers 11,660 (7.43%) to 6,541 (4.31%), and the stage
reads setup -0.3 ps and hold +10.1 ps (SS) and +9.9 ps (FF), against
-26.2 ps and -8.2 ps before; the scan shift passes all 80 chains on that
netlist. The global route after it has no overflow; the clock nets routed
alone read 275.7 to 293.8 ps at the PMU pins (budget 300 ps) and 82.4 ps
of flat skew at SS, 49.4 ps at FF. A probe of its detailed route (14
threads) had 56,318 and 18,748 violations after the first two
iterations, against 63,294 and 24,601 before the chains were ordered;
a third of them still lie in the switch's read side (x 100 to 150 um,
y 150 to 175 um). The top has no
detailed route, GDS or sign-off run, and flat timing waits for it
(runs/top_clock_tree.rst, runs/top_global_route.rst). Figures come from
the runs named here and in the table, and runs/runs.rst lists the runs.

| target (the specification's) | measured | from |
|---|---|---|
| read and write rate per PMU, 32 GB/s each way | 32.00 GB/s (lowest PMU, `FIGURE min_gbps`) | bench, workload run; sign-off figure bench_min_gbps |
| read latency at most 8 cycles | 5 cycles, 6 for PMUs 2 to 4 (register count, read-pipeline model) | doc/specification.rst |
| 28,000 cells per partition (planned) | 27,892 after synthesis; 35,023 routed in the second routing (fill, decap and taps aside) | runs/pmu_first_synthesis.rst, runs/pmu_routing.rst |
| 16,000 cells at the top (planned) | 42,934 after synthesis, PMUs as black boxes (the two read FIFOs hold 6,144 flops) | runs/pmu_first_synthesis.rst |
| 53% utilization in the partition | 51.4% placed, 58.2% routed in the third routing (130.5 x 132.0 um) | runs/pmu_routing.rst |
| setup at SS with OCV, 1.0 GHz, partition | +12.6 ps at sign-off (third routing, repaired by hand with the committed stages); +4.3 ps at sign-off of the fifth routing by `make` (commit fddad94) | sign-off slack, runs/pmu_signoff.rst |
| hold at SS and FF, partition | +4.7 ps (sign-off, all corners and modes) | runs/pmu_signoff.rst |
| DRC-clean routing, LVS | PMU: routing, drc and lvs pass (third routing); the fifth routing by `make` ends with 4 router violations, two of them M2 shorts (routing and lvs fail; open); top: not routed, the detailed route of commit fddad94 stopped at 8,267 violations after seven iterations (open) | runs/pmu_signoff.rst, runs/top_global_route.rst |
| clock slew at most 60 ps at TT, pin slew at most 320 ps | PMU: clocks and electrical pass in the third routing, after a buffer on each of the four nets routed round the register files (up to 495 ps before); the fifth routing by `make` reads 69.3 ps of clock slew at 9 pins of `u_rd_xbar.index_clock` (open) | runs/pmu_signoff.rst |
| IR drop 3% (PMU share 1%) | PMU: passed (static, supplies on the 75 M6 pin shapes each) | sign-off ir |
| equivalence, gate simulation, coverage 90%, mutants | PMU: all passed (22 of 22 gate runs; coverage top 99.38%/99.42%, PMU 100%/100%) | runs/pmu_signoff.rst |
| setup at SS with OCV, 1.0 GHz, top | by `make` on the fifth routing's views: -13.2 ps placed; -0.3 ps after the clock tree with the chains ordered on it (commit 3c2089c); -59.0 ps at global route after its setup repair, on the full route's clock; not routed (open) | runs/runs.rst, runs/top_clock_tree.rst, runs/top_global_route.rst |
| hold at SS and FF, top | +10.1 ps (SS) and +9.9 ps (FF) after the clock tree with the chains ordered on it, 6,541 hold buffers (commit 3c2089c; -5.9 and -8.2 ps with 11,660 before); -102.9 ps at global route on the full route's clock; not routed (open) | runs/top_clock_tree.rst, runs/top_global_route.rst |
| PMU clock: pin to flop or macro at most 250 ps, spread 40 ps | 182.4 to 275.7 ps at SS routed (93.3 ps, open) | runs/pmu_routing.rst |
| top clock: pin to PMU pin at most 300 ps, total at most 600 ps | 275.7 to 293.8 ps to the PMU pins, top registers 456.5 to 515.2 ps at SS, on the clock nets routed alone at global route (commit 3c2089c); not routed (open) | runs/top_global_route.rst |
| top global route without overflow | no overflow (commit 3c2089c; the full route needs its overflow iterations) | runs/top_global_route.rst |
| flat skew at most 100 ps | 82.4 ps at SS and 49.4 ps at FF on the clock nets routed alone at global route (commit 3c2089c); not routed (open) | runs/top_global_route.rst |
| hold buffers under 10% of cell area | PMU 5.1% routed; top 4.31% after the clock tree with the chains ordered on it (commit 3c2089c) | runs/pmu_routing.rst, runs/top_clock_tree.rst |
| channels between partitions at most 12 um | 9.9 um | scripts/check_floorplan.tcl, scripts/utilization.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 15 x 939 (clk) and 1 x 95 (fclk) at the top | scripts/check_floorplan.tcl, scan simulation on placed netlists |
| SLVT at most 32% of cells | PMU 224 cells on SLVT (under 1%), and 26 on RVT | runs/pmu_signoff.rst |

Open:
- PMU: a `make`-built database that passes sign-off. The fifth routing by
  `make` fails routing and lvs on 4 router violations beside the via
  stacks of the M5 strap at x 49 um, where every routing so far left its
  last violations, and clocks on the slew of `u_rd_xbar.index_clock`,
  whose clock gate drives registers split by count, not by place, over
  23 by 45 um.
- Top: room for the switch's read side, then its detailed route, GDS and
  whole sign-off; flat timing on routed netlists, which needs the routed
  top; a whole `make signoff` from a clean checkout. A placement trial
  with a blockage of 30% over y 140 to 180 um (by hand, not committed)
  took the densest 10 um bin after the tree from 81.5% to 65.4%; its
  routes were not run (runs/top_global_route.rst).

Closed: the bench and its rate, coverage, the mutant bars (the one
survivor is proved equivalent by `make prove-wr-fifo-discard`), the
floorplan and scan targets, `signoff run --early` at both levels, RTL
freeze, and every sign-off check of the PMU on its third routing. The project's own checks
(flat timing, utilization, scan shift, four-state reset) exist and each
fails on its bad input (`make checks-selftest`). On placed data the scan
shift passes through all 88 chains, and no control output is unknown
after reset. On the routed PMU netlists of the second and third routings,
and on the final netlist that passed sign-off, the scan shift passes
through all 8 chains. On the top's clock-tree netlist with the chains
ordered on the tree (commit 3c2089c) it passes through all 80 chains.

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
packages, and `make prove-wr-fifo-discard` needs SymbiYosys (`sby`) with
yosys-smtbmc, yosys-abc and yices.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs (the test command): `signoff run --only lock,design,bench` at both levels with mutants at the top, the partition flow through placement, the floorplan and scan check and its failing case, views of the partition, the top's floorplan and its check, and `signoff run --early` at both levels |
| `make pmu-gds`, `make top-gds` | one level to GDS, stage by stage under build/ (placement, clock tree with the top's scan chains ordered on it, global route with the top's clock routed first, detailed route, reroute of the router's last violations, repair on the routed block by cell swaps, repair that routes again with repeaters and scan-hop delay cells, extraction) |
| `make pmu-views` | the PMU's LEF and its SS, TT and FF Liberty views, one corner per session |
| `make PMU_VIEWS=DIR top-gds` | the top on the PMU views in DIR (pmu.lef, pmu_ss.lib, pmu_tt.lib, pmu_ff.lib, final.gds), for instance a kept copy of an earlier routing's; `signoff run signoff/pmu_cluster.toml -D views=DIR` reads the same |
| `make signoff` | both levels to GDS, `signoff run` on signoff/pmu.toml and then signoff/pmu_cluster.toml, and the project's own checks |
| `make checks`, `make checks-selftest` | the project's own checks on the routed levels, and each on its bad input |
| `make model` | the Murphi models, outside CI |
| `make prove-wr-fifo-discard` | the proof that the mutants check's one survivor is equivalent (SymbiYosys with yices, about 20 minutes on one core), outside CI |

Each stage reruns when the content of its inputs changes.
