Golmud-PMU specification
========================

Golmud-PMU is a pattern memory cluster for a reconfigurable dataflow
processor. It sits beside a column of compute tiles and holds eight pattern
memory units (PMUs). Each PMU is a 16 KB scratchpad with its own write and
read address generators and a token controller that splits the scratchpad
into buffers. The top level switches two 256-bit write streams and two
256-bit read streams between the PMUs, routes done and release tokens, and
gives an AHB-Lite host access to configuration and status.

The cluster runs at 1.0 GHz in ASAP7 and is built in two levels. The
partition ``pmu`` is hardened once and placed eight times, and the top
``pmu_cluster`` integrates the copies. Every PMU sustains one vector written
and one vector read per cycle (32 GB/s each way) for unit, odd and stride-2
patterns.

The ports and registers are specified in *Golmud-PMU interface*, which is
the document to verify against. This document describes the structure
behind them and derives the sizes and margins. The PMU's port and clock
budgets are in *Golmud-PMU integration notes*.

==================================== ===================================
item                                 name
==================================== ===================================
partition level (module, sign-off)   ``pmu``
top level (module, sign-off)         ``pmu_cluster``
partition instances                  ``u_pmu0`` to ``u_pmu7``
spine slices                         ``u_slice0`` to ``u_slice7``
core clock, 1.0 GHz                  ``clk``
AHB-Lite clock, 250 MHz              ``fclk``
resets, active low                   ``rst_n`` (core), ``frst_n`` (fabric)
modes                                ``func``, ``shift``
==================================== ===================================

``fclk`` is asynchronous to ``clk``. In ``shift`` both clocks run at
100 MHz and ``scan_en`` is 1.


PMU
---

Scratchpad
~~~~~~~~~~

Words are 32 bits and a vector is eight words, one per lane. The scratchpad
holds 4096 words in ``NUM_BANKS`` = 16 banks. ``NUM_BANKS`` is 8 or 16,
and the cluster uses 16, which gives its 128 macros. Each bank is one
``fakeregfile_128x64`` behind the wrapper ``bank_ram``. The macro is 1R1W
with 128 rows of 64 bits and a bit write mask, and its ``wclk`` and ``rclk``
both run on ``clk``. A row holds two words, and a 32-bit write sets one half
through the mask.

The bank is the low address nibble. Lane ``l`` of a vector with stride
``s`` falls in bank ``(b + l*s) mod 16``. These eight banks are all
different when ``s`` is odd (an odd number is invertible modulo 16) or 2,
so unit, odd and stride-2 vectors never conflict. A stride of 4 puts two
lanes in each bank it uses and takes two cycles a vector, and a stride of 16
puts all eight lanes in one bank and takes eight. With 8 banks, stride 2
already conflicts, so only unit and odd strides keep the full rate.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``pmu_wr_ag``, ``pmu_rd_ag``
     - Three nested counters with programmable bounds and signed strides.
       The innermost counts whole vectors. Lane offsets ``l*s0`` are
       computed when the pattern starts, so an issue needs only eight
       12-bit adds.
   * - ``pmu_conflict``
     - Per-bank request vectors from the eight lane bank indices and a
       fixed-priority grant (lowest lane wins) in one cycle. Losing lanes
       are replayed in the next cycle while the generator stalls.
   * - ``pmu_wr_xbar``
     - Lane-to-bank data, row address and half-word mask.
   * - ``pmu_rd_xbar``
     - Bank-to-lane data with half select, and the lane holding register
       that collects a replayed vector until all eight lanes are in.
   * - ``pmu_token_ctrl``
     - Buffers, pointers, counts, token application and stalls.
   * - ``pmu_regs``
     - Configuration, start check, status, event counters, error flags,
       snapshot shadows and halt, on the ``cfg_*`` port.
   * - ``pmu_wr_fifo``
     - The 8-entry write buffer behind the write credit loop.
   * - ``bank_ram``, ``clock_gate``, ``sync_2ff``
     - Wrappers for the macro, the ICG cell (test enable on ``scan_en``)
       and the two-flop synchronizer.

Pipeline
~~~~~~~~

Each cycle is named by the register that closes it.

===== ============================================ =================================================
cycle write side                                   read side
===== ============================================ =================================================
0     vector at the head of ``pmu_wr_fifo``,       read generator issues lane addresses (issue)
      generator issues lane addresses
1     conflict check, grant, write crossbar,       conflict check, grant, macro read address
      macro write
2                                                  macro read, read crossbar, PMU output register
                                                   ``rd_data``
3                                                  spine register in the PMU's slice
4                                                  spine merge into the head's read FIFO (PMUs 2 to 4:
                                                   merge register in ``u_slice2``)
5                                                  cluster output register ``vec_rdK_data`` (PMUs 2 to
                                                   4: head read FIFO)
6                                                  PMUs 2 to 4: cluster output register
===== ============================================ =================================================

Without conflicts, data leaves the cluster 5 cycles after its issue, or 6
for PMUs 2 to 4, against the specification's limit of 8. The plan reserved
two stages for timing and allowed nothing else. Placement showed that the
combinational merge along the spine missed by about 600 ps, so the spine
register is now in use, and the merge runs in one chain per arm, with the
long south chain registered once more in ``u_slice2`` (see the run
records). That second register is a stage the plan did not reserve. It
takes one of the four spare cycles, and the macro output register stays in
reserve, so the worst case with it would be 7.

============================================ =========================== =========
stage                                        register                    cycles
============================================ =========================== =========
issue                                        lane address register       0
conflict check and grant                     macro read address          1
macro read and read crossbar                 ``rd_data``                 2
spine register                               slice read register         3
south-arm merge (PMUs 2 to 4 only)           ``u_slice2`` merge register +1
spine merge                                  head read FIFO              4
output                                       ``vec_rdK_data``            5
reserved for timing                          macro output register       +1
latest, PMUs 2 to 4 with the reserved stage                              7
============================================ =========================== =========

A vector whose lanes fall k at a time on one bank takes k cycles in the
conflict stage, and the latency grows by k - 1.


Buffers and tokens
------------------

The token controller splits the scratchpad into B buffers (1 to 4) of S
words. S is a multiple of 2 x ``NUM_BANKS`` = 32 words, which is a whole
number of macro rows, so a write and a read never meet on one row and
buffering never changes the bank of a lane. One pass of a generator covers
one buffer. The producer sends one pass of vectors and then a done token per
buffer, and the consumer reads one pass and then sends a release token. The
port-level rules (ring order, when a token applies, the order of a done and
a release in one cycle, errors) are in *Golmud-PMU interface*, section
"Buffers and tokens".

