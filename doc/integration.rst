Golmud-PMU integration notes
============================

The cluster ``pmu_cluster`` is one hardened block with an L-shaped outline.
The chip places 32 copies, each beside a column of compute tiles, with a
network router in the notch of each L. Two 256-bit write streams, two
256-bit read streams and the two token links enter on the west edge, and
the AHB-Lite slave, the clocks and the resets on the south edge. Every
cluster input is registered inside the cluster and every output comes from
a register (*Golmud-PMU interface*, section "Cluster ports").

Inside the cluster the partition ``pmu`` is hardened once and placed eight
times, five copies in the south arm (R0) and three in the north arm (MX).
The last section gives the budgets that the top and the partition hold at
each copy's edge.

The cluster's clock figures below come from its final database of the RTL
of commit 7eccd4a, built by ``make signoff`` and finished at commit a67d5c8
(*Top sign-off: first whole run*, section "Sign-off of the top of the
current RTL"). The other figures of the cluster that name commit bee7057
come from the database signed off in the same record's section "Third
whole run: the reworked clock trunk", on an older RTL, and those of the
partition from its sixth routing at commit 3a7448a, signed off again at
commit 415103d, unless a row names the seventh routing. Coordinates are in micrometres in the block's own frame
(R0), with the origin at the lower-left corner of the die.


Outline
-------

The die is an L inside a box of 742.500 x 371.520 um. The notch, which is
the north-east part of the box, is the rectangle from (495.018, 185.760) to
(742.500, 371.520), so the L covers 229,881 um2 of the box's 275,854 um2.

- The database's die area is the L polygon itself, and rows, taps, the
  power grid and every cell stop at its edge.
- The notch is a keep-out. The cluster's database holds an obstruction over
  the notch rectangle on every layer, and the abstract (LEF) blocks the
  notch on every routing layer, M1 to M9, because LEF has no rectilinear
  outline. The chip's router block therefore overlaps the cluster's LEF box
  in the notch and nowhere else.
- The notch edges carry no pins, and no supply strap of the cluster enters
  the notch.
- The cluster routes signals on M1 to M7 and its power grid on M1, M2 and
  M7 to M9. Inside each PMU copy only M7 and above are free.


Pins
----

Every signal pin is on the west or the south edge. Pins on the west edge
alternate between M4 and M6 in name order, one on each layer every
0.192 um along the edge, and are 0.600 um deep, 0.024 um wide on M4 and
0.032 um wide on M6. Within a data bus the even bits are on M4 and the odd bits on M6,
and for ``scan_in`` and ``scan_out`` the other way round. Pins on the south
edge are on M5, one every 0.192 um, 0.024 um wide and 0.600 um deep. The
ranges below are the extent of each group's pin shapes along its edge.

====================== ===== ===== ============== ===========================
pins                   dir   edge  layer          range along the edge (um)
====================== ===== ===== ============== ===========================
``scan_en``            in    west  M4             y 118.896 to 118.920
``scan_in[79:0]``      in    west  M6 and M4      y 118.912 to 126.600
``scan_out[79:0]``     out   west  M6 and M4      y 126.592 to 134.280
``tok_in_data[7:0]``   in    west  M4 and M6      y 136.448 to 137.064
``tok_in_valid``       in    west  M6             y 137.216 to 137.248
``tok_in_ready``       out   west  M4             y 137.232 to 137.256
``tok_out_data[7:0]``  out   west  M4 and M6      y 137.408 to 138.024
``tok_out_valid``      out   west  M6             y 138.176 to 138.208
``tok_out_ready``      in    west  M4             y 138.192 to 138.216
``vec_rd0_data``       out   west  M4 and M6      y 138.368 to 162.792
``vec_rd0_valid``      out   west  M6             y 162.944 to 162.976
``vec_rd0_ready``      in    west  M4             y 162.960 to 162.984
``vec_rd1_data``       out   west  M4 and M6      y 163.136 to 187.560
``vec_rd1_valid``      out   west  M6             y 187.712 to 187.744
``vec_rd1_ready``      in    west  M4             y 187.728 to 187.752
``vec_wr0_data``       in    west  M4 and M6      y 187.904 to 212.328
``vec_wr0_valid``      in    west  M6             y 212.480 to 212.512
``vec_wr0_ready``      out   west  M4             y 212.496 to 212.520
``vec_wr1_data``       in    west  M4 and M6      y 212.672 to 237.096
``vec_wr1_valid``      in    west  M6             y 237.248 to 237.280
``vec_wr1_ready``      out   west  M4             y 237.264 to 237.288
``ahb_haddr[31:0]``    in    south M5             x 1.968 to 7.944
``ahb_hburst[2:0]``    in    south M5             x 8.112 to 8.520
``ahb_hprot[3:0]``     in    south M5             x 8.688 to 9.288
``ahb_hrdata[31:0]``   out   south M5             x 9.456 to 15.432
``ahb_hready``         in    south M5             x 15.600 to 15.624
``ahb_hreadyout``      out   south M5             x 15.792 to 15.816
``ahb_hresp``          out   south M5             x 15.984 to 16.008
``ahb_hsel``           in    south M5             x 16.176 to 16.200
``ahb_hsize[2:0]``     in    south M5             x 16.368 to 16.776
``ahb_htrans[1:0]``    in    south M5             x 16.944 to 17.160
``ahb_hwdata[31:0]``   in    south M5             x 17.328 to 23.304
``ahb_hwrite``         in    south M5             x 23.472 to 23.496
``fclk``               in    south M5             x 25.680 to 25.704
``frst_n``             in    south M5             x 25.872 to 25.896
``rst_n``              in    south M5             x 26.064 to 26.088
``clk``                in    south M5             x 321.216 to 321.240
``VDD``, ``VSS``       inout \-    M9             straps over the L (section "Power")
====================== ===== ===== ============== ===========================

The stream and token pins of the west edge are centred on the middle of
the spine (y 187.0 um), and the scan pins lie just south of them. The 116
pins of the south edge other than ``clk`` lie in the first 26.1 um from the
south-west corner. ``clk`` stands alone in the channel between ``u_pmu1`` and
``u_pmu2``. The list was read from the routed database with OpenROAD
(``getBTerms``, each pin's layer and box).


Clocks
------

``clk`` (1.0 GHz) enters at x = 321.228 um on the south edge and reaches
the eight PMU clock pins and the top's registers through the cluster's own
trunk (*Golmud-PMU specification*, section "Clocks"). ``fclk`` (250 MHz,
asynchronous to ``clk``) clocks only the AHB slave and its half of the
crossing. The chip treats each clock pin as one sink with the insertion
below.

The figures are late arrivals of the rising edge with the 5% derate, as the
flat timing counts them, from a pin driven by ``BUFx2_ASAP7_75t_L``, which
the locked port settings assume for every cluster input.

=================================================== ================= ================
insertion, commit a67d5c8                           SS (ps)           FF (ps)
=================================================== ================= ================
``clk`` pin to every register and macro clock pin   472.6 to 575.2    295.0 to 367.1
``clk`` pin, mean over those 51,478 pins            503.1             317.0
skew over the same pins (limit 100 ps)              102.6             72.1
``clk`` pin to the eight PMU clock pins             288.3 to 303.3    186.5 to 198.1
=================================================== ================= ================

Every row is ``make check-flat-timing`` on the final databases of both
levels, with the wire on both sides of each PMU pin joined into one net.
At SS the earliest register is inside ``u_pmu3`` and the latest is
``u_slice0/pmu_rst_n``; at FF the latest is ``u_cfg_bus/resp_rdata[6]``,
which sits 87 um from the buffer of its leaf net. The ``fclk`` pin reached its
95 registers at 74.0 to 90.3 ps at SS and 40.9 to 50.5 ps at FF on the
top of commit bee7057; that figure was not read on the current database.
On the top of commit bee7057, without the driving cell the PMU clock
pins read about 33 ps earlier at SS and 15 ps earlier at FF. A chip
driver that is stronger or weaker than ``BUFx2`` moves all of them alike.

Flat skew is over its 100 ps limit at SS, and the requirement of at most
600 ps from the ``clk`` pin to any core flop or macro is met with 24.8 ps
to spare. The skew is an open item of the cluster's sign-off.


Resets
------

Both resets are active low and used synchronously, because the ASAP7
scan flops have no asynchronous reset. ``rst_n`` (core) is asynchronous at
its pin and enters ``u_core_reset_sync``, a ``sync_2ff`` on ``clk``.
``frst_n`` (fabric) is asserted at any time and released just after a
rising edge of ``fclk``, as AHB-Lite's HRESETn is. The AHB slave takes it
directly, and the fabric half of the crossing takes it through
``u_fabric_reset_sync`` on ``fclk``. Both clocks must therefore run while
their reset is low.

============ ========= ======================== ===============================
reset        clock     minimum low time         first transfer after the rise
============ ========= ======================== ===============================
``rst_n``    ``clk``   3 cycles, 3 ns           a token at the 8th ``clk``
                                                edge that samples it high,
                                                vectors once a route is open
``frst_n``   ``fclk``  3 cycles, 12 ns          an AHB address phase at the
                                                first ``fclk`` edge that
                                                samples it high, answered
                                                once the crossing has left
                                                reset
============ ========= ======================== ===============================

The minimum is derived from the synchronizers and, for ``frst_n``, from the
AHB slave.

- A low pulse that is asynchronous to the clock is certain to be sampled
  by the synchronizer's first flop only if it spans one whole clock period
  plus that flop's setup and hold window, so that at least one rising edge
  falls inside it whatever its phase. An edge near either end of the pulse
  may leave the flop metastable, and the second flop gives it a cycle to
  settle either way.
- Once sampled, the synchronizer's output is low for at least one cycle.
  Each stage of the reset pipeline (``reset_head_n`` and the top's later
  stages, a register in each spine slice and one in each PMU) passes that
  low cycle on, and every clock gate is enabled while its domain is in reset,
  so one cycle resets every register of the domain, gated or not.
- The strict minimum is therefore just over one cycle of the reset's own
  clock. The interface's 3 cycles (*Golmud-PMU interface*, section
  "Resets") add two cycles of margin for the pulse to shrink on the chip's
  reset network, and they are the pulses that the bench drives in
  mid-traffic for each reset alone.
- ``frst_n`` is sampled directly by the AHB slave. An assertion between
  two ``fclk`` edges can leave the slave's registers metastable at the
  first edge, and the following edges, which also sample it low, reset
  them, so the 3 cycles cover the slave too. Its release must meet the
  ``fclk`` setup and hold of the ``ahb_*`` inputs.
- ``rst_n`` also reaches the fabric half of the AHB crossing through its
  own synchronizer on ``fclk``. A core pulse shorter than an ``fclk``
  period may miss it, and the crossing's hold handshake still resets both
  halves, so no longer ``rst_n`` pulse is needed for the crossing.

The path from ``rst_n`` to its synchronizer is bounded to 1 ns in the
cluster's constraints and has no hold check. ``frst_n`` is timed like the
``ahb_*`` inputs (section "Port budgets").


Port budgets
------------

Every budget counts from the mean clock arrival at the cluster's registers
of the port's clock, which is the sign-off convention, and not from the
clock pin. Clock insertion (section "Clocks") is therefore not part of a
port path inside the cluster. The figures come from the locked limits, the
cluster's sign-off configuration and its SDC, and hold in ``func`` and
``shift`` alike.

=================== ========= ============== ============ ======== ============================
ports               clock     input max      output max   min      source
=================== ========= ============== ============ ======== ============================
``vec_*``           ``clk``   450 ps         450 ps       0        locked limits
``tok_*``           ``clk``   400 ps         400 ps       0        locked limits
``ahb_*``           ``fclk``  2.0 ns         2.0 ns       0        locked limits
``scan_in[78:0]``,  ``clk``   100 ps         100 ps       0        sign-off configuration, SDC
``scan_out[78:0]``
``scan_in[79]``,    ``fclk``  100 ps         100 ps       0        sign-off configuration, SDC
``scan_out[79]``
``scan_en``         ``clk``   10 ps          \-           0        sign-off configuration, SDC
``rst_n``           \-        1 ns to the    \-           no hold  SDC
                              synchronizer
``frst_n``          ``fclk``  2.0 ns         \-           0        SDC
=================== ========= ============== ============ ======== ============================

- Every input is driven by ``BUFx2_ASAP7_75t_L`` and every port carries
  5 fF, as the locked limits state.
- Inside the cluster, the stream ports keep 1000 - 450 - 30 = 520 ps, the
  token ports 570 ps and the AHB ports 1880 ps, setup uncertainty deducted
  (*Golmud-PMU specification*, section "Port budgets").
- The scan pins assume a tester beside the cluster. ``scan_en`` is held at
  0 in ``func`` and timed only at the 10 ns shift clock, where the cluster's
  own tree brings it to every PMU.


Rates and latency
-----------------

The figures below can be relied on at the cluster's ports.

================================== ============================== ===================================
figure                             value                          source
================================== ============================== ===================================
write and read rate per PMU        32 GB/s each way, one vector   bench workload, ``FIGURE min_gbps``
                                   a cycle                        32.00, sign-off figure
                                                                  ``bench_min_gbps`` 32 at bee7057
read latency, limit                at most 8 cycles               locked goal
                                                                  ``bench_read_latency_cycles``
read latency, design               5 cycles (PMUs 0, 1 and 5 to   register count, *Golmud-PMU
                                   7), 6 cycles (PMUs 2 to 4)     specification*, section "Pipeline"
================================== ============================== ===================================

- The rate holds for unit, odd and stride-2 patterns, with both write
  streams and both read streams busy, and with buffers of at least the
  minimum full-rate size (96 words at four buffers). ``FIGURE min_gbps`` is
  the lowest write or read rate of any PMU over the bench's measured window.
- The read latency runs from the read generator's issue of a vector to its
  data valid on ``vec_rdK_valid``, without bank conflicts and with
  ``vec_rdK_ready`` high. A vector with k lanes on one bank adds k - 1
  cycles.
- The bench will measure the latency as ``FIGURE read_latency_cycles``, the
  largest count over every PMU and both read streams. Once recorded, that
  figure supersedes the register count.


Power
-----

The supplies enter on M9. The cluster's ``VDD`` and ``VSS`` pins are its
M9 straps, 37 of each, and the chip feeds them from above. A bump or strap
of the chip must land on a strap of its own rail: the ``VSS`` straps start
at x = 5.280 + 20k um and the ``VDD`` straps at x = 15.280 + 20k um, each
1.6 um wide.

====== =========== ========= ============================ ====================================
layer  direction   width     pitch                        extent
====== =========== ========= ============================ ====================================
M9     vertical    1.600 um  20 um a rail, rails          y 1.071 to 370.449 um, to 184.760 um
                             alternating every 10 um,     east of the notch's west edge
                             ``VSS`` first at x 5.280 um
M8     horizontal  1.600 um  20 um a rail, rails          across the L, ending about 5 um
                             alternating every 10 um,     short of the notch
                             ``VSS`` first at y 5.280 um
M7     vertical    0.544 um  10.8 um a rail, ``VDD`` and  over the L, the PMUs included
                             ``VSS`` 5.4 um apart
====== =========== ========= ============================ ====================================

- M8 joins M9 by vias of 0.114 um cut pitch and M7 by the default array.
  M7 joins the top's M1 and M2 rails through one column of stacked vias
  (cut pitch 0.34 by 0.08 um on V6) and each PMU's M6 supply straps
  (0.288 um wide, 5.4 um apart a rail) through V6 at the same cut pitch.

The static drop limit of 3% per rail is shared between the levels because
their drops add.

=============== ============ ===================================== ======================
level           share        measured                              run
=============== ============ ===================================== ======================
PMU             1%           0.42%                                 sign-off, commit 415103d
top             2%           1.07% on ``VDD``, 0.95% on ``VSS``    sign-off, commit bee7057
together        3%           1.49%                                 utilization check,
                                                                   commit bee7057
=============== ============ ===================================== ======================

Sign-off computed the top's drop at the cluster's sign-off power of
326.3 mW, with every M9 strap fed along its whole length. No bump positions
are given to it, so the 1.07% is the drop with ideal feeding on M9. The
bump array planned in *Golmud-PMU specification*, section "Power", does not
yet match the built straps and has not been checked. The chip's bumps must
keep the top's share within 2% on the chip's own grid.


Partitions inside the cluster
-----------------------------

Every PMU input is registered at the port edge and every output comes from
a register. On the top side, the spine slice of each PMU sits beside its
port edge and holds the registers across the boundary. Paths between the
top and a PMU therefore run about 20 um, from a PMU pin to its slice
register. The long paths along the spine, the read merge among them, start
and end at slice registers.

Pins
~~~~

- Every signal pin is on the port edge, which is north in the PMU's own
  frame. In the south arm (R0) it faces north into the spine, and in the
  north arm (MX) it faces south into the spine. MX keeps the pin order
  along x, so both arms see the same order.
- The 617 signal pins are on M5, the vertical layer below the PMU's top
  routing layer, one every 0.192 um (every fourth track) from x 1.296 to
  119.568 um, each 0.024 by 0.288 um. The top reaches them from the slice
  on M5.
- The clock pin ``clk`` is at x 65.232 to 65.256 um, the centre of the
  130.518 um port edge.
- The supply pins ``VDD`` and ``VSS`` are the PMU's M6 straps, 0.288 um wide
  and 5.4 um apart a rail, which run across its whole width.
- The PMU's abstract blocks M1 to M6 over its whole area, so top-level
  wires cross it on M7 only.

The top drives each PMU input from a slice register and captures each PMU
output except ``rd_valid`` and ``rd_data`` in a slice register. This
includes the last stage of the reset pipeline and the end of the
configuration bus.

Partition clock latency
~~~~~~~~~~~~~~~~~~~~~~~

The PMU's clock latency is given as one figure with its tolerance, from its
``clk`` pin to every flop and register-file clock pin, as flat timing
counts it (late arrivals with the 5% derate, the pin driven by the top's
trunk). It holds in all eight placements, because the block is the same and
the top drives every PMU clock pin alike.

=============================== ================ ================
PMU clock latency               SS (ps)          FF (ps)
=============================== ================ ================
budget                          213 +/- 30       134 +/- 23
measured, each of the eight     184.3 to 242.2   112.2 to 156.5
mean over the 4,672 sinks       197.4 to 197.8   122.3 to 122.6
=============================== ================ ================

The measured rows come from flat timing of the PMU's seventh routing
(commit 297d805) in the top built at commit a67d5c8, where the eight
copies agree to 0.4 ps. ``make check-flat-timing`` judges both ends of the budget at
each copy. The register files' clock pins are the late end of the range
(*PMU clock tree*, section "Seventh routing"), so the PMU's own spread is
57.5 ps at SS and 44.0 ps at FF, within the 60 ps and 46 ps of the budget.
The timing views carry the same tree (``min_clock_tree_path`` and
``max_clock_tree_path``: 157.1 to 222.6 ps at SS and 98.4 to 143.5 ps at
FF, without derates).

The top must meet these figures at each PMU.

- The arrival at every PMU clock pin is at most 300 ps after the cluster's
  ``clk`` pin, at SS and at FF. On the top built at commit a67d5c8 the
  late arrivals are 288.3 to 303.3 ps at SS with the cluster's assumed
  driver and 186.5 to 198.1 ps at FF. Two pins are over the budget at SS:
  ``u_pmu1`` (303.3 ps) and ``u_pmu6`` (300.7 ps).
- The mean register arrival of each PMU (its clock pin arrival plus the mean
  insertion in its timing model) and every top register lie within 40 ps
  of each other, at SS and at FF. Together with the PMU's budget above,
  this keeps the flat skew within its limit of 100 ps.
- Each slice register is clocked within 30 ps of the mean register arrival
  of its PMU. The boundary hold below rests on this.

The top's timing reads the PMU's Liberty models, SS and FF, each written in
a session with one corner from an SDC without a driving cell. Flat timing
with both netlists and their parasitics checks the boundary. The sign-off
tool's ASAP7 notes report hold inside a block a few picoseconds worse flat
than alone. The PMU's seventh routing closes hold with +3.1 ps at its own
sign-off (*PMU sign-off*, section "Seventh routing: the balanced clock
tree"), so the flat timing must confirm hold inside the PMU as well as
at its boundary.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The PMU's port delays count from the mean clock arrival at its registers,
the same convention as the cluster's ports, so clock latency is not part of
them. An input delay is the time the top takes after that arrival to bring
the data to the pin. An output delay is the time the top needs between the
pin and its capturing register, setup included. With 30 ps of setup
uncertainty, the two sides of a path share 970 ps. The PMU's SDC and its
sign-off configuration hold these figures, with ``BUFx2_ASAP7_75t_L``
driving every input and 5 fF on every output.

=================== ========================================= ===== ======= =======
group               ports                                     dir   max ps  min ps
=================== ========================================= ===== ======= =======
write data          ``wr_valid``, ``wr_data``                 in    600     0
read control        ``rd_enable``, ``rd_credit``              in    600     0
tokens in           ``tk_done``, ``tk_release``               in    600     0
configuration in    ``cfg_valid``, ``cfg_write``,             in    600     0
                    ``cfg_addr``, ``cfg_wdata``
debug in            ``dbg_snapshot``, ``dbg_halt``            in    600     0
reset               ``rst_n``                                 in    600     0
scan enable         ``scan_en``                               in    400     0
scan in             ``scan_in``                               in    600     0
write credit        ``wr_credit``                             out   600     0
read data           ``rd_valid``, ``rd_data``                 out   600     0
tokens out          ``tk_full``, ``tk_free``                  out   600     0
configuration out   ``cfg_ack``, ``cfg_error``, ``cfg_rdata`` out   600     0
debug out           ``dbg_error``                             out   600     0
scan out            ``scan_out``                              out   600     0
=================== ========================================= ===== ======= =======

The same figures apply in ``shift``, where the 10 ns period leaves ample
room.

Setup on short paths
~~~~~~~~~~~~~~~~~~~~

Estimates at SS, for a slice register and a PMU port register 10 to 40 um
apart, with ``SDFHx1`` clock-to-output of about 90 ps and setup of about
25 ps.

- Into the PMU, the top spends up to 30 ps of late slice clock, 90 ps of
  clock-to-output and 40 ps of buffer and wire, about 160 ps of its 600 ps.
  The PMU spends up to 20 ps of early register clock, 60 ps of buffer and
  wire and 25 ps of setup, about 105 ps of its 1000 - 600 - 30 = 370 ps.
- Out of the PMU, the PMU spends 20 ps of late register clock, 90 ps of
  clock-to-output and 60 ps of buffer and wire, about 170 ps of its 370 ps.
  The top spends about 20 ps of wire, 25 ps of setup and up to 30 ps of
  early slice clock, about 75 ps of its 600 ps.

Read merge
~~~~~~~~~~

The plan merged the PMUs' read data combinationally along the spine. The
longest read path started at ``u_pmu4``, up to about 670 um from the head,
through five AND-OR stages in the south arm and the OR of the two arms at
the head.

============================================================ ==========
part, at SS                                                   ps
============================================================ ==========
buffered spine wire, about 670 um                            300
AND-OR stages beyond their part as repeaters                 60
setup of the head FIFO register                              25
head FIFO register clocked early against the PMU mean        60
top side total                                               445
============================================================ ==========

This estimate left about 155 ps of the top's 600 ps. The placed top missed
by about 600 ps on this merge, with the PMUs in arm order along the spine,
so each slice now registers its PMU's read vector (the spine register, one
of the two reserved latency stages) and the merge starts beside the PMU.
The PMU's own share of the path then ends at the slice register, about
20 um from its pins. The merge also runs in one chain per arm, because the
single chain from ``u_slice7`` crossed from the north arm's west end to the
south arm's east end, and ``u_slice2`` registers the south chain half way.
The configuration read data follows the same two chains.

Hold
~~~~

The minimum delays put each side's hold cells where its clock skew is made.

- With an input minimum of 0, the top must not change a PMU input before
  the PMU's mean arrival. A slice register clocked at most 30 ps early
  meets this by its clock-to-output alone (about 30 ps at FF). The PMU
  covers its own spread. Its input register is clocked up to 20 ps after
  the mean, with a hold of about -5 ps and 8 ps of uncertainty, so each
  input path needs about 23 ps at FF. The input buffer and wire give 10 to
  15 ps, and at most one delay cell a pin gives the rest, about 310 cells
  or 20 um2 in the PMU.
- An input minimum of 40 ps would move that work to the top. The top would
  have to delay each of the 8 x 313 PMU inputs by about 40 ps beyond its
  clock-to-output, three delay cells a pin or about 440 um2, most of the
  top's hold-buffer share.
- With an output minimum of 0, the PMU's output register, clocked at most
  20 ps early, changes its pin no earlier than about 20 ps after the mean
  (clock-to-output and buffer at FF). The slice register may be clocked up
  to 30 ps late, so the top's input path from the pin needs about 13 ps,
  which the wire and at most one delay cell give.
- In the flat timing with the boundary nets joined, on the top built at
  commit a67d5c8 and the PMU's seventh routing, hold misses at SS by
  18.8 ps in ``func`` and 12.2 ps in ``shift`` on the scan input
  ``scan_in[65]`` to ``u_switch``'s ``g_write[1].g_entry[1].word[244]``
  (SI), and by 7.2 ps in ``func`` on ``u_slice5/pmu_wr_data[68]`` (SI);
  at FF it passes with +0.1 ps. The top timed through the PMU's views
  misses by 2.1 ps at SS on ``u_slice7/rd_data[115]`` behind
  ``u_pmu7``'s read data.

Scan ports
~~~~~~~~~~

``scan_in`` and ``scan_out`` pass between the cluster pins and the PMU
without a register, and shift at 100 MHz. ``scan_en`` also passes without a
register and reaches every flop of the PMU (about 4,700 scan-enable pins).
Its budget is split so that each side has room for a tree. The cluster
gives ``scan_en`` an input delay of 10 ps, and its own tree delivers it to
each PMU pin within 400 ps of the mean clock arrival. The PMU then
keeps 570 ps for its own tree of four to five buffer levels. With 600 ps,
as for the other inputs, the placed PMU missed by 64 ps on this tree alone.

Partition power
~~~~~~~~~~~~~~~

The PMU draws 39.4 mW at sign-off (commit 415103d), 32 mW of it in its 16
register files at 2.0 mW each. Its share of the static drop is 1% of the
supply, measured from its M6 supply pins. M7 straps run north to south over
every PMU and cross its M6 straps with V6 vias, cut pitch 0.34 by 0.08 um,
which the deck's V6 spacing needs. They leave the M7 tracks between them
to the top's signal crossings.
