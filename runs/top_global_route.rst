Top global route
================

The first global route of the top (clock-tree database of the trial run,
adjustment 0.10 on M2 to M7) did not converge. The stage was stopped in
its overflow iterations twice: once while the router dropped the clock
tree's non-default rule net by net (``GRT-0273``) and reran its
iterations after each, and once after the rule was removed, when each
overflow iteration took several minutes. A diagnostic run of five
iterations with ``-allow_congestion`` gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2911500       1020792           35.06%             9 /  2 / 16148
   M3             3608784        956696           26.51%             3 / 13 / 9842
   M4             2761153       1096582           39.71%            11 /  2 / 6325
   M5             2584047        564853           21.86%             2 /  8 / 5598
   M6             2184506        574037           26.28%             9 /  3 / 3538
   M7             1939873        196772           10.14%             2 /  7 / 2533
   Total         15989863       4409732           27.58%            36 / 35 / 43984

15,750 gcells overflow, 10,000 of them horizontally. Binned in 50 um
squares, the worst lie east in the south arm and under the notch (x 450
to 650 um, y 100 to 200 um: 2,361, 1,939, 1,812 and 883 gcells), and a
second group lies along the south arm's channels (y 50 to 100 um). The
PMUs take M1 to M6 over 138,000 um2 of the L, so a net that crosses a PMU
has only the vertical M7 above it, and horizontal traffic must pass
through the spine and the 9.9 um channels.

Probes
------

Each probe below is a global route of a placed database (trial PMU
views), adjustment 0.10, three overflow iterations with
``-allow_congestion``, its congestion report binned in 25 um squares
(scripts/grt_probe.tcl and scripts/congestion_bins.py; the stage itself
routes with 50 iterations). Overflow counts tracks summed over gcells.

The trial placement gave 64,111. Half of it (16,000) lay in gcells with no
capacity in the routing direction, that is over the PMUs, which leave only
the vertical M7: the scan pins sat on the south edge east of the AHB
pins, under ``u_pmu0``, and the chains into the PMUs' port edges and their
repair buffers' wires crossed the south arm (a band at y 0 to 100 um from
x 50 to 550 um). The rest lay beside the slices' write registers: each
slice, fenced 10 um deep, had its write select and register packed by the
legalizer into a block of about 40 by 10 um beside its PMU's write pins,
through which the write buses and the read chains of the neighbouring
slices pass.

============================================= ========== ============ =========
placement (trial views)                       overflow   setup WNS    hold
============================================= ========== ============ =========
trial: scan south, strips 10 um, density 0.6  64,111     -5.4         -9.5
A: scan west, strips 30 um, density 0.45      19,327     -213.9       -9.6
B: as A, routability-driven placement         17,005     -221.0       -9.6
C: scan west, strips 30 um + padding, 0.6     11,081     -281.5       -9.5
D: scan west, strips 10 um + padding, 0.6     64,525     -2.0         -9.5
E: scan west, strips 20 um + padding, 0.6     \-         -303.5       -9.5
============================================= ========== ============ =========

Moving the scan pins to the west edge, beside the spine, cleared the band
over the south arm. Deeper strips let the slices spread, but at 0.45
density the switch spread too (its credit and pending counters, 20 gates
deep, gained 10 to 25 um a hop), and strips of 20 or 30 um beside the
switch pushed its cells apart when legalized (-281.5 ps and -303.5 ps on
the same counters). With 10 um strips the padding alone (four sites each
side of every slice cell) moved the hot spots into the spine under the
notch and over the east PMUs, where repair buffers that the full strips
left no room for went into the channels.

The flow now uses scan pins on the west edge, global density 0.60, the
padding, and 30 um strips for the slices east of the switch
(``u_slice2`` to ``u_slice4`` and ``u_slice7``) with 10 um for the others.
This mix was not probed on the trial views; its first run is on the
routed PMU's views (below).

On the routed PMU's views
-------------------------

The same probe, with ten overflow iterations (20.5 minutes), on the clock
tree database of commit 5c57145 (runs/top_clock_tree.rst):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2903101        930896           32.07%             7 /  0 / 1830
   M3             3608784        818565           22.68%             3 /  7 / 85
   M4             2758405       1043468           37.83%             6 /  0 / 748
   M5             2584047        511294           19.79%             1 /  6 / 44
   M6             2183132        664034           30.42%             5 /  0 / 595
   M7             1939873        155429            8.01%             0 /  3 / 15
   Total         15977342       4123686           25.81%            22 / 16 / 3317