The controller keeps these counts.

========== ========================================================== =====
count      meaning                                                    bits
========== ========================================================== =====
O          open write buffers (writing, or written and not committed) 3
F          full buffers (committed and not yet freed)                 3
U          committed buffers whose read pass has not started          3
Pd         dones counted and not yet applied                          4
Pr         releases counted and not yet applied                       3
========== ========================================================== =====

In normal operation the write generator moves on to the next buffer at the
end of a pass while F + O < B, and the read generator while U > 0. Neither
waits for a token, and this run-ahead hides the token round trip when the
buffers are large enough. Each commit sends a ``full`` event and each free
a ``free`` event to the token router.

Dones can arrive before their data, because the token path is shorter than
the data path. A done is counted at once and applied when the oldest open
buffer's write pass has finished. It waits even while every buffer is full,
since the producer may legally have sent further passes into the skid buffer
and ``pmu_wr_fifo`` before the stall reached it. Nothing ends a pass early.

Buffer size for the full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the full rate a pass takes T = S/8 cycles. While the writer fills buffer
k, the reader empties buffer k - 1. Buffer k becomes free again Dc + T + Dr
cycles after its write pass ends, where Dc is the delay until its read pass
starts, T is the read pass and Dr is the delay until its release has freed
it and the writer has seen the free. The writer wants buffer k again after
filling the other B - 1 buffers, (B - 1) x T cycles after the end of its
pass on k. It never stalls when

::

    (B - 2) x S/8 >= Dc + Dr

The two delays follow from the planned register list.

================================================================= ======
commit delay Dc                                                   cycles
================================================================= ======
last vector written (write cycle 1) to pass finished              1
commit (O - 1, F + 1, U + 1)                                      1
read generator issues the first vector of the buffer              1
total                                                             3
================================================================= ======

================================================================= ======
release delay Dr                                                  cycles
================================================================= ======
last issue of the read pass to the vector leaving on ``vec_rdK``  4
consumer presents the release on ``tok_in``                       1
waiting behind the other three flows on ``tok_in``                3
``tok_in`` register, decode, spine slice, PMU ``tk_release``      4
free (F - 1)                                                      1
write generator starts its next pass                              1
total                                                             14
================================================================= ======

Dc + Dr is 17 cycles. The reserved stages add at most 3 (a macro output
register and a spine register on the read path, and a spine register on
the token path), which gives 20.

The done and the full event stay off this path:

- The producer sends the done with the last vector of the pass. The done
  needs at most 3 cycles of waiting and 4 registers to reach the PMU. The
  last vector passes the skid buffer, the head's bus register, the spine
  slice, the PMU input register, ``pmu_wr_fifo`` and two write stages, about
  8 cycles, and more while the FIFO holds vectors. The done therefore waits
  in Pd and adds nothing.
- The full event reaches the consumer about 8 cycles after the commit. It
  passes 5 registers (PMU ``tk_full``, spine slice, router input, router
  counter, ``tok_out``) and waits up to 3 cycles behind other events. The
  last vector of the pass reaches the consumer T + 5 cycles after the
  commit. For every S at or above the minimum below this is later, so a
  consumer that also waits for the full event before releasing is not
  slowed.

The token links limit the rate only for the smallest buffers. With both
streams each way running, ``tok_in`` carries one done or release per pass
for each of four flows, and ``tok_out`` one full or free event per pass for
each. One token a cycle needs T >= 4, that is S >= 32.

=== ================== ============== =============== =======================
B   condition          minimum S      cover (cycles)  needed (cycles)
=== ================== ============== =============== =======================
4   2 x S/8 >= 17      96 words       24              17, or 20 with reserved
3   S/8 >= 17          160 words      20              17, or 20 with reserved
2   0 >= 17            none           0               17
1   -S/8 >= 17         none           0               17
=== ================== ============== =============== =======================

The minimum is 68 words at B = 4 and 136 words at B = 3, rounded up to
multiples of 32. Both sizes still hold with every reserved stage in place.

With two buffers the condition reads 0 >= 17. The writer finishes buffer k
while the reader still has Dc cycles of buffer k - 1 to go, and buffer
k - 1 is freed Dr after that. The writer therefore waits Dc + Dr cycles on
every other pass, whatever the size.

Below the minimum each pass takes P = max(T, (2T + Dc + Dr)/B) cycles, and
the rate is T/P of 32 GB/s:

- B = 2 gives T/(T + 8.5). The largest legal buffer at B = 2 (S = 2048,
  T = 256) reaches 96.8% (31.0 GB/s), and no size reaches the full rate.
- B = 4 and S = 64 gives 97% (31.0 GB/s).
- B = 4 and S = 32 gives 64% (20.5 GB/s).

The workload runs every PMU at B = 4 and S = 96, the minimum, with both
write streams and both read streams busy. Its consumer presents each
release in the cycle after the last vector of the pass, as assumed in Dr. A
second run uses S = 32 at B = 4, below the minimum, and checks data and
order but not the rate.

Pending-done count
~~~~~~~~~~~~~~~~~~

A done can be pending only for a pass whose last vector has not yet been
written, and for the one cycle between that write and the commit. Commits
take effect one per cycle as soon as a done is counted and the oldest open
buffer is written. The write side of one PMU can hold these vectors in
flight.

=============================================== =======
place                                           vectors
=============================================== =======
head input skid buffer (one stream per PMU)     2
spine slice register                            1
PMU input register                              1
``pmu_wr_fifo``                                 8
write pipeline (issued, not yet written)        1
total                                           13
=============================================== =======

- With passes that fill the smallest buffer (32 words, 4 vectors), the 12
  queued vectors hold 3 whole passes. Together with the PMU's 4 buffers, at
  most 7 dones are pending, which the buffer model confirms.
- A pass can be shorter than its buffer, down to a single vector
  (``c0 = c1 = c2 = 1``). Every vector in flight can then end a pass, so Pd
  reaches 13, and 14 with the cycle before a commit. A spine register on
  the write path gives 15.
- Credits cap the spine slice, the PMU input register and the FIFO at 8
  vectors together, so 12 is the figure in practice.

