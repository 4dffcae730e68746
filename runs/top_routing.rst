Top detailed routing
====================

Both runs below were built by ``make top-gds`` at 8 threads on the views
of the PMU's sixth routing (commit 3a7448a), with the placement's partial
blockage of 30% over y 140 to 180 um. Figures are from the stage logs
and the stage reports in the build folder.

On the sixth routing's views (commit 26c262b)
----------------------------------------------

The tree stage read setup -1.7 ps (TNS -4.5 ps) and hold +10.0 ps (SS)
and +9.9 ps (FF) with 7,708 hold buffers (5.02% of cell area). The
global route ended with no overflow; on the full route's clock it read
-69.2 ps (TNS -872.7 ps) and hold -92.7 ps before its setup repair, and
-46.4 ps (TNS -121.1 ps) and hold -119.5 ps after it (7,219 hold
buffers, 4.7%, counted after the repair's legalization). The clock nets
routed alone read 275.2 to 305.0 ps at the PMU clock pins, 457.4 to
518.9 ps at the top registers, and 100.6 ps of flat skew at SS (limit
100 ps) and 71.2 ps at FF (``grt_clock.txt``).

The detailed route ran iterations 0 to 8 (``-droute_end_iter 8``) in 70
minutes, with a peak of 22.7 GB:

========= =========== =========
iteration violations  minutes
========= =========== =========
0         49,570      19.6
1         11,193      20.7
2         9,722       12.7
3         1,042       7.1
4         346         3.5
5         173         1.1
6         107         1.0
7         63          0.9
8         60          3.0
========= =========== =========

The 60 that remained lie scattered over the L (x 47 to 414 um). 34 are
shorts, 33 of them between a signal wire and a supply net, almost all on
M3; 15 are metal spacing (14 of them against a supply net), and 11 are
end-of-line and cut-spacing rules. Read at one of them (x 165.8 um,
y 144.2 um), the short lies inside the M3 pad of a supply via stack: the
cluster grid joins each M2 rail to each M7 strap by a stack of V2 to V6,
and with two cuts across the strap's width each stack's pads on M3 to M6
were 0.37 to 0.39 um wide. Under every M7 strap, one each 5.4 um, about
ten M3 tracks and eight M5 tracks were so closed every 0.54 um.

The reroute of the violations' nets (``route_fix``) stopped twice on a
pin without an access point (DRT-1231: scan enable pins in
``u_slice6``), and its third attempt rerouted those nets as well: 132,
89, 69, 61 and 61 violations in iterations 0 to 5. In iteration 6, the
router's first stubborn-tiles iteration, it grew from 22 GB to 47 GB in
four minutes and the machine stopped it, so the stage saved nothing.

Two changes followed (commit cf60320): one cut a layer in the stacks from
M2 to M7 (``add_pdn_connect -max_columns 1``), which leaves pads 0.04 to
0.08 um wide on M3 to M6 (read on a trial of the power-grid stage at the
same point), and the reroute stage at the top stops after iteration 5
(``fix_iterations``), before the stubborn-tiles iteration.

One cut a layer in the supply stacks (commit cf60320)
-------------------------------------------------------

The tree stage gave the same figures as above (setup -1.7 ps, hold
+10.0 ps and +9.9 ps, 7,708 hold buffers, 5.02%). The global route ended
with no overflow, with 18.61% of the tracks in use (M2 32.5%, M3 17.5%,
M4 36.0%, M5 4.2%, M6 20.2%, M7 0.8%); the router counts 4,425,578
resources on M3 and 3,311,204 on M5, against 4,141,059 and 3,103,497
with the wide pads (+6.9% and +6.7%). On
the full route's clock it read -63.4 ps (TNS -847.8 ps) and hold
-82.0 ps before its setup repair, and -15.8 ps (TNS -84.1 ps) and hold
-52.8 ps after it (7,219 hold buffers, 4.7%).
The clock nets routed alone read as in the run above within 0.2 ps at
SS: 275.2 to 305.0 ps at the PMU clock pins (budget 300 ps), 457.4 to
518.9 ps at the top registers, and 100.6 ps of flat skew (limit 100 ps);
71.2 ps at FF. All 2,468 clock nets keep the guides of their own route.

The detailed route ran iterations 0 to 8 in about 77 minutes (the
release build of the PMU ran beside it for most of them; peak 26.4 GB)
and ended with **no violation**, and ``check_antennas`` found none:

========= ====================== ======================
iteration wide pads (26c262b)    one cut (cf60320)
========= ====================== ======================
0         49,570                 49,152
1         11,193                 9,948
2         9,722                  7,731
3         1,042                  516
4         346                    80
5         173                    26
6         107                    15
7         63                     15
8         60                     0
========= ====================== ======================

The reroute stage had no net to route. On the routed, extracted top the
ECO stage read -141.4 ps (TNS -14,982.9 ps) and hold -116.0 ps before its
repair; its Vt swaps (1,060 cells to SLVT for setup, 639 drivers of slew
misses to SLVT, 1,675 cells to RVT for hold) left setup -37.3 ps (TNS
-97.5 ps), hold -104.2 ps in ``func`` and -64.4 ps in ``shift``; the
RVT swaps did not move the worst hold endpoint. The route after the ECO
then stopped before routing: the legalization of its repeaters on routed
detours failed on one of them (DPL-0036, ``repeater_197``), so the top
has no route after the ECO, no final database, GDS or sign-off run yet.

Built again from an empty build folder (commits f1417b2 and 4fdb080)
---------------------------------------------------------------------

The build folder was empty at the start of this run, so the PMU and the
top were both built again by ``make`` at 8 threads: the PMU by ``make
pmu-gds pmu-views`` (its sign-off gave PASS again with the same figures,
pmu_signoff.rst), then the top by ``make top-gds`` at commit f1417b2.
Every figure up to the ECO equals the run above: tree stage setup
-1.7 ps and hold +9.9 ps; global route -63.4 ps and hold -82.0 ps before
its repair, -15.8 ps and -52.8 ps after it; detailed route 49,152, 9,948,
7,731, 516, 80, 26, 15, 15 and 0 violations in iterations 0 to 8 (87 minutes, peak 26.1 GB);
the ECO -141.4 ps and hold -116.0 ps before, -37.3 ps (TNS -97.5 ps) and
hold -104.2 ps (``func``), -64.4 ps (``shift``) after.

Commit f1417b2 changed the route after the ECO at the top only (level
settings; the PMU's stage ran unchanged): a repeater whose halfway point
lies over a PMU slides along its routed path to the nearest point clear
of every PMU, the legalizer looks up to 100 um in x and 50 um in y for
the new cells' sites, and each endpoint that still misses hold in the
flow's ``func`` SDC gets HB4xp67 delay cells (RVT) in front of it, as
many as its miss and a margin of 8 ps need at 30 ps each, but no more
than its setup slack carries at 80 ps each. The plan on the ECO's
database:

- 306 repeaters on nets over the pin slew limit (84 nets shorter than
  80 um left alone); 16 of them had their halfway point over a PMU and
  were moved, among them two on clock tap nets (``clk_tap_1_a_net``,
  ``clk_tap_3_a_net``, whose farthest sink lies 178 um and 103 um along
  the route from the driver).
- 1,363 endpoints behind 1,809 delay cells: 391 scan inputs (the flow's
  ``func`` SDC leaves ``scan_en`` free, so that the chains get hold
  repair; the worst -104.2 ps, ``u_switch/g_read[1].drain[1]`` SI), 494
  PMU input pins and 481 other top register inputs. 10 got fewer cells
  than their miss needs because of their setup slack, all of them in the
  switch's read counters (``u_switch/g_read[*].count`` and ``pending``:
  hold -88.1 ps with setup +216.8 ps at worst, two cells given of four);
  one of them, ``g_read[1].count[2]``, got none (hold -25.1 ps, setup
  +73.1 ps).
- 3 scan inputs behind 5 delay cells in ``shift``.

The 2,120 new cells all legalized (average move 0.4 um, largest
39.4 um; the first run's DPL-0036 is gone). The detailed route then went
from 15,175 violations after iteration 0 to 1,940 after iteration 1, and
stopped in iteration 2 with DRT-1231 on a pin without an access point
(``u_switch/g_read[1].g_entry[10].word[122]`` D, net
``rd_head1_data[122]``). Commit 4fdb080 runs the stage again in such a
case with that pin's net routed again, as the reroute of the last
violations already did (``route_attempts.sh``, seen on a stand-in
command to stop on a pin that fails twice).

The second attempt was started by hand with that pin in the stage's pin
list, which is what the stage's own second attempt reads (the first
would have stopped at the same point, 33 minutes in). It planned the
same 2,120 cells, legalized them as before, and went 15,186 and 1,973
violations after iterations 0 and 1; in iteration 2, at 80% with 1,788
violations, it stopped on DRT-1231 again, on another pin of the switch's
read FIFOs (``u_switch/g_read[0].g_entry[10].word[50]`` SE). Both pins
belong to registers of the read FIFO entries; whether new cells stand
beside them and take their access points was not read. The stage's next
attempt would take the second pin too (about 45 minutes an attempt); it
has not been run, so the top still has no route after the ECO.

Read on the ECO's database (``report_checks`` at FF and SS, func), the
worst register input with too little setup slack for its delay cells,
``u_switch/g_read[1].count[0]`` D, starts at the input port
``vec_rd1_ready``, whose budget counts from the clock of a read FIFO
register (285.2 ps at FF), and ends on a register of the tap
``clk_tap_1``, clocked at 448.1 ps: the leg from ``clk_tap_1_a`` to
``clk_tap_1_b`` takes 157.3 ps at FF and 171.1 ps at SS, and the next
97.1 ps and 106.8 ps. The same net ``clk_tap_1_a_net`` is one of the
two clock nets over the pin slew limit that got a repeater above. This
miss comes from the tap's late clock, not from the counter's logic, and
its cure lies in the clock trunk rather than in delay cells; the other
nine read-counter endpoints were not read path by path.

Third routing: every net routed again after the ECO
---------------------------------------------------

Both incremental attempts of the route after the ECO had stopped on
DRT-1231 in iteration 2, the second on a scan enable pin of a net that
the stage had not touched, although the pin access of both runs had found
an access point for every pin (``#stdCellPinNoAp = 0``). The router raises
DRT-1231 in a worker whose window holds a wire of the net on the pin but
none of the pin's access points; old wires meet access points that were
computed again beside the new cells. Commit 0914202 therefore destroys the
wires of every routed net once the new cells are legalized and the
incremental global route has ended, and routes all of them again from
their guides (``eco_route_all``, in flow/pmu_cluster/eco_route.tcl, which
only this stage reads, so that the routes before it kept their stamps).

The plan was unchanged: 306 repeaters, 1,363 functional endpoints behind
1,809 delay cells and 3 scan inputs behind 5. The detailed route of all
65,992 nets ran without a stop:

::

    [INFO DRT-0199]   Number of violations = 48733.     (iteration 0)
    ...  9564, 7348, 527, 127, 43, 39, 39
    [INFO DRT-0199]   Number of violations = 2.         (iteration 8)
    [INFO DRT-0267] cpu time = 08:49:25, elapsed time = 01:23:47, peak = 28381.79 (MB)
    [INFO ANT-0002] Found 0 net violations.

The two left are M6 spacing to a VDD strap at x = 322.38 um. The final
stage, extraction and GDS followed, and the top had its first final
database. The flow's report:

::

    routed, extracted: setup WNS -133.7 ps, TNS -1024.3 ps, hold WNS -51.0 ps,
    utilization 54.8%, 385069 instances, 9033 hold buffers (6.2% of cell area)

============================== ============== ==============
top, SS and FF, ``func``       ECO (before)   final
============================== ============== ==============
setup WNS                      -37.3 ps       -133.7 ps
setup TNS                      -97.5 ps       -1,024.3 ps
hold WNS                       -104.2 ps      -51.0 ps
router violations              0              2
============================== ============== ==============

Hold improved, and setup got worse through the delay cells themselves.
In chains, HB4xp67 on RVT took 107.5 to 114.5 ps each at SS, where the
stage had allowed 80 ps against setup slack, so four cells took
``u_switch/vec_rd1_valid`` from +339.6 ps of setup slack to -133.7 ps.
The cells were also far apart: 333 of the 1,320 links into registers and
464 of the 494 into PMU pins ran more than 10 um, up to 73 um, and 288
pins broke the slew limit at SS (``hold_hop_278/Y`` 482.6 ps). The spine
slices' registers stand in fenced strips along the PMUs' port edges, the
new cells joined no group, and the legalizer placed them outside the
strips; a PMU pin's cells started at the pin itself.

Commit 15d2052 counts 115 ps a cell against setup slack, puts a
register's delay cells in its placement group, and starts a PMU pin's
cells at the nearest point of the slice strip within 5 um of the pin. A
probe that runs the stage up to its legalization on the ECO's database
(3 minutes) gave 1,798 links, none over 10 um, the longest 6.5 um, with
a largest move of 29.7 um (39.4 um before); 20 endpoints got fewer cells
than their miss needs. The stage with this change was started on the
same database; its result is not in this record.

Fourth routing: delay cells at their measured delay
---------------------------------------------------

Commits 15d2052 and bb0484c changed the route after the ECO as described
above and in runs/top_signoff.rst: 115 ps a delay cell against setup,
chains in their endpoint's placement group, and no repeater on a clock
net. The plan: 304 repeaters, 1,356 functional endpoints behind delay
cells (20 given fewer than their miss needs) and 3 scan inputs. The
detailed route of all 66,001 nets went 48,109, 8,942, 6,884, 442, 65, 41,
32, 31 and 20 violations in iterations 0 to 8 (1 h 54 min beside other
jobs, peak 28.6 GB) and left 20 (11 metal spacing, 6 shorts, 3 cut
spacing). The flow's report on the final database:

::

    routed, extracted: setup WNS -37.4 ps, TNS -184.0 ps, hold WNS -21.1 ps,
    utilization 54.8%, 385332 instances, 9017 hold buffers (6.2% of cell area)

===================== ============== ==============
top, flow report      third routing  fourth routing
===================== ============== ==============
setup WNS             -133.7 ps      -37.4 ps
setup TNS             -1,024.3 ps    -184.0 ps
hold WNS              -51.0 ps       -21.1 ps
router violations     2              20
===================== ============== ==============

The worst setup endpoints are now the clock gate enables of the switch's
read FIFO entries (``u_switch/g_read[0].g_entry[3].u_gate/u_icg/ENA``,
-37.4 ps) and ``scan_out[32]`` (-35.1 ps); the worst hold is the read
counter ``u_switch/g_read[1].count[0]`` (-21.1 ps, behind the late tap
``clk_tap_1``) and the slice 5 registers (-8.6 ps). This routing has not
been through sign-off or the flat timing, and its 20 router violations
have not been rerouted.
Reroute after the ECO route
---------------------------

Commit 5c8dc00 adds a stage after the route that follows the ECO
(flow/common/eco_fix.tcl, database 9_fix.odb): the signal nets named in
the ECO route's violations lose their wires, get new guides and are routed
again with the rest in place, as the reroute after the first detailed
route does. On the fourth routing its 25 nets went 379, 112, 79, 28, 28
and 0 violations in iterations 0 to 5 (about 50 min at 8 threads, peak
25.8 GB; the first two iterations, 13 min each, cover the whole top), with
0 antenna violations. The final database of the fourth routing is built
from 9_fix.odb.

Trunk rework routed, slew repair after the ECO route
----------------------------------------------------

The trunk rework (commit 54a6056) was routed by ``make`` through the
route after the ECO (its databases up to the repair were made in another
build folder and moved into build/pmu_cluster, with the paths in their
content stamps rewritten; every stamp matched its inputs' content
before the run went on). The route after the ECO planned 298 repeaters,
delay cells on 1,064 functional endpoints and 3 scan inputs, routed every
net again and ended without violations: 47,321, 9,027, 7,132, 393, 59,
14, 14 and 0 in its eight iterations (about 70 min at 8 threads). Timed
on its own extraction (flow/common/eco_fix.tcl, eco_fix_timing.txt):

.. code-block:: text

   after the route after the ECO: setup WNS -15.6 ps, TNS -15.6 ps, hold WNS 0.3 ps,
   utilization 54.7%, 384141 instances, 7942 hold buffers (5.4% of cell area)

with 19 pins over 305 ps at SS and none on a clock net, where the fourth
routing had left 211 over 320 ps, among them the trunk's own repeater
inputs.

The stage after the ECO route now repairs pin slew first (commits
8e6864c and 415103d): each driver of a pin over 305 ps goes to its next
stronger twin of the same flavour (AO21x1 to AO21x2, INVx1 to INVx2,
BUFx2 to BUFx3), or to SLVT where it has none; a swap on a failing hold
path goes back; a net still over the limit behind a weak driver gets a
BUFx4f beside the driver, and one behind a buffer of drive 4 or more (the
BUFx16f long-wire buffers ahead of the scan inputs of u_pmu3 and u_pmu4,
326 to 384 ps) a repeater of the same master halfway to its violating
inputs. On this routing: 343 drivers swapped, none taken back, 4 buffers
and 13 repeaters. Only those cells moved in the legalizer, and their
933 nets were routed again: 5,251, 201, 100, 11, 10 and 10 violations
in six iterations (40 min, peak 43.1 GB with the PMU's sign-off run
beside it), no antenna violation. Extracted in the final stage's report
(read on that database, 9_fix.odb):

.. code-block:: text

   routed, extracted
   setup WNS -15.6 ps, TNS -15.6 ps, hold WNS 0.4 ps
   u_slice2/_3994_/A                     320.00  329.89   -9.89 (VIOLATED)
   u_slice2/_3568_/A                     320.00  321.22   -1.22 (VIOLATED)

Two pins stay over the 320 ps limit, against 211. The one setup miss is
the write bus from ``u_switch/wr_bus1_data[33]`` to
``u_slice4/pmu_wr_data[33]``: six BUFx16f long-wire buffers on LVT
from the head to slice 4, the capture clock 45.7 ps earlier than the launch.
Swapping those buffers to SLVT keeps their footprint and routing; no
stage does it after the route after the ECO yet.

The 10 violations left (4 shorts of ``rd_head0_data[55]`` in the head at
x = 100 to 104 um, y = 153 um, one M3 short to VDD, end-of-line rules on M2
beside a u_cfg_bus flop, one M6 spacing) name 8 signal nets, which a
further stage (commit bee7057, flow/common/eco_clean.tcl, 9_clean.odb)
routes again with the rest in place: 78, 7, 7, 7 and 0 violations in five
iterations (34 min, peak 24.9 GB), no antenna violation. The final stage
on 9_clean.odb reads the same figures: setup -15.5 ps (the same path),
hold +0.4 ps, the same two pins over the slew limit
(build/pmu_cluster/final_timing.txt). runs/pmu_cluster_final.png is the
layout of this final database.

With the mended AHB slave, on the PMU's trial views
---------------------------------------------------

The first detailed route of commit 6200b35 (8 threads, from the global
route of *Top global route*, section "On the PMU's trial views") was
stopped in its seventh iteration at the end of a working session, so
nothing of it was saved. It went 51,747, 11,275, 8,534, 812, 236 and 87
violations in iterations 0 to 5 in about three hours, iterations 0 and 1
taking 56 and 63 minutes with 7.1 cores busy on average.

The route ran again at commit a46ac78, which gives the detailed routes
14 threads (``CLUSTER_ROUTE_THREADS``) and leaves the other stages at 8.
It read the same 7_grt.odb and gave the same counts as the 8-thread run
through iteration 5, then went on to iteration 8 (``make top-gds``, log
build/pmu_cluster/logs/8_route.log):

========= =========== =========
iteration violations  minutes
========= =========== =========
0         51,747      28.8
1         11,275      33.9
2         8,534       24.8
3         812         14.6
4         236         6.5
5         87          2.8
6         48          29.8
7         28          23.4
8         28          30.8
========= =========== =========

The stage took 3 h 20 min in all (pin access 3.0 min, peak 26.0 GB), no
antenna violation. Iterations 0 to 5 ran nearly twice as fast as at 8
threads, but each of the three stubborn-tiles iterations (6 to 8) spent
most of its time with one worker busy and the machine's load at 1.0,
where the top's earlier routings took about a minute for each. Of the 28
violations left (build/pmu_cluster/route_drc.rpt), 14 lie in a cluster of
about 1 by 1.5 um at x 144 um, y 146 um, where slice 0 and slice 1 meet
(shorts on M2 to M4 among their nets and ``rd_chain*_data``, M6 spacing
to VSS), 8 in the head near ``u_cfg_bus`` at x 105 to 106 um, y 151 to
154 um (``bus_idle``, ``bus_valid``, M2 end-of-line and shorts, M6
spacing to VDD), and 6 apart: a short on M6 at the edge of a ``u_pmu0``
pin (reported against the PMU and against VDD), an M4 short to VSS and
three M6 spacings to VSS, one of them on ``u_pmu6``'s clock net.

The reroute of those 28 violations' nets (``route_fix``, 14 threads,
log build/pmu_cluster/logs/8_fix.log) went 331, 97 and 94 violations in
iterations 0 to 2 (18.1, 21.4 and 1.2 minutes; the first two cover the
whole top). Its iteration 3, the first stubborn-tiles iteration of that
stage, ran again with one worker busy, for more than an hour; the
stage had not ended when this record was written, and the repairs on the
routed top have not run.

Both RTL changes, first route stopped after iteration 5
-------------------------------------------------------

At the top the route after the ECO destroys every wire and routes each
net again, so the first detailed route serves only the extraction on
which the ECO plans. From commit 85f9e1d it stops after iteration 5 and
its violations go to the ECO unrouted (``FLOW_FIRST_ROUTE``,
flow/pmu_cluster/level.tcl); iterations 6 to 8 and the reroute above had
taken 84 minutes and more than 1 h 40 min. The route of the top with both
RTL changes (global route of *Top global route*, section "Both RTL
changes", 14 threads):

========= =========== =========
iteration violations  minutes
========= =========== =========
0         50,094      44.6
1         10,849      37.4
2         8,366       18.6
3         675         11.3
4         178         4.8
5         47          2.4
========= =========== =========

The stage took 1 h 59 min (peak 24.5 GB). A model-checking job
ran beside it on about 8 cores for its first 70 minutes and on 2 after,
which is the likely reason that iterations 0 and 1 ran slower than at
commit a46ac78. No antenna violation. The 47 left
(18 shorts, 15 metal spacing, 13 end-of-line and cut spacing, 1 cut
short; 16 against VSS) are not routed again before the ECO.

The ECO stage read setup -129.3 ps (TNS -3,760.0 ps) and hold -48.1 ps on
the extracted route, and reached setup +4.6 ps with 388 cells to SLVT in
two rounds, 584 slew drivers to SLVT and 1,741 cells to RVT for hold
(971 cells left on SLVT; 5 minutes). Hold stayed at -48.1 ps in func and
-22.8 ps in shift. The route after the ECO then planned 242 repeaters,
delay cells on 1,029 functional endpoints (none given fewer than their
miss needs) and 3 scan inputs, legalized them (largest move 34.3 um),
destroyed the wires of all 66,306 routed nets and routed every net again
at 14 threads. It ended its iteration 0 with 49,262 violations (about
50 minutes) and iteration 1 with 10,229 (about 40 minutes), and was
stopped in iteration 2 when the crossing's fabric arming changed the RTL
(commit 7eccd4a). No database of that route was kept, and that layout
went no further.


The fabric half's arming
------------------------

The route of the top at commit 7eccd4a (global route of *Top global
route*, section "The fabric half's arming", 14 threads, first route
stopped after iteration 5):

========= =========== =========
iteration violations  minutes
========= =========== =========
0         51,382      31.9
1         11,325      27.8
2         8,873       18.0
3         1,179       10.7
4         475         5.5
5         284         3.2
========= =========== =========

The stage took 1 h 37 min (peak 24.2 GB) with nothing else running
beside it but a scan-shift simulation on one core. The 284 left (85
shorts, 114 end-of-line keep-out, 42 metal spacing, 26 end-of-line
spacing, 16 cut spacing, 1 cut short) go to the ECO unrouted.

The ECO stage read setup -92.9 ps (TNS -2,255.8 ps) and hold -61.5 ps on
the extracted route. Two rounds moved 445 cells to SLVT, 665 slew drivers
went to SLVT and 6,098 cells to RVT for hold (1,109 cells left on SLVT).
Setup ended at -12.6 ps on ``scan_out[35]`` alone: its path leaves
``u_pmu4/scan_out[3]`` at 691.8 ps and crosses the die through seven
BUFx12 and BUFx16f repeaters already on SLVT (746 ps of wire and buffers)
to the port. Hold stayed at -57.5 ps in func, on scan inputs of the
configuration bus and the token router and on ``u_slice0``'s read data
registers (-45.2 ps), which the route after the ECO gives delay cells.
That route planned 284 repeaters and delay cells on 1,227 functional
endpoints (62 of them given fewer than their miss needs, for their setup
slack) and on one scan input, and was stopped at 80% of its first
iteration when the clock read below sent the top back to its clock-tree
stage.

The flat timing script, run on the ECO's database and its extraction
with the PMU's final views (a probe outside make; the route after the ECO
adds no clock cell), read at SS: skew 174.0 ps, insertion 483.7 to
657.7 ps, PMU clock pins 299.2 to 353.6 ps, setup -27.8 ps, hold
-41.7 ps. The latest sinks are the configuration bus's registers on tap
0. The clock path of ``u_cfg_bus/resp_rdata[6]`` shows the cause:

.. code-block:: text

                   263.93   87.27  493.13 ^ clk_tap_0_b1/A (BUFx12f_ASAP7_75t_L)

``clk_tap_0_b`` stands in the channel east of ``u_pmu0`` at (180.4,
65.9) um and ``clk_tap_0_b1`` in the channel west of it at (41.6,
65.9) um, 139 um apart across the PMU. The PMU's view blocks M1 to M6 over
its whole outline, so the wire cannot run east-west over it; the route
took it round the PMU, 265 um long (140 um on M6, 124 um on M7), and
its far end read 264 ps of slew and 87 ps of wire delay. The clock-tree
stage had estimated it as a straight wire on M6. The tree's branch and
leg points now avoid a leg whose two L-shaped routes both run east-west
across a block (flow/pmu_cluster/clock_trunk.tcl), and the top goes back
to its clock-tree stage.

No leg across a PMU
-------------------

The first route of commit 5944e4e (global route of *Top global route*,
section "No leg across a PMU", 14 threads) ended iteration 0 with 51,782
violations and iteration 1 with 11,453, at about the pace of the run
above, and was stopped in iteration 2. No database of it was kept, so
the route starts again from the global route.

The route started again from that global route at the same commit (14
threads, nothing else running) gave the same counts for iterations 0
and 1, and stopped after iteration 5 as the stage is set to:

========= =========== =========
iteration violations  minutes
========= =========== =========
0         51,782      26.2
1         11,453      28.1
2         9,076       19.9
3         946         11.3
4         327         4.8
5         132         2.1
========= =========== =========

The stage took 1 h 33 min (peak 24.5 GB). The 132 left (45 end-of-line
keep-out, 38 shorts, 29 metal spacing, 13 end-of-line spacing, 7 cut
spacing) go to the ECO unrouted, against 284 in the run of commit 7eccd4a.

The ECO stage read setup -139.1 ps (TNS -2,607.3 ps) and hold -49.9 ps
on the extracted route. The worst paths were the configuration read
chain from ``u_slice7`` through ``u_slice6`` and ``u_slice5`` to
``u_cfg_bus``: a NAND2x1 in ``u_slice6`` drives 36.1 fF at 475.8 ps
slew, and the chain arrives 139.1 ps late. Two rounds moved 405 cells to
SLVT (setup -8.9 ps, then +9.4 ps), 677 slew drivers went to SLVT and
5,815 cells to RVT for hold (1,081 cells left on SLVT; 5 minutes). Setup
ended at +9.4 ps, TNS 0. Hold stayed at -46.2 ps in func and -22.9 ps in
shift, on ``u_slice0``'s read data registers and scan inputs of the
token router, which the route after the ECO gives delay cells. That
route planned 396 repeaters (on the configuration and read chains among
others) and delay cells on 1,142 functional endpoints; the 21 given
fewer than their miss needs are ``u_switch`` read data registers whose
hold slack is already +3.8 to +7.7 ps, short only of the stage's 8 ps
margin, and whose setup slack (79.7 to 117.8 ps) holds no whole delay
cell at SS (115 ps a cell). No scan input needs a delay cell. The stage
then destroyed the wires of all 67,149 routed nets and routes every net
again from its guides.

========= =========== =========
iteration violations  minutes
========= =========== =========
0         49,630      26.1
1         9,891       27.1
2         7,884       16.6
3         766         9.9
4         212         3.3
5         137         1.9
6         115         1.4
7         82          1.3
8         5           8.6
========= =========== =========

The route after the ECO took 1 h 36 min for its detailed route (peak
28.3 GB), put 289 repeaters on routed detours and delay cells behind
1,142 functional endpoints, and found no antenna violation. The 5 left
are 3 M2 shorts and an M6 spacing in ``u_slice0``'s read chain at x =
165.6 to 165.9 um, y = 146 to 147 um, and an M6 spacing of
``wr_bus0_data[195]`` to a VSS strap at x = 101.0 um; the reroute of the
next stage takes their nets.

The flow's report on the extracted route after the ECO (the slew repair's
first session, PMUs as their views): setup -9.1 ps (TNS -9.5 ps) on
``scan_out[32]``, whose path leaves ``u_pmu4/scan_out[0]`` at 741.5 ps
and reaches the port through seven LVT BUFx12 and BUFx16f repeaters;
hold -0.4 ps; 9,740 hold buffers, 6.5% of the top's cell area.

