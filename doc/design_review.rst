Golmud-PMU design review
========================

Before design work the plan was reviewed by working concrete failing cases
through it, cases R1 to R10 in a first review and S1 to S4 in a second.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A done overtakes the last vectors of its buffer, since the token
       path has 3 registers and the data path 6 plus up to 6 queued
       vectors. If a done ended the pass, the tail went into the next
       buffer and every later buffer shifted by a vector. With one small
       buffer full, a done that arrived while no buffer was open was
       dropped and the cluster deadlocked.
     - critical
     - Tokens are counted and applied in order. A done commits only after
       the write pass of its buffer has finished, and waits even while
       every buffer is full. Nothing ends a pass early, and only an
       overflow of the pending count is an error.
     - Murphi model of the buffer protocol with arbitrary data and token
       delays. Bench tokens run at B = 1 and 4, with the done in the cycle
       of the last vector and ahead of its data under write backpressure.
   * - R2
     - The credit loops are longer than the buffers behind them. The write
       loop of 6 cycles against 4 FIFO entries gives 21 GB/s, and the read
       loop of 7 to 11 cycles against D = 8 gives 25.6 to 28.4 GB/s.
     - critical
     - Loops are counted from the register list, reserved stages included.
       ``pmu_wr_fifo`` has 8 entries and each read FIFO 12, derived in the
       specification.
     - Murphi model of the read pipeline with credits. Workload
       ``FIGURE min_gbps`` of 32 with both streams each way.
   * - R3
     - A reset of one domain alone breaks the toggle handshake of the AHB
       crossing. After an odd number of accesses a core reset clears the
       acknowledge, the fabric half takes the edge as an answer and ends a
       waiting access with OKAY and stale data, and on exit the core
       replays the last request. A fabric reset gives a phantom access.
     - critical
     - A reset of either domain resets both halves of the crossing. An
       access in flight ends with ERROR, and the toggles leave reset equal.
     - Bench reset runs with each reset alone during an AHB access and in
       mid-traffic, and an access in the first cycle after each reset.
   * - R4
     - A synchronous reset does not reach registers behind a closed clock
       gate. Configuration groups are clocked only on a write, so from an
       all-ones start the start bit and bounds stay 1 after reset.
     - major
     - Every clock gate is enabled while its domain is in reset.
     - Sign-off gate simulation from all-ones and random starts. Four-state
       Icarus run with no control output unknown after reset.
   * - R5
     - Small buffers cannot hold the rate. Four 16-word buffers give the
       writer 8 cycles of cover against a round trip of about 12 (67%).
       Two PMUs at full rate with 2-vector buffers need two tokens a cycle
       on a link that carries one.
     - major
     - The specification derives the full-rate minimum, 96 words at B = 4
       and 160 at B = 3. Smaller buffers are legal at a lower rate.
     - Workload at B = 4 and S = 96 with both streams each way. A run at
       S = 32 that checks data and order only.
   * - R6
     - A configuration write refused by a running PMU cannot be reported.
       The PMU port returned only read data, so the head answered OKAY for
       a write that was dropped or applied mid-vector.
     - major
     - The PMU answers every access with ``cfg_ack`` and ``cfg_error``, and
       the head turns ``cfg_error`` into AHB ERROR.
     - Bench AHB run writing a pattern register of a running PMU, expecting
       ERROR and an unchanged register.
   * - R7
     - The PMU outline has no area margin. At 120 x 120 um and 53%, cells
       get 3138 um2, but the scan flops take about 1100 um2 and the macro
       inputs need about 4000 hold buffers for their 50 ps hold, which
       gives 55.9%.
     - major
     - The PMU is planned at 125 x 125 um and the L at 700 x 350 um. The
       first synthesis sets the final figure.
     - First synthesis cell count. Placed PMU utilization from the
       project's own script.
   * - R8
     - A clock trunk from a west-edge pin runs 670 um to the far PMU, about
       300 ps at SS against a 300 ps budget. Buffer padding on the near
       branches drifts 42 to 53 ps between SS and FF, because cells speed
       up and wires do not.
     - major
     - ``clk`` enters on the south edge between the second and third PMUs
       of the south arm, so the longest branch is about 470 um. Branches
       are matched by wire, and latency and skew are budgeted at SS and FF
       separately.
     - Clock tree run with the project's flat timing script reporting
       insertion and skew at SS and FF.
   * - R9
     - Neighbouring buffers share macro rows (a 48-word buffer ends in the
       middle of a row), so a read and a write of one row can meet on one
       clock edge with no defined result.
     - minor
     - Buffer sizes are multiples of 2 x ``NUM_BANKS`` = 32 words.
     - Bench AHB run writing an illegal buffer size, expecting ERROR and
       the cause in ``CHECK``.
   * - R10
     - The outbound event counters have no width and no backpressure. With
       ``tok_out_ready`` low for 1000 cycles, one PMU cycling small buffers
       queues 500 events of each kind.
     - minor
     - 8-bit counters, and ``tok_in_ready`` falls while any counter is
       within 16 of its maximum. At most 12 more events can reach a
       counter after that (specification, "Event counters").
     - Bench routes run holding ``tok_out_ready`` low for 1000 cycles under
       full traffic and counting every event out.
   * - S1
     - The stream outputs cannot meet a 450 ps output delay behind 550 ps
       of clock latency, and inputs with a 0 ns minimum delay would need a
       whole latency of hold delay.
     - major
     - Port budgets count from the mean clock arrival at the registers,
       the sign-off convention, so latency is not part of the port path.
       The head's port registers must sit within the port-skew limit of
       their mean, and the input hold cells count in the hold-buffer share.
     - Port timing on the signed-off top of commit bee7057: every stream
       and token port meets setup and hold, the tightest being
       ``vec_rd*_ready`` at +8.5 ps and the write data hold at +14.0 ps
       at FF (*Top sign-off: first whole run*, section "Stream ports
       against the clock latency").
   * - S2
     - Read credits stay with a PMU that has no read route, so it keeps
       issuing and its data is lost.
     - critical
     - Each PMU has a read enable (``rd_enable``) and holds no credit while
       it is low. A read route opens only while the stream is idle, and
       grants 12 credits to the new PMU. Closing drops the enable and the
       stream drains.
     - Bench routes run.
   * - S3
     - A short reset of one domain leaves the AHB crossing out of step, for
       example a 3 ns ``rst_n`` pulse between two ``fclk`` edges or a 6 ns
       ``frst_n`` pulse.
     - critical
     - Each reset is captured in its own domain and held until both halves
       of the crossing confirm reset. Each reset must stay low for 3 cycles
       of its own clock. ``frst_n`` is later specified as released on an
       ``fclk`` edge, so the AHB slave takes it directly and only the
       crossing's fabric half takes it through the synchronizer.
     - Bench reset runs with short pulses.
   * - S4
     - A pattern can leave its buffer and overwrite committed data without
       any error.
     - major
     - Pattern offsets are relative to the buffer and never wrap. The start
       is refused (ERROR, cause in ``CHECK``) if the lowest or highest
       offset lies outside the buffer.
     - Bench AHB run expecting the start refused. Reference model.

Weaknesses found later
----------------------

These came from the models and the bench author's probes, not from a
review of the plan. Each is listed until a test covers it.

- The read drain count has no spare cycle for PMUs 2 to 4. The model
  proves 15 and fails at 14, and the head asserts that no vector reaches
  an idle stream's FIFO, but the bench passes with a count two short,
  because AHB route writes cannot land in the cycles that matter.
- The fabric half of the AHB crossing waits for a cleared acknowledge
  before it launches after a reset. The analysis gives that register no
  margin, and no bench run fails without it.
- A halted read side still starts a pass, so U reaches 4 on a halted PMU
  and the test for bit 14 of the configuration read data rests on that.
  The interface leaves this open.
