Top sign-off: first whole run
=============================

``make signoff THREADS=8`` ran at commit 0914202, in a checkout with no
local change, on the build folder that the same commit's flow runs had
filled. Every stage's input stamps matched, so no flow stage ran again:
the target went straight to ``signoff run signoff/pmu.toml``, then
``signoff run signoff/pmu_cluster.toml`` and the project's checks. The PMU
ran in 14 minutes, the top in 68 (its drc, on 570 of the die's 2,850
windows, ended last), and the flat timing in 14.

The PMU gave **SIGNOFF PASS** again (28 checks, the same figures as
runs/signoff.csv). The top gave **SIGNOFF FAIL** on the layout of its
third routing (runs/top_routing.rst):

=========== ======= ==========================================================
check       result  cause
=========== ======= ==========================================================
structure   FAIL    no ``[[allow]]`` for ``tok_out_data[7:4]`` (zero), the
                    undecoded ``ahb_haddr[31:12]`` and the ignored HBURST,
                    HPROT, HTRANS[0] and ``tok_in_data[7:4]``
crossings   FAIL    no ``[[crossing]]`` entries for the AHB crossing
electrical  FAIL    288 pins over 320 ps at SS, all on delay-cell chains
                    scattered by the legalizer (worst ``hold_hop_278/Y``
                    482.6 ps); 3 at TT and FF (``repeater_217/A`` 367.6 ps)
slack       open    setup -135.9 ps at SS (31 endpoints, TNS -1.025 ns), hold
                    -51.0 ps at FF (45 endpoints), output setup -35.6 ps
                    (``scan_out[32]``)
clocks      open    port skew 88.4 ps at FF (limit 50 ps, 37 of 1,610 port
                    registers), clock slew 75.9 ps at TT (limit 60 ps, 24
                    pins, slice registers)
routing     open    2 M6 spacing violations to VDD at x = 322.38 um
drc         FAIL    the same two, as M6.S.1
ir          FAIL    4.65% on VDD and 5.16% on VSS (limit 2%)
record      FAIL    runs/signoff.csv has no row for the top yet
=========== ======= ==========================================================

Every other check passed: lock, design, bench (15 of 15 items, 32.0 GB/s),
coverage (99.38% of lines, 99.42% of branches), mutants (93.3%, and 100%
of the control mutants), gatesim (22 runs), size, equiv, rtl, placement,
macros, grid, power (326.0 mW, 315.0 of it in the register-file models),
lvs, corners, parasitics, sdc, constrained, exceptions, levels and goals.

Two mutants survive the top's draw (the bars pass):

::

    survivor 16 (all): rtl/bank_ram.v:29: u_pmu5.g_bank[0].u_bank.reset stuck at 0
        in 'read_enable | reset', in the logic of u_pmu5.g_bank[6].u_bank.u_read_gate.ENA
    survivor 28 (all): rtl/pmu_rd_ag.v:226: u_pmu4.u_rd_ag.bank_request[13] stuck at 1

Both are equivalent with ``scan_en`` low, the second under one assumption
on the run control, so no test can kill them. `Mutant survivors of the
top`_ gives the reasoning and the proofs.

Causes and fixes
----------------

Structure and crossings failed only for want of entries. Commits 0a8a071
and 7b314fb list the constant and unread ports with their reasons from
the interface, and the crossing's schemes: the toggles and the hold
handshake as synchronisers, both resets, and the request and response as
data qualified by the synchronised toggles. ``signoff run --only
structure,crossings`` then passed both on the same netlist (7 of 7 items
each).

The pin slew misses and most of the setup misses come from the delay
cells of the route after the ECO, and commit 15d2052 changes that stage
(runs/top_routing.rst, third routing). The two M6 violations are the
last two of that stage's detailed route.

The IR drop sits on one row. The voltage map puts every one of the
hundred worst cells at y = 137.97 um between x = 317.5 and 325.0 um:
the first buffers of the trunk (``clk_u_pmu1_a`` to ``clk_u_pmu7_a``,
``clk_tap_4_a`` to ``clk_tap_8_a``) stand side by side in that row,
and the average drop over the die is 0.27 mV. Spreading the trunk's
first level over several rows belongs to the clock trunk stage, with
the late tap ``clk_tap_1``, and has not been done.

