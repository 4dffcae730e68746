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
(sixth routing, built by `make`, runs/pmu_routing.rst). The placed cluster
on its L outline, with the spine's crowded row spread by a partial
blockage during global placement, is in runs/pmu_cluster_place.png.*

## Status

**The design is not signed off**: the top has no final database or GDS, and no `make signoff` has run from a clean checkout. The
RTL is frozen at commit b2b38c9 (doc/specification.rst, RTL freeze, with
the measured outlines).

PMU: **SIGNOFF PASS** (27 checks, `signoff run signoff/pmu.toml --record`,
figures in runs/signoff.csv) on its sixth routing, built by `make
pmu-gds pmu-views` at commit 3a7448a with no step by hand
(runs/pmu_routing.rst, runs/pmu_signoff.rst), and again with the same
figures when built from an empty build folder at commit f1417b2. Two changes made it pass
where the fifth routing failed routing, lvs and clocks: the M5 straps of
the standard-cell grid at the platform's pitch of 10.8 um in place of
5.4 um, which halves the M2-to-M5 via stacks beside which every earlier
routing left its last violations (the detailed route now ends with none,
in 23 iterations and 57 minutes, against 22 left after 30 iterations and
136 minutes), and each split clock gate, the original too, at the centre
of the registers it drives (the read crossbar's index gate had driven
its last 9 registers from 66 um away; clock slew 31.1 ps at TT against
69.3 ps, limit 60 ps). Setup is +3.7 ps and hold +4.3 ps; IR drop 0.42%
of the partition's 1% (0.28% with the denser straps).

Top: built by `make top-gds` on the sixth routing's views, the
detailed route ends with **no violation** after iterations 0 to 8 and
no antenna violation (commit cf60320, and again from an empty build
folder at commit f1417b2 with the same figures; runs/top_routing.rst).
The change that made it converge: one cut a layer in the supply via
stacks from M2 to M7, whose M3 to M6 pads had closed about ten M3 and
eight M5 tracks under every M7 strap. On the routed, extracted top the
ECO's Vt swaps take setup from -141.4 ps to -37.3 ps (TNS -97.5 ps);
hold is -104.2 ps in the flow's `func` SDC, which leaves `scan_en` free
(the worst are scan inputs), and -64.4 ps in `shift`. The route after
the ECO now keeps its repeaters off the PMUs and puts 1,809 delay cells
in front of 1,363 endpoints that miss hold in `func`, as far as their
setup slack allows (commit f1417b2): all 2,120 new cells legalize, where
the first run stopped on DPL-0036. Its detailed route then falls from
15,186 to 1,973 violations in two iterations and stops in the third on
a pin without an access point (DRT-1231) in the switch's read FIFOs,
twice, on two pins; the stage now reruns with such pins' nets routed
again (commit 4fdb080), which is not yet run to its end.
The worst register input left short of delay cells,
`u_switch/g_read[1].count[0]` (hold -88.1 ps, setup +216.8 ps), is
clocked 163 ps after the register its input budget counts from, by a
tap leg of 157 ps at FF (`clk_tap_1`): a clock trunk fault, open. The
clock nets routed alone at global route read 275.2 to 305.0 ps at the
PMU pins (budget 300 ps) and 100.6 ps of flat skew at SS (limit 100 ps).
The top has no final database, GDS, flat timing or sign-off run yet.
Figures come from the runs named here and in the table, and
runs/runs.rst lists the runs.

