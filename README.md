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
(seventh routing, built by `make` at commit 297d805, runs/pmu_clock_tree.rst). The placed cluster
on its L outline, with the spine's crowded row spread by a partial
blockage during global placement, is in runs/pmu_cluster_place.png, and
the routed cluster of the current RTL (final database of `make top-gds`
at commit a67d5c8: eight PMUs as abstracts, the head column on the west,
the spine between the arms) in runs/pmu_cluster_final.png.*

## Status

**The design is not signed off.** The PMU gives **SIGNOFF PASS**. The
top of the current RTL (commit 7eccd4a) has a final database and GDS,
built by `make`, and gives **SIGNOFF FAIL**: six routing violations
reach its GDS (routing, drc, and lvs on their three shorts), and one
register clock pin is over the clock slew limit; its slack and
electrical checks are open.

| level | RTL | layout | sign-off |
|---|---|---|---|
| PMU | frozen at commit b2b38c9 | seventh routing (commit 297d805); rebuilt by `make` from an empty build folder at commits 35f849f, 035efdc, d4d18ed and 92813d3 with the same figures | **SIGNOFF PASS**, 28 checks, setup +10.4 ps, hold +3.1 ps (runs/pmu_signoff.rst), again on the builds of commits 035efdc, d4d18ed and 92813d3 (the last two by `make signoff`) |
| top | commit 7eccd4a; lock, design, bench, coverage (99.38% of lines, 99.42% of branches) and mutants (93.3%) pass | final database and GDS of `make signoff` at commit 92813d3, finished by `make top-gds` at commit a67d5c8 (the same flow) | **SIGNOFF FAIL**: routing, drc, lvs and clocks fail, slack and electrical open (runs/top_signoff.rst) |
| top, older RTL | commit bee7057 | final database on the sixth routing's PMU views | **SIGNOFF FAIL**: slack and electrical (runs/top_signoff.rst) |

The RTL of commit bee7057 answers an AHB access at the first `fclk` edge
after `frst_n` rises with OKAY and drops it, holds HREADYOUT low while
`frst_n` is low, and after a core reset with `fclk` idle from power-up can
carry out a request that no master made once `fclk` starts. The RTL of
commit 7eccd4a has none of these faults, which the bench runs
`reset_fabric`, `fabric_reset_pulses` and `powerup_fclk_idle` check, and
it is the RTL of the top's current layout.

`make signoff` at commit 92813d3, from an empty build folder, signed off
the PMU and built the top on the PMU's final views through its ECO, and
was stopped in the route after the ECO at the end of a working session.
`make top-gds` at commit a67d5c8 took up that build folder at the same
stage, since every earlier stage's input stamps matched, and made the
final database and GDS in 4 h 18 min; `signoff run` on the top and
`make -k checks` then ran on them as separate commands, in the order the
target runs them. The
whole target from an empty folder thus takes about 9 h of machine time,
more than one working session, and has not run to its end in one go.
The route after the ECO left 2 routing violations, the slew repair's
route of every net 70, and the last reroute of violations 6: three
shorts (one of them between VDD and the trunk net
`clknet_2_3_0_clk_tap_2` on M6) and three spacing violations, five of
them at x = 106 to 108 um, y = 150 to 152 um in the head column. No
stage after that reroute routes again, so they reach the GDS
(runs/top_routing.rst).

The PMU's clock reaches its registers and register files at 178.7 to
236.2 ps at SS (57.5 ps spread) and 109.1 to 153.1 ps at FF (44.0 ps),
within the latency of 213 +/- 30 ps at SS and 134 +/- 23 ps at FF that
the integration notes give for every placement. The top's figures in the
table are of its final database built at commit a67d5c8 unless a row says
otherwise, and runs/runs.rst lists the runs.