The worst hold misses (``u_pmu5/cfg_rdata`` into ``u_slice5``, -51.0 ps
at FF), the worst port skew (``u_slice5/cfg_rdata[31]``, 82.9 ps after
the mean at SS) and the worst pin slew at TT and FF (``repeater_217/A``)
share one cause. The slice's registers hang on tap ``clk_tap_3``, whose
trunk leg ``clk_tap_3_a_net`` broke the pin slew limit on the ECO's
database, so the route after the ECO put a repeater on it; traced on the
final database:

::

    clk_tap_3_a (BUFx4f_ASAP7_75t_SL) at 322.5 137.7
      -> repeater_217 (BUFx4f_ASAP7_75t_L) at 183.2 109.6
      -> clk_tap_3_b (BUFx12f) at 178.4 76.7 -> clk_tap_3_c (BUFx12f) at 111.6 230.9
      -> clkbuf_0_clk_tap_3 ... u_slice5/cfg_rdata[31] CLK

The repeater makes the tap later than the trunk was balanced for, and its
input still sees 367.6 ps at TT. A clock net's slew belongs to the trunk
(a stronger first buffer on that leg), not to a repeater, and since
commit bb0484c the stage puts none on a clock net; the slew of the two
legs (``clk_tap_1_a_net`` and ``clk_tap_3_a_net``) is then left open.

Project checks
--------------

``make signoff`` ran ``make checks`` without ``-k``, so the failing flat
timing stopped it before the other checks. The Makefile now passes
``-k``, and the rest ran by ``make -k check-utilization check-scan-shift
check-four-state`` on the same build.

======================= ==================== ==================== =========
flat timing             func SS              func FF              limit
======================= ==================== ==================== =========
setup WNS / TNS         -140.9 / -959.8 ps   +205.5 / 0 ps        >= 0
hold WNS                -46.8 ps             -64.4 ps             >= 0
clock insertion         478.9 to 624.7 ps    293.8 to 434.6 ps    <= 600
flat skew               145.8 ps             140.8 ps             <= 100
hold-buffer share       4.7% flat (PMU 4.7%, top 4.6%)            < 10%
======================= ==================== ==================== =========

In ``shift`` the flat timing reads -208.1 ps of setup at SS: the script
lifts the case on ``scan_en`` so that gated registers stay timed, and
``scan_en`` then meets the 1 ns bound of the crossing into the ``fclk``
registers (1,154.8 ps through its buffer tree). Sign-off holds
``scan_en`` at 1 in that mode and does not time it; the figure stands as
the script measures it.

The scan shift passes through all 8 chains of the PMU's final netlist
and all 80 of the top's (third routing, the longest 940 flops), and the
four-state simulation finds no control output unknown after reset (9
outputs).

Utilization: the PMU 58.06%, the L 65.69% of its own area (227,946.5
um2), the top's rows 14.57%; SLVT 0.41% of the PMU's cells, 2.48% of the
top's, 0.81% flat; every channel between PMUs 9.88 um; IR drop 0.42% in
the PMU, 5.16% at the top and 5.57% together (limits 1%, 2% and 3%).

Mutant survivors of the top
---------------------------

``make prove-survivors`` makes both mutants from the current RTL with
tests/formal/mutate.py, proves each equivalent to the real design with
``scan_en`` low, and runs each harness on a fault that must fail.

Survivor 16 drops the reset term from the enable of a bank's read gate.
The read clock loads only the macro's output register, and the macro
loads it only when ``ren_in`` is high, which is the same ``read_enable``
that feeds the gate. The reset term therefore reaches no register and
only clocks the macro idle during reset.

Its harness (tests/formal/survivor_read_gate.sv) runs the real bank and
the mutant side by side on the macro model, with every input free and
both starting from zero, and asserts equal ``read_data``. ``abc pdr``
gave no result in 15 minutes on the two memories, so SymbiYosys only
writes the model, and yosys-abc proves it with ``&scorr`` and ``dprove
-r -m -j -F 2 -V 0 -A 8 -E 500``, the settings of the mutants check.
The fault gives the read gate ``reset`` alone as its enable.

Survivor 28 holds bank request 13 of PMU 4 at 1, so bank 13 reads in
every cycle. A lane takes a bank's word only in the cycle after its
grant, and that grant was on the bank named by the lane's stage address,
so the extra reads change bank 13's output only in cycles when no lane
uses it. A ``start`` or ``clear`` during a replay would move the stage
address to a bank that was not granted and let the stale word out, but
the run control gives neither while a vector is in the stage.