The 4-bit count holds 15, so legal traffic never overflows it. Only a done
that arrives with 15 pending is an error. The width rests on the prompt
commit. If commits were held back, the dones of buffers already written
would add to the count, and one-vector passes would reach 16. Pr never
exceeds F, so 3 bits hold it.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``cl_switch``
     - The head, at the elbow. Two write-stream skid buffers of 2 entries
       with registered ready, write credit counters for the eight PMUs,
       two read FIFOs of depth D = 12 with their credit counters, four
       route registers and the cluster output registers.
   * - ``cl_spine_slice``
     - One per PMU, beside its port edge. The 2:1 write select and
       register, the registers on the PMU's other ports, and one AND-OR
       stage of the read merge.
   * - ``cl_token_router``
     - Inbound tokens to the named PMU through a fixed pipeline. Outbound
       full and free events registered on arrival, counted in 8-bit
       counters per PMU and kind, and sent round-robin, one per cycle,
       through the ``tok_out`` register and a one-entry holding register.
   * - ``cl_ahb_slave``, ``cl_cdc``
     - The AHB-Lite slave in the ``fclk`` domain and the crossing to the
       core-clock configuration bus.
   * - ``cl_cfg_bus``
     - A pipelined register bus from the head to the eight ``cfg_*``
       ports and the cluster registers.

The spine carries two 256-bit write buses and two 256-bit read buses
instead of eight pairs. A write bus carries a vector, its valid and its
destination PMU, and each slice registers the vector whose destination
matches. A PMU is the source of at most one read stream and drives
``rd_data`` to zero while ``rd_valid`` is low. The read merge is therefore
an AND-OR of each PMU's output into the bus of its stream, combinational
along the spine and registered only at the head FIFO.

Credit loops
~~~~~~~~~~~~

Both PMU data ports use credits. A loop's length is the number of registers
that a credit passes, from being spent until it can be spent again, and the
full rate needs at least that many credits. The counts below follow the
RTL's register list.

==== ================================================================
step write loop
==== ================================================================
1    head write-bus register (vector leaves the skid buffer, credit spent)
2    spine slice write register
3    PMU input register (``wr_valid``, ``wr_data``)
4    ``pmu_wr_fifo`` entry
5    issue pops the entry, PMU ``wr_credit`` register
6    spine slice return register
7    head credit counter
==== ================================================================

The write loop is 7 cycles. ``pmu_wr_fifo`` has 8 entries and the head
starts with 8 write credits per PMU, one more than the loop.

==== ================================================================
step read loop
==== ================================================================
1    head credit pulse register
2    spine slice register
3    PMU ``rd_credit`` input register
4    PMU credit counter
5    issue register (credit spent)
6    conflict stage and macro read address
7    PMU output register ``rd_data``
8    spine register
9    head read FIFO entry
10   pop into the cluster output register
==== ================================================================

The read loop is 10 cycles with the spine register, and 11 for PMUs 2 to
4, whose merge is registered once more in ``u_slice2``. Each read FIFO has
D = 12 entries and grants 12 credits, so every loop is covered, with no
entry to spare for PMUs 2 to 4 if the macro output register is ever added.
Because credits never exceed the free entries, the FIFO cannot overflow
while the consumer holds ``vec_rdK_ready`` low.

Read routes
~~~~~~~~~~~

A PMU issues reads only while its ``rd_enable`` is high and it holds a
credit. The head opens a read route only while the stream is idle. Opening
raises the PMU's ``rd_enable`` and grants it 12 credits. While
``rd_enable`` is low the PMU holds no credit and drops credit pulses, so a
PMU without a read route never issues and none of its data is lost. A PMU
with a committed buffer and no route simply waits. Closing a route drops
the enable, and the vectors already issued drain through the FIFO and out.

The head cannot see the vectors inside a PMU. A closed read stream
therefore becomes idle only after a drain time counted from the register
list, and only once the FIFO and the output register are empty.

=============================================================== ======
drain after a read route closes                                 cycles
=============================================================== ======
dropped enable reaches the PMU (head, slice and PMU registers)  3
last vector issued on that edge, held by an eight-way conflict  7
macro read address, PMU output, spine register, head FIFO       4
merge register of the south arm (PMUs 2 to 4)                   1
total                                                           15
=============================================================== ======

The head uses the longest drain time for every PMU.

Every stage added on these paths is added to the drain time. The credit
pulses of the old stream stop when the route closes and reach the PMU
within the credit return's few registers, well inside the drain time, so
none can add a credit after a new enable rises. The credit return must stay shorter than the drain
time.

Event counters
~~~~~~~~~~~~~~

The slices' event registers sit up to 600 um from the router, so the
router registers the 16 event lines before they reach its counters. A
grant is taken from the counters whenever the holding register behind
``tok_out`` is empty. It goes to the ``tok_out`` register if that is free
and to the holding register if ``tok_out_ready`` holds it. The grant and
the counters therefore depend on registered state only, and
``tok_out_ready`` only loads the two output registers. While
``tok_out_ready`` is high, one event leaves per cycle.

An event passes five registers: the PMU's ``tk_full`` or ``tk_free``,
loaded at the edge that takes the commit or free, the slice, the router's
input register, its counter and ``tok_out``. With no other event waiting,
``tok_out_valid`` therefore rises 4 edges after the commit or free.
*Golmud-PMU interface*, section "Write and read streams", counts it from
the ports.

``tok_in_ready`` is registered from the registered counts. It falls in the
cycle after any count reaches 238, so it is low whenever a count is within
16 of the maximum of 255. Counts rise by at most one per cycle. Once a
count has reached 238, no further token is accepted, and with
``tok_out_ready`` held low the count can still rise by the events below.

=================================================================== ======
events still to come for one counter                                events
=================================================================== ======
PMU event register, slice register, router input register           3
token accepted in the cycle the count reached 238                   1
tokens in the ``tok_in`` register, decode, slice and PMU registers  4
commits or frees that the PMU's own counts still allow              4
total                                                               12
=================================================================== ======

The last row follows from the token controller's counts. A commit needs a
buffer that is not full and a free needs a pending release, and
Pr <= F <= B = 4. Further commits are therefore limited to B - F plus the
frees still to come, and frees to Pr plus the releases among the tokens in
flight. Either kind reaches at most 4 plus those tokens, and the tokens
are already in the rows above. A count thus stays at or below
238 + 12 = 250, 5 below the maximum. Up to 5 more registers on the token
or event path would still fit the limit of 239.

Resets
~~~~~~

