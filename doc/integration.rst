Golmud-PMU integration notes
============================

The PMU (``pmu``) is hardened once and placed eight times in the cluster,
five in the south arm (R0) and three in the north arm (MX). Every PMU input
is registered at the port edge and every output comes from a register. On
the top side, the spine slice of each PMU sits beside its port edge and
holds the registers across the boundary. Paths between the top and a PMU
are therefore short, with one exception, the read merge. It runs from the
PMU's ``rd_data`` register through the AND-OR stages along the spine to the
head's read FIFO register.

These notes give what the top must provide at each PMU and what the PMU
guarantees at its edge. Positions and the derivation of the outline are in
*Golmud-PMU specification*, section "Floorplan".


Pins
----

- Every signal pin is on the port edge, which is north in the PMU's own
  frame. In the south arm (R0) it faces north into the spine, and in the
  north arm (MX) it faces south into the spine. MX keeps the pin order
  along x, so both arms see the same order.
- The pins are on M5, the vertical layer below the PMU's top routing layer,
  about 620 of them at one pin every fourth track. The top reaches them
  from the slice on M5.
- The clock pin ``clk`` is at the centre of the port edge, 62.5 um from
  either corner.
- The supply pins ``VDD`` and ``VSS`` are the PMU's M6 straps, which run
  across its whole width.
- The PMU's abstract blocks M1 to M6 over its whole area, so top-level
  wires cross it on M7 only.

The top drives each PMU input from a slice register and captures each PMU
output except ``rd_valid`` and ``rd_data`` in a slice register. This
includes the last stage of the reset pipeline and the end of the
configuration bus.


Clock
-----

The PMU's clock latency budget is one figure for all eight placements.

=============================================================== ===========
PMU budget, at SS and at FF                                     ps
=============================================================== ===========
``clk`` pin to any flop or macro clock pin                      at most 250
spread of those arrivals                                        at most 40
port registers from the mean arrival of the PMU's registers     at most 30
=============================================================== ===========

The figure holds in every placement because the block is the same and the
top drives every PMU clock pin alike, from trunk buffers of one size at
matched wire length. The slew at each PMU clock pin must be no slower than
the PMU's own constraints assume.

The top must meet these figures at each PMU.

- The arrival at every PMU clock pin is at most 300 ps after the cluster's
  ``clk`` pin, at SS and at FF.
- The mean register arrival of each PMU (its clock pin arrival plus the mean
  insertion in its timing model) and every top register lie within 60 ps
  of each other. With the PMU's own 40 ps this gives the flat limit of
  100 ps.
- Each slice register is clocked within 30 ps of the mean register arrival
  of its PMU. The boundary hold below rests on this.

The top's timing reads the PMU's Liberty models, SS and FF, each written in
a session with one corner from an SDC without a driving cell. Flat timing
with both netlists and their parasitics checks the boundary. The sign-off
tool's ASAP7 notes report hold inside a block a few picoseconds worse flat
than alone, so the PMU closes hold with at least 6 ps to spare.


Port budgets
------------

The PMU's port delays count from the mean clock arrival at its registers,
the same convention as the cluster's ports, so clock latency is not part of
them. An input delay is the time the top takes after that arrival to bring
the data to the pin. An output delay is the time the top needs between the
pin and its capturing register, setup included. With 30 ps of setup
uncertainty, the two sides of a path share 970 ps.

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
room. This confirms the maximum of 600 ps in and out and the output minimum
of 0 that the PMU flow uses, and corrects the input minimum from 40 ps to
0 ps.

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

The longest read path starts at ``u_pmu4``. Its far ``rd_data`` bits are up
to about 670 um from the head, through five AND-OR stages in the south arm
and the OR of the two arms at the head.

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
- On the read merge the nearest PMU is ``u_pmu0``, about 100 um and two
  gates from the head FIFO, which is ample for hold.

Scan ports
~~~~~~~~~~

``scan_in`` and ``scan_out`` pass between the cluster pins and the PMU
without a register, and shift at 100 MHz. ``scan_en`` also passes without a
register and is timed in ``func``, where it reaches every flop of the PMU
(about 4,700 scan-enable pins). Its budget is split so that each side has
room for a tree. The cluster gives ``scan_en`` an input delay of 0 and its
own tree delivers it to each PMU pin within 400 ps of the mean clock
arrival (the far PMU is about 740 um of wire from the south-west pins,
about 330 ps at SS). The PMU then keeps 570 ps for its own tree of four to
five buffer levels. With 600 ps, as for the other inputs, the placed PMU
missed by 64 ps on this tree alone.


Power
-----

The PMU draws about 49 mW (16 macros at 2.0 mW and about 17 mW of logic),
about 70 mA per rail at 0.70 V. Its share of the static drop is 1% of the
supply (7 mV), measured from its M6 supply pins. The top's share is 2%,
from the bumps to the PMU pins and the top's own rows, and the two add up
to the specification's 3% per rail.

The top joins each PMU from above.

- M7 straps run north to south over every PMU and cross its M6 straps with
  V6 vias, cut pitch 0.34 by 0.08 um, which the deck's V6 spacing needs.
  They leave the M7 tracks between them to the top's signal crossings.
- M8 and M9 straps run over the whole L and feed M7. M8 to M9 vias use a
  cut pitch of 0.114 um.
- M9 carries the bump array given in *Golmud-PMU specification*, section
  "Power".
