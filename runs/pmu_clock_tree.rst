PMU clock tree
==============

The PMU's clock reaches 4,640 flops and 16 register files through 74
clock gates. Gates of the write FIFO entries, the write port, the read
crossbar and the shadow registers clock 150 to 262 flops each. The
integration notes give the PMU 250 ps from its ``clk`` pin to any flop or
macro clock pin, with at most 40 ps of spread, at SS and at FF.

Stock tree
----------

The first tree (``clock_tree_synthesis`` with sink clustering, BUFx4 to
BUFx12f, the placed block of this session) put the gates on a tree of
their own, built a tree of two to four stages below each gate, and matched
the 130 ungated flops to them with a chain of twelve delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 74 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 130 sinks.
   delaybuf_37_clk/Y ... delaybuf_48_clk/Y (BUFx12f_ASAP7_75t_L), 17 ps each
   SS:  266.1 min   370.9 max latency   104.8 skew
   FF:  148.4 min   213.6 max latency    65.2 skew

Hold repair then ran out of buffers (``RSZ-0060``) on 2,415 endpoints.
The register files' clock pins (25 fF each) were driven by ICGx1 gates
alone, 136 ps and a 309 ps slew. The flags ``-balance_levels`` and
``-no_insertion_delay`` left the latency above 340 ps.

Split gates
-----------

Each gate with more than 16 flops is now copied, one copy for each group
of at most 16 flops found by halving the group's box, and every gate is
an ICGx4 (ICGx8DC in front of a register file). Only the root net is
given to the tree builder, so each gate drives its flops directly and is
a leaf of the main tree, like the leaf buffers of the ungated flops. The
74 gates became 341. Trial trees on the same placement, clock arrivals at
SS read at every register and macro clock pin:

============================ =========== ========= ===========
tree                         latency ps  spread ps hold start
============================ =========== ========= ===========
stock                        266 to 371  105       -57 ps
split at 20, gate subtrees   215 to 276  61        \-
split at 16, root net only   223 to 266  44        -47 ps
============================ =========== ========= ===========

In the last tree the 130 ungated flops arrive at 230 ps on average, the
gated flops at 237 ps and the register files at 258 ps, including the
38 ps of the driving cell at the ``clk`` port. The register files are the
late end of the spread.