Both resets are used synchronously, because ASAP7 scan flops have no
asynchronous reset. ``rst_n`` is synchronized by ``sync_2ff`` on ``clk``.
``frst_n`` is released synchronously to ``fclk``, as AHB-Lite's HRESETn
is, so the AHB slave takes it directly and can take an address phase at
the first ``fclk`` edge with ``frst_n`` high. The fabric half of the
crossing takes ``frst_n`` through its own ``sync_2ff`` and leaves reset
later. Until then the slave holds such an access in its data phase with
HREADYOUT low, so nothing crosses while the logic behind the port is in
reset. The core reset reaches the eight PMUs through pipelines of equal
depth, so every PMU leaves reset in the same cycle. Every clock gate is
enabled while its domain is in reset, so a synchronous reset also reaches
registers behind closed gates.

The AHB crossing has one half in each domain. A reset of either domain
resets both halves. The domain that sees its reset asserts a crossing reset
towards the other half, and holds its own half in reset until the other
half confirms through a synchronizer that it is in reset too. A pulse that
the other clock never samples, such as 3 ns of ``rst_n`` between two
``fclk`` edges, therefore still resets both halves. A hold ends only on an
acknowledge given after its own reset. The holding half is armed once it
has seen the acknowledge low after its synchronized reset, and the other
half acknowledges only an armed hold, so a level that a stopped clock keeps
from power-up never ends a hold. With ``fclk`` stopped, a core reset thus
keeps the crossing in reset until ``fclk`` runs. Arming adds a crossing of
each clock to every reset. The fabric half arms only from the second
``fclk`` edge with its synchronized reset high. Between two ``frst_n``
pulses that reset can be high for a single edge, and an acknowledge drawn
by an arming there could still be in its synchronizer when the half arms
again, and would end the hold of the second pulse. The request and
acknowledge toggles leave reset equal, so no access is seen on exit, and an
access in flight ends with ERROR. Each reset must stay low for at least 3
cycles of its own clock. What each reset does at the ports is in
*Golmud-PMU interface*, section "Resets".


Status and debug
----------------

Status and debug follow the points of control and observation of *Design
for test & debug in hardware/software systems*, chapter 4 (sections 4.4 to
4.6), and the monitors, assertions and system break points of *Reusable
debug infrastructure in multi core SoC*, section 4. The AHB-Lite slave is
the one shared access channel to all of them, and each is addressed by its
register offset.

- Points of observation are each PMU's pointers, F, O, U, pending counts and
  the positions of both generators (``STATE``, ``WR_POS*``, ``RD_POS*``).
  Reading them never changes the state.
- Points of control are the configuration registers, ``CTRL.RUN``, the route
  registers and ``HALT``. A halt stops both generators at a vector boundary
  and leaves token handling running.
- Monitors are the event counters for vectors written, vectors read, replay
  cycles and stall cycles (``EV_*``), cleared when RUN rises.
- Assertions are the token errors (done overflow, release with no full
  buffer). They set sticky flags with the first error's code (``ERROR``),
  and ``dbg_error`` carries their OR to the head (``ERRORS``).
- The system break point is ``HALT`` bit 8. With it set, an error in any PMU
  halts every PMU in hardware, and the cause stays readable.
- A write to ``SNAPSHOT`` copies the status of every PMU into shadow
  registers in one ``clk`` cycle, through pipelines of equal depth. A host
  that reads one register at a time still sees one coherent state of the
  whole cluster.


Protocol models
---------------

The buffer protocol and the read pipeline are model-checked in Murphi
(``make model``, outside CI), at the smallest sizes at which requests
collide.

- ``model/buffers.m`` holds one PMU's buffer and token protocol with
  run-ahead generators, a producer, a consumer, and bounded, FIFO-ordered
  delays on the data path and on separate done and release paths. It checks
  that no buffer is written or read out of turn, that every vector read is
  the one written for that buffer and pass, ring order, the pending-done
  width, and that the producer and consumer can always finish.
- ``model/read_pipe.m`` holds the read pipeline cycle by cycle, with
  conflict replay, the lane holding register, the PMU output register, the
  head FIFO and output register with an arbitrary consumer, credits with
  their return registers, and the read enable with route changes. It checks
  FIFO overflow, lost and duplicated vectors, order, and that the stream
  always finishes.
- ``model/crossing.m`` holds both halves of the AHB crossing register by
  register, with each two-flop synchronizer, the core reset pipeline, the
  configuration bus and the slave's launches. The edges of both clocks are
  interleaved, and a synchronizer may take a change one edge late, as a
  metastable first flop can. It checks that the core starts only an access
  that the slave launched and is still waiting for, that every response
  is for an access carried out, and that the holds end within a bounded
  number of rounds of both clocks.

``make model`` runs sixteen configurations. The states are those of its
run at commit 7eccd4a (4 threads, about 5 minutes, 219 s of them in
``read_pipe_full_depth``). A ratio is the fewest ``clk`` periods that an
``fclk`` period may span.

================================= ============================================= ======= =================
run                               configuration                                 states  result
================================= ============================================= ======= =================
buffers                           B = 2, 2 vectors a pass, 4 passes, token       1467    pass
                                  paths 3 deep, 2-bit pending-done count
buffers_in_flight                 B = 4, 4 vectors a pass, 8 passes, 12 vectors  251169  pass
                                  in flight, 3-bit pending-done count
read_pipe                         2 lanes on 2 banks, D = 2, merge register,     10046   pass
                                  5 vectors, 2 route changes
read_pipe_three_lanes             3 lanes, 8 patterns, drain 10 cycles           19187   pass
read_pipe_eight_lanes             8 lanes on 1 bank, drain 15 cycles             9163    pass
read_pipe_near                    no merge register, drain 8 cycles              8464    pass
read_pipe_near_eight_lanes        8 lanes, no merge register, drain 14 cycles    7977    pass
read_pipe_full_depth              D = 12, 13 vectors, 1 route change             586221  pass
crossing_core_reset               one ``rst_n`` pulse, holds end in 20 rounds    38388   pass
crossing_old_core_reset           the same without the armed registers           3680    fails as expected
crossing_both_resets              one pulse of each reset, holds end in 21       791581  pass
                                  rounds
crossing_responses                one pulse of each, responses, ratio 3          308064  pass
crossing_core_pulses              two ``rst_n`` pulses, ratio 3                  196246  pass
crossing_fabric_pulses            two ``frst_n`` pulses, ratio 3                 9779    pass
crossing_fabric_pulses_first_edge the same, arming at the first edge, ratio 4    4762    fails as expected
crossing_fabric_pulses_ratio_2    two ``frst_n`` pulses, ratio 2                 5534    fails as expected
================================= ============================================= ======= =================