The slew repair after the ECO (flow/common/eco_fix.tcl) moved 749 drivers
to stronger twins in three rounds, left 61 pins over its 280 ps target
behind drivers with no twin, and planned 49 buffers: 28 BUFx16f repeaters
halfway to the loads of long wire-buffer nets and 21 BUFx4f beside weak
drivers of ``u_slice2``'s merge data. The legalizer then found no site for
two of the repeaters (eco_slew_buffer_38 and _46, DPL-0036) within its
default search of 500 sites and 100 rows, and the stage stopped. It
stopped so again with every repeater moved inside a row first. With the
level's search distance of the route after the ECO (100 by 50 um, commit
791a82c) every cell was placed, and the stage routed 1,988 nets again
with the rest of the routing in place: 9,346 violations after iteration 0
(22 minutes), then DRT-1231 in iteration 1 on ``u_slice3/rd_data[246]``
SE, a pin of a scan enable net that the stage had not touched, with 17
swapped cells within 6 um of the flop. The second attempt, with that net
routed again, was stopped by hand in its iteration 0. Since commit a49c2c8
the top's slew repair routes every net again (flow/pmu_cluster/eco_fix.tcl),
as the route after the ECO does; that stage has not run yet.

Flat timing of the route after the ECO, outside make: scripts/flat_timing.tcl
on 9_eco_route.odb's netlist and the slew repair's extraction of it
(eco_fix_start.spef), joined at the PMU pins with the PMU's final
parasitics (4,936 nets), four sessions:

=========================== ============ ============
func                        SS           FF
=========================== ============ ============
setup WNS                   -23.9 ps     +235.0 ps
hold WNS                    -12.6 ps     +1.8 ps
insertion                   486.9-601.0  300.7-386.1
skew                        114.1 ps     85.4 ps
PMU clock pins              302.5-337.2  196.3-222.5
PMU latency                 184.3-242.5  112.2-156.7
hold buffers (top, flat)    6.5%, 4.9%   6.5%, 4.9%
=========================== ============ ============

The latest sink is ``u_cfg_bus/pmu_cfg_valid[2]`` (601.0 ps at SS) on tap
5, whose legs ``clk_tap_5_a`` to ``clk_tap_5_a1`` and on to
``clk_tap_5_b`` read 33.9 and 35.5 ps of wire delay at 115.6 and 124.7 ps
slew. With the clock routed alone at the global route the PMU clock pins
read 287.8 to 294.7 ps and the flat estimate 77.9 ps at SS (*Top global
route*, section "No leg across a PMU"); the route after the ECO routes the
clock nets again with every other net, from their guides, and the PMU pins
read 15 to 43 ps later. The same clock paths timed on the first route
(9_eco.odb with its extraction, a probe outside make) reach six of the
eight PMU pins 0.9 to 27.9 ps later than on the route after the ECO and
two 2.6 and 14.4 ps earlier (``u_pmu6``: legs ``a1`` and ``b1`` 3.0 and
5.9 ps more wire delay), and ``clk_tap_5_a1`` read 46.0 ps of wire delay
there against 37.6 ps. So the growth over the global route's figures
comes with the detailed route of the legs, not with the route after the
ECO. The routed DEF of the route after the ECO (a probe outside make)
puts each of the 40 PMU legs within 0 to 10% of the straight distance
from its driver to its load (68.3 to 100.7 um straight), and the five
tap 5 legs within 6% (up to 128.7 um), mostly on M6 and M7. The legs do
not detour, so the difference from the global route's figures lies in
the parasitics. The same paths timed on 7_grt.odb with the global route's
estimate (``estimate_parasitics -global_routing``, a probe outside make)
against the route after the ECO with its extraction, wire delay at the
leg's load at SS:

======================= ================ ===============
leg                     global route     extracted
======================= ================ ===============
``clk_tap_5_a1``        19.6 ps          37.6 ps
``clk_tap_5_b``         19.7 ps          39.2 ps
``clk_u_pmu6_a1``       10.0 ps          24.8 ps
``clk_u_pmu2_b1``       13.0 ps          19.6 ps
``clk_u_pmu4_b1``       10.5 ps          19.6 ps
``clk_root``            19.4 ps          14.3 ps
======================= ================ ===============

Most legs read 1.4 to 2.5 times their estimate once extracted, at about
the same length. The PMU clock pins then read from 3.9 ps earlier to
27.7 ps later than on the global route (``u_pmu2`` the most), and the
configuration bus's flop on tap 5 61.0 ps later. The clock-tree stage
and the global route balance the tree on that estimate.

Trunk legs on a double-spacing rule
-----------------------------------

The kit's extraction rules were read for one 100 um M6 wire with and
without neighbours (``make probe-leg-rc``, six cases in a DEF of their
own). The resistance is 1,188 ohm in every case, as the estimate's. The
capacitance depends on the neighbouring tracks:

==================== ============ ============
M6 neighbours        no crossings M5 and M7 crossings
==================== ============ ============
none                 0.095 fF/um  0.143 fF/um
both adjacent tracks 0.267 fF/um  0.252 fF/um
one free track each  0.127 fF/um  0.152 fF/um
==================== ============ ============

