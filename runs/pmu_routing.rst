PMU global route
================

Congestion
----------

The first global route of the clock-tree database used the platform's
layer adjustment of 0.25 on M2 to M6. After five iterations 2,328 gcells
were over capacity by one or two tracks, with 37% of all tracks in use.
The congestion report put them in the channels between the register file
columns, on the write data of the banks:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_06553_ ... net:bank_write_data\[837\] net:net7162
       comment: capacity:6 usage:7 overflow:1

The overflow is local and the layers are lightly used overall, so the
adjustment is now 0.10. Five iterations then left 49 gcells over, and the
full run ended with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              379776        143476           37.78%             0 /  0 /  0
   M3              511288        252178           49.32%             0 /  0 /  0
   M4              381511         76946           20.17%             0 /  0 /  0
   M5              412650         90604           21.96%             0 /  0 /  0
   M6              358206         81744           22.82%             0 /  0 /  0

Slew
----

Read with global-route parasitics, setup fell from +5.9 ps after the
clock tree to -154.1 ps (TNS -15.6 ns). The worst paths run from the write
FIFO's read select through the FIFO's output multiplexer and the write
crossbar into the register files' write data. On them BUFx2 cells drove
43 fF of routed wire at a 286 ps slew, inside the kit's 320 ps limit, and
the gate behind each took another 150 ps. The first repair, with the
kit's limit, ended at -94.7 ps (TNS -2.4 ns).

The flow now sets a slew limit of its own, 150 ps, before the repair.
repair_design then mended 1,470 nets (1,227 cells resized, 2,504 buffers,
5% more area) and left six endpoints at -49.9 ps, which repair_timing
closed:

=================================== ========== ========== =========
global route                         WNS ps     TNS ps     hold ps
=================================== ========== ========== =========
before repair                        -154.1     -15,625    -14.5
repair at the kit's slew limit       -94.7      -2,389     -3.0
repair at 150 ps                     -39.5      -110       -2.6
=================================== ========== ========== =========

The last row is after hold repair in both modes and legalization. Eight
endpoints remain, in the read crossbar's output words and the register
files' write data. On the worst the launching flop is clocked 57 ps after
the capturing one, so it is left to the repair on the routed database.

Detailed route
--------------

The first detailed route ran 43 iterations at 8 threads and stood at three
violations from the 35th on, until the 43rd took 41 minutes alone. It was
stopped, and the router now ends after 30 iterations. The rerun (14 threads,
77 minutes) ended with five violations, all on M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5.
   Viol/Layer          M3
   Metal Spacing        4
   Short                1
   [INFO ANT-0002] Found 0 net violations.

Iterations 0 to 2 took 7 to 10 minutes each (20,815, 7,914 and 7,880
violations), and from the 15th on about a minute each. The run read the
global-route database from before the tree's non-default rule was taken
off the clock nets, so it was routed again from the stage's own global
route (8 threads, 110 minutes, commit e25c167):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16.
   Viol/Layer          M1     M3
   Metal Spacing       12      2
   Short                0      2
   [INFO ANT-0002] Found 0 net violations.

All 16 lie in one 2.3 by 3.7 um spot (x 47.5 to 49.8 um, y 51.9 to
55.6 um), in the logic channel between two register files, beside the
M2-to-M5 via stack of the supply strap at x 48.9 um. The five of the
first run lay in the same spot. They stand open on the routed block that
was signed off.

A trial on a copy of that routing (not in the flow yet when the block was
signed off) took the wires off the 24 signal nets named in the 16
violations, gave them new guides by incremental global route and ran the
detailed router again with the rest in place: 687 violations in the first
iteration, 0 after the 19th (57 minutes at 4 threads). The flow's stage
``flow/common/route_fix.tcl`` does the same after the detailed route.

