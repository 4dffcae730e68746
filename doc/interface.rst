Golmud-PMU interface
====================

This document specifies what is seen at the ports and registers of the
cluster (``pmu_cluster``) and of its partition (``pmu``). It is written to
verify from. Sizes and rates are derived in the specification.

Conventions
-----------

- Words are 32 bits. A vector is eight words, lane ``l`` on bits
  ``32*l+31 : 32*l`` of a 256-bit bus.
- A valid/ready transfer happens on a rising edge of ``clk`` where both are
  high. ``valid`` and the data stay stable until the transfer, and
  ``valid`` never waits for ``ready``.
- The scratchpad of each PMU holds 4096 words in 16 banks. The bank of a
  word is its low address nibble. Bank ``b`` keeps word ``a`` in macro row
  ``a[11:5]``, half ``a[4]``.

Cluster ports
-------------

=================== ===== ====== =====================================================
port                dir   width  function
=================== ===== ====== =====================================================
``clk``             in    1      core clock, 1.0 GHz
``fclk``            in    1      AHB-Lite clock, 250 MHz, asynchronous to ``clk``
                                 and at most a quarter of its frequency
``rst_n``           in    1      core reset, active low, asynchronous
``frst_n``          in    1      fabric reset, active low, released on ``fclk``
``vec_wrK_valid``   in    1      write stream K (K = 0, 1)
``vec_wrK_ready``   out   1
``vec_wrK_data``    in    256
``vec_rdK_valid``   out   1      read stream K (K = 0, 1)
``vec_rdK_ready``   in    1
``vec_rdK_data``    out   256
``tok_in_valid``    in    1      inbound token link
``tok_in_ready``    out   1
``tok_in_data``     in    8
``tok_out_valid``   out   1      outbound token link
``tok_out_ready``   in    1
``tok_out_data``    out   8
``ahb_*``           \-    \-     AHB-Lite slave (see below)
``scan_en``         in    1      scan shift enable
``scan_in``         in    80     scan chain inputs
``scan_out``        out   80     scan chain outputs
=================== ===== ====== =====================================================

Every cluster output is driven by a register clocked by ``clk``
(``ahb_*`` outputs by ``fclk``). In the RTL ``scan_out`` is tied low and
the chains are stitched by the flow. Chains 8K to 8K+7 run through
``u_pmuK``, chains 64 to 78 through the top's ``clk`` registers and chain
79 through its ``fclk`` registers. ``scan_en`` is low in functional use.

Resets
------

``rst_n`` may be asserted and released at any time. It is synchronized to
``clk`` and used synchronously. ``frst_n`` may be asserted at any time and
is released just after a rising edge of ``fclk``, within the AHB input
budget, as AHB-Lite's HRESETn is. The AHB slave takes it directly as a
synchronous reset, and the fabric half of the crossing takes it through a
synchronizer.

============ ================== ===============================================
reset        minimum low time   effect
============ ================== ===============================================
``rst_n``    3 ``clk`` cycles   resets the core domain: every PMU (stopped,
                                buffers and counters cleared, scratchpad
                                contents kept), the switch (routes closed,
                                FIFOs empty), the token router (counters zero)
                                and the core half of the AHB crossing
``frst_n``   3 ``fclk`` cycles  resets the AHB slave and the fabric half of the
                                AHB crossing. The core domain and its traffic
                                run on.
============ ================== ===============================================

- A reset of either domain also resets both halves of the AHB crossing. The
  domain that sees its reset asserts a crossing reset and holds it until the
  other half confirms that it is in reset too, so a pulse that the other
  clock never samples still resets both halves. The confirmation must be
  given on the other clock after the reset began, so while that clock is
  stopped the crossing stays in reset and nothing crosses. The request and
  acknowledge toggles leave reset equal, so no access is seen on exit.
- ``vec_wrK_ready``, ``vec_rdK_valid``, ``tok_in_ready`` and
  ``tok_out_valid`` are low at the latest from the 7th rising edge of
  ``clk`` that samples ``rst_n`` low. ``tok_in_ready`` rises at the 7th edge
  that samples ``rst_n`` high again, so the first token transfer can come
  at the 8th. Every route is closed, so no vector moves until the host
  opens one.