Every crossing run starts from an idle crossing. A run that must fail
passes only when the verifier stops on the named assertion. The buffer
and read-pipeline models have no planted-fault run in ``make model``.

The crossing model holds every case below when each ``fclk`` period spans
at least 3 ``clk`` periods. The interface limits ``fclk`` to a quarter of
the frequency of ``clk``, which leaves that margin for jitter at the rated
clocks. A fabric half that arms at its first edge out of reset fails two
``frst_n`` pulses at 4 ``clk`` periods.

======================================== ======================================
case, from an idle crossing              fails when an ``fclk`` period can span
======================================== ======================================
one pulse of each reset, no responses    never
one pulse of each reset, responses       no ``clk`` edge (``clk`` stopped)
two ``rst_n`` pulses                     1 ``clk`` period
two ``frst_n`` pulses                    2 ``clk`` periods
======================================== ======================================

Two pulses of one reset with one of the other also hold at 3 ``clk``
periods. Those two runs take 3 and 5 minutes on one thread, so they ran
once by hand and are not part of ``make model``.

What the models showed:

- The pending-done count reaches B + floor(C / Vmin) when commits may lag
  without limit, where C is the vectors in flight and Vmin the smallest
  pass. With whole 32-word passes that is 7, and 3 bits are enough. The
  design keeps 4 bits because a pass can be shorter than its buffer. A run
  with one-vector passes and B = 4 overflows 4 bits only by never
  committing, which the commit rule above excludes.
- The read credit loop, counted register by register in the RTL, is 10
  cycles with the spine register: the head's credit register, the slice
  and PMU port registers, the PMU's credit count, issue, conflict stage,
  PMU output, spine register, FIFO and the output register's pop. The
  12 credits cover it with 2 to spare.
- The drain time has no spare cycle. One cycle less lets the last vector
  of a closed stream reach the FIFO in the cycle in which the stream reads
  idle, and a route reopened then delivers it on the new route. The model
  fails so at every size it was run at, and the head asserts that no
  vector reaches an idle stream's FIFO.
- A credit return longer than the enable path plus 2 lets a pulse of the
  old stream arrive after the new enable and add a credit.

Decisions taken in the models:

- Commit and free latency are free, which covers any RTL timing. Legal
  traffic then never judges a release against the same cycle's commit, so
  the bench tests that rule.
- Dones and releases travel on separate paths, which allows every order
  that the shared ``tok_in`` link can produce.
- The PMU's credit count is 0 while its registered read enable is low, and
  credit pulses are dropped then. The head sends its 12 credits as pulses,
  one a cycle, starting one cycle after the enable.
- The head has no idle line from the PMU. It waits the drain time from the
  register list instead.
- The FIFO takes no write when it was full at the start of the cycle.
  There is no bypass.

Each counterexample is a test:

- A done applied on arrival instead of after its pass lets the generator
  write into a full buffer. The bench's tokens run halts the write
  generator, sends a pass of 4 vectors with its done in the cycle of the
  last vector, and expects Pd = 1, F = 0, no full event and no error. After
  the halt is released it expects exactly one full event after the fourth
  vector, and pass 0 read back whole. It repeats without halt under write
  backpressure, at B = 1 and at B = 4 with S = 32.
- A done dropped while no buffer is open deadlocks the cluster. The tokens
  run holds ``vec_rdK_ready`` low, fills all buffers, and keeps sending
  passes with their dones until the write stream stalls. It expects Pd
  equal to the whole passes accepted, F = 4 and no error, and once reads
  resume, every pass in order with one full and one free event each.
- A drain time one cycle short cannot be reached through AHB route
  writes, which are further apart than the drain time, and the bench
  passes with a drain time of 12. The head's assertion that no vector
  reaches an idle stream's FIFO stands in for the test, and the model
  proves the count.
- A generator that does not stall while lanes replay loses a lane. The
  conflicts run reads continuously with two or more lanes on one bank, and
  checks every lane, the order, and that the replay counter rises by k - 1
  for a vector with k lanes on one bank.
- A fabric half that arms on a single edge of its synchronized reset
  between two ``frst_n`` pulses ends the second hold on a stale
  acknowledge. The bench's ``fabric_reset_pulses`` run makes 300 pairs of
  pulses, with at most one ``fclk`` edge seeing ``frst_n`` high between
  them, and writes late captures into the crossing's synchronizers and
  ``u_fabric_reset_sync`` at random. After each pair it reads, writes and
  reads back one PMU register twice and expects OKAY, the written values
  and exactly five accesses in the core. It needs the bench built with
  internal probes. The counterexamples that need ``fclk`` faster than the
  interface allows have no test.

What the models leave out:

- ``buffers.m`` has interleaved events, not cycles, so the limit of one
  commit and one free per cycle and the same-cycle order are not in it.
  It leaves out the error responses, halt, reset, changes of B and S, the
  write credit loop, bank patterns, the event path through the token router,
  write route changes and a second stream.
- ``read_pipe.m`` has 2 lanes and one PMU on one stream, without the
  reserved stages, the pattern, buffer availability and halt, which are a
  free choice to issue or not. Data is the vector number on each lane.
- ``crossing.m`` has one access at a time and no data, and the
  configuration bus answers after any number of cycles. The AHB slave is
  reduced to its launches and responses, and the host makes no access
  before both domains have been reset.


Floorplan
---------

PMU
~~~

The PMU outline follows from 53% utilization of its core by macros and
cells. The cell figures below are the plan's estimate, and the first
synthesis replaces them. The side is then sqrt((4494 + cell area) / 0.53).

============================================================ ======== ==========
item                                                         count    area (um2)
============================================================ ======== ==========
macros, 8.36 x 33.6 um                                       16       4494
scan flops (``SDFHx1``, 0.365 um2)                           4300     1570
logic and repair cells (0.08 um2 on average)                 19000    1520
hold buffers at macro inputs (0.065 um2)                     4000     260
clock gates, clock tree, taps                                2600     170
cells, rounded                                               29900    3600
macros and cells                                                      8094
core at 53%                                                           15272
============================================================ ======== ==========

A square of 123.6 um would do, and the plan takes 125 x 125 um (15625 um2). This
gives 51.8% with the estimate, or about 190 um2 (5% of the cells) before
53% is reached.

- Scan costs 0.073 um2 a flop over ``DFFHQNx1``, about 310 um2 in all.
- The macro inputs need 50 ps of hold at every corner, and the macro has
  only a typical timing view, which sign-off derates by 10%. The 2304 macro
  inputs mostly sit behind a crossbar or the conflict grant, so the plan is for
  fewer than two delay cells per input on average.
