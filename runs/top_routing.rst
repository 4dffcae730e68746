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