- An AHB access that is waiting for the core domain when a core reset takes
  effect ends with ERROR, and every access that reaches the core domain
  while it is in reset ends with ERROR. The reset is in effect from at most
  3 ``fclk`` cycles after ``rst_n`` falls until at most 12 ``fclk`` cycles
  after it rises. A pulse that comes while the crossing is still leaving an
  earlier reset can keep it in effect for up to 4 more ``fclk`` cycles. No
  access is replayed after either reset.
- ``ahb_hreadyout`` is high, with OKAY, from the first ``fclk`` edge that
  samples ``frst_n`` low. The slave leaves reset at the first edge that
  samples ``frst_n`` high and takes an address phase there. An access
  taken while the crossing is still leaving its reset waits in its data
  phase with ``ahb_hreadyout`` low and then completes. IDLE and BUSY get a
  zero-wait OKAY throughout.
- A write that is in flight in the core domain when ``frst_n`` falls may or
  may not take effect. Its response is lost with the fabric half.

Write and read streams
----------------------

A write stream carries vectors to the PMU named in its route register. The
PMU writes each vector by its write pattern into the buffer that its token
controller has open. A read stream carries the vectors that the PMU's read
pattern reads, in issue order.

- ``vec_wrK_ready`` is high only while write route K is open and its input
  buffer has room. After a route closes, vectors already accepted still go
  to the old PMU.
- The read latency, from the read generator's issue of a vector to the
  cycle in which ``vec_rdK_valid`` shows it, is 5 cycles for PMUs 0, 1 and
  5 to 7 and 6 cycles for PMUs 2 to 4, without bank conflicts and with
  ``vec_rdK_ready`` high. The specification's limit is 8.
- Counted from the rising edge of ``clk`` at which a done is transferred
  on ``tok_in``, ``tok_out_valid`` rises with the full event 9 edges later,
  and ``vec_rdK_valid`` with the buffer's first vector 11 edges later for
  PMUs 0, 1 and 5 to 7 and 12 for PMUs 2 to 4. This holds for a buffer
  whose write pass has finished, with the read side waiting for it, its
  read stream open with credits, ``vec_rdK_ready`` and ``tok_out_ready``
  high, and no other token or event on its way.
- Each PMU sustains one vector written and one read per cycle (32 GB/s each
  way) for unit, odd and stride-2 patterns with buffers of at least the
  minimum full-rate size, while both streams each way run at once.
- A vector whose lanes fall k at a time on one bank takes k cycles.

Token links
-----------

A token is ``{kind, pmu[2:0]}`` on ``tok_*_data[3:0]``.

============ =========== ==========================================
link         ``kind``    meaning
============ =========== ==========================================
``tok_in``   0           done: the producer has sent one buffer
``tok_in``   1           release: the consumer has read one buffer
``tok_out``  0           full: a buffer of that PMU was committed
``tok_out``  1           free: a buffer of that PMU was freed
============ =========== ==========================================

- ``tok_in_data[7:4]`` is ignored. ``tok_out_data[7:4]`` is zero.
- An inbound token reaches its PMU a fixed number of cycles after the
  transfer. One token is accepted per cycle.
- Every full and free event is sent exactly once. Events are kept in an
  8-bit counter for each PMU and kind and sent round-robin, one per cycle.
  The order of events across PMUs and kinds is free.
- A counter holds an event from the third cycle after the PMU's
  ``tk_full`` or ``tk_free`` pulse until the event enters ``tok_out`` or
  the holding register behind it. ``tok_in_ready`` falls in the cycle after
  a counter reaches 238, so it is low while any counter is within 16 of
  its maximum, and no event is ever lost while ``tok_out_ready`` is held
  low.

Buffers and tokens
------------------

The scratchpad is split into B buffers (1 to 4) of S words (a multiple of
32, with B x S at most 4096). Buffer ``n`` starts at word ``n x S``. Pattern
addresses are offsets inside the buffer. One pass of a pattern covers one
buffer. Buffers are used in ring order.

A buffer goes from free to writing (write pass running), written (pass
finished), full (committed by a done), reading, read (pass finished) and
back to free (by a release).

- The write side starts a pass when a buffer is free, and moves on at the
  end of a pass without waiting for the done.