The clock-tree stage and the global route estimate every leg at
0.176 fF/um. A leg between two signal wires therefore carries about 1.5
times that capacitance, which accounts for much of the 1.4 to 2.5 times
the estimated wire delay read above, but not for all of it at the high
end. The rest has not been traced. From commit c64c291 the trunk's nets
(``clk`` and ``clk_*_net``, not the leaf trees or ``clk_leaf_*``) take a
rule of three times the minimum spacing on M6 and M7 before the clock is
routed alone at the global route, which holds a leg at 0.13 to
0.15 fF/um whatever is routed beside it. The leaf trees keep the default
rule. The top is laid out again with it, from an empty build folder.

Setup swaps after the ECO
-------------------------

The repair after the ECO (flow/common/eco_fix.tcl) also moves the
combinational LVT cells of every path under 5 ps of setup slack to their
SLVT twins, and takes back a swap on a path that then misses hold in func
or shift. That step has not yet run on the top. ``make probe-setup-swap``
runs the stage on the PMU's route after the ECO up to its reroute, with a
margin of 30 ps so that some paths qualify. On the PMU of commit 035efdc:

=============================== =========== =========
same extraction                 setup WNS   hold WNS
=============================== =========== =========
route after the ECO             +10.4 ps    +3.1 ps
after 146 swaps to SLVT         +33.5 ps    +3.1 ps
=============================== =========== =========

