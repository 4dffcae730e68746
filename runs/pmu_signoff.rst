PMU sign-off
============

First whole run
---------------

``signoff run signoff/pmu.toml -j 4 --record`` on the routed PMU of commit
6f198d5 (routing of e25c167, repair by SLVT swaps, extraction in the same
session as the repair). It ended ``SIGNOFF FAIL``: 19 checks passed (lock,
placement, size, grid, design, crossings, equiv, macros, parasitics,
corners, exceptions, constrained, sdc, power, bench, coverage, ir, rtl,
mutants) and 8 failed:

=========== ======================================================== ==========================================
check       what failed                                              cause and change
=========== ======================================================== ==========================================
structure   7 unread inputs: ``cfg_wdata`` bits 31:28 and 15:13      no register field there; listed under
                                                                     ``[[allow]]`` (0d47f57)
routing     Min_Area on M2 (12,741), M3, M4; corner spacing on M1    the final stage's extraction dropped the
            to M6                                                    router's patch wires before the database
                                                                     was written (241a5db)
drc         M2 and M3 corner spacing, V1 enclosure; 3 wires of the   as above; the three missing wires are not
            database missing from the GDS                            yet explained
lvs         2 shorts (``VDD`` to ``_16461_``, ``_16122_`` to         the router's 16 violations in one spot
            ``net10826``), the same 3 missing wires                  (pmu_routing.rst)
slack       hold at FF -2.9 ps, ``wr_data[238]`` to                  hold repair on the routed block by RVT
            ``wr_data_q[238]``, 4 of 11,925 endpoints                swaps (241a5db)
clocks      clock slew at TT 102.4 ps against 60 ps, 166 of 4,640    ICGx4 gates of up to 16 registers;
            clock pins                                               12 on ICGx8DC in the flow now (0dd1b4a)
electrical  slew at SS: 369 pins over 320 ps, 347 of them clock      split gates joined the scan enable after
            gates' test enables (up to 808 ps)                       its tree was built; repaired in the clock
                                                                     tree stage now (0dd1b4a)
gatesim     every run from random start 2, on both netlists:         the assertion read an upstream reset
            read FIFO assertion in ``cl_switch`` at the first edge   register before any reset; the RTL bench
                                                                     fails the same way (b2b38c9)
=========== ======================================================== ==========================================

Figures of the run (runs/signoff.csv): setup slack +6.9 ps, hold slack
-2.9 ps, 24,456 timed endpoints, power 37.3 mW, wire length 384,300 um,
cell area 4,988 um2 on a core of 17,056 um2. IR drop passed; the static
analysis fed VDD and VSS over their 75 pin shapes each on M6. The drc
deck ran on 40 of the die's 196 windows.

The changes to the clock tree stage need the PMU routed again; the run
below is on the same routing.

Second whole run
----------------