- The read side starts a pass when a committed buffer has not been read,
  and moves on at the end of a pass without waiting for the release.
- A done is counted at once and applied, one per cycle, when the oldest
  open buffer's pass has finished. A done that arrives early waits, also
  while every buffer is full. Nothing ends a pass early.
- A release is counted at once and applied, one per cycle, when the oldest
  full buffer's read pass has finished. A read pass has finished in the
  cycle in which the last lanes of its last vector read the banks, the
  cycle after that vector's issue when it has no conflicts.
- A done and a release in the same cycle are both counted. The release is
  judged against the count of full buffers after that cycle's commit. A
  done is applied at the earliest in the cycle after it arrives, so a
  release in the same cycle is judged without that done's commit. On
  ``tok_in``, which carries one token a cycle, a release sent right after
  a done, with no other done pending, is judged with that done's commit if
  the done's write pass has finished.
- A done that arrives while 15 dones are pending, and a release that arrives
  while no full buffer is left unreleased, are ignored. They set sticky
  error flags (``ERROR`` register) and ``dbg_error``.
- Each commit sends a full event and each free a free event.
- The write side stalls while no buffer is free and the read side while no
  committed buffer is unread.
- A read and a write never meet on one macro row, because they are always
  in different buffers and every address stays inside its buffer (checked
  at start).

Patterns
--------

Each PMU has a write pattern and a read pattern. Lane ``l`` of vector
``(i0, i1, i2)`` is at offset

``base + (8*i0 + l)*s0 + i1*s1 + i2*s2``

with ``0 <= i0 < c0``, ``0 <= i1 < c1``, ``0 <= i2 < c2``, and ``i0``
innermost. A pass is ``c0*c1*c2`` vectors. Strides are signed 12-bit word
counts. The full address is the buffer's first word plus the offset.

- Lanes that share a bank are served lowest lane first, one per cycle.
- Where two lanes of one write vector name one word, the higher lane's data
  is kept. A later vector overwrites an earlier one.
- A read of a word that the current pass has not written returns what the
  macro holds.

AHB-Lite slave
--------------

================== ===== =====================================
port               dir   note
================== ===== =====================================
``ahb_hsel``       in
``ahb_haddr``      in    32 bits, bits 11:0 decoded
``ahb_htrans``     in    IDLE, BUSY: OKAY with no wait
``ahb_hwrite``     in
``ahb_hsize``      in    only 3'b010 (word)
``ahb_hburst``     in    ignored; each beat is one access
``ahb_hprot``      in    ignored
``ahb_hwdata``     in    32 bits
``ahb_hready``     in
``ahb_hreadyout``  out   low while an access waits, high in reset
``ahb_hresp``      out   ERROR with the usual two-cycle response
``ahb_hrdata``     out   32 bits
================== ===== =====================================

- An access is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are high. NONSEQ and SEQ are treated alike.
- A size other than word, an address with ``haddr[1:0]`` not zero, an
  unmapped offset, a refused write and any access while the core domain is
  in reset end with ERROR. Nothing is written by an access that ends with
  ERROR, except where a register below says otherwise, and read data is
  zero.
- A write to a read-only register changes nothing. It ends with ERROR in a
  PMU's window and with OKAY at ``ID`` and ``ERRORS``.
- Every other access crosses into the core domain and waits there for its
  register. Accesses are carried out one at a time, in order.

Address map
-----------

======================== ==================================
``haddr[11:8]``          target
======================== ==================================
0                        cluster registers
1 to 8                   PMU 0 to 7 (``cfg_addr`` = ``haddr[7:2]``)
9 to 15                  unmapped
======================== ==================================

Cluster registers
~~~~~~~~~~~~~~~~~

======= ============= ==== ============================================================
offset  name          acc  fields
======= ============= ==== ============================================================
0x000   ``ID``        RO   [7:0] PMU count 8, [15:8] banks 16, [23:16] read FIFO depth
                           12, [31:24] version 1