Read with extracted parasitics (OpenRCX, the platform's rules), the routed
block has setup WNS -59.0 ps (TNS -571.5 ps) at SS and hold WNS +0.1 ps.
The worst paths end in the read crossbar's output words, where an AO21x1
drives 39 fF at a 512 ps slew and the capturing flop is clocked 59 ps
before the launching one, and in the register files' write data. The
repair on the routed block starts from here.

Repair on the routed block
--------------------------

The first repair stage resized cells, added 302 slew buffers and 127 hold
buffers, legalized, took the wires off the 2,377 nets whose cells had
changed or moved, and routed them again. The detailed router printed
4,819 ``checkConnectivity`` errors on nets it had not been given (among
them ``scan_in[4]``) and stopped on signal 11 after 46 minutes (first run,
4 threads).

The stage now swaps every LVT cell on a failing setup path to its SLVT
twin and times again, until no path fails. The twins have the same size
and pins (the LEFs differ only in the implant layer), so no wire changes
and nothing is routed again. Clock gates are left alone. A swapped cell
on a path that then fails hold, in either mode, goes back to LVT. On the
second routing:

=================================== ========== ========== ========= ========
routed PMU, extracted                WNS ps     TNS ps     hold ps   SLVT
=================================== ========== ========== ========= ========
before the repair                    -70.1      -444.4     +2.1      0
after one round of swaps             +6.9       0          +2.1      229
=================================== ========== ========== ========= ========

No cell went back for hold. The final stage read the same figures from its
own extraction (``routed, extracted: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS
2.1 ps``). Clock arrival at SS, from the clock pin, is 168.9 ps at the
earliest register and 255.2 ps at the latest register file clock pin
(86.3 ps apart); at FF 99.8 to 153.5 ps.

In one session, a mode read after another gave other slacks than a fresh
session: shift setup -954 ps against +9,053 ps, and func hold -1.8 ps
against +0.1 ps after a second read of func. The stage therefore judges
func in the state it started in, and its shift figures serve only the
hold check.

Third routing, with the changed clock tree stage (stopped)
----------------------------------------------------------

The clock tree stage of commit 0dd1b4a (scan enable repaired after the
gate split, gates of at most 12 registers on ICGx8DC: 74 gates, 506
copies) gave setup +9.7 ps and hold +6.4 ps after the tree with 3,116 hold
buffers (4.7% of cell area). Its global route (23 minutes) ended at setup
-29.1 ps (TNS -39.7 ps), hold +6.4 ps, 58.2% utilization and 3,768 hold
buffers (5.1%). The detailed route followed the second routing's
curve a little higher (23,088, 9,432, 8,984 violations in the first
iterations; 92 after the 17th against 30 then) and was stopped there to
land this record. This block was not repaired, extracted or signed off.

The same routing, run to its end
--------------------------------

Run again from the same global route (make at commit 3dbeeee, 8 threads),
the detailed route took 125 minutes (30 iterations, 18 GB peak) and ended
with 7 violations, all on M3 against VDD between x 43.6 and 49.2 um and y
52.4 and 60.0 um, beside the supply via stacks where the second routing
left its 16 (2 shorts, 5 spacing), and no antenna violation. The curve:

.. code-block:: text

   23088 9432 8984 3426 2537 2040 1650 1453 1302 1073 830 437 272 204 114
   105 92 92 79 58 41 41 13 12 12 12 12 8 7 7 7

The reroute stage (``flow/common/route_fix.tcl``, 4 nets) then stopped
after 508 s with ``DRT-1231 Pin u_rd_ag.g_lane\[4\].stage_address\[11\]$_DFF_P_/SI
does not have access point``, on a net it had not been given. The stage
now runs through ``flow/common/route_fix.sh``, which adds the net of such
a pin to the nets routed again and starts over, at most five times.

Running the global route stage again (its script had gained the per-level
layer adjustments, which do not apply to the PMU) gave setup -25.9 ps (TNS
-59.8 ps), hold +4.3 ps and 3,756 hold buffers, against -29.1 ps, +6.4 ps
and 3,768 from the same clock-tree database before. The stage's database
therefore differed, and the detailed route would have run again; it was
stopped. Whether the global route stage repeats exactly at a fixed thread
count was not settled; the top's placement, run twice, gave identical
databases.

The reroute, repair and views of that routing were run by hand, at 4
threads, with the stages of commits f6cffa4 and a4e20a8 and the one pin of the stopped
attempt given up front (``build/pmu/route_fix_pins.txt``; the make
target's ``route_fix.sh`` finds it itself in its first attempt). The
reroute took 5 nets off (the 4 of the violations and the pin's net) and
ended clean after 9 iterations in 43 minutes:

.. code-block:: text

   111 42 53 52 52 5 5 1 0

with no antenna violation. Read with its own extraction, the routed
block had setup WNS -56.2 ps (TNS -279.9 ps) and hold +3.6 ps. The repair
on the routed block with a setup margin of 3 ps (a4e20a8)
moved 220 cells to SLVT and 45 to RVT: setup +15.8 ps and hold +4.6 ps on
the stage's parasitics, +3.7 ps and +4.6 ps on the final stage's own
extraction. Clock arrival at SS from the clock pin is 182.4 ps at the
earliest register and 275.7 ps at the latest register file clock pin
(93.3 ps apart); at FF 108.5 to 164.9 ps. The first repair, without the
margin, ended at +0.1 ps, which sign-off read as -0.002 ps
(pmu_signoff.rst).

Sixth routing: half the strap via stacks, gates at their registers
------------------------------------------------------------------

Every routing so far had left its last router violations beside the
M2-to-M5 via stacks of one M5 strap, and the fifth had failed sign-off's
clock slew on ``u_rd_xbar.index_clock``. A script that lists each clock
gate's farthest register (by hand, on the fifth routing's final database)
showed why the slew failed: the gate splitting moved each copy to the
centre of its registers but left the original gate where placement had
put it, at the centre of all of them. The read crossbar's index gate kept
9 registers 66.5 um away (69.4 um to the farthest), and eight write-FIFO
entry gates kept theirs 53 to 58 um away.

The sixth routing (commit 3a7448a, ``make pmu-gds pmu-views`` from the
power grid on, 8 threads) changed two things:

- The M5 straps of the standard-cell grid went from a pitch of 5.4 um to
  the platform's 10.8 um, so there are half as many via stacks. Before
  the change, a static estimate on the fifth routing's final database
  (OpenROAD's ``analyze_power_grid``, SS, the tool's default power, by
  hand) read a worst drop of 0.37% with every strap and 0.75% with every
  second strap pair and its vias removed; the share of the partition is
  1%.
- Each clock gate, the original too, stands at the centre of the registers
  it drives. After the clock tree the farthest register of any gate lies
  32.7 um from it, against 69.4 um.

=================================== ============== ==============
figure                              fifth routing  sixth routing
=================================== ============== ==============
clock tree, setup and hold          +9.7, +6.4 ps  +6.9, +6.0 ps
hold buffers after the tree         3,116 (4.7%)   3,180 (4.8%)
global route, repaired              -25.9, +4.3 ps -40.8, +0.6 ps
detailed route, iterations          30, 22 left    23, none left
detailed route, time                136 min        57 min
reroute of violations (nets)        21             0
routed, extracted, before the ECO   -70.3, +3.9 ps -79.7, +2.0 ps
ECO                                 195 cells to   142 cells to
                                    SLVT, 33 to    SLVT, 59 to
                                    RVT, 4         RVT, 4
                                    repeaters      repeaters
route after the ECO, iterations     30, 4 left     9, none left
final, setup and hold               +4.4, +5.4 ps  +3.7, +4.3 ps
=================================== ============== ==============

The detailed route's curve:

.. code-block:: text

   20218 7403 7045 2504 1591 1026 851 722 618 481 216 123 92 87 58 41 39
   39 28 6 5 5 0

and the route after the ECO's: 295 130 31 22 21 21 1 1 0. The final
stage's clock report reads 180.5 ps at SS from the clock pin to the
earliest register and 277.5 ps to the latest register file clock pin
(96.9 ps apart), against 182.4 and 275.7 ps in the third routing. The whole
partition, from the power grid to its views, took about 100 minutes. Its
sign-off is in pmu_signoff.rst.