- Hold buffers must stay under 10% of the standard-cell area (360 um2). The
  estimate is 260 um2 (7.2%), and the input port registers add about
  20 um2.

The macros sit in two rows of eight on the far side from the port edge, in
back-to-back pairs (R0 and MY), so that every pin edge faces a logic
channel. Four pairs take 66.9 um of the 125 um width, which leaves five
channels of about 11.6 um for the macro pins and their hold buffers. The two
rows take 67.2 um of the height, and the remaining 57.8 um next to the port
edge holds the generators, conflict check, token controller, FIFO and port
registers.

Every pin is on the port edge, north in the PMU's own frame, with the clock
pin at its centre. The PMU has about 620 signal pins, one on every fourth
M5 track. The PMU routes on M1 to M6.

Cluster
~~~~~~~

The cluster is an L: a 2:1 rectangle with its north-east third of the
width and half of the height removed for a network router. A head column
45 um wide runs along the west edge. East of it, five PMUs form the south
arm (R0, port edge north) and three the north arm (MX, port edge south),
with the spine between the arms.

========================================== =====================================
dimension                                  derivation
========================================== =====================================
width W                                    45 + 5 x 125 + 4 x 7.5 = 700 um
height H                                   W / 2 = 350 um
notch                                      x > 2W/3 = 466.7 um, y > H/2 = 175 um
channels between PMUs                      7.5 um (limit 12 um)
spine under the notch                      H/2 - 125 = 50 um
spine west of the notch                    H - 2 x 125 = 100 um
north arm span                             3 x 125 + 2 x 7.5 = 390 um, from 45 to 435 um
room east of the north arm                 466.7 - 435 = 31.7 um
area of the L                              245000 - 233.3 x 175 = 204167 um2
========================================== =====================================

With 12 um channels the width would be 718 um, so the outline has room if
the first synthesis makes the PMU slightly larger. The north arm sits
against the north edge, and its PMUs stand over the first three of the
south arm, so slices of facing PMUs line up.

================= ======== =========== ==================== ====================
instance          arm      orientation lower-left (um)      clock pin (um)
================= ======== =========== ==================== ====================
``u_pmu0``        south    R0          (45, 0)              (107.5, 125)
``u_pmu1``        south    R0          (177.5, 0)           (240, 125)
``u_pmu2``        south    R0          (310, 0)             (372.5, 125)
``u_pmu3``        south    R0          (442.5, 0)           (505, 125)
``u_pmu4``        south    R0          (575, 0)             (637.5, 125)
``u_pmu5``        north    MX          (45, 225)            (107.5, 225)
``u_pmu6``        north    MX          (177.5, 225)         (240, 225)
``u_pmu7``        north    MX          (310, 225)           (372.5, 225)
================= ======== =========== ==================== ====================

MX flips the PMU about its horizontal axis, so the pin order along x is the
same in both arms.

- The head column holds the switch head and the token router around the
  spine's west end, with the stream and token pins at mid-height. The AHB
  slave, the crossing and their pins sit at its south end, near the
  south-west corner.
- The spine holds the slices beside each port edge, the configuration bus,
  the token wiring and the clock trunk. PMUs use M1 to M6, so top-level wires
  cross them only on M7.
- Under the notch the spine carries the two write buses and two read buses
  (about 1040 wires) and the control lines of two PMUs. Its 50 um offer 1041
  M4 tracks and 781 M6 tracks, so the buses take about 60% of them and the
  slices wire locally on M2 and M3.
- The notch edges carry no pins.

The top holds 14,194 flops after synthesis, 6,144 of them in the two read
FIFOs, and comes out at 42,671 cells against the 16,000-cell estimate of the
requirements (section "Sizes"). The head column's flops take about
3200 um2, a fifth of its 15750 um2.


Clocks
------

``clk`` enters on the south edge in the channel between ``u_pmu1`` and
``u_pmu2`` (x = 306 um) and runs north to the spine. From there a trunk of
placed buffers reaches the eight PMU clock pins with one arrival. Near
branches are matched with longer wire rather than extra buffers. The head
and spine registers hang on matched branches of the same trunk, with a
short buffered tree that matches the PMU's own insertion. Macro clock pins
hang on the register tree, not on a separate macro tree.

The pin position keeps the longest branch short.

=================================================== ============
branch from the ``clk`` pin                         wire (um)
=================================================== ============
``u_pmu4`` clock pin, 331 east and 125 north         456
``u_pmu5`` clock pin, 199 west and 225 north         424
head stream registers near (25, 150)                 431
head crossing registers near (25, 30)                311
=================================================== ============

Every branch is matched to about 470 um, including the detour to each pin.
A pin on the west edge at the spine would be 638 + 25 = 663 um from the far
PMU's clock pin, a branch that the design review (case R8) estimated at
300 ps at SS. Scaled to 470 um, the trunk takes about 210 ps at SS.

Cell delay changes between SS and FF and wire delay does not. Branches with
the same buffers and the same wire therefore stay balanced at both corners,
while padding the near branches with buffers would drift.

Each budget below holds at SS and at FF, checked at each corner on its own.

=================================================== =========== ===========
budget                                              SS (ps)     FF (ps)
=================================================== =========== ===========
``clk`` pin to every PMU clock pin                  300         300
``clk`` pin to any flop or macro clock pin          600         600
skew across the flat design                         100         100
=================================================== =========== ===========

The PMU's clock latency budget, one figure for all eight placements, and
the spread allowed between the PMU mean arrivals and the top registers are
given in *Golmud-PMU integration notes*, section "Partition clock
latency". Together they split the flat skew limit between the levels, and
with the top's 300 ps they keep every sink within 600 ps of the ``clk``
pin.

``fclk`` clocks only the AHB slave and its half of the crossing. Clock
gates are ICG cells behind ``clock_gate``, one for each bank port, each
configuration group and each pipeline stage with an enable.


Timing
------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. The
uncertainty is 30 ps for setup on ``clk``, 120 ps on ``fclk`` and 8 ps for
hold. LVT is the main flavour and SLVT is at most 32% of the cells. The
macro has only a typical view, so its timing is derated by 10%, and figures
that rest on it are estimates.

Port budgets
~~~~~~~~~~~~

The cluster's port budgets count from the mean clock arrival at its own
registers, which is the sign-off convention. Clock latency is therefore not
part of a port path. What is left inside the cluster is the period less the
budget and the setup uncertainty.