0x004   ``WR_ROUTE0`` RW   [2:0] PMU, [4] EN, [8] IDLE (RO)
0x008   ``WR_ROUTE1`` RW   as ``WR_ROUTE0``
0x00C   ``RD_ROUTE0`` RW   as ``WR_ROUTE0``
0x010   ``RD_ROUTE1`` RW   as ``WR_ROUTE0``
0x020   ``HALT``      RW   [7:0] halt PMU n, [8] halt every PMU on any error
0x024   ``SNAPSHOT``  WO   any write takes a snapshot in every PMU; reads 0
0x028   ``ERRORS``    RO   [7:0] ``dbg_error`` of PMU n
======= ============= ==== ============================================================

Route registers:

- A write with EN = 0 closes the stream. It is always accepted and changes
  only EN, and the PMU field keeps its value. A write stream stops taking
  vectors and sends those it holds. A read stream drops its PMU's read
  enable, and the vectors already issued are still delivered.
- IDLE is 1 while the stream is closed and holds no vector on its way. A
  closed write stream is idle once its input buffer is empty and its PMU
  has taken every vector from its write FIFO (all 8 write credits back). A
  closed read stream is idle once its drain time has passed and its FIFO
  and output register are empty.
- A write with EN = 1 opens the stream to PMU. It is refused with ERROR,
  changing nothing, while IDLE is 0, or while the other stream of the same
  direction is open or not idle with the same PMU. Opening a read stream
  raises the PMU's read enable and grants it 12 credits.
- At reset every route is closed and idle, PMU field 0.

``HALT``: bit n holds PMU n's generators at a vector boundary. With bit 8
set, bits 7:0 are set in every cycle in which any PMU's ``dbg_error`` is
high, so the host clears the PMUs' ``ERROR`` flags before it clears them.

Snapshot: every PMU copies its status registers to their shadow copies in
one and the same ``clk`` cycle.

PMU registers
~~~~~~~~~~~~~

Offsets are within the PMU's 256-byte window. Configuration registers
(``BUFFER`` to ``RD_DIM2``) refuse writes with ERROR while RUN is 1. Reads
are always accepted.

======= ============== ==== ==========================================================
offset  name           acc  fields
======= ============== ==== ==========================================================
0x00    ``CTRL``       RW   [0] RUN
0x04    ``BUFFER``     RW   [12:0] S, buffer size in words; [17:16] B - 1
0x08    ``WR_BASE``    RW   [11:0] base offset
0x0C    ``WR_DIM0``    RW   [11:0] s0, signed; [27:16] c0
0x10    ``WR_DIM1``    RW   [11:0] s1, signed; [27:16] c1
0x14    ``WR_DIM2``    RW   [11:0] s2, signed; [27:16] c2
0x18    ``RD_BASE``    RW   as ``WR_BASE``
0x1C    ``RD_DIM0``    RW   as ``WR_DIM0``
0x20    ``RD_DIM1``    RW   as ``WR_DIM1``
0x24    ``RD_DIM2``    RW   as ``WR_DIM2``
0x40    ``STATE``      RO   [0] RUN, [1] HALTED, [3:2] write buffer, [5:4] read buffer,
                            [8:6] F full, [11:9] O open write, [14:12] U committed
                            unread, [19:16] pending dones, [23:20] pending releases
0x44    ``WR_POS01``   RO   [11:0] i0, [27:16] i1 of the next vector that the write
                            generator issues (0 between passes)
0x48    ``WR_POS2``    RO   [11:0] i2 of the same vector
0x4C    ``RD_POS01``   RO   as ``WR_POS01``, read generator
0x50    ``RD_POS2``    RO   as ``WR_POS2``, read generator
0x54    ``EV_WR``      RO   vectors written
0x58    ``EV_RD``      RO   vectors read
0x5C    ``EV_REPLAY``  RO   cycles in which a write or read vector was replayed
0x60    ``EV_WSTALL``  RO   cycles in which the generators may issue and the write
                            side has no pass open and no free buffer, whether or
                            not a vector waits
0x64    ``EV_RSTALL``  RO   cycles in which the generators may issue and the read
                            side has no pass open and no committed unread buffer,
                            or could issue its next vector but holds no credit
0x68    ``ERROR``      W1C  [0] done overflow, [1] release with no full buffer,
                            [11:8] code of the first error (1 or 2, and 1 when both
                            come in one cycle), kept until both flags are clear,
                            0 while no flag
