Top global route
================

The first global route of the top (clock-tree database of the trial run,
adjustment 0.10 on M2 to M7) did not converge. The stage was stopped in
its overflow iterations twice: once while the router dropped the clock
tree's non-default rule net by net (``GRT-0273``) and reran its
iterations after each, and once after the rule was removed, when each
overflow iteration took several minutes. A diagnostic run of five
iterations with ``-allow_congestion`` gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2911500       1020792           35.06%             9 /  2 / 16148
   M3             3608784        956696           26.51%             3 / 13 / 9842
   M4             2761153       1096582           39.71%            11 /  2 / 6325
   M5             2584047        564853           21.86%             2 /  8 / 5598
   M6             2184506        574037           26.28%             9 /  3 / 3538
   M7             1939873        196772           10.14%             2 /  7 / 2533
   Total         15989863       4409732           27.58%            36 / 35 / 43984

15,750 gcells overflow, 10,000 of them horizontally. Binned in 50 um
squares, the worst lie east in the south arm and under the notch (x 450
to 650 um, y 100 to 200 um: 2,361, 1,939, 1,812 and 883 gcells), and a
second group lies along the south arm's channels (y 50 to 100 um). The
PMUs take M1 to M6 over 138,000 um2 of the L, so a net that crosses a PMU
has only the vertical M7 above it, and horizontal traffic must pass
through the spine and the 9.9 um channels.

Not done: a floorplan change for this (a taller spine under the notch, or
the east end of the buses moved off the south arm), detailed routing,
extraction and sign-off of the top.