The second round found nothing more to swap, and no swap was taken back,
so the take-back has not been exercised on a database.

First route with the rule
-------------------------

The first detailed route of commit 035efdc took 2 h 23 min for its six
iterations at 14 threads (53,862, 10,503, then 792, 103 and 48
violations in the last three), against 1 h 33 min without the rule
(commit 5944e4e), with the PMU's own route beside it for the first 47
minutes. It stopped, as set, with 48 violations (14 shorts and 13 metal
spacing among them). On its extraction the ECO read setup -157.9 ps and
hold -45.5 ps, and left setup at +1.3 ps after 508 SLVT swaps in three
rounds. The hold miss is on ``u_slice0``'s read data from its PMU and is
left to the route after the ECO.

``make probe-clock-extracted`` times the trunk on that extraction, with
the PMU's final views:

================================ ====================== ======================
SS, extracted                    first route, 035efdc   estimate at global route
================================ ====================== ======================
clk pin to PMU clock pins        269.8 to 295.1 ps      287.5 to 294.7 ps
top registers                    454.3 to 542.1 ps      464.6 to 539.5 ps
flat skew (estimate)             115.3 ps               78.2 ps
flat skew at FF (estimate)       79.0 ps                63.7 ps
================================ ====================== ======================

Every PMU clock pin is now within its 300 ps budget (``u_pmu1`` the
latest at 295.1 ps). On the route after the ECO of commit 5944e4e, flat
timing read them at 302.5 to 337.2 ps, on a later stage of the route.
The legs now come out faster than estimated, by up to 18 ps on
``u_pmu3``, ``u_pmu2`` and ``u_pmu7`` (269.8 to 271.1 ps), because the
tree was balanced at 0.176 fF/um and a leg with a free track on each
side carries 0.13 to 0.15 fF/um. The estimate's flat skew takes the
PMU's earliest sink at the earliest pin (269.8 plus 157.1 ps) against
the latest top register (542.1 ps), so the early PMU pins are now the
larger part of the 115.3 ps. The estimate uses the PMU views' clock
tree, not the PMU's registers, and the sign-off figure is make's flat
check on the final database, which has not run.