Its harness (tests/formal/survivor_bank_request.sv) drives two read
crossbars from one read address generator, the second with the request
of the mutated generator. The other banks give both crossbars the same
free data, and bank 13 keeps only its output register, which takes one
free word on a read that both designs make and any word on a read that
only the mutant makes. The initial state is arbitrary. Reset holds for
the first two edges and is free afterwards, ``scan_en`` is low, and no
``start`` or ``clear`` comes while ``stage_valid`` is high. ``abc pdr``
proves ``rd_valid`` and one lane of ``rd_data`` equal in each of eight
tasks. The fault drops the ``start`` and ``clear`` assumption, and ``abc
bmc3`` finds a ``start`` and a ``clear`` with a vector in the stage.

``nice -n 10 make prove-survivors`` ran with one process at a time.
It printed SURVIVORS PASS after 7 minutes 50 seconds:

========  ================  ========  ======  ================================
survivor  task              expected  time    result
========  ================  ========  ======  ================================
16        prove             PASS      134 s   PASS, ``dprove`` 121.6 s
16        broken_gate       FAIL      15 s    FAIL, counterexample in frame 3
28        lane0 to lane7    PASS      238 s   PASS, 10 to 54 s per lane
28        free_start_clear  FAIL      82 s    FAIL, ``same_data`` at step 13
========  ================  ========  ======  ================================

Two earlier runs failed. The first proved survivor 28 in one task over
all of ``rd_data``, and PDR passed its 1,500 s limit, after taking 1,156 s
on the same harness in a trial. That proof was then split by lane. The
second run stopped on a duplicate assertion label in the fault task, which
the harness now avoids.

The proofs leave these cases open:

- The ``start`` and ``clear`` assumption is argued from ``pmu_regs`` and
  not proved. ``start`` comes only at the end of CHECK, which is entered
  from IDLE, and IDLE is reached only through reset, a failed check or
  ``stop_done``, which needs the read stage empty. Issue needs RUN, so
  the stage is empty in IDLE and CHECK, and ``clear`` is ``stop_done``
  itself.
- Neither proof covers ``scan_en`` high, which Golmud-PMU interface
  (Cluster ports) excludes from functional use.
- The read gate proof starts both banks from zero contents, and the bank
  request proof covers only the read side of one PMU.

Second whole run: the fourth routing
====================================

``make signoff THREADS=7`` ran at commit 5c8dc00, in a checkout with
no local change. The route after the ECO of the fourth routing (commits
15d2052 and bb0484c) had left 20 violations, and that commit's new stage
routed them again to 0 (runs/top_routing.rst). The PMU's route after the
ECO ran once more before the target, since its script had changed, and
gave a database identical to the one before, so no later PMU stage ran.
Inside the target no flow stage ran. The PMU took about 14 minutes. The
top took 66 (drc 3,963 s, routing 1,925 s), and the project's checks
ended within the hour after it. A clock-tree run of the next commit ran beside it in its
own build folder; it was paused while the top's routing check ran.

The PMU gave **SIGNOFF PASS** (27 checks; record, now written by
``--record``, is not judged). The top gave **SIGNOFF FAIL**, and each
failure was a pending row left over from the third routing:

=========== ======= ==========================================================
check       result  cause
=========== ======= ==========================================================
routing     FAIL    only its pending row, now removed: the routing is clean
drc         FAIL    only its pending row, now removed: clean on 570 of the
                    2,850 windows
record      FAIL    only its pending row, now removed: 15 figures written
                    to runs/signoff.csv
electrical  open    211 pins over 320 ps at SS, 6 at TT, 5 at FF: the
                    slices' read-chain nets between neighbouring slices
                    (110 to 127 um, AO21x1 drivers; ``repeater_163/A``
                    423.2 ps, ``u_slice2/_3693_/A`` 397.7 ps)
slack       open    setup -31.6 ps at SS (9 endpoints, the switch's
                    read-FIFO clock gate enables), output setup -35.0 ps
                    (``scan_out[32]``), hold -18.9 ps at FF (33 endpoints,
                    ``vec_rd1_ready`` to ``u_switch/g_read[1].count[0]``)
clocks      open    port skew 90.3 ps at FF (limit 50 ps, 30 of 1,610 port
                    registers), clock slew 75.2 ps at TT (24 pins on
                    ``clknet_3_5_0_clk_tap_11``)
ir          open    4.91% on VDD and 4.99% on VSS (limit 2%), at the
                    trunk's first-level buffers by the root
=========== ======= ==========================================================

The other 23 checks passed, structure and crossings among them.

The project's checks, in the same target:

============================== =============== =============== ========
figure                         third routing   fourth routing  limit
============================== =============== =============== ========
flat setup WNS, SS             -140.9 ps       -31.6 ps        >= 0
flat hold WNS, SS / FF         -46.8 / -64.4   -40.3 / -34.8   >= 0
flat insertion, SS             478.9-624.7 ps  469.3-617.3 ps  <= 600
flat skew, SS / FF             145.8 / 140.8   148.0 / 145.2   <= 100
hold-buffer share, flat        4.7%            4.7%            < 10%
shift setup WNS, SS            -208.1 ps       -205.8 ps       >= 0
IR drop, top / together        5.16 / 5.57%    4.99 / 5.41%    2 / 3%
scan shift                     88 chains pass  88 chains pass
four-state reset               pass            pass
============================== =============== =============== ========

Utilization, SLVT shares and channels are unchanged: PMU 58.06%, L
65.69%, SLVT 0.41%, 2.48% and 0.81%, channels 9.88 um. The shift setup
miss is ``scan_en`` timed against the crossing's 1 ns bound, because the
flat script lifts the case on ``scan_en``; sign-off holds it.

The electrical misses come from the route after the ECO. It destroys
every wire and routes again from the guides, after it has planned its
repeaters on the extraction of the route before it. Nets routed longer
this time get no repeater, and where a repeater stands halfway, an
AO21x1 still drives the first half. No stage repairs slew after that
route.

Commit 54a6056 answers the clock and IR misses in the clock-tree stage
(runs/top_clock_tree.rst). It has not yet been routed or signed off.

Third whole run: the reworked clock trunk
=========================================

The parts of ``make signoff`` ran as separate commands, each in a
checkout with no local change to the flow or the constraints: the PMU's
``signoff run signoff/pmu.toml -j 4 --record`` at commit 415103d while the
top's reroute ran (the PMU is unchanged since commit 5c8dc00), then, at
commit bee7057 on the top's final database from 9_clean.odb
(runs/top_routing.rst), ``signoff run signoff/pmu_cluster.toml -j 8
--record`` beside ``make check-flat-timing``, ``check-scan-shift`` and
``check-four-state``, and ``make check-utilization`` after the top's run,
whose IR figure it reads. The top took 65 minutes (drc 3,863 s, routing
1,935 s).

The PMU gave **SIGNOFF PASS** (27 checks). The top gave **SIGNOFF FAIL**
with 25 checks passed:

=========== ======= ==========================================================
check       result  cause
=========== ======= ==========================================================
ir          FAIL    only its pending row, now removed: 1.07% on VDD and
                    0.95% on VSS (limit 2%), from 4.91% and 4.99%
clocks      FAIL    only its pending row, now removed: port skew 42.4 ps
                    (limit 50 ps), clock slew 51.6 ps at TT (limit 60 ps)
slack       open    setup -15.5 ps at SS on one endpoint,
                    ``u_switch/wr_bus1_data[33]`` to
                    ``u_slice4/pmu_wr_data[33]``; hold passes (+0.4 ps)
electrical  open    2 pins over 320 ps at SS: ``u_slice2/_3994_/A``
                    329.9 ps, ``u_slice2/_3568_/A`` 321.2 ps
routing     pass    
drc         pass    clean on 570 of the 2,850 windows
=========== ======= ==========================================================

The project's checks on the same databases:

.. code-block:: text

   flat timing, func, SS: setup WNS -15.5 ps, hold WNS -43.5 ps,
       insertion 475.6 to 590.6 ps (limit 600), skew 115.1 ps (limit 100)
   flat timing, func, FF: setup WNS +205.4 ps, hold WNS -34.5 ps, skew 84.9 ps
   flat timing, shift, SS: setup WNS -197.8 ps (scan_en, case lifted)
   hold buffer share 4.6% flat (PMU 4.7%, top 4.3%)
   IR drop, PMU 0.42%, top 1.07%, PMU and top 1.49% (limit 3%)
   SLVT share: PMU 0.41%, top 1.67%, flat 0.64%
   UTILIZATION PASS
   SCAN SHIFT PASS: 8 chains (PMU), 80 chains (top)
   FOUR STATE PASS: 9 control outputs

Flat hold misses where the top, timed through the PMU's views, does not:
the worst are ``u_slice7/rd_data`` from ``u_pmu7`` at SS (-43.5 ps) and
``u_slice7/cfg_rdata[13]`` and ``u_slice4/rd_data`` at FF (-34.5 to
-29.2 ps). The top's run through the PMU's views reads hold +0.4 ps on
the same database; where the view and the flat netlist part on these
paths was not read in this run. Against the fourth routing the trunk rework took the top's
IR drop from 4.99% to 1.07%, port skew from 90.3 to 42.4 ps, clock slew
from 75.2 to 51.6 ps, flat skew from 148.0 to 115.1 ps and flat insertion
from 617.3 to 590.6 ps at SS.

