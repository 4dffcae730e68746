Runs
====

Figures are at SS with 5% derates. Placement rows have ideal clocks and no
hold repair; later rows have the built tree and both corners, hold being
the worse of SS and FF. Overflow and DRC are empty until global and
detailed routing run.

====================== ======= ============ ========== ============ ======== ======== ====== ========================
run                    commit  stage        WNS ps     TNS ps       hold ps  overflow DRC    area
====================== ======= ============ ========== ============ ======== ======== ====== ========================
pmu, stock adder map   \-      placement    -388.9     -53,975      10.8     \-       \-     core 17,056 um2
pmu, empty adder map   3a3ba51 placement    -5.6       -251         10.7     \-       \-     core 17,056 um2, 51.5%
pmu, layers M2 to M6   f3ef6c4 placement    -63.7      -39,140      10.6     \-       \-     core 17,056 um2
pmu, scan enable 400   e2c52a1 placement    +3.2       0            10.8     \-       \-     core 17,056 um2, 51.4%
cluster, merge at head 10766b0 placement    -634.8     -3,478,063   10.2     \-       \-     L 210,563 um2, 62.3%
cluster, spine reg     e1b57c3 placement    -640.5     -3,630,179   10.2     \-       \-     L 210,563 um2
cluster, two chains    fcfc6d1 placement    -478.2     -27,266      10.0     \-       \-     L 227,480 um2, 65.0%
cluster, router, reset c29abc4 placement    -185.9     -28,972      9.7      \-       \-     L 227,480 um2, 65.1%
cluster, router inputs ca08ab1 placement    +4.9       0            10.4     \-       \-     L 227,480 um2
pmu, stock tree        a9a6848 clock tree   \-         \-           \-       \-       \-     hold repair ran out (RSZ-0060)
pmu, split gates       a9a6848 clock tree   +5.9       0            6.5      \-       \-     53.3%, 2,580 hold buffers
pmu, adjustment 0.25   a9a6848 global route \-         \-           \-       2,740    \-     stopped at iteration 20
pmu, kit slew limit    a9a6848 global route -94.7      -2,389       -3.0     0        \-     53.8%
pmu, slew limit 150    c22bef5 global route -39.5      -110         -2.6     0        \-     56.1%, 2,953 hold buffers
pmu, 30 iterations     2551c68 routed       -59.0      -572         +0.1     0        5      56.1%, extracted
cluster, trial views   c22bef5 placement    -5.4       -5.5         -9.5     \-       \-     L 65.1%
cluster, trunk         c22bef5 clock tree   -3.9       -5.6         -29.6    \-       \-     11,732 hold buffers, 7.66%
cluster, trunk         c22bef5 global route \-         \-           \-       43,984   \-     five iterations, stopped
pmu, route from grt    e25c167 routed       -70.1      -444         +2.1     0        16     110 min at 8 threads
pmu, SLVT swaps        6f198d5 repaired     +6.9       0            +2.1     0        16     229 cells on SLVT
pmu, RVT hold swaps    241a5db repaired     +6.9       0            +3.0     0        16     sign-off figures, 60 on RVT
pmu, gates of 12       0dd1b4a clock tree   +9.7       0            +6.4     \-       \-     3,116 hold buffers, 4.7%
pmu, gates of 12       0dd1b4a global route -29.1      -39.7        +6.4     0        \-     58.2%, 3,768 hold buffers
pmu, gates of 12       0dd1b4a routed       \-         \-           \-       0        92     stopped at iteration 17
cluster, F, final view 5c57145 placement    -8.7       -25.7        -9.6     \-       \-     L 65.1%
cluster, F, final view 5c57145 clock tree   -40.7      -165.1       -53.8    \-       \-     11,138 hold buffers, 7.31%
cluster, slices spread bee0f0c placement    -66.2      -1,026.7     -9.4     21 probe \-     L 65.2%, probe of 3 iterations
cluster, gate taps     bee0f0c clock tree   -28.3      -71.9        -33.4    \-       \-     11,601 hold buffers, 7.42%
cluster, gate taps     bee0f0c global route \-         \-           \-       \-       \-     stopped in iteration 50
cluster, vertical 0    f6cffa4 global route -167.9     -4,588.5     -170.9   0        \-     before repair, repair stopped
pmu, gates of 12       3dbeeee routed       -56.2      -279.9       +3.6     0        7      125 min at 8 threads
pmu, reroute, margin   a4e20a8 repaired     +3.7       0            +4.6     0        0      220 SLVT, 45 RVT; by hand, 4 threads
cluster, clock report  6653eac global route -198.9     -4,917.9     -87.8    0        \-     before repair; clock on M6, M7
cluster, setup repair  6653eac global route -51.8      -218.8       -87.0    0        \-     54.8%, no hold repair
cluster, route started 6653eac routed       \-         \-           \-       0        \-     stopped in its first iteration
pmu, SDC after SPEF    63cd289 repaired     +12.2      0            +4.6     0        0      220 SLVT, 26 RVT; by hand, 8 threads
cluster, clock first   272989f global route -56.1      -97.8        -118.9   0        \-     after setup repair, full route's clock
cluster, stored guides 272989f global route -89.3      -1,338.9     -47.4    0        \-     clock's own guides, fresh session
cluster, route probe   272989f routed       \-         \-           \-       0        79,460 stopped in iteration 3, 8 threads
cluster, blockage 45%  8dde7c8 placement    -16.6      -25.9        -8.8     \-       \-     by hand, and by make at 01ebb3f
pmu, fifth routing     94f0b4b routed       \-         \-           \-       0        22     136 min at 8 threads, by make
pmu, third, eco route  94f0b4b repaired     +12.3      0            +4.7     0        0      by hand; sign-off PASS, 28 checks
pmu, fifth, repaired   94f0b4b repaired     +4.4       0            +5.3     0        7      by make; route again stopped at 96
pmu, fifth, rerouted   fddad94 final        +4.4       0            +5.4     0        4      by make; sign-off FAIL: routing, lvs, clocks
cluster, second views  fddad94 global route -59.2      -722.1       -96.5    0        \-     after setup repair and full reroute
cluster, second views  fddad94 routed       \-         \-           \-       0        62,103 after iteration 0 (22 min); stopped
cluster, fifth views   fddad94 placement    -13.2      -13.9        -15.8    \-       \-     L 65.2%; by make
cluster, fifth views   fddad94 clock tree   -26.2      -82.5        -8.2     \-       \-     11,660 hold buffers, 7.43%
cluster, fifth views   fddad94 global route -75.1      -273.6       -123.9   0        \-     after setup repair, full route clock
cluster, fifth views   fddad94 routed       \-         \-           \-       0        8,267  stopped in iteration 7, 8 threads
cluster, chain order   3c2089c clock tree   -0.3       -0.3         +9.9     \-       \-     6,541 hold buffers, 4.31%
cluster, chain order   3c2089c global route -59.0      -739.1       -102.9   0        \-     after setup repair, full route clock
cluster, chain order   3c2089c routed       \-         \-           \-       0        18,748 probe, after iteration 1, 14 threads
cluster, blockage 30%  3c2089c placement    +0.9       0            -15.0    \-       \-     by hand; densest 10 um bin 55.5%
cluster, blockage 30%  3c2089c clock tree   -16.4      -16.4        +9.7     \-       \-     by hand; 6,194 hold buffers, 4.08%
cluster, blockage 30%  91769be global route -91.4      -9,183.8     -102.3   0        \-     by make; after repair, full route clock
cluster, blockage 30%  91769be routed       \-         \-           \-       0        64     8 iterations (74 min); 9th out of memory
pmu, sixth routing     3a7448a routed       \-         \-           \-       0        0      23 iterations, 57 min, by make
pmu, sixth, final      3a7448a final        +3.7       0            +4.3     0        0      by make; sign-off, see pmu_signoff.rst
cluster, sixth views   26c262b routed       -46.4      -121.1       -119.5   0        60     GR figures; reroute out of memory
cluster, one cut       cf60320 routed       -141.4     -14,982.9    -116.0   0        0      77 min DR; extracted, before ECO
cluster, one cut       cf60320 ECO          -37.3      -97.5        -104.2   0        0      ECO route stopped (DPL-0036)
pmu, empty build       f1417b2 final        +3.7       0            +4.3     0        0      by make; sign-off PASS, same figures
cluster, empty build   f1417b2 routed       \-         \-           \-       0        0      87 min DR, figures as cf60320
cluster, hold cells    f1417b2 ECO route    \-         \-           \-       0        1,940  iteration 1; DRT-1231 in iteration 2
cluster, hold cells    4fdb080 ECO route    \-         \-           \-       0        1,973  by hand; DRT-1231 again, other pin
cluster, all rerouted  0914202 final        -133.7     -1,024.3     -51.0    0        2      84 min DR; first final database
cluster, make signoff  0914202 sign-off     -135.9     -1,025       -51.0    0        2      SIGNOFF FAIL, top_signoff.rst
pmu, make signoff      0914202 sign-off     +3.7       0            +4.3     0        0      SIGNOFF PASS, 28 checks
cluster, cell delays   bb0484c final        -37.4      -184.0       -21.1    0        20     flow report; no sign-off yet
cluster, rerouted      5c8dc00 final        -35.1      -131.9       -21.1    0        0      25 nets, 6 iterations, 50 min
cluster, make signoff  5c8dc00 sign-off     -35.0      -96.8        -18.9    0        0      SIGNOFF FAIL, top_signoff.rst
pmu, make signoff      5c8dc00 sign-off     +3.7       0            +4.3     0        0      SIGNOFF PASS, 27 checks
cluster, trunk rework  54a6056 clock tree   -2.5       -2.5         +9.8     \-       \-     6,884 hold buffers, 4.50%
cluster, trunk rework  54a6056 global route -41.3      -145.7       -36.7    0        \-     repaired; -42.6/-19.6 before
cluster, trunk rework  54a6056 repaired     +3.8       0            -46.8    0        0      cell swaps on the routed block
cluster, trunk rework  54a6056 ECO route    -15.6      -15.6        +0.3     0        0      298 repeaters, 1,064 delay cells; 8 iterations
cluster, slew repair   415103d ECO reroute  \-         \-           \-       0        10     343 swaps, 17 buffers, 933 nets; 6 iterations
cluster, last nets     bee7057 final        -15.5      -15.5        +0.4     0        0      8 nets, 5 iterations; 2 pins over 320 ps
cluster, sign-off      bee7057 sign-off     -15.5      -15.5        +0.4     0        0      SIGNOFF FAIL (stale rows), top_signoff.rst
pmu, sign-off          415103d sign-off     +3.7       0            +4.3     0        0      SIGNOFF PASS, 27 checks
pmu, pads at GRT       ea006c6 global route -116.2     -14,003      -10.3    0        \-     before repair; 572 pads; stopped (crash)
pmu, leaves at GRT     e790f82 global route -151.3     -17,784      -16.0    0        \-     before repair; stopped (EST-0104)
pmu, seventh, balance  297d805 clock tree   \-         \-           \-       \-       \-     23 leaves upsized, 11 pads
pmu, seventh, balance  297d805 global route -33.2      -72.5        +1.9     0        \-     repaired; -200.4 before
pmu, seventh, balance  297d805 routed       -61.5      -281.1       -2.6     0        0      12 iterations
pmu, seventh, balance  297d805 final        +10.6      0            +3.0     0        0      clock 178.7-236.2 ps SS, 57.5 spread
pmu, sign-off          297d805 sign-off     +10.4      0            +3.1     0        0      SIGNOFF PASS, 28 checks
pmu, new machine       35f849f final        +10.4      0            +3.1     0        0      by make from an empty build folder
pmu, new machine       35f849f sign-off     +10.4      0            +3.1     0        0      SIGNOFF PASS, 28 checks
pmu, new machine       035efdc final        +10.4      0            +3.1     0        0      by make from an empty build folder
pmu, new machine       035efdc sign-off     +10.4      0            +3.1     0        0      SIGNOFF PASS, 28 checks
pmu, new machine       d4d18ed final        +10.4      0            +3.1     0        0      by make from an empty build folder
pmu, new machine       d4d18ed sign-off     +10.4      0            +3.1     0        0      SIGNOFF PASS, 28 checks (make signoff)
cluster, AHB mend      6200b35 placement    -19.8      -50.5        -36.3    \-       \-     L 65.2%; PMU trial views
cluster, AHB mend      6200b35 clock tree   -4.3       -5.9         +9.1     \-       \-     8,799 hold buffers, 5.67%
cluster, AHB mend      6200b35 global route -34.1      -48.1        -34.7    0        \-     after setup repair; -56.6 before
cluster, AHB mend      6200b35 routed       \-         \-           \-       0        87     iteration 5; stopped in the 7th, not saved
cluster, AHB mend      a46ac78 routed       \-         \-           \-       0        28     9 iterations, 3 h 20 min, 14 threads
cluster, both changes  85f9e1d placement    -21.5      -43.1        -36.8    \-       \-     L outline; PMU trial views
cluster, both changes  85f9e1d clock tree   -12.3      -14.9        +9.2     \-       \-     7,534 hold buffers, 4.91%
cluster, both changes  85f9e1d global route -64.1      -177.6       -32.0    0        \-     after setup repair; -69.0 before
cluster, both changes  85f9e1d routed       \-         \-           \-       0        47     6 iterations, 1 h 59 min, 14 threads
cluster, both changes  85f9e1d ECO          +4.6       0.0          -48.1    0        47     Vt swaps; -129.3 before
cluster, fabric arming 7eccd4a placement    -16.0      -39.2        -36.5    \-       \-     L outline; PMU trial views
cluster, fabric arming 7eccd4a clock tree   -2.3       -3.0         +9.9     \-       \-     8,578 hold buffers, 5.54%
cluster, fabric arming 7eccd4a global route -47.7      -121.9       -35.2    0        \-     after setup repair; -68.5 before
cluster, fabric arming 7eccd4a routed       \-         \-           \-       0        284    6 iterations, 1 h 37 min, 14 threads
cluster, fabric arming 7eccd4a ECO          -12.6      -12.6        -57.5    0        284    Vt swaps; -92.9 before
cluster, legs off PMUs 5944e4e clock tree   -1.9       -2.3         +9.9     \-       \-     8,561 hold buffers, 5.53%
cluster, legs off PMUs 5944e4e global route -14.1      -62.8        -35.7    0        \-     after setup repair; -63.4 before
cluster, legs off PMUs 5944e4e routed       \-         \-           \-       0        132    6 iterations, 1 h 33 min, 14 threads
cluster, legs off PMUs 5944e4e ECO          +9.4       0.0          -46.2    0        132    Vt swaps; -139.1 before
cluster, legs off PMUs 5944e4e ECO route    -9.1       -9.5         -0.4     0        5      9 iterations, 1 h 36 min; flat SS -23.9 / -12.6, skew 114.1
cluster, leg spacing   035efdc placement    -16.0      -39.2        -36.5    \-       \-     L 65.2%; PMU trial views
cluster, leg spacing   035efdc clock tree   -1.9       -2.3         +9.9     \-       \-     8,561 hold buffers, 5.53%
cluster, leg spacing   035efdc global route -102.5     -843.5       -66.0    0        \-     after setup repair; -133.8 before
cluster, leg spacing   035efdc routed       \-         \-           \-       0        48     6 iterations, 2 h 23 min, 14 threads
cluster, leg spacing   035efdc ECO          +1.3       0.0          -45.5    0        48     Vt swaps; -157.9 before
cluster, legs by dir.  c047485 placement    -16.0      -39.2        -36.5    \-       \-     L outline; PMU trial views
cluster, legs by dir.  c047485 clock tree   -10.0      -10.2        +9.6     \-       \-     7,197 hold buffers, 4.72%
cluster, legs by dir.  c047485 global route \-         \-           \-       \-       \-     stopped: DPL-0036 in the repair's legalization
cluster, legs by dir.  dc09481 global route -107.6     -3,157.8     -64.4    0        \-     same clock tree, outside make; -96.8 before
cluster, make signoff  d4d18ed placement    -13.6      -25.8        -27.9    \-       \-     L outline; PMU final views
cluster, make signoff  d4d18ed clock tree   -6.3       -25.4        +9.7     \-       \-     7,900 hold buffers, 5.15%
cluster, make signoff  d4d18ed global route -76.7      -1,478.8     -56.0    0        \-     after setup repair; -85.3 before
cluster, make signoff  d4d18ed routed       \-         \-           \-       0        34     6 iterations, 1 h 28 min, 14 threads
cluster, make signoff  d4d18ed ECO          -28.5      -49.4        -33.1    0        34     Vt swaps; -122.0 before
pmu, make signoff      92813d3 sign-off     +10.4      0            +3.1     0        0      SIGNOFF PASS, 28 checks; as d4d18ed
cluster, make signoff  92813d3 global route -76.7      -1,478.8     -56.0    0        \-     as d4d18ed, the same 5 moves over 10 um
cluster, make signoff  92813d3 routed       \-         \-           \-       0        34     6 iterations, 1 h 34 min, 14 threads
cluster, make signoff  92813d3 ECO          -28.5      -49.4        -33.1    0        34     as d4d18ed; route after it stopped
cluster, make signoff  a67d5c8 ECO route    -26.9      -51.7        -1.4     0        2      9 iterations, 1 h 52 min; 9,052 hold buffers
cluster, make signoff  a67d5c8 slew repair  \-         \-           \-       0        70     718 swaps, 62 buffers; 6 iterations, 1 h 20 min
cluster, make signoff  a67d5c8 final        -18.4      -38.5        -2.1     0        6      clean reroute 49 min; 54.7%
cluster, make signoff  a67d5c8 sign-off     -2.4       \-           -2.1     0        6      SIGNOFF FAIL; output setup -18.0
====================== ======= ============ ========== ============ ======== ======== ====== ========================

The first row ran on an RTL snapshot before the first commit of the RTL.
The rows of commit a67d5c8 are ``make top-gds`` on the kept build folder of
``make signoff`` at commit 92813d3 (the same flow), from the route after
the ECO on, and ``signoff run`` on the top after it.
The probes of the top's placement variants A to E are in
top_global_route.rst. Records: pmu_first_synthesis.rst, pmu_placement.rst,
top_placement.rst, pmu_clock_tree.rst, pmu_routing.rst, pmu_signoff.rst,
top_clock_tree.rst, top_global_route.rst, top_routing.rst, top_signoff.rst.
