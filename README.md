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
the routed cluster with the reworked clock trunk (commit bee7057: eight
PMUs as abstracts, the head column on the west, the spine between the
arms) in runs/pmu_cluster_final.png.*

## Status

**The design is not signed off.** The PMU gives **SIGNOFF PASS**. The
top's current RTL (commit 7eccd4a) has no finished layout, and the last
finished top, of commit bee7057 on an older RTL, gives **SIGNOFF FAIL**.

| level | RTL | layout | sign-off |
|---|---|---|---|
| PMU | frozen at commit b2b38c9 | seventh routing (commit 297d805); rebuilt by `make` from an empty build folder at commits 35f849f, 035efdc and d4d18ed with the same figures | **SIGNOFF PASS**, 28 checks, setup +10.4 ps, hold +3.1 ps (runs/pmu_signoff.rst), again on the builds of commits 035efdc and d4d18ed (the latter by `make signoff`) |
| top | commit 7eccd4a; lock, design, bench, coverage (99.38% of lines, 99.42% of branches) and mutants (93.3%) pass | none finished | layout checks not run |
| top, older RTL | commit bee7057 | final database on the sixth routing's PMU views | **SIGNOFF FAIL**: slack and electrical (runs/top_signoff.rst) |

The RTL of commit bee7057 answers an AHB access at the first `fclk` edge
after `frst_n` rises with OKAY and drops it, holds HREADYOUT low while
`frst_n` is low, and after a core reset with `fclk` idle from power-up can
carry out a request that no master made once `fclk` starts. The RTL of
commit 7eccd4a has none of these faults, which the bench runs
`reset_fabric`, `fabric_reset_pulses` and `powerup_fclk_idle` check.