Flat timing with the boundary nets joined
-----------------------------------------

The flat hold misses of the third whole run came from the flat script,
not from the views. A net that crosses a PMU pin was annotated from the
PMU's SPEF alone, so the flat timing lost the top's wire behind every PMU
output and in front of every PMU input. On ``u_pmu7/output305`` into
``u_slice7/cfg_rdata[13]`` at FF:

=========================== ============ =========== ============
                            top alone    flat before flat joined
=========================== ============ =========== ============
net capacitance             19.31 fF     0.58 fF     19.31 fF
wire delay to D             17.2 ps      0.0 ps      30.2 ps
slew at D                   73.3 ps      4.6 ps      105.8 ps
hold slack                  +11.0 ps     -34.5 ps    +12.0 ps
=========================== ============ =========== ============

The script now joins both levels' parts of each of the 4,936 nets across
a PMU pin, the eight clock nets among them (``scripts/spef_join.py``), and
a net left partly annotated fails the check. In shift it moves the SDC's
case on ``scan_en`` from the port to the scan flops' SE pins, so that the
gated registers keep their clock and ``scan_en`` is timed at each clock
gate against the shift clock. Read again on the databases of commit
bee7057:

==================================== ================ ================
flat timing                          before           boundary joined
==================================== ================ ================
func SS setup / hold WNS             -15.5 / -43.5 ps -15.5 / -7.6 ps
func FF setup / hold WNS             +205.4 / -34.5   +205.4 / -5.8 ps
shift SS setup WNS                   -197.8 ps        +407.3 ps
skew at SS (limit 100 ps)            115.1 ps         104.1 ps
insertion at SS                      475.6 to 590.6   486.5 to 590.6 ps
PMU latency, pin to sinks, SS        \-               185.5 to 251.3 ps
==================================== ================ ================

The hold misses left lie on ``u_slice5/rd_data`` and ``u_slice4/rd_data``
from the PMUs' read crossbar. On all 1,031 top registers that a PMU output
drives, the top timed through the FF view reads the data 8.5 ps later than
flat timing (median; -3.6 to +9.2 ps), so the view hides up to 9.2 ps of
hold at those inputs. The new latency figure is the same in all eight
placements to 0.3 ps. Three new setup misses at func SS (``scan_out[38]``
-8.0 ps, ``u_pmu4`` ``wr_data_q[87]/SI`` -7.7 ps, ``scan_out[35]``
-3.2 ps) come from the PMU-side wire, now counted; scan paths are timed in
func because the scan flop's setup check carries no SE condition.

Stream ports against the clock latency
--------------------------------------

The second review's case S1 asked whether the stream outputs meet their
output delay behind the clock latency, and whether inputs with a 0 ns
minimum delay hold. The budgets count from the mean register arrival
(the sign-off convention), and on the signed-off database of commit
bee7057 timed through the PMU's views every stream and token port has
margin:

============================= ============ ============ ============
ports                         setup, SS    hold, SS     hold, FF
============================= ============ ============ ============
``vec_rd0_data`` out          +156.4 ps    +111.9 ps    +54.4 ps
``vec_rd1_data`` out          +134.4 ps    +93.9 ps     +45.1 ps
``vec_rd*_valid`` out         +165.4 ps    +217.7 ps    +133.1 ps
``vec_wr*_ready`` out         +192.5 ps    +214.4 ps    +127.6 ps
``tok_out*`` out              +252.2 ps    +227.0 ps    +134.9 ps
``vec_wr0_data`` in           +245.3 ps    +43.3 ps     +14.0 ps
``vec_wr1_data`` in           +242.8 ps    +40.8 ps     +14.3 ps
``vec_rd*_ready`` in          +8.5 ps      +72.2 ps     +21.9 ps
``tok_in*`` in                +13.2 ps     +163.4 ps    +85.5 ps
============================= ============ ============ ============

