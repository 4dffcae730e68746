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

Both levels are synthesized at full size and placed on their floorplans.
Clock trees, hold repair, routing, GDS and the whole sign-off run have not
been done yet, so **nothing is signed off**. The figures below come from
commit c29abc4 (RTL, flow and bench) and the runs that runs/runs.rst lists.

| target (the specification's) | measured | from |
|---|---|---|
| read and write rate per PMU, 32 GB/s each way | 32.00 GB/s (lowest PMU, `FIGURE min_gbps`) | bench, workload run |
| read latency at most 8 cycles | 5 cycles, 6 for PMUs 2 to 4 (register count, read-pipeline model) | doc/specification.rst |
| 28,000 cells per partition (planned) | 27,892 after synthesis, 32,173 instances placed | runs/pmu_first_synthesis.rst |
| 16,000 cells at the top (planned) | 42,975 after synthesis, PMUs as black boxes (the two read FIFOs hold 6,144 flops) | runs/pmu_first_synthesis.rst |
| 53% utilization in the partition | 51.4% placed (130.5 x 132.0 um) | runs/pmu_placement.rst |
| setup at SS with OCV, 1.0 GHz, partition | +3.2 ps placed, ideal clock | runs/pmu_placement.rst |
| setup at SS with OCV, 1.0 GHz, top | **-185.9 ps** placed, ideal clock (open) | runs/top_placement.rst |
| channels between partitions at most 12 um | 9.9 um | flow/pmu_cluster/floorplan.tcl, scripts/check_floorplan.tcl |
| scan chains at most 1000 flops | 8 x 580 in the PMU; 15 x 939 (clk) and 1 x 95 (fclk) at the top | scripts/check_floorplan.tcl, flow scan lists |
| clock insertion 600 ps, skew 100 ps, hold buffers under 10%, SLVT at most 32%, IR drop 3%, DRC, LVS | not measured: no clock tree or routing yet | |

Open: the top's placed setup (signoff/pending, with its cause and next
step in runs/top_placement.rst), and everything from the clock tree on.
Closed at this stage: the PMU's placed setup, the bench and its rate, the
mutant bars, the floorplan and scan targets that scripts/check_floorplan.tcl
holds, and `signoff run --early` at both levels (PARTIAL, no failure).
The bench passes every run, and 28 of 30 mutants (20 of 20 in control
logic) are caught. The Murphi models of the buffer protocol and the read
pipeline pass (`make model`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; rtl/model/ holds the macro's simulation model |
| tb/ | the self-checking cluster bench (11 runs) |
| model/ | Murphi models (`make model`) and the transaction-level reference model the bench uses (model/ref/) |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | synthesis settings and the Tcl stages of each level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the floorplan and scan target check |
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
| `make pmu-place`, `make top-place` | one level through placement, stage by stage under build/ |
| `make model` | the Murphi models, outside CI |

Each stage reruns when the content of its inputs changes.