| target (the specification's) | measured | from |
|---|---|---|
| read and write rate per PMU, 32 GB/s each way | 32.00 GB/s (lowest PMU, `FIGURE min_gbps`) | bench, workload run; sign-off figure bench_min_gbps |
| read latency at most 8 cycles | 5 cycles, 6 for PMUs 2 to 4 (register count, read-pipeline model) | doc/specification.rst |
| 28,000 cells per partition (planned) | 27,892 after synthesis; 35,023 routed in the second routing (fill, decap and taps aside) | runs/pmu_first_synthesis.rst, runs/pmu_routing.rst |
| 16,000 cells at the top (planned) | 42,934 after synthesis, PMUs as black boxes (the two read FIFOs hold 6,144 flops) | runs/pmu_first_synthesis.rst |
| 53% utilization in the partition | 51.4% placed, 58.1% routed in the sixth routing (130.5 x 132.0 um) | runs/pmu_routing.rst |
| setup at SS with OCV, 1.0 GHz, partition | +3.7 ps at sign-off of the sixth routing by `make` (commit 3a7448a) | sign-off slack, runs/pmu_signoff.rst |
| hold at SS and FF, partition | +4.3 ps (sign-off of the sixth routing, all corners and modes) | runs/pmu_signoff.rst |
| DRC-clean routing, LVS | PMU: routing, drc and lvs pass (sixth routing by `make`, no router violation); top: detailed route with no violation and no antenna violation (commits cf60320 and f1417b2); the route after the ECO stops on DRT-1231, no GDS or sign-off yet (open) | runs/pmu_signoff.rst, runs/top_global_route.rst |
| clock slew at most 60 ps at TT, pin slew at most 320 ps | PMU: clock slew 31.1 ps and worst pin slew 296.7 ps (sixth routing, sign-off clocks and electrical) | runs/pmu_signoff.rst |
| IR drop 3% (PMU share 1%) | PMU: 0.42% (static, supplies on the 75 M6 pin shapes each; sixth routing) | sign-off ir |
| equivalence, gate simulation, coverage 90%, mutants | PMU: all passed (22 of 22 gate runs; coverage top 99.38%/99.42%, PMU 100%/100%) | runs/pmu_signoff.rst |
| setup at SS with OCV, 1.0 GHz, top | by `make` on the sixth routing's views (commit cf60320): -141.4 ps routed and extracted, -37.3 ps after the ECO's Vt swaps; no final database (open) | runs/top_routing.rst |
| hold at SS and FF, top | +10.0 ps (SS) and +9.9 ps (FF) after the clock tree, 7,708 hold buffers; -104.2 ps (`func`, scan inputs) and -64.4 ps (`shift`) routed after the ECO's swaps (commits cf60320 and f1417b2); 1,809 delay cells planned, not yet routed (open) | runs/top_routing.rst |
| PMU clock: pin to flop or macro at most 250 ps, spread 40 ps | 180.5 to 277.5 ps at SS routed (96.9 ps, sixth routing; open) | runs/pmu_routing.rst |
| top clock: pin to PMU pin at most 300 ps, total at most 600 ps | 275.2 to 305.0 ps to the PMU pins, top registers 457.4 to 518.9 ps at SS, on the clock nets routed alone at global route (commit cf60320; open) | runs/top_routing.rst |
| top global route without overflow | no overflow (commit cf60320; the full route needs its overflow iterations) | runs/top_routing.rst |
| flat skew at most 100 ps | 100.6 ps at SS and 71.2 ps at FF on the clock nets routed alone at global route (commit cf60320; open) | runs/top_routing.rst |
| hold buffers under 10% of cell area | PMU 4.7% routed (sixth routing); top 5.02% after the clock tree (commit cf60320) | runs/pmu_routing.rst, runs/top_routing.rst |
| channels between partitions at most 12 um | 9.9 um | scripts/check_floorplan.tcl, scripts/utilization.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 15 x 939 (clk) and 1 x 95 (fclk) at the top | scripts/check_floorplan.tcl, scan simulation on placed netlists |
| SLVT at most 32% of cells | PMU 145 cells on SLVT (under 1%), and 59 on RVT (sixth routing) | runs/pmu_routing.rst |

Open:
- Top: the route after the ECO to its end (it stops on DRT-1231 in the
  switch's read FIFOs; the rerun by commit 4fdb080 is not yet run), then the final
  database, GDS and the whole sign-off; hold on the routed top in the
  read counters of the switch, whose tap `clk_tap_1` arrives 163 ps
  late (a clock trunk fault; delay cells there would break setup); flat
  timing on routed netlists; a whole `make signoff` from a clean
  checkout. The PMU clock pins (305.0 ps, budget 300 ps) and the flat
  skew (100.6 ps, limit 100 ps) at global route miss by a few ps.
- PMU: the clock budget of the specification (pin to flop or macro at
  most 250 ps, spread 40 ps) is missed at 277.5 ps and 96.9 ps; sign-off
  has no check on it.

Closed: the bench and its rate, coverage, the mutant bars (the one
survivor is proved equivalent by `make prove-wr-fifo-discard`), the
floorplan and scan targets, `signoff run --early` at both levels, RTL
freeze, and every sign-off check of the PMU on its sixth routing, built by `make`. The project's own checks
(flat timing, utilization, scan shift, four-state reset) exist and each
fails on its bad input (`make checks-selftest`). On placed data the scan
shift passes through all 88 chains, and no control output is unknown
after reset. On the routed PMU netlists of the second and third
routings, and on the final netlists of the third and sixth, the scan
shift passes through all 8 chains. On the top's clock-tree netlist with the chains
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