The tightest are the read-stream ready into the head's credit counters
(``u_switch/g_read[0].count[3]``, +8.5 ps at SS) and the write data hold
at FF (+14.0 ps into the switch's write FIFO entries).

Sign-off of the top of the current RTL
--------------------------------------

The top of the RTL of commit 7eccd4a, laid out by ``make signoff`` at
commit 92813d3 and finished by ``make top-gds`` at commit a67d5c8 on the
same build folder (runs/top_routing.rst, "The route after the ECO to the
GDS, make signoff"), on the PMU's seventh routing. ``signoff run
signoff/pmu_cluster.toml -j 11 --record`` ran at commit a67d5c8 in 57
minutes (drc 3,436 s on 570 of the die's 2,850 windows, routing 2,404 s),
and ``make -k checks`` beside it, as ``make signoff`` runs them; the
PMU's sign-off was not run again, since its build was unchanged from the
SIGNOFF PASS of commit 92813d3. Verdict: **SIGNOFF FAIL**, 22 checks
passed.

=========== ======= ==========================================================
check       result  figure and cause
=========== ======= ==========================================================
routing     FAIL    6 violations of the last reroute: 3 shorts (VDD to
                    ``clknet_2_3_0_clk_tap_2`` on M6, ``net32352`` to
                    ``net33826`` on M4, ``net34677`` to ``u_cfg_bus/_296_``
                    on M2) and 3 metal spacing, five at x = 106 to 108 um,
                    y = 150 to 152 um, one at 165.8, 145.8 um
drc         FAIL    4 markers: M6.AUX.3 (M6 may not bend) twice at
                    106.4, 150.4 um, M6.S.1 twice at 165.8, 145.8 um
lvs         FAIL    the 3 shorts of the routing row
clocks      FAIL    clock slew 100.6 ps at TT on
                    ``u_cfg_bus/resp_rdata[6]``, 87 um from its leaf
                    buffer ``clk_leaf_7``; port skew 18.9 ps and clock skew
                    70.8 ps pass
slack       open    setup -2.4 ps (``u_slice4/pmu_wr_data[52]``), output
                    setup -18.0 ps (``scan_out[33]``, ``[39]``, ``[37]``),
                    hold -2.1 ps in func and shift at SS
                    (``u_slice7/rd_data[115]``); TT and FF pass
electrical  open    10 pins over 320 ps at SS (worst
                    ``u_slice2/_3373_/A`` 373.1 ps), 1 at FF (320.5 ps)
goals       open    the read latency row of signoff/pending ('tool:')
=========== ======= ==========================================================

Figures of the same run: IR drop 1.06% (7.4 mV), power 321.3 mW, cell
area 11,361.1 um2, utilization 54.7%, wire 1,970,646 um, coverage 99.38%
of lines and 99.42% of branches, mutants 93.3% (control 100%).

``make -k checks`` on the same databases:

=================================== ============ ============ ============ ============
flat timing                          func SS      func FF      shift SS     shift FF
=================================== ============ ============ ============ ============
setup WNS (ps)                       -36.2        +169.8       +417.8       +641.4
hold WNS (ps)                        -18.8        +0.1         -12.2        +3.1
skew (ps, limit 100)                 102.6        72.1         102.6        72.1
insertion (ps, limit 600)            472.6-575.2  295.0-367.1  472.6-575.2  295.0-367.1
PMU clock pins (ps, budget 300)      288.3-303.3  186.5-198.1  \-           \-
=================================== ============ ============ ============ ============

The func setup misses at SS are the scan outputs ``scan_out[33]``,
``[39]``, ``[37]`` and ``[32]`` (-36.2 to -7.1 ps), timed in func
because the scan flop's check has no SE condition, and
``u_slice4/pmu_wr_data[52]`` (-2.4 ps). The hold misses are the scan
input ``scan_in[65]`` into ``u_switch``'s
``g_write[1].g_entry[1].word[244]`` (SI; -18.8 ps in func, -12.2 ps in
shift) and ``u_slice5/pmu_wr_data[68]`` (SI; -7.2 ps in func, -0.6 ps in
shift). The PMU clock pins of ``u_pmu1`` (303.3 ps) and ``u_pmu6``
(300.7 ps) are over the budget. Hold-buffer share: 6.1% at the top (9,052
cells, 693.9 of 11,361.1 um2, ``holdN`` buffers and ``hold_hop_N`` delay
cells), 4.5% in the PMU, 4.8% flat, all under 10%. ``make
check-utilization`` (run again after the sign-off, whose report it reads
for the top's IR figure; the first attempt, beside the sign-off, failed
on the missing report): SLVT 0.32% PMU, 1.69% top, 0.58% flat, IR
1.51% together, channels 9.88 um, UTILIZATION PASS. Scan shift: the PMU's 8 chains and
the top's 80 chain ports pass. Four-state check: pass.