========== ======== ================== ============== ====================
group      budget   clock              uncertainty    left inside (ps)
========== ======== ================== ============== ====================
``vec_*``  450 ps   ``clk``, 1000 ps   30 ps          1000 - 450 - 30 = 520
``tok_*``  400 ps   ``clk``, 1000 ps   30 ps          570
``ahb_*``  2.0 ns   ``fclk``, 4000 ps  120 ps         1880
========== ======== ================== ============== ====================

- An output uses the 520 ps for the port register's offset from the mean
  (at most 30 ps), its clock-to-output (about 90 ps at SS), the output
  buffer driving 5 fF (about 40 ps) and the wire to the pin (about 20 ps).
  That is about 180 ps, which leaves about 340 ps.
- An input uses it for the input buffer, the wire and the setup of the port
  register, about 120 ps with the same offset.
- The port registers of each interface must sit within the sign-off
  port-skew limit of their mean arrival. They are held within 30 ps, so the
  head's port registers share one branch of the tree.
- The minimum input delay is 0, so an input may change right at the mean
  arrival. With the register clocked up to 30 ps later, a hold of about
  -5 ps and 8 ps of uncertainty, every input path needs about 33 ps at FF.
  The input buffer and wire give about 10 ps, and one or two delay cells
  give the rest. That is about 1000 cells (60 um2) for the roughly 530
  core-domain inputs, counted in the top's hold-buffer share.
- The minimum output delay is 0. Clock-to-output and the output buffer give
  about 45 ps at FF against the register's 30 ps offset plus 8 ps.

Counted from the clock pin instead, an output register clocked 550 ps after
the pin would miss the 450 ps output budget, and every input would need
550 ps of hold delay. This is case S1 of the design review.


Power
-----

- PMU: rails on M1 and M2, straps on M5 and M6, supply pins on M6. The
  macros' M4 supply pins are joined from M5 straps over them.
- Top: straps on M8 and M9 over the whole L, joined to the PMU pins and to
  the top's own rows through M7.

The static drop limit of 3% per rail is shared between the levels, because
their drops add.

============================ ============ =====================
level                        share        at 0.70 V (TT)
============================ ============ =====================
PMU, from its M6 pins        1%           7 mV
top, from the bumps          2%           14 mV
total                        3%           21 mV
============================ ============ =====================

The drop is taken at 2.0 mW per macro, 256 mW for 128 macros. The budget allows
150 mW for the logic (about 0.6 uW a cell for 240,000 cells at 1 GHz), an
estimate that the workload's power run replaces. The cluster then draws
about 0.41 W, 0.58 A per rail, over 0.204 mm2, an average of 2.0 W/mm2.
Over a PMU the density is higher, about 49 mW over 15625 um2 or 3.1 W/mm2.

The top is fed from bumps on M9.

- VDD and VSS bumps each stand on a 40 um square grid, and the VSS grid is
  offset from the VDD grid by 20 um in x and in y. This staggered array puts
  a bump of the other rail 28 um from every bump.
- Each bump is a 16 um pad on an M9 strap of its own rail, and the plan
  had the M9 straps alternate between the rails every 20 um. As built they
  alternate every 10 um (20 um a rail), so a grid offset by 20 um in x
  puts the VSS bumps over VDD straps. The VSS grid must be offset by 10 um
  or 30 um in x to stand on VSS straps, which is open.
- The bumps are not given to sign-off, which feeds every M9 strap along its
  whole length. Its figure for the top is therefore the drop with ideal
  feeding on M9, and the bump pattern above is not yet checked.
- About 128 bumps per rail cover the L, and none stand over the notch. Each
  carries about 4.5 mA.

The sign-off tool's ASAP7 notes give 1.3% of drop at 1.6 W/mm2 with each
rail's bumps 50 um apart. The drop grows with the power density and with
the square of the pitch, so over a PMU at 3.1 W/mm2 a 50 um pitch would
give about 2.5% and a 40 um pitch about 1.6%. The plan takes 40 um, which keeps
the top within its 2%.


Test
----

The design has full scan, inserted by the project's own script: every flop is swapped
for the ``SDFH`` scan flop of its flavour, and chains are stitched by
location after global placement. Each chain holds flops of one clock domain
only and at most 1000 of them, and no chain ends on the first stage of a
synchronizer.

================= ======= ============ ============ ========================
level             chains  flops        per chain    ports
================= ======= ============ ============ ========================
PMU, ``clk``      8       about 4300   about 540    ``scan_in[7:0]`` of the PMU
top, ``clk``      15      about 11000  about 740    cluster bits 64 to 78
top, ``fclk``     1       about 200    about 200    cluster bit 79
================= ======= ============ ============ ========================

The cluster has 8 x 8 + 15 + 1 = 80 scan inputs and outputs. The chains of
``u_pmuK`` run on cluster bits 8K to 8K+7, which pass through the top to
the PMU. In ``shift`` mode ``scan_en`` is 1. Every clock gate has its test
enable on ``scan_en``, so all gates are open while shifting. A load of the
longest chain takes about 7.5 us at 100 MHz.


RTL freeze
----------

The RTL is frozen at commit b2b38c9, from which both levels are built.
From then on a change to rtl/ needs a reason from a report, a review or a
failing test, and its commit gives that reason.

=========== ================================================================
commit      change after the freeze
=========== ================================================================
e486324     AHB slave reset by ``frst_n`` itself, HREADYOUT high in reset
            (top only; the PMU is unchanged)
=========== ================================================================

The outlines were measured at the floorplan stage of each level, and the
locked limits hold each die area as a goal from the freeze on.

=============== ===================================== ============ ==================
level           outline                               die area     goal (locked)
=============== ===================================== ============ ==================
``pmu``         130.518 x 132.030 um                  17,232 um2   at most 17,300 um2
``pmu_cluster`` L in a box of 742.500 x 371.520 um,   275,854 um2  at most 276,000 um2
                notch from x 495.018 um and           (box)
                y 185.760 um
=============== ===================================== ============ ==================

The PMU grew from the plan's 125 x 125 um with the first synthesis's cell
count (section "Sizes and margins"). The L has 227,480 um2 of core, a head
column of 45.360 um, channels of 9.882 um, and a spine of 50.220 um under
the notch and 102.870 um west of it. Sign-off reads the die area of the L
as its box. The goals leave 0.4% and 0.05% of margin, so neither outline
can grow without a change of the locked limits.

Sizes
~~~~~

Cell counts are standard cells, without macros, taps, fill and decap.

