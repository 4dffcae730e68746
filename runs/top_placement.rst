Cluster: placement and the read merge
=====================================

The top is placed on the L (742.5 x 371.5 um, the north-east 247.5 x
185.8 um removed) with the eight PMUs as hard blocks from the placed
partition's views: u_pmu0 to u_pmu4 west to east in the south arm (R0),
u_pmu5 to u_pmu7 west to east in the north arm (MX), channels of 9.7 um,
the spine between the arms. Timing is at SS with 5% derates and ideal
clocks, through the PMU's timing model, so the PMU's share of each path is
an estimate.

Merge from the PMU output registers
-----------------------------------

The first placement (RTL 10766b0) missed by 635 ps. Every failing path
ended on a head read FIFO or on the configuration response register:

.. code-block:: text

   setup WNS -634.8 ps, TNS -3478063.3 ps, hold WNS 10.2 ps
   u_cfg_bus/resp_rdata[30]$_SDFF_PN0_/D   941.76 1576.30 -634.54 (VIOLATED)
   u_switch/g_read[1].g_entry[5].word[240]$_DFF_P_/D   931.95 1539.55 -607.60 (VIOLATED)

Both merges were combinational from the PMU's output register through all
eight slices into the head. The reserved spine register came into use (each
slice registers its PMU's read vector) and placed again:

.. code-block:: text

   setup WNS -640.5 ps, TNS -3630179.4 ps

The path now started at ``u_slice7`` and still missed. It ran through the
eight slices in index order, which crosses from the north arm's west end
(``u_slice5``) to the south arm's east end (``u_slice4``), 660 um in six
BUFx12 repeaters (about 385 ps), and each slice's AND-OR stage took 70 to
90 ps.

Two chains and a merge register
-------------------------------

The merge now runs in one chain per arm, each following its arm towards
the head, which takes the OR of both. The south chain, five slices over
about 600 um, is registered once more in ``u_slice2``. The read latency
of PMUs 2 to 4 becomes 6 cycles (limit 8), their credit loop 11 cycles
(12 credits) and the head's drain count 15, all confirmed by the
read-pipeline model.

The next placement (commit fcfc6d1) left the merges
behind and showed three new path classes:

.. code-block:: text

   placed: setup WNS -478.2 ps, TNS -27265.5 ps, hold WNS 10.0 ps
   u_token_router/tok_in_ready$_SDFF_PN0_/D       947.27 1425.49 -478.23 (VIOLATED)
   u_token_router/g_counter[11].count[7]$_SDFF_PN0_/D   941.84 1214.09 -272.25 (VIOLATED)
   u_slice7/u_cfg_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)    921.09 1192.97 -271.88 (VIOLATED)

``tok_in_ready`` compared the next-state value of all 16 event counters
with the limit, the round-robin select compared indices against the last
one served, and a single head reset register drove every slice across the
whole spine (11 buffers, 1,134 ps to ``u_slice7``). ``tok_in_ready`` now
judges the registered counts one below the limit, the grant is one-hot by
prefix with a registered mask, and every slice has its own reset register.

Result
------

.. code-block:: text

   placed, SS and FF, func
   setup WNS -185.9 ps, TNS -28972.2 ps, hold WNS 9.7 ps
   u_pmu2/scan_en (pmu)                  433.22  619.15 -185.93 (VIOLATED)
   u_token_router/g_counter[6].count[7]$_SDFF_PN0_/D  941.75 1121.88 -180.13 (VIOLATED)
   u_slice4/pmu_wr_data[126]$_DFF_P_/SE  901.52 1078.02 -176.50 (VIOLATED)

Three classes remain, over 377 endpoints:

- The scan enable into the PMU pins and the slices' scan-enable pins.
  The PMU's view asks for 506 ps of its budget, which leaves the top
  464 ps from the cluster pin across the whole L. Fanout limits, a
  separate branch to the PMU pins and local buffers did not help. The
  next step is a registered copy of the scan enable beside each PMU, with
  the shift protocol's extra cycle written into the interface.
- ``tok_out_ready`` into the 16 event counters through the grant. The
  next step is to register the event inputs from the slices at the router
  and to take the grant from registered state only.
- The same counters from the slices' event registers, about 600 um away.

The two router classes went with the router's registered event inputs
(commit ca08ab1) and the scan-enable class with the scan enable held at 0
in the functional mode (runs/top_clock_tree.rst).

Later placements
----------------

The placed setup figure now meets the placement target of about 50 ps
from the 1.0 ns period (placement rows of runs/runs.rst):

.. code-block:: text

   commit   placement                         setup WNS   TNS     hold WNS
   ca08ab1  router inputs registered          +4.9 ps     0       +10.4 ps
   3c2089c  blockage of 30% (by hand)         +0.9 ps     0       -15.0 ps
   e28929d  blockage of 30% (by make)         +6.2 ps     0       -17.1 ps

The last row is build/pmu_cluster/place_timing.txt of the placement that
the fourth routing and the trunk rework (commit 54a6056) both start from;
its content stamp matches the inputs at commit e28929d. It is read at SS
and FF with ideal clocks and before hold repair; the hold figure is
repaired in the clock-tree stage.

Not done at this stage: clock tree, hold repair, routing, the power
analysis. The top's own utilization is not a target.