0x6C    ``CHECK``      RO   cause of the last refused start: [0] buffer size or
                            count, [1] a zero c0, c1 or c2, [2] write pattern outside
                            the buffer, [3] read pattern outside the buffer
0x80    shadow copies  RO   0x80 to 0xAC hold the snapshot of 0x40 to 0x6C
======= ============== ==== ==========================================================

Other offsets are unmapped and end with ERROR. Every register resets to 0.
Event counters wrap at 2^32 and clear when RUN rises. The generators may
issue while RUN is 1, the PMU's ``HALT`` bit is clear and no stop is under
way. A stall cycle may also count in ``EV_REPLAY``. A new error raised in
the cycle of a write that clears its flag leaves the flag set.

Start and stop:

- Writing RUN = 1 while RUN is 0 starts the PMU if the configuration passes
  its check, else the write ends with ERROR, RUN stays 0 and ``CHECK`` shows
  the cause. The check needs S a non-zero multiple of 32, B x S at most
  4096, every count non-zero, and the lowest and highest offset of each
  pattern (taken over all lanes and vectors, without wrapping) inside
  0 to S - 1. With ``NUM_BANKS`` = 8 the scratchpad holds 2048 words, the
  bank is ``a[2:0]``, the row ``a[10:4]`` and the half ``a[3]``, S is a
  multiple of 16 and B x S is at most 2048.
- The check takes 98 cycles, so at the PMU's ports ``cfg_ack`` answers the
  write 100 cycles after its ``cfg_valid``, where other accesses take 2.
  The PMU runs from the cycle before ``cfg_ack`` is high. Vectors and
  tokens that reach its ports before then are handled as while RUN is 0.
- Writing RUN = 1 while RUN is 1 changes nothing.
- Writing RUN = 0 stops the PMU: both generators stop at the next vector
  boundary, vectors waiting for the write side are discarded (each returns
  its write credit), pending tokens are dropped, and buffers, pointers and
  counts return to their reset values. Vectors already issued by the read
  side are still delivered. The write ends when the PMU has stopped.
- While RUN is 0, vectors that arrive are discarded and tokens are ignored.

Partition ports (``pmu``)
-------------------------

Every input is registered at the port edge and every output comes from a
register, so each path between the top and a PMU is register to register.
The PMU has no clock of its own and no asynchronous input. Every input is
ignored at the first rising edge of ``clk`` that samples ``rst_n`` high and
taken from the second. The top's reset pipeline drives none sooner.

==================== ===== ====== ===========================================================
port                 dir   width  function
==================== ===== ====== ===========================================================
``clk``              in    1      core clock
``rst_n``            in    1      synchronous reset, active low
``wr_valid``         in    1      one vector
``wr_data``          in    256
``wr_credit``        out   1      one pulse for each vector taken from the write FIFO
``rd_enable``        in    1      read stream open to this PMU
``rd_valid``         out   1      one vector
``rd_data``          out   256    zero while ``rd_valid`` is low
``rd_credit``        in    1      one pulse for each free entry of the read FIFO
``tk_done``          in    1      one pulse per done token
``tk_release``       in    1      one pulse per release token
``tk_full``          out   1      one pulse per commit
``tk_free``          out   1      one pulse per free
``cfg_valid``        in    1      one pulse per access
``cfg_write``        in    1
``cfg_addr``         in    6      word offset
``cfg_wdata``        in    32
``cfg_ack``          out   1      one pulse per access
``cfg_error``        out   1      with ``cfg_ack``
``cfg_rdata``        out   32     with ``cfg_ack``, zero otherwise
``dbg_snapshot``     in    1      one pulse takes a snapshot
``dbg_halt``         in    1      level
``dbg_error``        out   1      OR of the sticky error flags
``scan_en``          in    1
``scan_in``          in    8
``scan_out``         out   8
==================== ===== ====== ===========================================================

- The PMU holds up to 8 write credits' worth of vectors in its write FIFO.
  The head starts with 8 write credits for each PMU after reset.
- The read side issues a vector only while ``rd_enable`` is high and it
  holds a read credit. While ``rd_enable`` is low its credit count is zero
  and ``rd_credit`` pulses are dropped.
- A new ``cfg_valid`` comes only after the ``cfg_ack`` of the one before.
