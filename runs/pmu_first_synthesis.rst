PMU: first synthesis and the bank count
=======================================

The first synthesis of ``pmu`` at ``NUM_BANKS`` = 16 (ORFS, SS library,
LVT only) gave:

.. code-block:: text

   cells 27892, 24443 without buffers (4640 flops, 74 clock gates, 3449 buffers), area 3730.7 um2
   macros 16, area 4494.3 um2

The plan estimates 28,000 cells a PMU and accepts 8 to 16 banks. Sixteen
banks come within 0.4% of the estimate and give the 128 macros of the
cluster. Eight banks would remove half the macros, most of the bank-side
crossbar and a quarter of the flops, and would stop stride-2 patterns from
running at the full rate. The design keeps 16.

The stock ASAP7 adder map turned every 32-bit event counter into a chain of
64 half adders. The placed PMU then missed by 389 ps on those counters
(``u_regs.g_event[2].value[31]``, 33 HAxp5 cells in series). With an empty
``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc`` the unplaced worst slack
went from +142 ps (map emptied) to over +250 ps, for 4% more cells. Both
settings stay in ``flow/pmu/config.mk``.

The top was synthesized with the PMU as a black box. The first synthesis
held about 11,500 flops, 6,144 of them in the two read FIFOs of 12 entries,
and counted about 36,800 cells. With the spine and merge registers added
for timing it counts 42,975 standard cells and 14,173 flops. This is more
than twice the plan's estimate of 16,000 and within the locked cell limit's
allowance. The FIFO depth follows from the read credit loop of 10 to 11
cycles, so the design is not cut to reach the estimate.