| target (the specification's) | measured | from |
|---|---|---|
| read and write rate per PMU, 32 GB/s each way | 32.00 GB/s (lowest PMU, `FIGURE min_gbps`) | bench, workload run; sign-off figure bench_min_gbps |
| read latency at most 8 cycles | 6 cycles (PMU 2, vec_rd1; `FIGURE read_latency_cycles` of the bench built with internal probes by tb/run.sh; sign-off's bench may not probe inside the design, so its goal stands in signoff/pending) | tb/run.sh workload |
| 28,000 cells per partition (planned) | 27,892 after synthesis | runs/pmu_first_synthesis.rst |
| 16,000 cells at the top (first estimate) | 42,671 after synthesis, PMUs as black boxes (the two read FIFOs hold 6,144 flops) | doc/specification.rst, Sizes |
| die area at most 17,300 um2 (PMU), 276,000 um2 (L's box) | 17,232 um2; 275,854 um2 | sign-off figure die_area_um2, doc/specification.rst |
| 53% utilization in the partition | 51.4% placed, 58.0% routed in the seventh routing (130.5 x 132.0 um) | runs/runs.rst |
| setup at SS with OCV, 1.0 GHz, partition | +10.4 ps at sign-off of the seventh routing (commit 297d805) | runs/pmu_signoff.rst |
| hold at SS and FF, partition | +3.1 ps (same sign-off) | runs/pmu_signoff.rst |
| DRC-clean routing, LVS | PMU: routing, drc and lvs pass (seventh routing); top: 6 routing violations in the final database, so routing, drc (4 markers of 2 rules, M6 bend and M6 spacing, at two of those spots) and lvs (3 shorts) fail (commit a67d5c8; open) | runs/pmu_signoff.rst, runs/top_signoff.rst |
| clock slew at most 60 ps at TT, pin slew at most 320 ps | PMU: clocks and electrical pass (seventh routing); top: clock slew 100.6 ps at TT on one register clock pin (`u_cfg_bus/resp_rdata[6]`); pin slew 373.1 ps at SS, 10 pins over, and 320.5 ps at FF, 1 pin over (commit a67d5c8; open) | runs/pmu_signoff.rst, runs/top_signoff.rst |
| IR drop 3% (PMU share 1%, top 2%) | PMU 0.45% (seventh routing); top 1.06%, 1.51% together with the PMU (commit a67d5c8, sign-off and `make check-utilization`) | runs/top_signoff.rst |
| equivalence, gate simulation, coverage 90%, mutants | PMU: all passed (seventh routing's sign-off); top: all passed at the sign-off of commit a67d5c8 (coverage 99.38%/99.42%; mutants 93.3%, control 100%, two survivors shown equivalent by `make prove-survivors`) | runs/pmu_signoff.rst, runs/top_signoff.rst |
| setup at SS with OCV, 1.0 GHz, top | -2.4 ps at sign-off on one endpoint (`u_slice4/pmu_wr_data[52]`), output setup -18.0 ps on `scan_out[33]` (3 scan outputs behind `u_pmu4`) (commit a67d5c8; open) | runs/top_signoff.rst |
| hold at SS and FF, top | -2.1 ps at sign-off (`u_slice7/rd_data[115]`); flat timing -18.8 ps at SS in `func` and -12.2 ps in `shift` on a scan input, +0.1 ps at FF, with the boundary nets joined (commit a67d5c8; open) | runs/top_signoff.rst |
| PMU clock: one latency figure for all eight placements (budget 213 +/- 30 ps at SS, doc/integration.rst) | 213 +/- 30 ps at SS, 134 +/- 23 ps at FF, met in every placement; spread 57.5 ps at SS, 44.0 ps at FF (seventh routing; open) | runs/pmu_clock_tree.rst, doc/integration.rst |
| top clock: pin to PMU pin at most 300 ps, total at most 600 ps | flat insertion 472.6 to 575.2 ps at SS; PMU pins 288.3 to 303.3 ps at SS, `u_pmu1` and `u_pmu6` over (commit a67d5c8, `make check-flat-timing`; open) | runs/top_signoff.rst, doc/integration.rst |
| top global route without overflow | no overflow (`make signoff` at commit 92813d3) | runs/top_global_route.rst |
| flat skew at most 100 ps | 102.6 ps at SS and 72.1 ps at FF, boundary nets joined (commit a67d5c8, `make check-flat-timing`; open) | runs/top_signoff.rst |
| hold buffers under 10% of cell area | 6.1% at the top (9,052 cells), 4.5% in the PMU, 4.8% flat, counting the `holdN` buffers and the `hold_hop_N` delay cells (commit a67d5c8, `make check-flat-timing`) | runs/top_signoff.rst |
| channels between partitions at most 12 um | 9.9 um | scripts/check_floorplan.tcl, scripts/utilization.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 13 x 940 and 2 x 941 (clk) and 1 x 99 (fclk) at the top (commit 7eccd4a, placed) | scripts/check_floorplan.tcl, `make check-scan-shift-placed` |
| SLVT at most 32% of cells | PMU 0.32%, top 1.69%, flat 0.58% (commit a67d5c8, `make check-utilization`) | scripts/utilization.tcl, runs/top_signoff.rst |

Open:
- Top routing: the six violations above reach the GDS and fail routing,
  drc and lvs. The last reroute of violations (flow/common/eco_clean.tcl)
  took the slew repair's 70 to 6 in 49 minutes, five of them in one spot
  of the head column beside a VDD strap and a trunk leg, where the fourth
  routing also left 13 of its 20. No scripted ECO on the routed database
  clears them yet.
- Top clock slew: `u_cfg_bus/resp_rdata[6]` reads 100.6 ps of clock
  slew at TT (limit 60 ps). The clock-tree stage's leaf split
  (flow/pmu_cluster/cts.tcl, "LEAF SLEW") puts each half's buffer at the
  centre of its sinks; `clk_leaf_7`'s half holds this register, which
  global placement put at y = 114.2 um, and registers near y = 12 to
  27 um, so the buffer stands 87 um from it. The same register is the
  latest clock pin at FF. A change to the clock-tree stage reruns every
  later stage of the top.
- Top timing at sign-off: setup -2.4 ps on `u_slice4/pmu_wr_data[52]`,
  output setup -18.0 ps on `scan_out[33]`, `[39]` and `[37]` (from
  `u_pmu4`'s scan outputs through seven SLVT repeaters of 51 to 111 ps
  each, which the repair's SLVT swaps cannot speed up), hold -2.1 ps on
  `u_slice7/rd_data[115]`; 10 pins over the pin slew limit at SS (worst
  373.1 ps) and 1 at FF. No stage after the slew repair repairs setup,
  hold or slew on the routed top.
- Flat timing on the same databases: skew 102.6 ps at SS, the PMU clock
  pins of `u_pmu1` (303.3 ps) and `u_pmu6` (300.7 ps) over the 300 ps
  budget, hold -18.8 ps at SS in `func` and -12.2 ps in `shift` on the
  scan input `scan_in[65]` into `u_switch`, and setup -36.2 ps at SS in
  `func` on `scan_out[33]`. The branches to `u_pmu1`, `u_pmu4` and
  `u_pmu6` run east-west on M6, whose legs carry more capacitance per um
  than those partly on M7 (runs/top_routing.rst); the clock-tree stage
  has estimated the two directions apart since commit 8064571, and the
  late pins remain. One leg of tap 5 takes 42.0 ps of wire delay, which
  nothing addresses yet.
- `make signoff` from an empty build folder takes about 9 h of machine
  time (the top's first route, the route after the ECO and the slew
  repair each route every net), more than one working session, and has
  not run to its end in one go; the top's layout above was finished from
  the kept build folder of such a run. The global route's legalization
  moved two of its repair buffers 34.2 and 28.1 um out of the slice
  strips where the repair put them; what those moves cost in setup was
  not traced.
- PMU clock spread: 57.5 ps at SS, within the budget of 213 +/- 30 ps
  but the larger part of the flat skew. The register files' gates are the
  late end.
- The read-latency goal is measured by the bench built with internal
  probes (6 cycles), since sign-off's bench may not reach inside the
  design; the goal's row in signoff/pending starts with 'tool:'. The
  run-control assertion behind the top's mutant survivor 28 (no `start` or
  `clear` reaches a read generator with a vector in its stage) runs in
  every run of that bench, not in sign-off's bench, gate simulation or
  mutant runs.
- `make handoff-check` on the hand-off views of the current layout: the
  views and GDS read-backs pass at both levels; of the netlist and SPEF
  read-backs the PMU's `func` passes, its `shift` fails (8,629
  unconstrained endpoints, since OpenSTA passes no clock edge through a
  clock gate whose SE is held at 1), and both of the top's fail: the
  hand-off SDC sets a cell derate on `pmu_ff/pmu` as well as
  `pmu_ss/pmu`, and the read-back at one corner does not load the other
  library (Warning 353); `shift` also has 16,362 unconstrained lines. The
  top's GDS of commit bee7057 held the shapes of 117 standard cells twice
  (from the kit's GDS and the PMU's), with the same geometry; the current
  GDS was not examined for it.
- Flat timing times scan paths in func, since the scan flop's setup check
  carries no SE condition: with the boundary nets joined, `scan_out[33]`,
  `[39]`, `[37]` and `[32]` miss by 36.2 to 7.1 ps at SS in `func` on the
  current top; in `shift` setup passes with +417.8 ps at SS.
- The clock-tree stage estimates the trunk's wires as straight M6 runs. A
  leg that would have to go round a PMU is avoided, not estimated.
- A core reset that comes while the crossing is still leaving an earlier
  reset can stay in effect up to 4 `fclk` cycles longer than the
  interface's 12 cycles. The figure is derived from the handshake; no
  bench run covers that case.
- The bench's power-up run detects a stray access inside the design only
  when built with internal probes; sign-off's bench sees one only through
  the register read-back. From random start values the switch's
  read-FIFO assertion (rtl/cl_switch.v) can take a random low on the
  reset pipeline for its first reset and abort the run before the reset
  acts: 19 of 100 seeds of that run did so.
- The bench's run of paired fabric resets (`fabric_reset_pulses`) writes
  late captures into the crossing's synchronizers through internal names,
  so it runs only in the bench built with internal probes, not in
  sign-off or on netlists. A late capture there always keeps the old value
  for one whole edge, never an unknown one. `rst_n` is not pulsed in that
  run, and the master is idle during the pulses.
- The AHB crossing is specified for `fclk` at most a quarter of the
  frequency of `clk` (doc/interface.rst, Cluster ports), and the crossing
  model holds with each `fclk` period at least 3 `clk` periods long. Two
  of its counterexamples need clocks outside that range and are not
  mended: an `rst_n` pulse followed by a stopped `clk` needs `fclk` edges
  with no `clk` edge between them, and two `rst_n` pulses need an `fclk`
  period shorter than 2 `clk` periods. The model's power-up run from
  arbitrary start values is not in `make model`: with each `fclk` period
  at least 3 `clk` periods it explored 75 million states in 38 minutes on
  two threads, found no error and was stopped with 24 million still
  queued.
- Sign-off's bench, gate simulation and mutant runs simulate in two
  states, where an output that nothing drives reads 0, so they cannot see
  a lost tie-off of an output such as the top's `scan_out[79:64]`. Only
  the project's four-state check of the RTL (Icarus Verilog, in `make
  ci`) reports it, and it checks the control outputs and `scan_out` for
  50 cycles after reset with every input idle, not the data outputs.
Closed: the bench and its rate, coverage, the mutant bars, the floorplan
and scan targets, `signoff run --early` at both levels, RTL freeze, every
sign-off check of the PMU, and at the top lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, placement, macros, grid, power,
corners, parasitics, sdc, constrained, exceptions, levels, goals (except
the read latency), structure, crossings and ir (sign-off of the top built
at commit a67d5c8, 22 checks passed), the hold-buffer share in make's flat
check, utilization, the IR budget and the scan shift check on that
layout. The reroute stages share one script (flow/common/reroute.tcl).
The project's own checks (flat timing, utilization, scan shift,
four-state reset, hand-off read-backs) exist and each fails on its bad
input (`make checks-selftest`, `make handoff-selftest`). The second
review's case S1 is answered by the stream ports' slack at sign-off of
commit bee7057 (runs/top_signoff.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; rtl/model/ holds the macro's simulation model |
| tb/ | the self-checking cluster bench (14 runs in tb/run.sh, 12 in sign-off, where the fabric-reset run starts with the power-up run; the run of paired fabric resets needs the internal probes and is not in sign-off) |
| model/ | Murphi models (`make model`) and the transaction-level reference model the bench uses (model/ref/) |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | synthesis settings and the Tcl stages of each level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the floorplan and scan target check, flat timing, utilization, scan shift and four-state checks, and the probes of the global route, the trunk's leg parasitics, the setup swaps and the extracted trunk |
| tests/ | bad inputs that each check must fail on, and the benches of the scan and four-state checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, `jq`, and the `signoff` command,
which is the project's sign-off. `make model` needs rumur from Debian's
packages, and `make prove-wr-fifo-discard` needs SymbiYosys (`sby`) with
yosys-smtbmc, yosys-abc and yices.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs (the test command): `signoff run --only lock,design,bench,mutants,coverage` at both levels (reports under build/ci/signoff, or `CI_SIGNOFF_OUT=DIR`), the partition flow through placement, the floorplan and scan check and its failing case, views of the partition, the top's floorplan and its check, `signoff run --early` at both levels, and the four-state check of the RTL with its two failing cases |
| `make pmu-gds`, `make top-gds` | one level to GDS, stage by stage under build/ (placement, clock tree with the top's scan chains ordered on it, global route with the top's clock routed first, detailed route, reroute of the router's last violations in the PMU (the top's first route stops after iteration 5 and goes to the repair as it is), repair on the routed block by cell swaps, repair that routes again with repeaters and scan-hop delay cells (every net of the top), at the top a slew repair by stronger twins, buffers and repeaters with a reroute of their nets and of that route's last violations, then one more reroute of the violations left, extraction) |
| `make pmu-views` | the PMU's LEF and its SS, TT and FF Liberty views, one corner per session |
| `make PMU_VIEWS=build/pmu/trial PMU_REPAIR_VIEWS=build/pmu top-gds` | the top built on the PMU's trial views (from its global route, `make pmu-trial-views`) while the PMU is routed, and repaired after its route on the PMU's final views |
| `make PMU_VIEWS=DIR top-gds` | the top on the PMU views in DIR (pmu.lef, pmu_ss.lib, pmu_tt.lib, pmu_ff.lib, final.gds), for instance a kept copy of an earlier routing's; `signoff run signoff/pmu_cluster.toml -D views=DIR` reads the same |
| `make signoff` | the PMU to GDS and views and `signoff run` on signoff/pmu.toml, then the top to GDS and `signoff run` on signoff/pmu_cluster.toml, and every one of the project's own checks (`make -k checks`); each part runs whether or not an earlier one failed, and the target fails if any did |
| `make handoff` | from each level's final database, without rerunning a flow stage: GDS, LEF abstract (the notch obstructed on every routing layer), Liberty at SS, TT and FF (one corner per session, no drivers), netlist, SPEF and the SDC of both modes, under build/handoff with a MANIFEST of files, commit and source databases |
| `make handoff-check`, `make handoff-selftest` | read-backs of the hand-off views (LEF and Liberty on a wrapper, netlist and SPEF with each mode's SDC, GDS against the LEF's outline and pins), and each on a broken copy |
| `make flat-report` | the four flat timing sessions collated in build/scripts/flat_report.txt: setup and hold at SS and FF in both modes, insertion and skew from the clk pin, hold-buffer shares and the PMU clock latency at each of the eight placements |
| `make checks`, `make checks-selftest` | the project's own checks on the routed levels, and each on its bad input |
| `make model` | the Murphi models, outside CI |
| `make probe-leg-rc` | the extracted capacitance of a 100 um M6 leg by its neighbours, outside CI |
| `make probe-setup-swap` | the slew and setup swaps of the repair after the ECO on the PMU's route after the ECO, with 30 ps of setup margin, stopped before its reroute, outside CI |
| `make PMU_VIEWS=build/pmu/trial PMU_REPAIR_VIEWS=build/pmu probe-clock-extracted` | the clock-tree stage's trunk figures on the extraction that the top's ECO reads (build/pmu_cluster/clock_extracted.txt), outside CI; give the views the top was built with |
| `make prove-wr-fifo-discard` | the proof that the PMU mutants check's one survivor is equivalent (SymbiYosys with yices, about 20 minutes on one core), outside CI |
| `make prove-survivors` | the proofs that the top mutants check's two survivors are equivalent with `scan_en` low, each beside a fault that must fail: a bank's read gate without its reset term (yosys-abc `dprove` on the model that SymbiYosys writes) and bank request 13 stuck at 1 (`abc pdr` lane by lane, assuming that no `start` or `clear` reaches the read generator while a vector is in its stage), about 8 minutes on one core, outside CI |

Each stage reruns when the content of its inputs changes.