Flat timing on the first route
------------------------------

The project's flat timing (scripts/flat_timing.tcl, func mode) was run
outside make on the same stage: a netlist written from the ECO's
database, the first route's extraction and the PMU's final netlist and
SPEF, joined at the PMU pins as make's flat check joins them.

=============================== ================ ================ ========
func, first route after the ECO SS               FF               limit
=============================== ================ ================ ========
setup WNS                       -15.4 ps         +184.1 ps        0
hold WNS                        -42.4 ps         -30.7 ps         0
insertion                       470.9 to 580.9   295.6 to 377.6   600
skew                            110.0 ps         82.0 ps          100
PMU clock pins                  286.7 to 313.2   186.3 to 207.3   300
hold buffer share, flat         4.7%             4.7%             10%
=============================== ================ ================ ========

The flat check takes the late arrival with the SDC's 5% derate, and the
clock-tree stage and the probe above take the mean of early and late, so
the same pins read 17 to 18 ps later here. ``u_pmu1``, ``u_pmu4`` and
``u_pmu6`` are over the 300 ps budget by 13.2, 3.6 and 1.7 ps. The skew
runs from a register in ``u_pmu3`` (470.9 ps) to
``u_cfg_bus/pmu_cfg_valid[2]`` on tap 5 (580.9 ps). On tap 5 the leg from
``clk_tap_5_a1`` to ``clk_tap_5_b`` takes 42.0 ps of wire delay and
arrives at 140.7 ps of slew, against 12 to 22 ps on that tap's other
legs. The hold misses are left to the route after the ECO, which inserts
the hold buffers. Three things remain for the trunk: it is aimed at the
mean arrival while the budget is judged on the late one, the legs carry
less capacitance than it was balanced on, and tap 5's long leg is late.

The PMU branches on the first route
-----------------------------------

Each PMU branch runs from ``clk_root`` through five buffers
(``clk_u_pmuN_a``, ``a1``, ``b``, ``b1`` and the BUFx24 ``c`` beside the
pin), 350 um in all between buffer centres for every branch (354 um for
``u_pmu4``). On the first route's extraction (late arrival, SS, the
SDC's derate) the branches' wire and cell delays after the root are:

======= ============ =================== =============================== ==========
PMU     pin arrival  wire after root     wire per leg, a to c and pin    cells
======= ============ =================== =============================== ==========
u_pmu0  292.5 ps     43.9 ps             11.8 9.1 10.3 11.2 1.5          141.5 ps
u_pmu1  315.3 ps     59.6 ps             17.1 20.8 11.1 9.1 1.5          148.4 ps
u_pmu2  289.8 ps     44.1 ps             6.1 8.2 13.8 14.4 1.6           139.1 ps
u_pmu3  288.6 ps     42.2 ps             9.9 10.3 9.0 11.7 1.3           139.5 ps
u_pmu4  305.6 ps     52.0 ps             13.3 12.3 13.1 12.0 1.3         146.4 ps
u_pmu5  295.3 ps     44.3 ps             11.9 10.2 9.3 11.2 1.7          143.0 ps
u_pmu6  304.0 ps     51.9 ps             14.3 15.3 12.5 8.1 1.7          144.2 ps
u_pmu7  289.9 ps     43.1 ps             11.4 12.5 9.4 8.3 1.5           139.0 ps
======= ============ =================== =============================== ==========

The legs of ``u_pmu4`` are 85 um between buffers, as are those of
``u_pmu3``, and take 12.0 to 13.3 ps against 9.0 to 11.7 ps. The two
100 um legs of ``u_pmu1`` take 17.1 and 20.8 ps, and those of ``u_pmu2``
13.8 and 14.4 ps. So the late branches are late by their routed legs,
not by their buffer spacing, and the slower legs load their buffers more
(7 to 9 ps more cell delay). The extracted wire capacitance and the
guides' layers of the legs of four branches show why:

======= ================================ ===========================
PMU     guides, M6 and M7 (um)           wire capacitance per leg
======= ================================ ===========================
u_pmu1  101/0, 75/26, 49/20, 61/7        16.5, 17.3, 11.5, 11.0 fF
u_pmu3  49/34, 49/35, 29/55, 69/15       10.9, 11.5, 10.1, 11.5 fF
u_pmu4  83/1, 85/0, 85/0, 83/1           13.8, 12.7, 13.7, 13.0 fF
u_pmu6  77/6, 77/7, 72/10, 17/65         14.2, 14.3, 12.8, 9.6 fF
======= ================================ ===========================

A leg laid on M6 alone, along the spine's buses (M6 19.4% used at the
global route), carries 0.15 to 0.16 fF/um, and one with a third or more
on M7 (1.3% used) 0.12 to 0.14 fF/um, every one on the double-spacing
rule. The tree is balanced on one figure per um for both, so the
branches that run east-west on M6 (``u_pmu1``, ``u_pmu4``, ``u_pmu6``)
come out late. These figures come from sessions outside make on the
ECO's database (the first route), and the route after the ECO routes
every clock net again.

The first route of make signoff
-------------------------------

``make signoff`` at commit d4d18ed, on the PMU's final views and the
global route of runs/top_global_route.rst, routed the top in 6
iterations and 1 h 28 min at 14 threads (52,543, 10,598, 8,114, 637, 142
and 34 violations). On that route's extraction the ECO read setup
-122.0 ps (TNS -2,771.8 ps) and hold -33.1 ps in func before its swaps,
and after 423 SLVT swaps and 2,769 RVT swaps for hold, setup -28.5 ps
(TNS -49.4 ps) and hold -33.1 ps in func, -31.6 ps in shift. The worst
setup endpoints are ``scan_out[39]`` (-28.5 ps), ``u_slice4``'s write
data (``pmu_wr_data[25]``, -14.2 ps) and ``scan_out[32]`` (-5.8 ps). The
route after the ECO started and was stopped unfinished at the end of
the working session. Flat timing and the clock probe did not run on
this route.


The route after the ECO to the GDS, make signoff
------------------------------------------------

The build folder of ``make signoff`` at commit 92813d3 (runs/runs.rst)
was kept, and ``make top-gds`` at commit a67d5c8 (the same flow; the
commits between them change records only) took it up at the route after
the ECO, since every earlier stage's input stamps matched. Routes ran at
14 threads, one stage at a time, with nothing else on the machine.

- Route after the ECO: 321 repeaters on routed detours, delay cells
  behind 1,149 functional endpoints and 2 scan inputs, every one of the
  66,268 routed nets routed again. Detailed route 1 h 52 min, 9
  iterations (51,419, 9,302, 7,170, 442, 65, 12, 9, 3 and 2
  violations), peak memory 31.4 GB. On its own extraction: setup -26.9 ps
  (TNS -51.7 ps), hold -1.4 ps, 9,052 hold buffers (6.1% of the top's
  cell area).
- Slew and setup repair (eco_fix): 718 drivers to a stronger twin or to
  SLVT (none taken back for hold), 8 cells to SLVT for setup, 88 pins
  still over the stage's 280 ps, 62 buffers or halfway repeaters; setup
  stayed at -26.9 ps on the same parasitics, on ``scan_out[39]`` behind
  seven SLVT BUFx12 repeaters from ``u_pmu4/scan_out[7]`` (369.9 ps of
  PMU clock-to-output, then 58.5 to 112.0 ps a repeater). All 69,227
  routed nets routed again: 1 h 20 min, 6 iterations (50,968, 9,285,
  7,171, 501, 112 and 70 violations), 70 left (24 shorts, 27 end-of-line keep-outs, 10 metal spacing).
- Last violations (eco_clean): 48 nets routed again in 49 minutes, 6
  iterations (832, 173, 137, 10, 6 and 6 violations), 6 left: 3 shorts and 3 metal spacing, five of them at x = 106
  to 108 um, y = 150 to 152 um in the head column (two with VDD on M5
  and M6, one with the trunk net ``clknet_2_3_0_clk_tap_2``), one beside
  VSS on M6 at x = 165.8 um, y = 145.8 um.
- Final database and GDS: setup -18.4 ps (``scan_out[33]``; TNS
  -38.5 ps), hold -2.1 ps in func; 384,265 instances, 54.7%
  utilization. make top-gds ended at 14:36 UTC, 4 h 18 min after it
  started; make signoff's run from its start to this GDS took about
  9 h 5 min of machine time over two working sessions.

No stage after eco_clean routes again, so these 6 violations reach the
GDS. The same spot of the head column held 13 of the 20 violations left
on the fourth routing (flow/common/eco_fix.tcl).