The same command on the same routing, after commits 0d47f57, 241a5db and
b2b38c9 (patch wires kept, hold swaps, the assertion's reset guard):
``SIGNOFF FAIL``, 23 checks passed and 4 failed.

=========== ===================================================================
check       what is left
=========== ===================================================================
routing     the router's 16 violations (12 M1 and 2 M3 spacing, 2 M3 shorts)
lvs         the 2 shorts among them
clocks      clock slew at TT 102.4 ps against 60 ps (166 of 4,640 pins)
electrical  369 pins over the 320 ps slew limit at SS (scan-enable pins)
=========== ===================================================================

structure, drc (40 of 196 windows), slack (setup +6.9 ps, hold +3.0 ps),
gatesim (22 of 22) and mutants now pass. 60 cells went to RVT for hold
and 229 to SLVT for setup. The clock and slew misses need the changed
clock tree stage (0dd1b4a), and so a new routing.

Third whole runs
----------------

``signoff run signoff/pmu.toml -j 8 --record`` on the third routing
(pmu_routing.rst: routed by ``make`` at 3dbeeee; reroute, repair, views
and GDS by hand with the stages of f6cffa4 and a4e20a8). The first of two
runs, on the repair without a setup margin, ended with slack failing on
one path (setup -0.002 ps; the final stage had read +0.1 ps) and routing,
lvs and clocks failing only because their pending rows no longer had
anything to cover. The repair was run again with its 3 ps margin
(a4e20a8), those rows were removed, and the second run gave
``SIGNOFF FAIL``: 25 checks passed, slack failed and electrical stayed
open.

=========== ===================================================================
check       what is left
=========== ===================================================================
slack       setup -0.002 ps at SS, ``wr_valid`` to
            ``u_wr_port_gate.u_icg_split1/ENA`` (89 ps setup on ICGx8DC),
            1 of 12,164 endpoints; the repair stage read +15.8 ps there on
            the parasitics it started from, the final stage +3.7 ps, so the
            margin did not reach it. Its pending row was written while the
            run went on, so the run shows it as failed, not open.
electrical  21 pins over 320 ps at SS, 8 at TT and FF: NAND2 inputs behind
            four OA21x2 nets with long wires (up to 495 ps) and 13 clock-gate
            test enables at up to 335 ps (open)
=========== ===================================================================

routing (no violation), lvs, clocks (clock slew at TT within 60 ps), drc
(40 of 196 windows), gatesim (22 of 22), equiv, ir, power, coverage and
mutants pass. Figures (runs/signoff.csv): setup -0.002 ps, hold +4.6 ps,
24,934 timed endpoints, power 39.4 mW, wire length 388,829 um, cell area
5,343 um2. The scan shift check passes through all 8 chains of the routed
netlist (``scripts/scan_shift.sh pmu``).

Fourth whole runs
-----------------

The same routed block (third routing, 8_fix.odb of the hand-run reroute),
with the repair, final stage, views and GDS run again by hand at 8 threads
with the stages of this session:

- commit 63cd289: the routed stages read the parasitics before the SDC.
  The SDC's port budgets count from the mean clock arrival when it is
  read; read first, it took the means without wire parasitics, which is
  why the repair read +15.8 ps and the final stage +3.7 ps on ``wr_valid``
  where sign-off read -0.002 ps. Both stages now read +12.2 ps, and the
  repair put 220 cells on SLVT and 26 on RVT (one RVT swap went back for
  the setup margin).
- commit aa17ccd: the repair also moves the drivers of pins over the slew
  limit to their SLVT twins (4 drivers).

``signoff run signoff/pmu.toml -j 8 --record`` after the first change gave
``SIGNOFF FAIL``: slack passed on every item (setup +12.1 ps at SS) and
failed only because its pending row had nothing left to cover; the row
was removed. The run after the second change gave ``SIGNOFF OPEN``: 26
checks pass and electrical stays open.

=========== ===================================================================
check       what is left
=========== ===================================================================
electrical  8 pins over 320 ps at SS, TT and FF: the B inputs of eight NAND2
            cells behind four OA21x2 nets (``_08328_``, ``_07988_``,
            ``_07529_``, ``_08396_``). Each driver sits at x 11 um and its
            loads at x 76 to 80 um, across the register files, and the
            routes go round them (``_08328_``: 214 um, 7.1 kOhm, 42.6 fF);
            397 to 495 ps at SS with the drivers on SLVT. The 13 clock-gate
            test enables and 4 other pins of the third runs are under the
            limit.
=========== ===================================================================

Figures (runs/signoff.csv): setup +12.1 ps, hold +4.6 ps, 24,934 timed
endpoints, power 39.4 mW, wire length 388,829 um, cell area 5,343 um2.
The scan shift check passes through all 8 chains of this final netlist
(``scripts/scan_shift.sh pmu``).

A fourth routing by ``make`` (global route at commit 42ee63c: -29.1 ps
after repair, as in the third) was stopped in the 21st iteration of its
detailed route, with 41 violations left, together with the top's route
beside it; it gave no database.

Mutant survivor
---------------

The mutants check passes with one survivor, noted as ``survivor 96
(control): rtl/pmu_wr_fifo.v:28: u_wr_ag.stage_valid stuck at 0 in
'~stage_busy', in the logic of u_wr_fifo.head_discard``. The mutant is
equivalent. An entry is marked for discard only while the write stage is
empty, because it arrived while RUN was 0 or because a stop completed, and
a stop completes only once the stage is empty. The stage takes only
unmarked entries, which sit behind every marked one, so the head is never
marked while ``stage_busy`` is high and the term never acts.
``make prove-wr-fifo-discard`` proves this by k-induction in SymbiYosys
(yosys-smtbmc with yices) on the whole ``pmu``, with the write port held
to its 8 credits, the register files (``bank_ram``) and ``pmu_rd_xbar`` as
black boxes, ``scan_en`` at 0 and the clock gate cell as a latch model. It
also proves that the mutated FIFO, run beside the real one, keeps the same
outputs and registers, and it must find a counterexample from reset
(``abc bmc3``) for three deliberate faults: no credit limit, a stop that
does not wait for the write stage, and a control mutant that never drops a
lone marked entry. It was run once on one core on the RTL of 94f0b4b, in
20 min 49 s, and it ended ``WR FIFO DISCARD PASS``. Steps count half
cycles of ``clk``, because the clock gate latches need the global clock.

=================== ======== ======== ======= ============================================
task                expected result   time    detail
=================== ======== ======== ======= ============================================
prove               PASS     PASS     4 s     successful proof by k-induction
in_context          PASS     PASS     206 s   successful proof by k-induction
reach               PASS     PASS     5 s     cover discard_reached at step 7
in_context_control  FAIL     FAIL     98 s    counterexample at step 9: same_count,
                                              same_credit, same_head_data,
                                              same_read_select
no_credit_limit     FAIL     FAIL     581 s   counterexample at step 235:
                                              count_within_depth
broken_stop         FAIL     FAIL     354 s   counterexample at step 223:
                                              busy_head_unmarked and two invariants
=================== ======== ======== ======= ============================================

With ``STAGE_BUSY_STUCK=1`` the run proves the stuck-at-1 mutant of the
same term instead, which is not equivalent. Its in_context task ended
``DONE (UNKNOWN, rc=4)`` (no counterexample within 8 steps, induction
failed on ``same_count``, ``same_credit`` and ``same_read_select``), so the
target ended ``WR FIFO DISCARD FAIL``. The proof is not part of CI, and
the sign-off command was not run again.

Repair that routes again
------------------------

The repair on the routed block swaps masters only, so the four nets of
the electrical miss stayed over the limit. A stage after it
(flow/common/eco_route.tcl, commit 94f0b4b) puts a buffer (BUFx4f)
halfway along the routed path of each net that still breaks the slew
limit, found on the net's guides from the driver to its farthest
violating load, moves the violating inputs behind it, and routes the
changed nets again with the rest of the routing in place. It also puts
HB4xp67 delay cells in front of scan inputs that miss hold in shift mode
by less than 8 ps of margin; the PMU has none (the least such slack is
9.4 ps).

It ran by hand at 6 threads on the repair's database of the fourth whole
runs (third routing), followed by the final stage and the GDS by hand:

=========================== ==========================================
step                        result
=========================== ==========================================
nets found                  ``_08328_``, ``_07988_``, ``_07529_``,
                            ``_08396_``: routed paths of 192.7 to
                            222.0 um, repeaters at x 32 to 45 um,
                            y 78 to 82 um
detailed route              188, 6 and 0 violations in three
                            iterations, no antenna violation, 14 min
final stage                 setup +12.3 ps, hold +4.7 ps, no pin over
                            a limit
=========================== ==========================================

A first attempt stopped at filler placement with DPL-0050 (no fillers
for SLVTN): the repair had put cells on SLVT and RVT, and each implant
needs its own fillers, so the stage now fills with the L, SL and R
fillers. The delay-cell path was run with a margin of 30 ps on the same
database, up to legalization only: 59 scan inputs got one cell each,
moved at most 1.7 um.

``signoff run signoff/pmu.toml -j 6`` on that final database in a
scratch folder passed every check but electrical, which failed only
because its pending row ``pmu:electrical`` had nothing left to cover
(13 of 14 items, ``nothing fails under the pending row``). With the row
removed, in a checkout of the project at commit ce702d6 whose build
folder held that database, the same command gave ``SIGNOFF PASS pmu: 28
passed`` (lock compared), and the run with ``--record`` wrote
runs/signoff.csv: setup +12.6 ps, hold +4.7 ps, 24,934 timed endpoints,
power 39.4 mW, wire length 388,760 um, cell area 5,343 um2. The scan
shift check passes through all 8 chains of that final netlist
(``scripts/scan_shift.sh pmu``), once it compiles the kit's empty models
of the SLVT and RVT fillers (commit f70196d).

This is a sign-off of the PMU on a database that ``make`` did not build:
its detailed route came from ``make`` at commit 3dbeeee, and the reroute,
both repairs, the final stage and the GDS were run by hand, with the
scripts of the commits named. The fifth routing by ``make`` (commit
94f0b4b, 8 threads) routed in 136 minutes to 22 violations; the reroute
of the router's last violations (54 minutes) left 7; the repair on the
routed block took setup from -70.3 ps to +4.4 ps (195 cells to SLVT, 33
to RVT, hold +5.3 ps); and its repair that routes again found three of
the same nets and one more (``net13080``, six inputs behind a 236 um
path), started its route at 1,243 violations and had 96 left after eleven
iterations, when it was stopped at the end of the session.

Fifth routing by ``make``, to GDS
---------------------------------

``make pmu-gds pmu-views`` at commit fddad94 (8 threads) took the fifth
routing on from the repair on the routed block: the repair that routes
again put its four repeaters (``_07529_``, ``_08396_``, ``net13080``,
``_08328_``), and its detailed route went from 1,243 violations through
396, 154 and 108 to 4, where it stayed from the 22nd to the 30th
iteration (about 40 minutes). The final stage read setup +4.4 ps and hold
+5.4 ps. The four violations lie in one spot of 3 by 5 um (x 47.9 to
49.2 um, y 52.4 to 56.7 um), among OAI22 and OR4 cells of the read
crossbar's multiplexers packed in every row: two shorts on M2 between
signal nets and two M3 spacing violations to VDD at x 49.14 um. That VDD
is the M3 landing of the via stacks from the M2 rails up to the M5 strap
at x 49.03 to 49.15 um, one in each row. The detailed routes of the
third and fifth routings left 7 and 22 violations, all but two of them
in the same place (x 43 to 50 um, y 49 to 61 um), with 3 and 4 M3
spacings to VDD at x 49.14 um. In 5 um
bins the spot holds 46 to 51% cell area and 532 to 573 pins, against up
to 99% and 736 pins along the port edge, so it is the via stacks beside
dense pins, not the cell density, that the router does not solve.

``signoff run signoff/pmu.toml -j 6`` on that final database (not
recorded):

=========== ======= ====================================================
check       result  figure
=========== ======= ====================================================
slack       PASS    setup +4.3 ps, hold +5.4 ps
routing     FAIL    the four router violations above
lvs         FAIL    the two M2 shorts (``_13988_`` to ``_16281_``,
                    ``_16300_`` to ``_16467_``)
clocks      FAIL    clock slew 69.3 ps at TT (limit 60 ps) at 9 of 4,640
                    clock pins, all on ``u_rd_xbar.index_clock``, the
                    gated clock of the read crossbar's bank registers,
                    which its clock gate drives without a tree
all others  PASS    25 checks passed, drc and ir among them
=========== ======= ====================================================

A probe rerouted the nets of the four violations and of every cell within
1 um of them (216 nets, by hand, 6 threads): 4,846, 2,304 and 1,903
violations after three iterations, and it was stopped. The third routing,
signed off above, passed clocks with the same clock-tree stage; what
differs on ``u_rd_xbar.index_clock`` between the two routings was not
read.

Sixth routing, by make: SIGNOFF PASS
------------------------------------

``signoff run signoff/pmu.toml -j 6 --record`` on the sixth routing
(commit 3a7448a, built by ``make pmu-gds pmu-views`` from the power grid
on; pmu_routing.rst) gave **SIGNOFF PASS, 27 checks**, and its figures are
the ones in runs/signoff.csv. A first run on the same database failed only
routing, lvs and clocks, each because nothing failed under its pending
row any more; the rows went (commit dcc2623) and the run was repeated.

=========== ======= ====================================================
check       result  figure
=========== ======= ====================================================
slack       PASS    setup +3.7 ps (``u_wr_fifo.read_select[0]`` to the
                    write data of bank 7), hold +4.3 ps
routing     PASS    0 violations, 0 of 37,100 signal nets open
lvs         PASS    0 wires, vias or pins missing from the GDS
drc         PASS    258 rules run
clocks      PASS    clock slew 31.1 ps at TT (limit 60 ps; 69.3 ps in
                    the fifth routing), port skew 9.8 ps at SS
                    (limit 50 ps)
electrical  PASS    worst pin slew 296.7 ps (limit 320 ps), at the test
                    enable of a bank's write gate
ir          PASS    0.42% (VSS) and 0.40% (VDD), limit 1%; 0.28% in the
                    fifth routing, whose M5 straps were twice as dense
power       PASS    39.37 mW on the workload run at TT
coverage,   PASS    100% of 407 lines and 181 branches; 22 of 22 gate
gatesim,            runs; mutants 2 of 2 items
mutants
=========== ======= ====================================================

Rebuilt from an empty build folder (commit f1417b2)
---------------------------------------------------

The PMU was built again by ``make pmu-gds pmu-views THREADS=8`` in a new
checkout with an empty build folder, from synthesis to the views, in
about two hours (20:35 to 22:31 by the machine's clock, the detailed
route taking most of it). The route after the ECO read the change of
commit f1417b2 with its new steps off at this level (4 repeaters, no
delay cell, as before). The final stage read setup +3.7 ps and hold
+4.3 ps, and ``signoff run signoff/pmu.toml -j 6 --record`` gave
**SIGNOFF PASS, 27 checks** in 15 minutes with the same 14 figures as the
run above: runs/signoff.csv did not change.

Seventh routing: the balanced clock tree
----------------------------------------

The seventh routing (commit 297d805, ``make pmu-gds pmu-views``, the clock
tree balanced in its own stage, see *PMU clock tree*) was signed off with
``signoff run signoff/pmu.toml -j 8 --record``: **SIGNOFF PASS, 28
checks**. Setup is +10.4 ps and hold +3.1 ps; the cell area fell from
5,319.5 to 5,308.6 um2 and power from 39.37 to 38.97 mW (runs/signoff.csv).
The views now read their parasitics before the SDC (commit b831c97).

Rebuilt on a new machine (commit 35f849f)
-----------------------------------------

The build folder was empty on a new machine, and the PMU was built again
by ``make pmu-gds pmu-views`` (8 threads) from synthesis to the views,
from 16:24 to 19:41 by the machine's clock, with the top's run beside it
from 17:24. The global route read -200.4 ps before its repair and
-33.2 ps (TNS -72.5 ps), hold +1.9 ps after it, as in the seventh routing,
and the final stage setup +10.4 ps and hold +3.1 ps. The stage summaries
now count hold cells by the flat check's rule (commit 35f849f), which
changes no cell. ``signoff run signoff/pmu.toml -j 4 --record`` gave
**SIGNOFF PASS, 28 checks** in 53 minutes with the same 14 figures, and
runs/signoff.csv did not change. The views are the same to the digit
(``min_clock_tree_path`` 157.1 ps and ``max_clock_tree_path`` 222.6 ps at
SS).