Against 43,984 after five iterations on the trial placement. 3,118 of the
3,317 are horizontal, and 182 lie over the PMUs. Two spots hold most of
it: x 600 to 625 um, y 125 to 175 um (2,120: the channel between
``u_pmu3`` and ``u_pmu4`` and the first write pins of ``u_pmu4``, where
both read chains leave ``u_slice4`` and the write buses end) and x 475 to
500 um, y 125 to 175 um (530: the channel between ``u_pmu2`` and
``u_pmu3``). The north arm has none.

The stage's own global route (``flow/common/grt.tcl``, 50 overflow
iterations) was started on the same database. Its overflow iterations took
about 2.3 to 4 minutes each, with the PMU's detailed route on 8 threads
beside it; it was stopped after its 19th to land this record, so it gave
no figure of its own. The probe above is the measure of this floorplan.

Slices spread over their strips
-------------------------------

The layout picture of that placement showed each slice east of the
switch as a dense wedge at one end of its strip: the global placer had
packed it at the global density (0.60), and the legalizer moved it into
its fence from the nearest side. Placement now spreads each slice over
its strip before legalizing it, keeping the global placer's order in x
and in y (commit bee0f0c). Both placements below read the views of the
PMU's second routing, and both probes ran three overflow iterations at 4
threads on the placed database (no clock tree):

================================= ========== ========= ============ ==========
placement                         overflow   GR time   setup WNS    TNS
================================= ========== ========= ============ ==========
strips as before (3dbeeee flow)   1,969      4:01      -5.9 ps      -16.9 ps
slices spread (bee0f0c)           21         1:06      -66.2 ps     -1,026.7 ps
================================= ========== ========= ============ ==========

Before the spread, 1,896 of the 1,969 were horizontal, at x 600 to 625 um
(the junction of ``u_slice3`` and ``u_slice4``) and x 475 to 500 um.
After it, 21 horizontal tracks overflow at one spot west of the notch.
The spread costs setup on the chains that pass from slice to slice (the
configuration error and read-data chains into ``u_cfg_bus``): -66.2 ps
at placement, -28.3 ps after the clock tree's repair.

The stage's global route
------------------------

On the clock-tree database of the spread placement, with the stage's
adjustment of 0.10 on every layer, the overflow iterations slowed from
about one to five minutes each. The stage was stopped in its 50th
iteration (about 100 minutes) and gave no figure. A probe of the same
database (three iterations) left 2,308 overflowing tracks, 2,250 of them
vertical (M3 1,285, M5 648, M7 314), at x 75 to 175 um, y 150 to 175 um:
the switch's read FIFOs, whose internal nets and buffers make up most of
the nets there. Padding the FIFO entries' cells by two sites when
legalizing did not help (2,579). Without the adjustment on M3, M5 and M7
the probe left 270 (commit f6cffa4, ``grt_adjustments`` in
flow/pmu_cluster/level.tcl).

The stage then converged in 9 iterations (6 min 41 s) with no overflow.
Before its repair it read setup WNS -167.9 ps (TNS -4,588.5 ps) and hold
WNS -170.9 ps, at 54.8% utilization with 85,291 instances and 11,588 hold
buffers (7.4% of cell area). Its repair (``repair_design`` at the level's
slew limit of 150 ps, then setup and hold repair) ran for more than two
hours without a line of progress in its log and was stopped; the
stage wrote no database and no repaired figure.

Clock on global-route parasitics
--------------------------------

The clock tree stage estimates clock wires at M6's resistance and aligns
the taps by those estimates (worst tap 23 ps off). Estimated from the
global route (clock layers M4 to M7, ten iterations, a separate session),
the taps' mean late arrivals at SS spread from 531 to 659 ps: the
branches to free registers, which all carry the 425 um of the farthest,
arrive 600 to 659 ps, and those to clock gates, which take the shortest
path, 532 to 628 ps. The hold misses at global route follow from it. The
branches' wire does not lie on M6 alone once routed, so the wire-matching
and the alignment do not hold; the next step is to keep the trunk and
branches on M6 and M7, or to align the taps again on routed estimates.

Clock on routed estimates, and the repair
-----------------------------------------

The clock-tree database of these runs is that of bee0f0c, built again at
commit 42ee63c, where the trunk's procedures moved to
flow/pmu_cluster/clock_trunk.tcl so that the global-route stage can use
them; the rebuilt database is byte-identical to the earlier one. Figures
below are rising clk arrivals (mean of early and late) on the global
route's estimates, from the stage's report build/pmu_cluster/grt_clock.txt:

============================== ================ ================== ===========
clock on                       PMU clock pins   top registers      flat skew
============================== ================ ================== ===========
placement estimates (CTS)      284.9 to 292.7   437.8 to 502.0     72.9
M4 to M7, routed estimates     327.3 to 372.1   486.6 to 704.7     233.3
M6 and M7, routed estimates    279.3 to 374.8   436.8 to 594.3     170.9
M6 and M7, aligned again       305.2 to 389.4   454.1 to 608.6     159.4
============================== ================ ================== ===========

All at SS, in ps. The router does not keep every trunk leg on the clock's
layers: the first leg to ``u_pmu7`` (180 um from the root along the
spine's south edge) got 160 um of M2 and took 112 ps of wire delay, while
the legs of the same length to ``u_pmu0`` and ``u_pmu3`` stayed on M6 and
M7 and took 33 ps. The spine's M6 is where the switch's write and read
buses run. The stage of commit 1a7bdc5 aligned the PMU branches (towards
the latest pin) and the taps again on these estimates; the incremental
route of the changed nets then moved the legs again, and the last row
shows what was left. The stage now only reports the clock at this point
(commit 6653eac).

Repair. repair_timing after an incremental route had ended stopped at its
first change with ``EST-0104`` (inconsistent parasitics state). Inside an
incremental route, setup repair took 133 s and went from -198.9 ps to
-18.7 ps at its end; after legalization and the incremental route of the
changes the stage read -51.8 ps (``u_switch/wr_bus0_data[171]`` to
``u_slice4/pmu_wr_data[171]``, a write bus bit crossing to the east
slice). Hold repair inside an incremental route (5,022 endpoints, -87.8
ps, mostly scan hops between the switch's read FIFO entries) gave no line
of progress in 13 minutes and was stopped, so the stage repairs setup only.

Stage of commit 6653eac (clock on M6 and M7, 7 min 46 s of global route,
no overflow):

=============================== ========== ============ ============ ===========
point                           setup WNS  setup TNS    hold WNS     instances
=============================== ========== ============ ============ ===========
before repair                   -198.9     -4,917.9     -87.8        85,291
setup repaired, legalized       -51.8      -218.8       -87.0        85,363
=============================== ========== ============ ============ ===========

11,588 hold buffers (7.4% of cell area) came from the clock-tree stage.
Utilization of the L is 54.8%.

The spine's M6 by height. The M6 guides of that global route between x 330
and 450 um, summed in 5 um bands of y: 4,600 to 5,400 um in each band from
y 135 to 170 um (the south slices and the buses along the south arm's port
edge, where the root and the first legs ran), 200 to 600 um from 175 to 200
um, and 500 to 3,800 um from 200 to 240 um. A trial moved the root to the
middle of the spine (y 187 um) and kept every branch point within 12 um of
it (clock-tree stage and global route by hand on the same placement; not
committed):

============================== ================ ================== ===========
root                           PMU clock pins   top registers      flat skew
============================== ================ ================== ===========
spine's south edge, placement  284.9 to 292.7   437.8 to 502.0     72.9
spine's middle, placement      330.3 to 338.5   478.1 to 547.4     73.0
spine's south edge, routed     279.3 to 374.8   436.8 to 594.3     170.9
spine's middle, routed         322.9 to 405.1   492.6 to 614.9     148.0
============================== ================ ================== ===========

SS, ps. The longer trunk (49 um more to the root, and branches matched to
398 um instead of 350 um) put the PMU pins over their 300 ps budget already
on placement estimates, and once routed the pins still spread by 82 ps.
The stage keeps the root at the south edge. What the trunk needs is room
on M6 and M7 that the signal nets cannot take, or legs short enough that
the layer they land on matters less.

Two more trials cut the trunk's legs short, with a buffer at most every
60 um (then 80 um, leaving out points over a macro) along both legs of
every branch, the first leg in y first and the second in x first
(clock-tree stage and global route by hand on the same placement; not
committed):

============================== ================ ================== ===========
legs                           PMU clock pins   top registers      flat skew
============================== ================ ================== ===========
two per branch, routed         279.3 to 374.8   436.8 to 594.3     170.9
60 um, placement               327.9 to 335.3   481.0 to 535.2     \-
60 um, routed                  327.1 to 353.6   490.8 to 731.2     260.0
80 um, placement               307.9 to 327.1   464.0 to 519.1     \-
80 um, routed                  308.7 to 372.2   473.8 to 684.0     231.2
============================== ================ ================== ===========

SS, ps. With 60 um legs the PMU branches, which run inside the spine,
held together once routed (26.4 ps apart, against 95.5 ps), but the extra
buffers put them over their 300 ps budget, and the branches to the top
registers, whose buffers sit among the slices and FIFOs, spread far more
than before; hold before repair went from -87.8 ps to -190.1 ps. Neither
was kept. Short nets between buffers that stand where M6 is full are laid
low as well, so buffering alone does not keep the trunk off the low
layers.

Detailed route started
----------------------

The stage's route (flow/common/route.tcl, 8 threads, beside the PMU's
route on 8 more) was started on the global route of commit 6653eac. Pin
access and track assignment took about 5 minutes; the first iteration
reached 10% after 5 min 19 s (18,808 violations so far) and 20% after
7 min 14 s (27,968), at 16.6 GB. It was stopped there, since at that pace
its 30 iterations and the later stages could not end within the session;
the PMU's first iteration took 10 minutes and all 30 took 125 minutes. The
route gave no figure.

Clock routed first
------------------

A global route of the clock nets alone, with every signal net marked
special so that the router leaves it out, was run on the clock-tree
database of commit 6653eac (by hand, not committed): 2,341 nets, 86,014 um,
10 s, no overflow, every trunk leg on M6 and M7 but one leg of u_pmu2's
branch (75 um of M4). On those routes the clock met every budget:

================================== ================ ================== ===========
route                              PMU clock pins   top registers      flat skew
================================== ================ ================== ===========
clock with every net (6653eac)     279.3 to 374.8   436.8 to 594.3     170.9
clock alone                        277.3 to 295.1   434.2 to 504.3     82.9
clock alone, at FF                 188.8 to 202.9   274.5 to 344.8     70.3
================================== ================ ================== ===========

SS unless marked, ps. So the trunk is sound, and what moves it is the
signal nets taking the spine's M6 first. The stage now routes the clock
nets alone first and keeps their guides, routes every net as before (the
setup repair, the incremental route and the stage's timing report see that
route), and before it writes the database gives each clock net its own
guides back, so that the detailed router follows them (commit 272989f).
A clock net whose pins moved in the repair's legalization keeps the full
route's guides: 10 of 2,341 did.

The stage's figures on commit 272989f (`make PMU_VIEWS=build/pmu_v2
top-grt`, 8 threads; a run by hand at 4 threads gave the same figures):

======================================= ========== ============ ==========
report                                  setup WNS  TNS          hold WNS
======================================= ========== ============ ==========
full route, before repair               -208.3     -8,505.7     -118.9
full route, after setup repair          -56.1      -97.8        -118.9
stored guides, fresh session            -89.3      -1,338.9     -47.4
======================================= ========== ============ ==========

ps. The last row reads the written database in a session of its own,
whose parasitics come from the stored guides (the clock's own): PMU clock
pins 278.0 to 296.2 ps, top registers 434.7 to 505.9 ps, flat skew 83.8 ps
at SS and 69.9 ps at FF. The setup repair was made against the full
route's clock, which is why setup reads worse on the stored guides; hold
is better by 40 ps. With the scan enable left free, as in every stage of
the flow, 1,316 of the 1,317 hold misses at FF are scan inputs (the worst
-47.4 ps, from u_slice3/rd_data[206] with its clock at 259.5 ps to
u_slice3/slice_rst_n with its clock at 367.1 ps), and one is a functional
input.

Detailed route on the clock-first global route
----------------------------------------------

The stage's route was started by `make` on the global route of commit
272989f and stopped in its first iteration (70% done, 87,277 violations
after 27 minutes) in favour of a probe: the same route by hand, 8 threads,
with a violation report after each iteration and an end after three
(`detailed_route -drc_report_iter_step 1 -droute_end_iter 3`). The two
gave the same counts as far as both ran.

========= ============ ============ =========
iteration violations   elapsed      peak
========= ============ ============ =========
0         116,836      46 min       23.4 GB
1         79,460       33 min       \-
2         79,556       stopped      \-
========= ============ ============ =========

The PMU's route, beside it at 8 threads, had 22,320 violations after its
first iteration and 8,965 after its second (22 after its thirtieth). The top's third iteration was
stopped at 70% with 79,556, no better than the second, and at this pace
its 30 iterations cannot end within a session. The report after the
second iteration (41,655 entries listed, the tool lists at most 10,000 of
one kind) puts the violations in one place:

============================== ==========
25 um bin (x, y from, um)      violations
============================== ==========
100, 150                       8,855
75, 150                        8,369
125, 150                       7,829
150, 150                       6,752
175, 150                       2,263
225, 150                       1,117
every other bin                6,470
============================== ==========

By layer: M3 13,442, M2 8,409, M4 7,062, M5 4,366, the rest on vias and
M6 and M7. By kind: shorts, end-of-line keep-outs, metal spacing and cut
spacing. The nets named most are the switch's own (``u_switch/_14240_``)
and the read FIFO entries' gated clocks
(``clknet_2_0_0_u_switch/g_read[0].g_entry[2].entry_clock``). The band
from x 75 to 200 um and y 150 to 175 um is where the placed picture shows
the switch's read FIFOs as one dense block (runs/pmu_cluster_place.png
before commit 8dde7c8),
while the spine east of x 200 um and north of y 190 um is sparse. The
global route has no overflow there, since the M3, M5 and M7 adjustments
of 0 let it count every vertical track; with 0.10 on every layer a probe
of the placed top (scripts/grt_probe.tcl, three iterations) still left
only 21 overflowing gcells. So the global route does not see this crowding.

The placed top (commit bee0f0c) shows it as cell density. Counted in 10 um
bins, 15 bins hold more than 60% cell area, all but one in the row from
y 150 to 160 um between x 80 and 240 um, up to 100% and 3,248 pins in one
bin. They hold the switch's read-side flops and multiplexers
(``u_switch``, 138 flops in the bin at x 120 um), the token router, the
configuration bus and the slices' repair buffers (99 BUFx6f of
``u_slice0`` in the bin at x 230 um), against a standard-cell utilization
of about 10% of the L outside the PMUs. A placement trial with 3 sites of
padding on each side of the read FIFO entries' cells (``u_switch/g_read*``,
6,206 cells; by hand, not committed) placed in 10.6 minutes at setup
-64.0 ps and left the row as dense (16 bins over 60%, 3,228 pins at most),
since the FIFO entries are not what crowds it. A second trial put a
partial placement blockage of 45% over the row (x 60 to 250 um, y 145 to
170 um) during global placement only, since the legalizer takes it for a
hard blockage (the first attempt kept it and stopped with DPL-0033 on
1,164 cells, tap cells among them):

============================== ========== ============ ======= ==============
placement (by hand, 4 threads) setup WNS  TNS          hold    bins over 60%
============================== ========== ============ ======= ==============
stage of commit bee0f0c        -66.2      -1,026.7     -9.4    15, 3,248 pins
padding on u_switch/g_read*    -64.0      -1,081.2     -9.4    16, 3,228 pins
partial blockage of 45%        -16.6      -25.9        -8.8    3, 1,852 pins
============================== ========== ============ ======= ==============

ps at SS; the last column counts 10 um bins with more than 60% cell area
and gives the most pins in one bin. The placement stage now places with
the blockage; run by ``make PMU_VIEWS=build/pmu_v2 top-place`` at commit
01ebb3f (8 threads), it gave the trial's figures exactly (-16.6 ps,
-25.9 ps, hold -8.8 ps), and its picture is now
runs/pmu_cluster_place.png. Its effect on the detailed route is not
measured yet. The
route must also run with more threads than 8.

Global route of the spread placement
------------------------------------

On the placement with the partial blockage (commit 01ebb3f, views of the
PMU's second routing) the stage stopped in its setup repair with
GRT-0116: the full route had needed two of its overflow iterations and
left gcells at capacity, and the incremental route of the repair's
changes (28 resized cells, 4 buffers) reroutes only the changed nets.
Allowed to end congested, that incremental route writes no congestion
report, so its overflow is not known. The stage now legalizes the
repaired cells inside the incremental route, lets it end congested, and
then routes every net again with the overflow iterations, which stop the
stage if they cannot clear it (commit fddad94). Both runs below ended
with no overflow.

====================== ============ ========== =========== ==============
``make`` at fddad94    setup WNS    TNS        hold        PMU clock pins
====================== ============ ========== =========== ==============
second routing's views -59.2        -722.1     -96.5       275.9 - 293.3
fifth routing's views  -75.1        -273.6     -123.9      275.7 - 293.8
====================== ============ ========== =========== ==============

ps at SS, after the repair, on the full route's clock; the last column
is the clock nets routed alone, at SS, whose guides the detailed router
gets (2,432 and 2,435 clock nets; the rest keep the full route's). The
flat skew of the clock nets routed alone is 99.3 ps at SS and 55.9 ps at
FF on the second routing's views, 82.4 ps and 49.4 ps on the fifth's.
The top's clock tree on the fifth routing's views read -26.2 ps of setup
and -5.9 ps (SS) and -8.2 ps (FF) of hold, with 11,660 hold buffers
(7.43% of the cell area); placed, -13.2 ps.

The detailed route on the second routing's views had 62,103 violations
after its first iteration (22 minutes at 8 threads), against 116,836
(46 minutes) on the placement without the blockage. It was stopped in its
second iteration, when the fifth routing's views of the PMU were ready,
and the top was built again on them from synthesis.

On the fifth routing's views, ``make top-route`` (commit fddad94, 8
threads) had 63,294, 24,601, 22,637, 11,512, 9,549, 8,775 and 8,267
violations after its first seven iterations (21.8, 22.8, 15.4, 14.7,
9.6, 9.1 and 8.6 minutes), falling by 6 to 8% an iteration where the
PMU's route fell by 20 to 30%, and it was stopped. A probe on the same
database at 14 threads, with a report after each iteration, gave the
same counts for the first two iterations. After the second, 10,077 of
the 24,601 violations lay in two 25 um bins (x 100 to 150 um, y 150 to
175 um), the switch's read side, and 5,897 named VDD or VSS; by kind,
end-of-line keep-outs 9,084, shorts 8,176, metal spacing 2,915; by
layer, M3 9,807, M2 6,336, M4 4,323. In that row the clock-tree stage
had filled the blockage's room again: after the tree, the 10 um bins
from x 90 to 140 um at y 150 um held 70 to 84% cell area, and in the
two read at x 100 and 130 um, 117 and 132 cells were hold buffers
(top_clock_tree.rst, scan chains ordered on the tree).

With the scan chains ordered on the tree (commit 3c2089c, ``make
top-grt``), the global route ended with no overflow and 18.75% of the
tracks in use (19.48% before); after its setup repair it read -59.0 ps,
TNS -739.1 ps and hold -102.9 ps on the full route's clock, and the clock
nets routed alone read 275.7 to 293.8 ps at the PMU pins and 82.4 ps of
flat skew at SS (49.4 ps at FF). A probe of the detailed route on that
database (14 threads, by hand) had 56,318 and 18,748 violations after
its first two iterations, against 63,294 and 24,601 before, and was
stopped in its third. After the second, 6,369 of the 18,748 lay in the
same two 25 um bins of the switch's read side (x 100 to 150 um, y 150 to
175 um), against 10,077 of 24,601 before, and 4,997 named VDD or VSS;
the nets named most are the switch's own (``u_switch/_14742_``). The
chain order relieves the row but does not clear it: the switch's read
side needs more room than the blockage of 45% gives it, which the next
placement has to find.

A placement trial (by hand, 8 threads, on the database of commit
3c2089c, not committed) lowered the partial blockage from 45% to 30% and
widened it from y 145-170 um to y 140-180 um (x 60 to 250 um as before),
and ran the committed clock-tree stage after it:

================================= ================= =================
stage                             blockage 45%      blockage 30%,
                                  (make, 3c2089c)   y 140-180 um
================================= ================= =================
placed setup WNS                  -13.2 ps          +0.9 ps
densest 10 um bin, placed         71.0%             55.5%
clock tree setup WNS, TNS         -0.3, -0.3 ps     -16.4, -16.4 ps
clock tree hold, SS and FF        +10.1, +9.9 ps    +10.0, +9.7 ps
hold buffers                      6,541 (4.31%)     6,194 (4.08%)
densest 10 um bin after the tree  81.5%             65.4%
================================= ================= =================

After the tree the row at y 150 um is no longer among the densest bins;
the densest lie at y 200 to 220 um. Its global and detailed route were
not run in this session.

The blockage of 30% by make, and its detailed route
---------------------------------------------------

The trial's blockage went into the placement stage (commit 91769be), and
``make top-grt`` rebuilt the top from placement on the fifth routing's
views (8 threads), with the trial's figures: setup -16.4 ps and hold +10.0 ps
(SS) and +9.7 ps (FF) after the tree with 6,194 hold buffers (4.08%). The
global route ended with no overflow after two overflow iterations, with
19.07% of the tracks in use: M2 32.2%, M3 18.2%, M4 36.0%, M5 4.7%, M6
20.7% and M7 0.9%. On the full route's clock it read -66.6 ps (TNS
-1,436.9 ps) and hold -53.7 ps before its setup repair, and -91.4 ps (TNS
-9,183.8 ps) and hold -102.3 ps after it and the full reroute. The clock
nets routed alone read 278.3 to 294.0 ps at the PMU pins, 453.4 to 510.5
ps at the top registers, and 75.2 ps of flat skew at SS (52.5 ps at FF).

The detailed route (``make top-route``, 8 threads, 12 iterations at that
commit) then converged where the earlier ones had not:

=========== ============ =================== =================
iteration   blockage 45% blockage 45%,       blockage 30%
            (fddad94)    chains ordered      (91769be)
                         (3c2089c, probe)
=========== ============ =================== =================
0           63,294       56,318              47,643 (22 min)
1           24,601       18,748              11,302 (22 min)
2           22,637       \-                  9,627 (13 min)
3           11,512       \-                  1,009 (7 min)
4           9,549        \-                  306 (3 min)
5           8,775        \-                  84 (1 min)
6           8,267        \-                  64 (3 min)
7           \-           \-                  64 (3 min)
=========== ============ =================== =================

In its ninth iteration the router grew from 18 GB to 45 GB within five
minutes; the PMU's route after the ECO (17 GB) ran beside it, the machine
ran out of memory and stopped the stage, so nothing of it was saved. The
top's route stages now stop after 8 iterations and save (commit 90484e9);
the reroute of the violations that remain comes after. Since the PMU's
sixth routing changed its views, the top was built again from synthesis
on them (below).

On the PMU's trial views
------------------------

The run of commit 6200b35 (*Top clock tree*, section "With the mended AHB
slave, on the PMU's trial views") routed globally with no overflow and
18.90% of the routing resources used. The stage read setup -56.6 ps (TNS
-1,328.7 ps) and hold -31.5 ps before its setup repair, and setup
-34.1 ps (TNS -48.1 ps) and hold -34.7 ps after it. Hold is left to the
repairs on the routed top.

Both RTL changes
----------------

The run of commit 85f9e1d (*Top clock tree*, section "Both RTL changes,
on the PMU's trial views") routed globally with no overflow and 18.83% of
the routing resources used. The stage read setup -69.0 ps (TNS
-1,594.6 ps) and hold -19.7 ps before its setup repair, and setup
-64.1 ps (TNS -177.6 ps) and hold -32.0 ps after it. The worst endpoint
is ``scan_out[35]`` (-64.1 ps against its output budget); the next are
the switch's read counters (``u_switch/g_read[0].pending[3]``,
-19.2 ps) and read data and configuration response registers up to
-14.4 ps. Both are left to the repairs on the routed top.


The fabric half's arming
------------------------

The run of commit 7eccd4a (*Top clock tree*, section "The fabric half's
arming, on the PMU's trial views") routed globally with no overflow and
18.79% of the routing resources used (M4 35.8%, M2 32.4%). The stage
read setup -68.5 ps (TNS -1,578.2 ps) and hold -55.5 ps before its setup
repair, and setup -47.7 ps (TNS -121.9 ps) and hold -35.2 ps after it,
with 8,553 hold buffers (5.5% of the cell area). The worst endpoints are
``scan_out[35]`` and ``scan_out[34]`` (-47.7 and -39.1 ps against their
output budget), then ``u_slice4/pmu_wr_data[24]`` (-22.3 ps) and a
configuration response register (-6.0 ps). The worst hold is on scan
inputs of the configuration bus and token router (-35.2 to -17.4 ps).
Both are left to the repairs on the routed top.

With the clock nets routed alone, the top's registers read 460.9 to
581.1 ps at SS (120.2 ps, against 84.3 ps on the clock-tree stage's
estimate) and 281.6 to 382.6 ps at FF (101.0 ps). The PMU clock pins
read 287.8 to 294.7 ps at SS.

No leg across a PMU
-------------------

With tap 0 off ``u_pmu0`` (commit 5944e4e, *Top clock tree*, section "No
leg across a PMU"), the clock routed alone reads:

============================== ====================== ======================
SS, clock routed alone         commit 5944e4e         commit 7eccd4a
============================== ====================== ======================
clk pin to PMU clock pins      287.8 to 294.7 ps      287.8 to 294.7 ps
top registers                  462.4 to 539.5 ps      460.9 to 581.1 ps
top registers' spread          77.2 ps                120.2 ps
flat skew (estimate)           77.9 ps                120.2 ps
flat skew at FF (estimate)     64.8 ps                101.0 ps
============================== ====================== ======================

The global route has no overflow (18.78% of the routing resources). The
stage read setup -63.4 ps (TNS -959.7 ps) and hold -48.8 ps before its
setup repair, and setup -14.1 ps (TNS -62.8 ps) and hold -35.7 ps after
it (111 s of repair against 743 s), with 8,536 hold buffers. The worst
setup endpoints are the switch's read counters
(``u_switch/g_read[0].count[3]``, -14.1 ps) and ``scan_out[32]`` and
``scan_out[34]`` (-10.4 and -7.9 ps); the worst hold is on token router
scan inputs (-35.7 ps) and ``u_slice0``'s read data (-23.4 ps).

Trunk legs on a double-spacing rule
-----------------------------------

At commit 035efdc the stage puts 165 clock nets (``clk`` and the
trunk's ``clk_*_net`` nets, not the leaf trees) on a rule with three
times the spacing on M6 and M7 before it routes the clock alone. The
placement and clock-tree figures are those of commit 5944e4e (runs.rst).
The clock routed alone reads at SS:

============================== ====================== ======================
SS, clock routed alone         commit 035efdc         commit 5944e4e
============================== ====================== ======================
clk pin to PMU clock pins      287.5 to 294.7 ps      287.8 to 294.7 ps
top registers                  464.6 to 539.5 ps      462.4 to 539.5 ps
flat skew (estimate)           78.2 ps                77.9 ps
flat skew at FF (estimate)     63.7 ps                64.8 ps
============================== ====================== ======================

The global route has no overflow (19.13% of the routing resources, M4
36.3%, M2 33.4%, M6 19.4%). The stage read setup -133.8 ps (TNS
-4,668.7 ps) and hold -50.7 ps before its setup repair, and setup
-102.5 ps (TNS -843.5 ps) and hold -66.0 ps after it, with 8,536 hold
buffers.

These figures are on the full route, in which the clock nets are routed
again with the signal nets. There the clock reads 289.7 to 355.5 ps at the
PMU pins and 146.6 ps of flat skew at SS, against 78.2 ps routed alone.
The worst endpoints are the configuration response registers
(``u_cfg_bus/resp_rdata[21]``, -102.5 ps), whose read chain from
``u_slice7`` launches at 564.8 ps and is captured at 483.3 ps, with a
NAND2x1 in ``u_slice6`` driving 31.3 fF at 419 ps of slew, and the write
bus into ``u_slice4`` (-58.5 ps). The stage then gives 2,544 clock nets
the guides of their own route (3 keep the full route's), so the detailed
router lays the clock as it was routed alone, and the repair here sized
cells against a clock that is not laid out. With the rule each leg needs
the room of three M6 tracks in the full route, where the spine's buses
also run. Which legs moved in the full route has not been traced. The
detailed route and its extraction decide.

A repair buffer in a slice's strip
----------------------------------

The stage's setup repair puts its buffers on their nets' routes. On the
clock tree of commit c047485 (PMU trial views), built by make from an
empty folder in 35 minutes at 8 threads, one of them,
``rebuffer44991`` (BUFx6f), stood at (552.6, 139.9) um, inside the
fenced strip of ``u_slice3`` (y 137.7 to 167.9 um), whose sites only
the slice's own cells may take. The nearest free site outside the strip
lay 28.7 um away, beyond the legalizer's default search of 500 sites and
100 rows (27 um each way): the legalization stopped the stage with
DPL-0036 (one diamond-move and one rip-up failure), as ``make signoff``
did on the final views. From commit dc09481 the repair's
legalization searches up to 100 um in x and 50 um in y, as the route
after the ECO does, and writes grt_repair.txt. Run outside make on the
same clock tree, the stage then read:

=============================== ==========================================
global route, SS and FF, func   commit c047485 clock tree, fixed stage
=============================== ==========================================
setup before repair             -96.8 ps (TNS -5,257.1 ps)
setup after repair              -107.6 ps (TNS -3,157.8 ps)
hold                            -64.2 ps before, -64.4 ps after
hold buffers                    7,147 (4.7% of cell area)
cells moved over 10 um          1 (``rebuffer44991``, 28.7 um north)
overflow                        none (19.07% of the resources)
=============================== ==========================================

The clock routed alone reads 290.8 to 294.5 ps at the PMU pins and
104.0 ps of flat skew at SS on these estimates.

``make signoff`` at commit d4d18ed, from an empty build folder, built
the top on the PMU's final views through this stage. Its setup repair
left five cells that the legalization moved more than 10 um, all
buffers of the repair in the strips of ``u_slice2`` and ``u_slice3``:
``rebuffer45768`` 34.2 um and ``rebuffer45773`` 28.1 um, both beyond
the default search, and three others 10.3 to 11.0 um. The stage read
setup -85.3 ps (TNS -1,621.6 ps) and hold -62.4 ps before its repair,
and setup -76.7 ps (TNS -1,478.8 ps) and hold -56.0 ps after it, with
7,884 hold buffers (5.1% of cell area) and no overflow (19.15% of the
resources). The clock routed alone reads 289.8 to 293.5 ps at the PMU
pins and 108.8 ps of flat skew at SS (67.1 ps at FF) on the global
route's estimates.