The layout of that RTL was built from an empty build folder by
`make PMU_VIEWS=build/pmu/trial PMU_REPAIR_VIEWS=build/pmu top-gds`, with
the flow of commit 035efdc, in which the trunk's clock legs take a
double-spacing rule on M6 and M7 and the slew repair after the ECO also
repairs setup by SLVT swaps, through the ECO; its route after the ECO was
stopped unfinished. Its global route has no overflow, its first route
stopped as set with 48 violations, and the ECO left setup at +1.3 ps and hold at -45.5 ps on
that route's extraction. Flat timing of that stage, run outside make,
reads the PMU clock pins at 286.7 to 313.2 ps (late arrival, SS), three
of them over the 300 ps budget, insertion up to 580.9 ps and skew
110.0 ps at SS (82.0 ps at FF), against 302.5 to 337.2 ps, 601.0 ps and
114.1 ps on the route after the ECO of the earlier flow
(runs/top_routing.rst).
The route after the ECO, the slew and setup repair, the final database,
the GDS, the hand-off views, the top's sign-off and make's flat check
have not run on this RTL. From commit 8064571 the clock-tree stage
estimates the trunk's east-west and north-south legs apart, as they
were extracted on that route (runs/top_clock_tree.rst). From commit
dc09481 the global route's setup repair lets the legalizer search up to
100 um in x and 50 um in y, since a repair buffer can land inside a spine
slice's fenced strip, more than the default 27 um from a free site
outside it, which stopped the stage (runs/top_global_route.rst).
`make signoff` at commit d4d18ed, from an empty build folder, signed off
the PMU (SIGNOFF PASS) and built the top on the PMU's final views through
the global route (setup -76.7 ps after its repair, hold -56.0 ps, no
overflow), the first route (34 violations) and the ECO (setup -28.5 ps
on `scan_out[39]`, hold -33.1 ps, on the first route's extraction). Its
route after the ECO was stopped unfinished at the end of the working
session, so that run gave no sign-off of the top (runs/top_routing.rst).
`make signoff` at commit 92813d3 (the same flow) gave the same figures
through the ECO, reached the route after the ECO 4 h 15 min after it
started, and was stopped there in the same way (runs/runs.rst).

The PMU's clock reaches its registers and register files at 178.7 to
236.2 ps at SS (57.5 ps spread) and 109.1 to 153.1 ps at FF (44.0 ps),
within the latency of 213 +/- 30 ps at SS and 134 +/- 23 ps at FF that
the integration notes give for every placement. The top's figures in the
table are of commit bee7057 unless a row says otherwise, and runs/runs.rst
lists the runs.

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
| DRC-clean routing, LVS | PMU: routing, drc and lvs pass (seventh routing); top: routing, drc and lvs pass (sign-off at bee7057) | runs/pmu_signoff.rst, runs/top_signoff.rst |
| clock slew at most 60 ps at TT, pin slew at most 320 ps | PMU: clocks and electrical pass (seventh routing); top: clock slew 51.6 ps at TT; pin slew 329.9 ps at SS, 2 pins over (commit bee7057; open) | runs/pmu_signoff.rst, runs/top_signoff.rst |
| IR drop 3% (PMU share 1%, top 2%) | PMU 0.45% (seventh routing); top 1.07% (VDD), 1.49% together with the sixth routing's PMU (commit bee7057) | runs/top_signoff.rst |
| equivalence, gate simulation, coverage 90%, mutants | PMU: all passed (seventh routing's sign-off); top: all passed at bee7057 (coverage 99.38%/99.42%; mutants 93.3%, control 100%, two survivors shown equivalent by `make prove-survivors`) | runs/pmu_signoff.rst, runs/top_signoff.rst |
| setup at SS with OCV, 1.0 GHz, top | -15.5 ps at sign-off, one endpoint (commit bee7057; open) | runs/top_signoff.rst |
| hold at SS and FF, top | +0.4 ps at sign-off; flat timing -7.6 ps at SS and -5.8 ps at FF with the boundary nets joined (commit bee7057; open) | runs/top_signoff.rst |
| PMU clock: one latency figure for all eight placements (budget 213 +/- 30 ps at SS, doc/integration.rst) | 213 +/- 30 ps at SS, 134 +/- 23 ps at FF, met in every placement; spread 57.5 ps at SS, 44.0 ps at FF (seventh routing; open) | runs/pmu_clock_tree.rst, doc/integration.rst |
| top clock: pin to PMU pin at most 300 ps, total at most 600 ps | flat insertion 486.5 to 590.6 ps at SS (commit bee7057); PMU pins 301.2 to 332.6 ps at SS in flat timing (open). Current RTL, flat timing of the first route after the ECO (commit 035efdc, outside make): insertion 470.9 to 580.9 ps, PMU pins 286.7 to 313.2 ps at SS, not yet on a final database | runs/top_signoff.rst, runs/top_routing.rst |
| top global route without overflow | no overflow (commit cf60320; the full route needs its overflow iterations) | runs/top_routing.rst |
| flat skew at most 100 ps | 104.1 ps at SS and 84.9 ps at FF (commit bee7057, boundary nets joined; open). Current RTL: 110.0 ps at SS and 82.0 ps at FF in flat timing of the first route after the ECO (commit 035efdc, outside make) | runs/top_signoff.rst, runs/top_routing.rst |
| hold buffers under 10% of cell area | not measured by make's flat check on a finished top of the current RTL (open); 6.5% of the top's cell area and 4.9% flat, counting the `holdN` buffers and the `hold_hop_N` delay cells, on the route after the ECO of the flow of commit a49c2c8, read outside make | runs/top_routing.rst |
| channels between partitions at most 12 um | 9.9 um | scripts/check_floorplan.tcl, scripts/utilization.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 13 x 940 and 2 x 941 (clk) and 1 x 99 (fclk) at the top (commit 7eccd4a, placed) | scripts/check_floorplan.tcl, `make check-scan-shift-placed` |
| SLVT at most 32% of cells | PMU 0.41%, top 1.67%, flat 0.64% (commit bee7057) | scripts/utilization.tcl, runs/top_signoff.rst |

Open:
- Top of the current RTL: no final database, GDS, hand-off views or
  sign-off, and make's flat check (with the hold-buffer rule that counts
  the `holdN` buffers and the `hold_hop_N` delay cells) has not run on it.
  The layout of commit 035efdc has run through the ECO. In flat timing
  of its first route the skew is 110.0 ps at SS and three PMU clock pins
  are 1.7 to 13.2 ps over budget. The trunk was aimed at the mean
  arrival while the budget is judged on the late one, and balanced on
  one capacitance per um, while its legs on M6 alone carry 0.15 to
  0.16 fF/um and those partly on M7 0.12 to 0.14 fF/um, so the branches
  to `u_pmu1`, `u_pmu4` and `u_pmu6` came out late. The stage now
  estimates the two directions apart, which has not been routed. One
  leg of tap 5 takes 42.0 ps of wire delay, which nothing addresses
  yet. The setup swaps of the slew repair have run only on the PMU's
  route (`make probe-setup-swap`), where no swap was taken back for
  hold.
- With the double-spacing rule the top's first detailed route took 2 h
  23 min against 1 h 33 min without it. The route after the ECO and the
  slew repair each route every net again, so the top's flow from the
  first route to GDS does not fit in one working session.
- Top of commit bee7057: setup misses by 15.5 ps on one write-bus path,
  2 pins stay over the slew limit, flat hold misses by 7.6 ps at SS and
  5.8 ps at FF on slice registers behind PMU read crossbar outputs, flat
  skew is 104.1 ps at SS, and the PMU clock pins are 301.2 to 332.6 ps
  from the cluster's pin against 300 ps.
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
- `make handoff-check` fails its shift-mode netlist and SPEF read-back
  (8,628 and 16,361 unconstrained endpoints): OpenSTA passes no clock edge
  through a clock gate whose SE is held at 1. The top's GDS holds the
  shapes of 117 standard cells twice (from the kit's GDS and the PMU's),
  with the same geometry.
- Flat timing times scan paths in func, since the scan flop's setup check
  carries no SE condition: with the boundary nets joined, three of them
  miss by up to 8.0 ps at SS on the top of commit bee7057 (`scan_out[38]`,
  `u_pmu4` `wr_data_q[87]/SI`).
- No `make signoff` from an empty build folder has finished: the runs at
  commits d4d18ed and 92813d3 signed off the PMU and were stopped in the
  top's route after the ECO. After it, the slew repair routes every net
  once more, so the whole target takes longer than one working session
  on this machine. The global route's legalization moved two of its repair
  buffers 34.2 and 28.1 um out of the slice strips where the repair put
  them; what those moves cost in setup was not traced.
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
mutants, gatesim, size, equiv, rtl, placement, macros, grid, power, lvs,
corners, parasitics, sdc, constrained, exceptions, levels, goals (except
the read latency), structure, crossings, routing, drc, ir and clocks
(sign-off at commit bee7057). The reroute stages share one script
(flow/common/reroute.tcl). The project's own checks (flat timing,
utilization, scan shift, four-state reset, hand-off read-backs) exist and
each fails on its bad input (`make checks-selftest`,
`make handoff-selftest`). The second review's case S1 is answered by the
stream ports' slack at sign-off (runs/top_signoff.rst).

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
