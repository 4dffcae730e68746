PMU: placement at the slow corner
=================================

The partition was placed four times on the same outline (130.5 x 132.0 um,
16 macros in two rows of eight against the south edge, pins on the north
edge). Each run reads the paths at SS with 5% derates, 30 ps of setup
uncertainty, scan flops and the clock gates in, and ideal clocks.

Event counters as adder chains
------------------------------

With the stock adder map the worst path was a 32-bit event counter:

.. code-block:: text

   setup WNS -388.9 ps, TNS -53974.9 ps, hold WNS 10.8 ps
   u_regs.g_event[2].value[31]$_SDFF_PP0_/D  941.04 1329.94 -388.89 (VIOLATED)

The counter had been mapped to 33 half adders in series. An empty adder map
and ``-noabc`` gave the synthesis-level figures in the record of the first
synthesis, and the next placement reached -21.2 ps.

Write masks and high-fanout nets
--------------------------------

Each write-mask bit drives 32 macro pins, and ``repair_design`` had threaded
a chain of 28 buffers through them. The placement script now puts one
BUFx12f beside each macro's pin edge for those nets, and a fanout limit of
24 makes ``repair_design`` build trees for the scan enable and the reset
instead of chains. WNS went from -21.2 to -5.6 ps, TNS from -2260 to
-251 ps.

Scan enable budget
------------------

Setting the routing layers to M2 to M6 (the PMU's layer limit) moved the
placement, and the scan enable tree then missed:

.. code-block:: text

   setup WNS -63.7 ps, TNS -39139.9 ps
   u_wr_fifo.g_entry[7].word[73]$_DFF_P_/SE  916.48  980.19  -63.71 (VIOLATED)

The scan enable had the 600 ps input budget of the data ports and reaches
about 4,700 pins. It now has a budget of its own, 400 ps, and the top
delivers it early through its own tree (integration notes, scan ports).

.. code-block:: text

   placed: setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 10.8 ps, utilization 51.4% (8774.2 of 17056.1 um2), 32173 instances

Not yet done at this stage: hold repair (the macros need 50 ps of hold at
every corner), the clock tree, routing and the power analysis. The views
that the top reads are written from this placed database with ideal
clocks, so the top's timing through them is an estimate.