================== ============ ================= ========= ====================
level              estimate     after synthesis   flops     routed
================== ============ ================= ========= ====================
``pmu``            28,000       27,892            4,640     35,762
``pmu_cluster``    16,000       42,671            14,194    66,873
top
cluster, flat      240,000      265,807           51,314    352,969
================== ============ ================= ========= ====================

The estimates are the requirements'. Both synthesis figures come from the
frozen RTL and are the sign-off figure ``synth_cells`` (commits 415103d and
bee7057). The top is synthesized with the PMU as a black box, on the views
of the PMU's sixth routing. The routed counts are those of the PMU's sixth
routing (commit 3a7448a) and the top's routing signed off at commit bee7057,
read by the utilization check. The flat rows count the PMU eight times.

The run record *PMU: first synthesis and the bank count* gives 42,975 cells
and 14,173 flops for the top. That synthesis ran on the RTL before commits
ca08ab1 and b2b38c9 and on earlier PMU views, so its figures no longer
apply.

The top's 42,671 cells are 2.7 times the estimate. The difference is
storage that the rate needs and registers that timing asked for, and
neither level is padded or cut to meet an estimate.

====================================== ========= ========
unit                                   cells     flops
====================================== ========= ========
``u_switch``                           19,074    8,348
``u_slice0`` to ``u_slice7``           20,541    5,364
``u_token_router``                     1,367     192
``u_cfg_bus``                          403       101
``u_ahb_slave``, ``u_cdc``             617       167
synchronizers, clock gates, top logic  669       22
total                                  42,671    14,194
====================================== ========= ========

- The two read FIFOs hold 6,144 of the switch's flops, each 12 entries of
  a 256-bit vector (2 x 12 x 256). A FIFO must grant as many credits as its
  credit loop has cycles, because with D credits on a loop of L cycles a
  stream delivers D/L of a vector a cycle. The read loop is 10 cycles, and
  11 for PMUs 2 to 4 (section "Credit loops"), so 12 entries keep the full
  32 GB/s for every PMU. The plan's 8 entries would have held PMUs 2 to 4
  to 8/11 of it, 23.3 GB/s.
- The rest of the switch holds the two write skid buffers of two vectors
  (1,024 flops), the write bus registers and the cluster output registers
  (512 each), and the credit and route counters.
- Each slice registers a 256-bit write vector and, since placement, its
  PMU's 256-bit read vector (the spine register), besides the
  configuration, token and debug lines. ``u_slice2`` also holds the south
  arm's merge register for both read buses.
- The estimate was made before the credit loops were counted (design
  review, case R2) and before the spine and merge registers were added.

The figures come from the synthesis report of each level (the statistics of
the frozen RTL's netlist, standard cells only).


Sizes and margins
-----------------

Each main size and margin follows from a requirement. The measured figures
are those of the PMU's sixth routing and the top's routing signed off at
commit bee7057.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - item
     - value
     - derivation
   * - rate per PMU
     - 32 GB/s each way
     - One 8-lane vector of 32-bit words a cycle at 1.0 GHz is
       8 x 4 bytes x 1.0 GHz. The bench measures 32.00 GB/s for the slowest
       PMU (``FIGURE min_gbps``).
   * - banks
     - 16, each one ``fakeregfile_128x64``
     - A vector needs eight different banks in one cycle on each port. With
       the bank in the low address nibble, a stride-2 vector spans 16
       consecutive words, so 16 banks keep stride 2 at the full rate and 8
       do not (section "Scratchpad"). 16 KB over 16 banks is 1 KB a bank,
       256 words in 128 rows of 64 bits, and a 32-bit write sets one half
       through the bit mask.
   * - write FIFO
     - 8 entries
     - The write credit loop is 7 cycles (section "Credit loops"), and one
       more entry than the loop keeps one vector a cycle.
   * - read FIFOs
     - 12 entries of 256 bits, two
     - The read credit loop is 10 cycles and 11 for PMUs 2 to 4, so 12
       credits keep the full rate for every PMU (section "Sizes").
   * - utilization
     - 53% planned, 58.06% routed
     - The PMU's core side is the square root of (cells + scan swap + hold
       margin + macros + taps) / 0.53. The first synthesis gave 3,730.7 um2
       of cells, 338.3 um2 of scan swap, 291.6 um2 of hold margin (five
       buffers on each of 800 macro input nets) and 4,494.3 um2 of
       macros, so the core is 130.518 x 130.680 um at 52.4%. Placement
       reads 51.4%, and clock tree, hold repair and routing bring it to
       58.06%.
   * - channels
     - 9.882 um, limit 12 um
     - The PMU pitch in each arm is the PMU's width plus 10 um, rounded
       down to the 0.432 um grid on which block origins keep the PMU pins
       on the top's tracks. Channels at the 12 um limit would widen the L
       by about 7 um and break the die-area goal.
   * - clock insertion
     - 300 ps top, 600 ps total
     - The 600 ps from the ``clk`` pin to any flop or macro is split into at
       most 300 ps to the PMU clock pins and the PMU's clock latency
       budget. That budget and the split of the 100 ps flat skew limit
       between the levels are in *Golmud-PMU integration notes*, section
       "Partition clock latency". The flat insertion is 472.6 to 575.2 ps
       at SS on the final database of the top built at commit a67d5c8.
   * - hold buffers
     - under 10% of cell area
     - The plan takes 4,000 hold buffers at the macro inputs, 260 um2 of
       3,600 um2 of PMU cells (7.2%), since the macros ask for 50 ps of hold
       at every corner. The share counts every cell that a hold repair or
       an ECO inserts for hold: the ``holdN`` buffers of ``repair_timing``
       and the ``hold_hop_N`` delay cells of the route after the ECO.
       The flat timing of the routed top reports it: on the final
       database of the top built at commit a67d5c8, 6.1% at the top
       (9,052 cells, 693.9 of 11,361.1 um2), 4.5% in the PMU and 4.8%
       over both levels (``make check-flat-timing``).
   * - static IR drop
     - 1% PMU, 2% top
     - The drops of the two levels add, so the 3% per rail is shared out,
       and the top, which carries the current of all eight PMUs from the
       bumps, takes the larger part (section "Power"). Sign-off reads 0.42%
       in the PMU and 1.07% at the top, 1.49% together.
   * - read latency
     - 5 or 6 cycles, limit 8
     - The register count of section "Pipeline" gives 5 cycles, and 6 for
       PMUs 2 to 4 with the south arm's merge register. The bench's
       ``FIGURE read_latency_cycles`` supersedes the count once recorded.
