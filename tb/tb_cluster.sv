`timescale 1ns/1ps

module tb_cluster;
  import pmu_ref_pkg::*;

  // CLOCKS AND RESETS
  localparam real FCLK_PHASE_NS = 0.37;
  localparam real FCLK_HIGH_NS = 2.001;
  localparam real FCLK_LOW_NS = 2.002;
  localparam real FCLK_PERIOD_NS = FCLK_HIGH_NS + FCLK_LOW_NS;

  real period_ns;
  logic clk = 0;
  logic fclk = 0;
  logic rst_n = 0;
  logic frst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // fclk drifts slowly against clk, so the crossings see every phase
  real fclk_rise_time = -1.0;

  // +power_up=fclk_idle puts the power-up run ahead of any other test.
  function automatic bit power_up_run();
    string name;
    if ($value$plusargs("power_up=%s", name) && name == "fclk_idle") return 1;
    return $value$plusargs("test=%s", name) && name == "powerup_fclk_idle";
  endfunction

  // The power-up run holds fclk low from time 0, with frst_n high, until fclk_run is set.
  bit fclk_held = 0;
  bit fclk_run = 0;

  initial begin
    if (power_up_run()) begin
      fclk_held = 1;
      frst_n = 1;
      wait (fclk_run);
      fclk_held = 0;
    end
    else #(FCLK_PHASE_NS);
    forever begin
      fclk_rise_time = $realtime;
      fclk = 1;
      #(FCLK_HIGH_NS);
      fclk = 0;
      #(FCLK_LOW_NS);
    end
  end

  // RESET DRIVERS
  // The test sequences run in a class, so every DUT input is driven from a module process.
  real core_reset_ns = 0.0;
  int  fabric_reset_cycles = 0;
  bit  core_reset_go = 0;
  bit  fabric_reset_go = 0;

  real rst_rise_time = 0.0;

  initial forever begin
    wait (core_reset_go);
    rst_n = 0;
    #(core_reset_ns);
    rst_n = 1;
    rst_rise_time = $realtime;
    core_reset_go = 0;
  end

  // frst_n is driven like AHB-Lite's HRESETn. It changes just after an fclk rising edge (the edge
  // of the request, or else the next one) and is sampled low by exactly fabric_reset_cycles edges.
  // While fclk is held, frst_n falls at once and fclk starts fclk_start_ns later.
  localparam real FRST_DELAY_NS = 0.5;
  real fclk_start_ns = 1.0;

  initial forever begin
    wait (fabric_reset_go);
    if (fclk_held) begin
      frst_n = 0;
      #(fclk_start_ns);
      fclk_run = 1;
    end
    else begin
      if ($realtime != fclk_rise_time) @(posedge fclk);
      #(FRST_DELAY_NS);
      frst_n = 0;
    end
    repeat (fabric_reset_cycles) @(posedge fclk);
    #(FRST_DELAY_NS);
    frst_n = 1;
    fabric_reset_go = 0;
  end

  // Two pulses, sampled low by pair_first_cycles and then pair_second_cycles edges. Between them
  // frst_n falls again pair_fall_ns before the next edge (pair_high_edges 0, no edge samples it
  // high) or pair_fall_ns after that edge (pair_high_edges 1).
  int  pair_first_cycles = 3;
  int  pair_high_edges = 0;
  real pair_fall_ns = 0.5;
  int  pair_second_cycles = 3;
  bit  pair_go = 0;
  bit  pair_second_low = 0;

  initial forever begin
    wait (pair_go);
    if ($realtime != fclk_rise_time) @(posedge fclk);
    #(FRST_DELAY_NS);
    frst_n = 0;
    repeat (pair_first_cycles) @(posedge fclk);
    #(FRST_DELAY_NS);
    frst_n = 1;
    if (pair_high_edges == 0) #(FCLK_PERIOD_NS - FRST_DELAY_NS - pair_fall_ns);
    else begin
      @(posedge fclk);
      #(pair_fall_ns);
    end
    frst_n = 0;
    pair_second_low = 1;
    repeat (pair_second_cycles) @(posedge fclk);
    #(FRST_DELAY_NS);
    frst_n = 1;
    pair_second_low = 0;
    pair_go = 0;
  end

  // DUT
  logic         wr_valid [2];
  logic         wr_ready [2];
  logic [255:0] wr_data [2];
  logic         rd_valid [2];
  logic         rd_ready [2];
  logic [255:0] rd_data [2];
  logic         tok_in_valid;
  logic         tok_in_ready;
  logic [7:0]   tok_in_data;
  logic         tok_out_valid;
  logic         tok_out_ready;
  logic [7:0]   tok_out_data;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 0;
  logic [79:0]  scan_in = 0;
  logic [79:0]  scan_out;

  pmu_cluster dut (
    .clk           (clk),
    .fclk          (fclk),
    .rst_n         (rst_n),
    .frst_n        (frst_n),
    .vec_wr0_valid (wr_valid[0]),
    .vec_wr0_ready (wr_ready[0]),
    .vec_wr0_data  (wr_data[0]),
    .vec_wr1_valid (wr_valid[1]),
    .vec_wr1_ready (wr_ready[1]),
    .vec_wr1_data  (wr_data[1]),
    .vec_rd0_valid (rd_valid[0]),
    .vec_rd0_ready (rd_ready[0]),
    .vec_rd0_data  (rd_data[0]),
    .vec_rd1_valid (rd_valid[1]),
    .vec_rd1_ready (rd_ready[1]),
    .vec_rd1_data  (rd_data[1]),
    .tok_in_valid  (tok_in_valid),
    .tok_in_ready  (tok_in_ready),
    .tok_in_data   (tok_in_data),
    .tok_out_valid (tok_out_valid),
    .tok_out_ready (tok_out_ready),
    .tok_out_data  (tok_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  longint cycle = 0;
  cluster_ref cl;
  bit [31:0] rng = 32'h1234_5678;
  real min_rate = 1.0e9;
  string min_rate_where = "";
  longint watchdog_limit = 400000;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $finish;
  endfunction

  function automatic bit [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic vector_t random_vector();
    vector_t v;
    for (int lane = 0; lane < 8; lane++) v[32 * lane +: 32] = rand32();
    return v;
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_limit) fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_limit));
  end

  // STREAM AND TOKEN STATE
  localparam int FLAG_LAST = 1;
  localparam int FLAG_DONE_AFTER = 2;
  localparam int FLAG_DONE_WITH = 4;

  vector_t wq_data [2][$];
  int      wq_flags [2][$];
  int      wq_delay [2][$];
  int      wr_target [2];
  int      wr_valid_percent [2];
  bit      drv_wr_valid [2];
  vector_t drv_wr_data [2];
  int      drv_wr_flags [2];
  int      drv_wr_delay [2];

  int      rd_source [2];
  int      rd_ready_percent [2];
  bit      rd_hold [2];
  bit      drv_rd_ready [2];
  bit      rd_stalled [2];
  vector_t rd_stalled_data [2];

  bit [7:0] tq_data [$];
  longint   tq_due [$];
  int       tok_valid_percent = 100;
  bit       drv_tok_valid = 0;
  bit [7:0] drv_tok_data = 0;
  int       tok_out_ready_percent = 100;
  bit       tok_out_hold = 0;
  bit       drv_tok_out_ready = 0;
  bit       tok_out_stalled = 0;
  bit [7:0] tok_out_stalled_data = 0;

  bit       auto_release [8];
  int       release_delay = 0;
  int       events_seen [8][2];
  longint   wr_times [8][$];
  longint   rd_times [8][$];
  longint   done_times [8][$];
  longint   last_vector_cycle [8];
  bit       done_with_pending [8];
  int       done_with_hits = 0;
  int       vectors_taken [8];
  int       vectors_read [8];
  longint   last_activity = 0;
  bit       traffic_on = 0;
  longint   rst_fall_cycle = -1000;
  longint   rst_rise_cycle = -1000;
  bit       tok_in_ready_seen_low = 0;
  longint   started_at [8];
  int       wstall_seen [8];
  int       rstall_seen [8];

  // READ LATENCY
  bit       latency_window = 0;
  longint   issue_cycles [8][$];
  bit       rd_new [2] = '{1, 1};    // the next valid cycle on vec_rdK shows a new vector
  int       latency_max = -1;
  string    latency_where = "";
  int       latency_count [8][2];
  int       latency_pmu_max [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int       latency_limit = 8;

  // the core reset takes effect at most 3 fclk cycles after rst_n falls
  localparam int RESET_ENTRY_CYCLES = 13;

  // the core may stay in reset until 8 cycles after rst_n rises
  function automatic bit in_reset_window();
    return !rst_n || cycle <= rst_rise_cycle + 8;
  endfunction

  function automatic bit reset_in_effect();
    return !rst_n && cycle >= rst_fall_cycle + RESET_ENTRY_CYCLES;
  endfunction

  // SAMPLE AT THE RISING EDGE, DRIVE AT THE FALLING EDGE
  always @(posedge clk) begin
    cycle++;
    if (traffic_on) begin
`ifdef INTERNAL_PROBES
      sample_latency();
`endif
      sample_streams();
      plan_streams();
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < 2; k++) begin
      wr_valid[k] = drv_wr_valid[k];
      wr_data[k] = drv_wr_data[k];
      rd_ready[k] = drv_rd_ready[k];
    end
    tok_in_valid = drv_tok_valid;
    tok_in_data = drv_tok_data;
    tok_out_ready = drv_tok_out_ready;
  end

  // PROBES INSIDE THE PMUS
  // Gate-level runs keep no internal names, so these are built only with INTERNAL_PROBES.
`ifdef INTERNAL_PROBES
  wire [7:0] probe_issue = {dut.u_pmu7.u_rd_ag.issue, dut.u_pmu6.u_rd_ag.issue, dut.u_pmu5.u_rd_ag.issue,
                            dut.u_pmu4.u_rd_ag.issue, dut.u_pmu3.u_rd_ag.issue, dut.u_pmu2.u_rd_ag.issue,
                            dut.u_pmu1.u_rd_ag.issue, dut.u_pmu0.u_rd_ag.issue};
  wire [7:0] probe_stage_valid = {dut.u_pmu7.u_rd_ag.stage_valid, dut.u_pmu6.u_rd_ag.stage_valid,
                                  dut.u_pmu5.u_rd_ag.stage_valid, dut.u_pmu4.u_rd_ag.stage_valid,
                                  dut.u_pmu3.u_rd_ag.stage_valid, dut.u_pmu2.u_rd_ag.stage_valid,
                                  dut.u_pmu1.u_rd_ag.stage_valid, dut.u_pmu0.u_rd_ag.stage_valid};
  wire [7:0] probe_start = {dut.u_pmu7.u_rd_ag.start, dut.u_pmu6.u_rd_ag.start, dut.u_pmu5.u_rd_ag.start,
                            dut.u_pmu4.u_rd_ag.start, dut.u_pmu3.u_rd_ag.start, dut.u_pmu2.u_rd_ag.start,
                            dut.u_pmu1.u_rd_ag.start, dut.u_pmu0.u_rd_ag.start};
  wire [7:0] probe_clear = {dut.u_pmu7.u_rd_ag.clear, dut.u_pmu6.u_rd_ag.clear, dut.u_pmu5.u_rd_ag.clear,
                            dut.u_pmu4.u_rd_ag.clear, dut.u_pmu3.u_rd_ag.clear, dut.u_pmu2.u_rd_ag.clear,
                            dut.u_pmu1.u_rd_ag.clear, dut.u_pmu0.u_rd_ag.clear};

  // Run control: start and clear never reach a read generator with a vector in its stage.
  // The proof of the bank request survivor assumes this.
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      if (probe_stage_valid[p] === 1'b1 && (probe_start[p] !== 1'b0 || probe_clear[p] !== 1'b0))
        fail($sformatf("PMU %0d read generator got start %b clear %b with a vector in its stage", p, probe_start[p], probe_clear[p]));
  end

  // Every access that enters the core domain, with the fields of the first since the count was cleared
  int        crossings = 0;
  bit        crossing_write = 0;
  bit [11:0] crossing_addr = 0;
  bit [31:0] crossing_wdata = 0;

  always @(posedge clk) begin
    if (dut.u_cdc.bus_valid === 1'b1) begin
      if (crossings == 0) begin
        crossing_write = dut.u_cdc.bus_write;
        crossing_addr = {dut.u_cdc.bus_addr, 2'b00};
        crossing_wdata = dut.u_cdc.bus_wdata;
      end
      crossings++;
    end
  end

  // The power-up run starts the fabric half of the crossing with a request toggle high, no hold, a
  // hold acknowledge high, the link not ready (so no launch), the core hold seen low and frst_n seen
  // high, a state that random start values can give. These are one-time deposits, so the first fclk
  // edges replace them.
  initial begin
    if (power_up_run()) begin
      dut.u_cdc.request_toggle = 1'b1;
      dut.u_cdc.fabric_hold = 1'b0;
      dut.u_cdc.fabric_hold_ack = 1'b1;
      dut.u_cdc.fabric_settle = 1'b1;
      dut.u_cdc.u_core_hold_sync.meta = 1'b0;
      dut.u_cdc.u_core_hold_sync.stable = 1'b0;
      dut.u_fabric_reset_sync.meta = 1'b1;
      dut.u_fabric_reset_sync.stable = 1'b1;
    end
  end

  // +force_start_in_stage=P forces one start into PMU P's read generator while a vector is in its
  // stage, to show the assertion above failing.
  int  force_start_pmu = -1;
  bit  force_start_on = 0;

  initial if (!$value$plusargs("force_start_in_stage=%d", force_start_pmu)) force_start_pmu = -1;

  always @(negedge clk) begin
    if (force_start_on) begin
      release dut.u_pmu0.start;
      release dut.u_pmu1.start;
      release dut.u_pmu2.start;
      release dut.u_pmu3.start;
      release dut.u_pmu4.start;
      release dut.u_pmu5.start;
      release dut.u_pmu6.start;
      release dut.u_pmu7.start;
      force_start_on = 0;
    end
    else if (force_start_pmu >= 0 && force_start_pmu < 8 && probe_stage_valid[force_start_pmu]) begin
      case (force_start_pmu)
        0: force dut.u_pmu0.start = 1'b1;
        1: force dut.u_pmu1.start = 1'b1;
        2: force dut.u_pmu2.start = 1'b1;
        3: force dut.u_pmu3.start = 1'b1;
        4: force dut.u_pmu4.start = 1'b1;
        5: force dut.u_pmu5.start = 1'b1;
        6: force dut.u_pmu6.start = 1'b1;
        default: force dut.u_pmu7.start = 1'b1;
      endcase
      $display("start forced into PMU %0d with a vector in its read stage (cycle %0d)", force_start_pmu, cycle);
      force_start_pmu = -1;
      force_start_on = 1;
    end
  end

  // Read latency, in clk edges from the one that registers the issue to the one that loads
  // vec_rdK_data. The cycle after that edge is the first in which vec_rdK_valid shows the vector.
  function automatic void sample_latency();
    int p;
    int latency;
    if (latency_window) for (int q = 0; q < 8; q++) if (probe_issue[q]) issue_cycles[q].push_back(cycle);
    for (int k = 0; k < 2; k++) begin
      p = rd_source[k];
      if (latency_window && rd_valid[k] && rd_new[k] && p >= 0) begin
        if (issue_cycles[p].size() == 0) fail($sformatf("vec_rd%0d shows a vector of PMU %0d that its read generator did not issue", k, p));
        latency = int'(cycle - 1 - issue_cycles[p].pop_front());
        latency_count[p][k]++;
        if (latency > latency_pmu_max[p]) latency_pmu_max[p] = latency;
        if (latency > latency_max) begin
          latency_max = latency;
          latency_where = $sformatf("PMU %0d on vec_rd%0d", p, k);
        end
      end
      if (rd_valid[k]) rd_new[k] = rd_ready[k];
    end
  endfunction

  // LATE CAPTURES
  // A zero-delay run never shows a metastable first flop. While late_on is set, the first capture
  // after an input change that came within one source clock period of the edge is taken late with
  // late_percent chance: the old value is written back into meta just after the edge. frst_n is
  // released synchronously, so only its fall counts, within one clk period. The input changes are
  // watched only from late_watch on, which must lead late_on by a few fclk cycles.
  localparam int LATE_SYNCS = 10;
  localparam real LATE_SETTLE_NS = 0.001;
  localparam real LATE_WRITE_NS = 0.01;

  bit        late_watch = 0;
  bit        late_on = 0;
  int        late_percent = 0;
  bit [31:0] late_rng = 1;
  real       late_change [LATE_SYNCS];
  logic      late_last [LATE_SYNCS];
  real       late_capture [LATE_SYNCS];
  int        late_taken [LATE_SYNCS];
  string     late_names [LATE_SYNCS] = '{"u_fabric_reset_sync", "u_core_rst_sync", "u_core_hold_sync",
                                         "u_core_armed_sync", "u_core_hold_ack_sync", "u_acknowledge_sync",
                                         "u_fabric_hold_sync", "u_fabric_armed_sync", "u_fabric_hold_ack_sync",
                                         "u_request_sync"};

  function automatic bit late_draw();
    late_rng ^= late_rng << 13;
    late_rng ^= late_rng >> 17;
    late_rng ^= late_rng << 5;
    return late_rng % 100 < late_percent;
  endfunction

`define LATE_CAPTURE(INDEX, SYNC, SOURCE_EVENT, CAPTURE_CLOCK, WINDOW_NS, FALL_ONLY) \
  always @(SOURCE_EVENT) if (late_watch) begin \
    real edge_time; \
    edge_time = $realtime; \
    #(LATE_SETTLE_NS); \
    if (SYNC.d !== late_last[INDEX]) late_change[INDEX] = edge_time; \
    late_last[INDEX] = SYNC.d; \
  end \
  always @(posedge CAPTURE_CLOCK) if (late_watch) begin \
    bit old_value; \
    bit fresh; \
    real age; \
    old_value = !SYNC.d; \
    fresh = late_change[INDEX] > late_capture[INDEX]; \
    age = $realtime - late_change[INDEX]; \
    late_capture[INDEX] = $realtime; \
    if (late_on && fresh && age > 0.0 && age < (WINDOW_NS) && !(FALL_ONLY && !old_value) && late_draw()) begin \
      late_taken[INDEX]++; \
      #(LATE_WRITE_NS) SYNC.meta = old_value; \
    end \
  end

  `LATE_CAPTURE(0, dut.u_fabric_reset_sync, frst_n, fclk, period_ns, 1)
  `LATE_CAPTURE(1, dut.u_cdc.u_core_rst_sync, rst_n, fclk, period_ns, 0)
  `LATE_CAPTURE(2, dut.u_cdc.u_core_hold_sync, posedge clk, fclk, period_ns, 0)
  `LATE_CAPTURE(3, dut.u_cdc.u_core_armed_sync, posedge clk, fclk, period_ns, 0)
  `LATE_CAPTURE(4, dut.u_cdc.u_core_hold_ack_sync, posedge clk, fclk, period_ns, 0)
  `LATE_CAPTURE(5, dut.u_cdc.u_acknowledge_sync, posedge clk, fclk, period_ns, 0)
  `LATE_CAPTURE(6, dut.u_cdc.u_fabric_hold_sync, posedge fclk, clk, FCLK_PERIOD_NS, 0)
  `LATE_CAPTURE(7, dut.u_cdc.u_fabric_armed_sync, posedge fclk, clk, FCLK_PERIOD_NS, 0)
  `LATE_CAPTURE(8, dut.u_cdc.u_fabric_hold_ack_sync, posedge fclk, clk, FCLK_PERIOD_NS, 0)
  `LATE_CAPTURE(9, dut.u_cdc.u_request_sync, posedge fclk, clk, FCLK_PERIOD_NS, 0)
`undef LATE_CAPTURE

  // fclk edges at which the fabric half saw its synchronized reset high for exactly one edge
  int fabric_high_run = 0;
  int fabric_single_highs = 0;

  always @(posedge fclk) begin
    if (late_on && dut.fabric_rst_n) fabric_high_run++;
    else if (late_on) begin
      if (fabric_high_run == 1) fabric_single_highs++;
      fabric_high_run = 0;
    end
  end
`endif

  function automatic void sample_streams();
    vector_t expected;
    vector_t mask;
    bit last;
    int p;
    int kind;
    bit [7:0] token;

    // reset behaviour at the ports
    if (reset_in_effect()) begin
      for (int k = 0; k < 2; k++) begin
        if (wr_ready[k]) fail($sformatf("vec_wr%0d_ready high in core reset", k));
        if (rd_valid[k]) fail($sformatf("vec_rd%0d_valid high in core reset", k));
      end
      if (tok_in_ready) fail("tok_in_ready high in core reset");
      if (tok_out_valid) fail("tok_out_valid high in core reset");
    end
    if (!tok_in_ready) tok_in_ready_seen_low = 1;

    // write streams
    for (int k = 0; k < 2; k++) begin
      if (wr_ready[k] && wr_target[k] < 0 && !in_reset_window()) fail($sformatf("vec_wr%0d_ready high with the route closed", k));
      if (wr_valid[k] && wr_ready[k]) begin
        last_activity = cycle;
        drv_wr_valid[k] = 0;
        p = wr_target[k];
        if (p < 0) begin
          if (!in_reset_window()) fail($sformatf("vector taken by closed write stream %0d", k));
        end
        else begin
          cl.pmu[p].push_vector(wr_data[k]);
          wr_times[p].push_back(cycle);
          vectors_taken[p]++;
          last_vector_cycle[p] = cycle;
          if ((drv_wr_flags[k] & FLAG_DONE_AFTER) != 0) begin
            tq_data.push_back({4'd0, 1'b0, p[2:0]});
            tq_due.push_back(cycle + drv_wr_delay[k]);
          end
        end
      end
    end

    // read streams
    for (int k = 0; k < 2; k++) begin
      if (rd_stalled[k] && !in_reset_window()) begin
        if (!rd_valid[k]) fail($sformatf("vec_rd%0d_valid fell before the transfer", k));
        if (rd_data[k] !== rd_stalled_data[k]) fail($sformatf("vec_rd%0d_data changed before the transfer", k));
      end
      rd_stalled[k] = rd_valid[k] && !rd_ready[k];
      rd_stalled_data[k] = rd_data[k];
      if (rd_valid[k] && rd_source[k] < 0 && !in_reset_window()) fail($sformatf("vec_rd%0d_valid high with no route", k));
      if (rd_valid[k] && rd_ready[k] && !in_reset_window()) begin
        last_activity = cycle;
        p = rd_source[k];
        if (p >= 0) begin
          if (!cl.pmu[p].next_read(expected, mask, last)) fail($sformatf("vector on vec_rd%0d that PMU %0d does not owe", k, p));
          if (((rd_data[k] ^ expected) & mask) != 0) begin
            fail($sformatf("vec_rd%0d vector %0d of PMU %0d: got %h expected %h mask %h", k, vectors_read[p], p, rd_data[k], expected, mask));
          end
          rd_times[p].push_back(cycle);
          vectors_read[p]++;
          if (last && auto_release[p]) begin
            tq_data.push_back({4'd0, 1'b1, p[2:0]});
            tq_due.push_back(cycle + release_delay);
          end
        end
      end
    end

    // inbound tokens
    if (tok_in_valid && tok_in_ready && rst_n) begin
      last_activity = cycle;
      drv_tok_valid = 0;
      token = tok_in_data;
      p = int'(token[2:0]);
      if (token[3]) cl.release_token(p);
      else begin
        cl.done(p);
        done_times[p].push_back(cycle);
        if (done_with_pending[p] && last_vector_cycle[p] == cycle) done_with_hits++;
        done_with_pending[p] = 0;
      end
    end

    // outbound events
    if (tok_out_stalled && !in_reset_window()) begin
      if (!tok_out_valid) fail("tok_out_valid fell before the transfer");
      if (tok_out_data !== tok_out_stalled_data) fail("tok_out_data changed before the transfer");
    end
    tok_out_stalled = tok_out_valid && !tok_out_ready;
    tok_out_stalled_data = tok_out_data;
    if (tok_out_valid && tok_out_ready && !in_reset_window()) begin
      last_activity = cycle;
      token = tok_out_data;
      if (token[7:4] != 0) fail($sformatf("tok_out_data %h has upper bits set", token));
      p = int'(token[2:0]);
      kind = int'(token[3]);
      events_seen[p][kind]++;
      if (kind == 0 && events_seen[p][0] > cl.pmu[p].full_events) fail($sformatf("full event of PMU %0d without a commit", p));
      if (kind == 1 && events_seen[p][1] > cl.pmu[p].free_events) fail($sformatf("free event of PMU %0d without a free", p));
    end
  endfunction

  function automatic void plan_streams();
    for (int k = 0; k < 2; k++) begin
      if (!drv_wr_valid[k] && wq_data[k].size() > 0 && rst_n && chance(wr_valid_percent[k])) begin
        drv_wr_valid[k] = 1;
        drv_wr_data[k] = wq_data[k].pop_front();
        drv_wr_flags[k] = wq_flags[k].pop_front();
        drv_wr_delay[k] = wq_delay[k].pop_front();
        // a done sent with the last vector goes out in the same cycle when the link is free
        if ((drv_wr_flags[k] & FLAG_DONE_WITH) != 0 && wr_target[k] >= 0) begin
          tq_data.push_front({4'd0, 1'b0, wr_target[k][2:0]});
          tq_due.push_front(0);
          done_with_pending[wr_target[k]] = 1;
        end
      end
      drv_rd_ready[k] = !rd_hold[k] && chance(rd_ready_percent[k]);
    end
    // a token that is not yet due lets later tokens of other PMUs pass
    if (!drv_tok_valid && tq_data.size() > 0 && rst_n && chance(tok_valid_percent)) begin
      bit [7:0] held = 0;
      for (int i = 0; i < tq_data.size() && i < 16; i++) begin
        if (tq_due[i] <= cycle && !held[tq_data[i][2:0]]) begin
          drv_tok_valid = 1;
          drv_tok_data = {4'(rand32()), tq_data[i][3:0]};
          tq_data.delete(i);
          tq_due.delete(i);
          break;
        end
        held[tq_data[i][2:0]] = 1;
      end
    end
    drv_tok_out_ready = !tok_out_hold && chance(tok_out_ready_percent);
  endfunction

  // drop every queued transfer, as a producer and consumer in reset would
  function automatic void drop_traffic();
    for (int k = 0; k < 2; k++) begin
      wq_data[k].delete();
      wq_flags[k].delete();
      wq_delay[k].delete();
      drv_wr_valid[k] = 0;
      wr_target[k] = -1;
      rd_source[k] = -1;
      rd_stalled[k] = 0;
    end
    tq_data.delete();
    tq_due.delete();
    drv_tok_valid = 0;
    tok_out_stalled = 0;
  endfunction

  function automatic bit traffic_idle();
    return wq_data[0].size() == 0 && wq_data[1].size() == 0 && !drv_wr_valid[0] && !drv_wr_valid[1]
           && tq_data.size() == 0 && !drv_tok_valid;
  endfunction

  // AHB-LITE MASTER
  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;
  localparam bit [2:0] SINGLE = 3'b000;
  localparam bit [2:0] INCR = 3'b001;
  localparam bit [2:0] WRAP4 = 3'b010;
  localparam bit [2:0] INCR4 = 3'b011;
  localparam bit [2:0] INCR8 = 3'b101;
  localparam bit [2:0] INCR16 = 3'b111;
  localparam int CHECK_FULL = 0;
  localparam int CHECK_NONE = 1;
  localparam int RESP_ABORTED = 3;

  bit [31:0] beat_addr [$];
  bit        beat_write [$];
  bit [2:0]  beat_size [$];
  bit [1:0]  beat_trans [$];
  bit [2:0]  beat_burst [$];
  bit [31:0] beat_wdata [$];
  bit        beat_sel [$];
  int        beat_wait [$];
  int        beat_check [$];
  int        result_resp [$];
  bit [31:0] result_rdata [$];
  real       result_time [$];
  logic      other_slave_phase = 0;
  logic      other_slave_ready = 1;
  int        ahb_accesses = 0;

  bit        drv_ahb_sel = 0;
  bit [31:0] drv_ahb_addr = 0;
  bit [1:0]  drv_ahb_trans = IDLE;
  bit        drv_ahb_write = 0;
  bit [2:0]  drv_ahb_size = 3'b010;
  bit [2:0]  drv_ahb_burst = SINGLE;
  bit [3:0]  drv_ahb_prot = 4'b0011;
  bit [31:0] drv_ahb_wdata = 0;
  bit        drv_other_phase = 0;
  bit        drv_other_ready = 1;

  assign ahb_hready = other_slave_phase ? other_slave_ready : ahb_hreadyout;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hburst = SINGLE;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 0;
  end

  always @(negedge fclk) begin
    ahb_hsel = drv_ahb_sel;
    ahb_haddr = drv_ahb_addr;
    ahb_htrans = drv_ahb_trans;
    ahb_hwrite = drv_ahb_write;
    ahb_hsize = drv_ahb_size;
    ahb_hburst = drv_ahb_burst;
    ahb_hprot = drv_ahb_prot;
    ahb_hwdata = drv_ahb_wdata;
    other_slave_phase = drv_other_phase;
    other_slave_ready = drv_other_ready;
  end

  // one master process runs every beat list, with pipelined address and data phases
  bit ahb_request = 0;
  bit ahb_at_release = 0;                // first address phase at the edge that ends a fabric reset
  int ahb_timeout_fclk = 4000;

  initial begin
    forever begin
      wait (ahb_request);
      tests.ahb_run();
      ahb_request = 0;
    end
  end

  // WORKLOAD SIZE
  localparam int WORKLOAD_PASSES = 14;
  localparam int FULL_RATE_SIZE = 96;    // the specification's minimum at four buffers
  localparam int FULL_RATE_BUFFERS = 4;

  // TEST SEQUENCES
  // The sequences are class methods because a simulator that inlines module tasks into every caller
  // would build one huge coroutine from them.
  class cluster_tests;

    task automatic wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    task automatic wait_fclk(int n);
      repeat (n) @(posedge fclk);
    endtask

    task automatic wait_quiet(int quiet_cycles = 60, int limit = 20000);
      longint start = cycle;
      while (!(traffic_idle() && cycle - last_activity >= quiet_cycles)) begin
        @(posedge clk);
        if (cycle - start > limit) fail($sformatf("traffic did not settle within %0d cycles", limit));
      end
    endtask

    task automatic wait_reads(int p, int passes, int limit = 20000);
      longint start = cycle;
      while (cl.pmu[p].read_passes < passes) begin
        @(posedge clk);
        if (cycle - start > limit) fail($sformatf("PMU %0d read %0d of %0d passes", p, cl.pmu[p].read_passes, passes));
      end
    endtask

    // PRODUCER
    function automatic void queue_vector(int k, vector_t data, int flags = 0, int delay = 0);
      wq_data[k].push_back(data);
      wq_flags[k].push_back(flags);
      wq_delay[k].push_back(delay);
    endfunction

    // one pass of the PMU's write pattern, then its done as the mode says
    function automatic void queue_pass(int k, int p, int done_flag = FLAG_DONE_AFTER, int delay = 0);
      int n = cl.pmu[p].write_pattern.vectors();
      for (int v = 0; v < n; v++) queue_vector(k, random_vector(), v == n - 1 ? (FLAG_LAST | done_flag) : 0, delay);
    endfunction

    function automatic void queue_token(int p, bit kind, longint due = 0);
      tq_data.push_back({4'd0, kind, p[2:0]});
      tq_due.push_back(due);
    endfunction

    function automatic void ahb_clear();
      beat_addr.delete();
      beat_write.delete();
      beat_size.delete();
      beat_trans.delete();
      beat_burst.delete();
      beat_wdata.delete();
      beat_sel.delete();
      beat_wait.delete();
      beat_check.delete();
    endfunction

    function automatic void ahb_add(bit write, bit [31:0] addr, bit [31:0] wdata = 0, bit [1:0] trans = NONSEQ,
                                    bit [2:0] size = 3'b010, bit [2:0] burst = SINGLE, int check = CHECK_FULL,
                                    bit sel = 1, int wait_cycles = 0);
      beat_addr.push_back(addr);
      beat_write.push_back(write);
      beat_size.push_back(size);
      beat_trans.push_back(trans);
      beat_burst.push_back(burst);
      beat_wdata.push_back(wdata);
      beat_sel.push_back(sel);
      beat_wait.push_back(wait_cycles);
      beat_check.push_back(check);
    endfunction

    // the bus takes these at the next falling edge of fclk
    function automatic void drive_address(int b);
      bit [31:0] noise = rand32();
      if (b < 0) begin
        drv_ahb_sel = 0;
        drv_ahb_trans = IDLE;
        drv_ahb_addr = 0;
        drv_ahb_write = 0;
        drv_ahb_burst = SINGLE;
        return;
      end
      // only haddr[11:0] is decoded, and hprot is ignored
      drv_ahb_sel = beat_sel[b];
      drv_ahb_addr = {noise[31:12], beat_addr[b][11:0]};
      drv_ahb_prot = noise[3:0];
      drv_ahb_trans = beat_trans[b];
      drv_ahb_write = beat_write[b];
      drv_ahb_size = beat_size[b];
      drv_ahb_burst = beat_burst[b];
    endfunction

    function automatic string register_name(bit [31:0] addr);
      string status_names [12] = '{"STATE", "WR_POS01", "WR_POS2", "RD_POS01", "RD_POS2", "EV_WR", "EV_RD", "EV_REPLAY",
                                   "EV_WSTALL", "EV_RSTALL", "ERROR", "CHECK"};
      int pmu = int'(addr[11:8]) - 1;
      int offset = int'(addr[7:0]);
      if (pmu < 0 || pmu > 7) return $sformatf("cluster offset %h", addr[11:0]);
      if (offset >= PMU_STATE && offset <= PMU_CHECK) return $sformatf("PMU %0d %s", pmu, status_names[(offset - PMU_STATE) / 4]);
      if (offset >= PMU_SHADOW && offset <= 'hAC) return $sformatf("PMU %0d shadow %s", pmu, status_names[(offset - PMU_SHADOW) / 4]);
      return $sformatf("PMU %0d offset %h", pmu, addr[7:0]);
    endfunction

    // compare one finished data phase with the model
    function automatic void ahb_judge(int b, int resp, bit [31:0] rdata);
      int expected;
      bit [31:0] model_rdata;
      bit [31:0] mask;
      if (beat_check[b] == CHECK_NONE) return;
      expected = cl.access(beat_write[b], beat_addr[b], beat_size[b], beat_wdata[b], model_rdata, mask);
      if (expected != RESP_EITHER && resp != expected) begin
        if (beat_write[b]) fail($sformatf("AHB write %h size %0d: response %0d, expected %0d (0 OKAY, 1 ERROR)", beat_addr[b], beat_size[b], resp, expected));
        else fail($sformatf("AHB read %h size %0d: response %0d, expected %0d (0 OKAY, 1 ERROR)", beat_addr[b], beat_size[b], resp, expected));
      end
      if (!beat_write[b] && resp == RESP_OKAY && beat_check[b] == CHECK_FULL && ((rdata ^ model_rdata) & mask) != 0) begin
        fail($sformatf("AHB read of %s: got %h expected %h (mask %h)", register_name(beat_addr[b]), rdata, model_rdata, mask));
      end
    endfunction

    task automatic ahb_execute();
      ahb_request = 1;
      wait (!ahb_request);
    endtask

    task automatic ahb_run();
      int n;
      int next;
      int address_beat;
      int data_beat;
      int waited;
      bit error_first;
      int resp;
      n = beat_addr.size();
      result_resp.delete();
      result_rdata.delete();
      result_time.delete();
      for (int b = 0; b < n; b++) begin
        result_resp.push_back(RESP_ABORTED);
        result_rdata.push_back(0);
        result_time.push_back(0.0);
      end
      @(posedge fclk);
      if (!frst_n && !ahb_at_release) return;
      address_beat = 0;
      data_beat = -1;
      next = 1;
      drive_address(0);

      // No data phase comes before this address phase, so the interconnect gives HREADY from its
      // default slave, high, whatever the slave drives in reset.
      if (ahb_at_release) begin
        drv_other_phase = 1;
        drv_other_ready = 1;
      end

      waited = 0;
      error_first = 0;
      while (address_beat >= 0 || data_beat >= 0) begin
        @(posedge fclk);
        if (!frst_n) begin
          drive_address(-1);
          drv_other_phase = 0;
          return;
        end
        if (ahb_hready) begin
          if (data_beat >= 0) begin
            resp = RESP_OKAY;
            if (beat_sel[data_beat]) begin
              resp = ahb_hresp ? RESP_ERROR : RESP_OKAY;
              if (beat_trans[data_beat][1] == 0 && (resp != RESP_OKAY || waited != 0))
                fail($sformatf("AHB IDLE or BUSY beat at %h did not get a zero-wait OKAY", beat_addr[data_beat]));
              if (resp == RESP_ERROR && !error_first) fail($sformatf("AHB ERROR at %h without its first cycle", beat_addr[data_beat]));
              if (resp == RESP_ERROR && !beat_write[data_beat] && ahb_hrdata != 0) fail($sformatf("AHB read %h: ERROR with data %h", beat_addr[data_beat], ahb_hrdata));
            end
            result_resp[data_beat] = resp;
            result_rdata[data_beat] = ahb_hrdata;
            result_time[data_beat] = $realtime;
            if (beat_trans[data_beat][1] && beat_sel[data_beat]) begin
              ahb_accesses++;
              ahb_judge(data_beat, resp, ahb_hrdata);
            end
          end
          data_beat = address_beat;
          address_beat = next < n ? next : -1;
          if (next < n) next++;
          waited = 0;
          error_first = 0;
          if (data_beat >= 0) begin
            drv_ahb_wdata = beat_write[data_beat] ? beat_wdata[data_beat] : rand32();
            drv_other_phase = !beat_sel[data_beat] && beat_trans[data_beat][1];
            drv_other_ready = beat_wait[data_beat] == 0;
          end
          else drv_other_phase = 0;
          drive_address(address_beat);
        end
        else begin
          if (error_first && !(ahb_hresp && ahb_hreadyout)) fail("AHB ERROR response not completed in its second cycle");
          error_first = !other_slave_phase && ahb_hresp;
          waited++;
          if (waited > ahb_timeout_fclk) fail($sformatf("AHB access at %h hung", beat_addr[data_beat]));
          if (other_slave_phase) drv_other_ready = waited >= beat_wait[data_beat];
        end
      end
      drv_other_phase = 0;
    endtask

    task automatic ahb_write(bit [31:0] addr, bit [31:0] data, int check = CHECK_FULL);
      ahb_clear();
      ahb_add(1, addr, data, NONSEQ, 3'b010, SINGLE, check);
      ahb_execute();
    endtask

    task automatic ahb_read(bit [31:0] addr, output bit [31:0] data, input int check = CHECK_FULL);
      ahb_clear();
      ahb_add(0, addr, 0, NONSEQ, 3'b010, SINGLE, check);
      ahb_execute();
      data = result_rdata[0];
    endtask

    task automatic ahb_check(bit [31:0] addr);
      bit [31:0] data;
      ahb_read(addr, data);
    endtask

    // an access whose response the caller judges
    task automatic ahb_raw(bit write, bit [31:0] addr, bit [31:0] wdata, output int resp, output bit [31:0] rdata);
      ahb_clear();
      ahb_add(write, addr, wdata, NONSEQ, 3'b010, SINGLE, CHECK_NONE);
      ahb_execute();
      resp = result_resp[0];
      rdata = result_rdata[0];
    endtask

    task automatic expect_error(bit write, bit [31:0] addr, bit [31:0] wdata, string what);
      int resp;
      bit [31:0] rdata;
      ahb_raw(write, addr, wdata, resp, rdata);
      if (resp != RESP_ERROR) fail($sformatf("%s: OKAY where ERROR was due", what));
    endtask

    // CONFIGURATION
    function automatic bit [31:0] buffer_word(int buffers, int size);
      return ((buffers - 1) << 16) | size;
    endfunction

    task automatic program_pmu(int p, int buffers, int size, pattern wp, pattern rp);
      bit [31:0] base = pmu_address(p, 0);
      if (cl.pmu[p].run) ahb_write(base + PMU_CTRL, 0);
      ahb_clear();
      ahb_add(1, base + PMU_BUFFER, buffer_word(buffers, size), NONSEQ, 3'b010, INCR);
      ahb_add(1, base + PMU_WR_BASE, wp.base_word(), SEQ, 3'b010, INCR);
      for (int d = 0; d < 3; d++) ahb_add(1, base + PMU_WR_DIM0 + 4 * d, wp.dim_word(d), SEQ, 3'b010, INCR);
      ahb_add(1, base + PMU_RD_BASE, rp.base_word(), SEQ, 3'b010, INCR);
      for (int d = 0; d < 3; d++) ahb_add(1, base + PMU_RD_DIM0 + 4 * d, rp.dim_word(d), SEQ, 3'b010, INCR);
      ahb_execute();
    endtask

    task automatic start_pmu(int p);
      longint issued = cycle;
      ahb_write(pmu_address(p, PMU_CTRL), 1);
      if (!cl.pmu[p].run) fail($sformatf("PMU %0d refused a legal start", p));
      started_at[p] = issued;
    endtask

    task automatic configure_pmu(int p, int buffers, int size, pattern wp, pattern rp);
      program_pmu(p, buffers, size, wp, rp);
      start_pmu(p);
    endtask

    task automatic stop_pmu(int p);
      ahb_write(pmu_address(p, PMU_CTRL), 0);
      ahb_check(pmu_address(p, PMU_STATE));
    endtask

    // ROUTES
    function automatic int route_offset(int s);
      return REG_WR_ROUTE0 + 4 * s;
    endfunction

    task automatic wait_route_idle(int s, int limit = 400);
      bit [31:0] value;
      int tries = 0;
      forever begin
        ahb_read(route_offset(s), value, CHECK_NONE);
        if (value[8]) break;
        tries++;
        if (tries > limit) fail($sformatf("route %0d never became idle", s));
      end
      cl.route_busy[s] = 0;
    endtask

    task automatic open_write_route(int k, int p);
      wr_target[k] = p;
      ahb_write(route_offset(k), 32'h10 | p);
      if (!cl.route_en[k]) fail($sformatf("write route %0d to PMU %0d was not opened", k, p));
    endtask

    task automatic close_write_route(int k, bit wait_idle = 1);
      ahb_write(route_offset(k), {29'd0, cl.route_pmu[k]});
      if (wait_idle) begin
        wait_route_idle(k);
        wr_target[k] = -1;
      end
    endtask

    task automatic open_read_route(int k, int p);
      rd_source[k] = p;
      ahb_write(route_offset(2 + k), 32'h10 | p);
      if (!cl.route_en[2 + k]) fail($sformatf("read route %0d to PMU %0d was not opened", k, p));
    endtask

    task automatic close_read_route(int k, bit wait_idle = 1);
      ahb_write(route_offset(2 + k), {29'd0, cl.route_pmu[2 + k]});
      if (wait_idle) begin
        wait_route_idle(2 + k);
        rd_source[k] = -1;
      end
    endtask

    task automatic close_all_routes();
      for (int k = 0; k < 2; k++) begin
        if (cl.route_en[k]) close_write_route(k);
        if (cl.route_en[2 + k]) close_read_route(k);
      end
    endtask

    // STATUS CHECKS
    // The stall counters have no exact figure, but neither can pass the cycles since the start.
    // Replays of the two sides that meet in one cycle count once.
    task automatic check_pmu_status(int p);
      int unsigned replay_low;
      int unsigned replay_high;
      ahb_clear();
      for (int offset = PMU_STATE; offset <= PMU_CHECK; offset += 4) ahb_add(0, pmu_address(p, offset), 0, offset == PMU_STATE ? NONSEQ : SEQ, 3'b010, INCR);
      ahb_execute();
      for (int r = 8; r <= 9; r++)
        if (result_rdata[r] > cycle - started_at[p]) fail($sformatf("PMU %0d stall counter %0d reads %0d, %0d cycles after its start", p, r - 7, result_rdata[r], cycle - started_at[p]));
      wstall_seen[p] = result_rdata[8];
      rstall_seen[p] = result_rdata[9];
      if (!cl.pmu[p].exact_replay) begin
        replay_low = cl.pmu[p].replay_write > cl.pmu[p].replay_read ? cl.pmu[p].replay_write : cl.pmu[p].replay_read;
        replay_high = cl.pmu[p].replay_write + cl.pmu[p].replay_read;
        if (result_rdata[7] < replay_low || result_rdata[7] > replay_high)
          fail($sformatf("PMU %0d EV_REPLAY %0d outside %0d to %0d", p, result_rdata[7], replay_low, replay_high));
      end
    endtask

    task automatic check_events(int p);
      if (events_seen[p][0] != cl.pmu[p].full_events) fail($sformatf("PMU %0d sent %0d full events, expected %0d", p, events_seen[p][0], cl.pmu[p].full_events));
      if (events_seen[p][1] != cl.pmu[p].free_events) fail($sformatf("PMU %0d sent %0d free events, expected %0d", p, events_seen[p][1], cl.pmu[p].free_events));
    endtask

    task automatic check_drained(int p);
      for (int k = 0; k < 2; k++)
        if (rd_source[k] == p && cl.pmu[p].owed_reads() > 0)
          fail($sformatf("PMU %0d still owes %0d vectors on vec_rd%0d", p, cl.pmu[p].owed_reads(), k));
    endtask

    task automatic check_all_events();
      for (int p = 0; p < 8; p++) check_events(p);
    endtask

    // RATES
    function automatic real stream_rate(bit read_side, int p, int first, int last);
      longint t0;
      longint t1;
      if (read_side) begin
        t0 = rd_times[p][first];
        t1 = rd_times[p][last];
      end
      else begin
        t0 = wr_times[p][first];
        t1 = wr_times[p][last];
      end
      if (t1 <= t0) return 0.0;
      return 32.0 * real'(last - first) / (real'(t1 - t0) * period_ns);
    endfunction

    function automatic void note_rate(string where, real rate);
      if (rate < min_rate) begin
        min_rate = rate;
        min_rate_where = where;
      end
    endfunction

    function automatic pattern make_pattern(int base, int s0, int c0, int s1 = 0, int c1 = 1, int s2 = 0, int c2 = 1);
      pattern p = new();
      p.set(base, s0, c0, s1, c1, s2, c2);
      return p;
    endfunction

    task automatic bench_start();
      traffic_on = 1;
      rst_fall_cycle = cycle;
      fabric_reset_cycles = 8;
      fabric_reset_go = 1;
      core_reset_ns = 30.0 * period_ns + 7.4;
      core_reset_go = 1;
      wait (!core_reset_go);
      rst_rise_cycle = cycle;
      wait_fclk(12);
    endtask

    task automatic open_pair(int p, int write_stream, int read_stream);
      open_write_route(write_stream, p);
      open_read_route(read_stream, p);
    endtask

    task automatic check_pmu(int p);
      check_pmu_status(p);
      check_events(p);
      check_drained(p);
      if (cl.pmu[p].read_passes > 0 && rstall_seen[p] == 0) fail($sformatf("PMU %0d read a pass without a read stall", p));
    endtask

    // WORKLOAD
    task automatic test_workload();
      pattern write_set[3];
      pattern read_set[3];
      int first_pmu[12];
      int second_pmu[12];
      int set;
      int q;
      int a;
      int b;
      int rk;
      int n;
      int latency;
      real rate[4];
      // unit, stride 2 and stride 3 each way, every pattern covering the 96 words once
      write_set[0] = make_pattern(0, 1, 12);
      read_set[0] = make_pattern(95, -2, 6, -1, 2);
      write_set[1] = make_pattern(0, 2, 6, 1, 2);
      read_set[1] = make_pattern(0, 1, 12);
      write_set[2] = make_pattern(0, 3, 4, 1, 3);
      read_set[2] = make_pattern(95, -3, 4, -1, 3);

      // each set visits every PMU; neighbouring phases share no PMU
      for (int ph = 0; ph < 12; ph++) begin
        set = ph / 4;
        q = ph % 4;
        case (set)
          0: begin
            first_pmu[ph] = 2 * q;
            second_pmu[ph] = 2 * q + 1;
          end
          1: begin
            first_pmu[ph] = (2 * q + 1) % 8;
            second_pmu[ph] = (2 * q + 2) % 8;
          end
          default: begin
            first_pmu[ph] = q + 1;
            second_pmu[ph] = (q + 5) % 8;
          end
        endcase
      end

      configure_pmu(first_pmu[0], FULL_RATE_BUFFERS, FULL_RATE_SIZE, write_set[0], read_set[0]);
      configure_pmu(second_pmu[0], FULL_RATE_BUFFERS, FULL_RATE_SIZE, write_set[0], read_set[0]);
      latency = -1;
      for (int ph = 0; ph < 12; ph++) begin
        a = first_pmu[ph];
        b = second_pmu[ph];
        set = ph / 4;
        rk = ph % 2;
        open_write_route(0, a);
        open_write_route(1, b);
        open_read_route(rk, a);
        open_read_route(1 - rk, b);
        wr_times[a].delete();
        rd_times[a].delete();
        done_times[a].delete();
        wr_times[b].delete();
        rd_times[b].delete();
        done_times[b].delete();

        // dones go with the last vector of each pass, except the first of the run, which waits
        // until its pass is written, to time done to data
        for (int pass = 0; pass < WORKLOAD_PASSES; pass++) begin
          if (ph == 0 && pass == 0) queue_pass(0, a, FLAG_DONE_AFTER, 40);
          else queue_pass(0, a, FLAG_DONE_WITH);
          queue_pass(1, b, FLAG_DONE_WITH);
        end
        if (set == 1) open_latency_window();
        fork
          begin
            wait_reads(a, WORKLOAD_PASSES);
            wait_reads(b, WORKLOAD_PASSES);
          end
          begin
            if (ph < 11) begin
              configure_pmu(first_pmu[ph + 1], FULL_RATE_BUFFERS, FULL_RATE_SIZE, write_set[(ph + 1) / 4], read_set[(ph + 1) / 4]);
              configure_pmu(second_pmu[ph + 1], FULL_RATE_BUFFERS, FULL_RATE_SIZE, write_set[(ph + 1) / 4], read_set[(ph + 1) / 4]);
            end
          end
        join
        wait_quiet();
        if (set == 1) close_latency_window();
        if (ph == 0) latency = int'(rd_times[a][0] - done_times[a][0]);

        // steady state: the first five passes and the last one are left out
        n = cl.pmu[a].write_pattern.vectors();
        rate[0] = stream_rate(0, a, 5 * n, 13 * n);
        rate[1] = stream_rate(1, a, 5 * n, 13 * n);
        rate[2] = stream_rate(0, b, 5 * n, 13 * n);
        rate[3] = stream_rate(1, b, 5 * n, 13 * n);
        note_rate($sformatf("PMU %0d write", a), rate[0]);
        note_rate($sformatf("PMU %0d read", a), rate[1]);
        note_rate($sformatf("PMU %0d write", b), rate[2]);
        note_rate($sformatf("PMU %0d read", b), rate[3]);
        $display("phase %0d: PMU %0d write %0.2f read %0.2f GB/s, PMU %0d write %0.2f read %0.2f GB/s",
                 ph, a, rate[0], rate[1], b, rate[2], rate[3]);
        check_pmu(a);
        check_pmu(b);
        close_all_routes();
      end
      check_all_events();
      latency_sweep();
      $display("FIGURE min_gbps %0.2f", min_rate);
      $display("lowest rate: %s", min_rate_where);
      $display("FIGURE done_to_read_cycles %0d", latency);
      $display("done to read: from the done token taken at tok_in, with its pass already written, to the first vector of that buffer valid at vec_rd");
      report_latency();
      if (min_rate < 32.0 / period_ns - 0.005) fail($sformatf("%s ran at %0.2f GB/s, below one vector a cycle", min_rate_where, min_rate));
    endtask

    // READ LATENCY
    // Measured from the read generator's issue inside each PMU, on unit-stride patterns without
    // bank conflicts and with vec_rdK_ready high: the workload's unit-stride phases and a sweep of
    // every PMU over both read streams.
    task automatic open_latency_window();
      for (int p = 0; p < 8; p++) issue_cycles[p].delete();
      latency_window = 1;
    endtask

    task automatic close_latency_window();
      latency_window = 0;
      for (int p = 0; p < 8; p++)
        if (issue_cycles[p].size() != 0) fail($sformatf("PMU %0d issued %0d read vectors that no read stream showed", p, issue_cycles[p].size()));
    endtask

    task automatic latency_sweep();
      pattern unit16 = make_pattern(0, 1, 16);
      for (int p = 0; p < 8; p++) begin
        configure_pmu(p, 1, 128, unit16, unit16);
        open_write_route(0, p);
        for (int k = 0; k < 2; k++) begin
          queue_pass(0, p);
          wait_quiet();
          open_latency_window();
          open_read_route(k, p);
          wait_reads(p, k + 1);
          wait_quiet();
          close_latency_window();
          close_read_route(k);
        end
        close_write_route(0);
        check_pmu(p);
        stop_pmu(p);
      end
      check_all_events();
    endtask

    // +latency_limit=N lowers the bar, to show the check failing
    task automatic report_latency();
`ifdef INTERNAL_PROBES
      int measured = 0;
      if (!$value$plusargs("latency_limit=%d", latency_limit)) latency_limit = 8;
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 2; k++) begin
          measured += latency_count[p][k];
          if (latency_count[p][k] == 0) fail($sformatf("read latency: no vector of PMU %0d measured on vec_rd%0d", p, k));
        end
      end
      if (measured == 0) fail("read latency: no vector measured");
      $display("FIGURE read_latency_cycles %0d", latency_max);
      $display("read latency: %0d vectors, largest at %s, from the issue register to vec_rdK_data", measured, latency_where);
      $display("read latency by PMU 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", latency_pmu_max[0], latency_pmu_max[1], latency_pmu_max[2],
               latency_pmu_max[3], latency_pmu_max[4], latency_pmu_max[5], latency_pmu_max[6], latency_pmu_max[7]);
      if (latency_max > latency_limit) fail($sformatf("read latency %0d cycles at %s, above %0d", latency_max, latency_where, latency_limit));
`else
      $display("read latency: not measured, the bench was built without INTERNAL_PROBES");
`endif
    endtask

    // BANK CONFLICTS
    task automatic check_rate(int p, bit read_side, int ways);
      int n;
      int first;
      real per_vector;
      n = read_side ? cl.pmu[p].read_pattern.vectors() : cl.pmu[p].write_pattern.vectors();
      // a conflicted write stream is measured once the write FIFO has filled
      if (read_side) first = 2;
      else if (ways == 1) first = 6;
      else first = n >= 24 ? 16 : n / 2;
      if (n - 1 - first < 1) return;
      if (read_side) per_vector = real'(rd_times[p][n - 1] - rd_times[p][first]) / real'(n - 1 - first);
      else per_vector = real'(wr_times[p][n - 1] - wr_times[p][first]) / real'(n - 1 - first);
      if (per_vector < ways - 0.01 || per_vector > ways + 0.01)
        fail($sformatf("PMU %0d: %0d-way %s conflicts took %0.2f cycles a vector", p, ways, read_side ? "read" : "write", per_vector));
    endtask

    // one pass written with no read route, then read back; a second PMU runs on the other streams
    task automatic conflict_pair(int p0, int size0, pattern wp0, pattern rp0, int write_ways0, int read_ways0,
                                 int p1, int size1, pattern wp1, pattern rp1, int write_ways1, int read_ways1);
      configure_pmu(p0, 1, size0, wp0, rp0);
      configure_pmu(p1, 1, size1, wp1, rp1);
      wr_times[p0].delete();
      rd_times[p0].delete();
      wr_times[p1].delete();
      rd_times[p1].delete();
      open_write_route(0, p0);
      open_write_route(1, p1);
      queue_pass(0, p0);
      queue_pass(1, p1);
      wait_quiet();
      check_rate(p0, 0, write_ways0);
      check_rate(p1, 0, write_ways1);
      check_pmu_status(p0);
      check_pmu_status(p1);

      // the release comes before the read pass and waits for it
      auto_release[p0] = 0;
      auto_release[p1] = 0;
      queue_token(p0, 1);
      queue_token(p1, 1);
      wait_quiet();
      ahb_check(pmu_address(p0, PMU_STATE));
      ahb_check(pmu_address(p1, PMU_STATE));
      close_write_route(0);
      close_write_route(1);
      open_read_route(0, p0);
      open_read_route(1, p1);
      wait_reads(p0, 1);
      wait_reads(p1, 1);
      wait_quiet();
      auto_release[p0] = 1;
      auto_release[p1] = 1;
      check_rate(p0, 1, read_ways0);
      check_rate(p1, 1, read_ways1);
      check_pmu(p0);
      check_pmu(p1);
      close_all_routes();
    endtask

    task automatic test_conflicts();
      pattern eight_write = make_pattern(0, 16, 2, 1, 16);
      pattern eight_read = make_pattern(255, -16, 2, -1, 16);
      pattern sweep = make_pattern(0, 6, 2, 1, 16);

      // The second dimension moves each conflict over every bank. Every PMU first replays every
      // lane but lane 0 on every bank, then runs one conflict-free vector per cycle on every bank.
      for (int p = 0; p < 8; p += 2) conflict_pair(p, 256, eight_write, eight_read, 8, 8, p + 1, 256, eight_write, eight_read, 8, 8);
      for (int p = 0; p < 8; p += 2) conflict_pair(p, 128, sweep, sweep, 1, 1, p + 1, 128, sweep, sweep, 1, 1);
      conflict_pair(0, 96, make_pattern(0, 4, 2, 1, 16), make_pattern(75, -4, 2, -1, 16), 2, 2,
                    1, 160, make_pattern(0, 8, 2, 1, 16), make_pattern(135, -8, 2, -1, 16), 4, 4);
      // every lane on one word: the highest lane's data is kept
      conflict_pair(3, 32, make_pattern(0, 0, 1, 1, 32), make_pattern(0, 1, 4), 8, 1,
                    4, 224, make_pattern(0, 12, 2, 1, 16), make_pattern(195, -12, 2, -1, 16), 2, 2);
      conflict_pair(5, 256, make_pattern(0, 1, 32), make_pattern(0, 4, 8, 1, 4), 1, 2,
                    6, 128, make_pattern(0, 6, 2, 1, 6), make_pattern(0, 6, 2, 1, 6), 1, 1);
      for (int p = 0; p < 8; p++) stop_while_reading(p);
      check_all_events();
    endtask

    // a stop under 8-way read conflicts ends at a vector boundary and still delivers what was issued
    task automatic stop_while_reading(int p);
      int read_before;
      configure_pmu(p, 4, 128, make_pattern(0, 16, 1, 1, 8), make_pattern(0, 16, 1, 1, 8));
      auto_release[p] = 0;
      open_write_route(0, p);
      for (int i = 0; i < 4; i++) queue_pass(0, p);
      wait_quiet();
      read_before = vectors_read[p];
      open_read_route(0, p);
      while (vectors_read[p] < read_before + 12) @(posedge clk);
      cl.pmu[p].drain_on_stop = 1;
      stop_pmu(p);
      wait_quiet();
      check_pmu_status(p);
      check_events(p);
      auto_release[p] = 1;
      start_pmu(p);
      cl.pmu[p].exact_replay = 0;
      queue_pass(0, p);
      queue_pass(0, p);
      wait_reads(p, 2);
      wait_quiet();
      check_pmu(p);
      close_all_routes();
    endtask

    // TOKENS
    task automatic back_to_back_tokens(int p, int buffers, int read_stream);
      pattern unit16 = make_pattern(0, 1, 16);
      configure_pmu(p, buffers, 128, unit16, unit16);
      auto_release[p] = 0;
      open_write_route(0, p);

      // done then release in consecutive cycles, the pass already written
      queue_pass(0, p, 0);
      wait_quiet();
      check_pmu_status(p);
      queue_token(p, 0);
      queue_token(p, 1);
      wait_quiet();
      check_pmu_status(p);
      open_read_route(read_stream, p);
      wait_reads(p, 1);
      wait_quiet();
      check_pmu_status(p);

      // release ahead of the done finds no full buffer
      queue_pass(0, p, 0);
      wait_quiet();
      queue_token(p, 1);
      queue_token(p, 0);
      wait_quiet();
      wait_reads(p, 2);
      check_pmu_status(p);
      ahb_check(REG_ERRORS);
      queue_token(p, 1);
      wait_quiet();
      check_pmu_status(p);
      ahb_write(pmu_address(p, PMU_ERROR), 3);
      ahb_check(pmu_address(p, PMU_ERROR));
      ahb_check(REG_ERRORS);
      check_events(p);
      auto_release[p] = 1;
      close_write_route(0);
      close_read_route(read_stream);
    endtask

    // a done that reaches the PMU before the last vector of its pass is written waits for it
    task automatic done_before_data(int p, int buffers);
      pattern unit4 = make_pattern(0, 1, 4);
      bit [31:0] value;
      int full_before;
      configure_pmu(p, buffers, 32, unit4, unit4);
      open_write_route(0, p);
      full_before = events_seen[p][0];
      ahb_write(REG_HALT, 32'h1 << p);
      wait_cycles(20);
      queue_pass(0, p, FLAG_DONE_WITH);
      wait_cycles(100);
      ahb_read(pmu_address(p, PMU_STATE), value, CHECK_NONE);
      if (value[19:16] != 1 || value[8:6] != 0) fail($sformatf("halted PMU %0d with a done and no written pass: STATE %h", p, value));
      ahb_read(pmu_address(p, PMU_ERROR), value, CHECK_NONE);
      if (value != 0) fail($sformatf("halted PMU %0d: ERROR %h", p, value));
      if (events_seen[p][0] != full_before) fail($sformatf("PMU %0d sent a full event before its pass was written", p));
      ahb_write(REG_HALT, 0);
      wait_quiet();
      check_pmu_status(p);
      check_events(p);

      // without halt: the last vector is held back while the done goes ahead
      for (int i = 0; i < 3; i++) queue_vector(0, random_vector());
      wait_quiet();
      queue_token(p, 0);
      wait_quiet();
      check_pmu_status(p);
      check_events(p);
      queue_vector(0, random_vector());
      wait_quiet();
      check_pmu_status(p);
      open_read_route(0, p);
      wait_reads(p, 2);
      wait_quiet();
      check_pmu(p);
      close_all_routes();
    endtask

    // dones of passes held in the skid buffer and write FIFO wait while every buffer is full
    task automatic dones_while_full(int p, int buffers);
      pattern unit4 = make_pattern(0, 1, 4);
      bit [31:0] value;
      configure_pmu(p, buffers, 32, unit4, unit4);
      open_pair(p, 0, 0);
      rd_hold[0] = 1;
      for (int i = 0; i < buffers + 4; i++) queue_pass(0, p);
      wait_cycles(300);
      ahb_read(pmu_address(p, PMU_STATE), value, CHECK_NONE);
      if (cl.pmu[p].pending_done < 2) fail($sformatf("PMU %0d: only %0d whole passes waited behind full buffers", p, cl.pmu[p].pending_done));
      if (value[8:6] != buffers || value[19:16] != cl.pmu[p].pending_done)
        fail($sformatf("PMU %0d with every buffer full: STATE %h, expected F %0d and %0d pending dones", p, value, buffers, cl.pmu[p].pending_done));
      ahb_read(pmu_address(p, PMU_ERROR), value, CHECK_NONE);
      if (value != 0) fail($sformatf("PMU %0d with every buffer full: ERROR %h", p, value));
      check_events(p);
      rd_hold[0] = 0;
      wait_reads(p, buffers + 4);
      wait_quiet();
      check_pmu(p);
      if (wstall_seen[p] == 0) fail($sformatf("PMU %0d shows no write stall after its buffers filled", p));
      close_all_routes();
    endtask

    task automatic test_tokens();
      pattern unit16 = make_pattern(0, 1, 16);

      // early dones wait for their passes
      configure_pmu(0, 4, 128, unit16, unit16);
      open_pair(0, 0, 0);
      for (int i = 0; i < 3; i++) queue_token(0, 0);
      wait_quiet();
      check_pmu_status(0);
      for (int i = 0; i < 3; i++) queue_pass(0, 0, 0);
      queue_pass(0, 0);
      wait_reads(0, 4);
      wait_quiet();
      check_pmu(0);
      close_all_routes();

      // a done that overtakes its data while the only buffer is full
      configure_pmu(1, 1, 128, unit16, unit16);
      open_write_route(0, 1);
      queue_pass(0, 1);
      wait_quiet();
      check_pmu_status(1);
      queue_pass(0, 1, 0);
      queue_token(1, 0);
      wait_cycles(150);
      if (wq_data[0].size() == 0) fail("the write stream was never held back by the full buffer");
      check_pmu_status(1);
      open_read_route(1, 1);
      wait_reads(1, 2);
      wait_quiet();
      check_pmu(1);
      close_all_routes();

      // the same with four full buffers
      configure_pmu(4, 4, 128, unit16, unit16);
      open_write_route(1, 4);
      for (int i = 0; i < 4; i++) queue_pass(1, 4);
      wait_quiet();
      queue_pass(1, 4, 0);
      queue_token(4, 0);
      wait_cycles(150);
      if (wq_data[1].size() == 0) fail("the write stream was never held back by four full buffers");
      check_pmu_status(4);
      open_read_route(0, 4);
      wait_reads(4, 5);
      wait_quiet();
      check_pmu(4);
      close_all_routes();

      // done in the cycle of the last vector, at four buffers and at one
      configure_pmu(2, 4, 128, unit16, unit16);
      configure_pmu(3, 1, 128, unit16, unit16);
      open_pair(2, 0, 0);
      open_pair(3, 1, 1);
      done_with_hits = 0;
      for (int i = 0; i < 6; i++) begin
        queue_pass(0, 2, FLAG_DONE_WITH);
        queue_pass(1, 3, FLAG_DONE_WITH);
      end
      wait_reads(2, 6);
      wait_reads(3, 6);
      wait_quiet();
      if (done_with_hits < 3) fail($sformatf("only %0d dones were taken in the cycle of their last vector", done_with_hits));
      check_pmu(2);
      check_pmu(3);
      close_all_routes();

      back_to_back_tokens(5, 1, 1);
      back_to_back_tokens(6, 4, 0);

      // the counterexamples of the buffer protocol model
      done_before_data(2, 1);
      done_before_data(3, 4);
      dones_while_full(4, 4);
      dones_while_full(5, 1);

      // pending done overflow
      configure_pmu(7, 1, 128, unit16, unit16);
      for (int i = 0; i < MAX_PENDING; i++) queue_token(7, 0);
      wait_quiet();
      check_pmu_status(7);
      ahb_check(REG_ERRORS);
      queue_token(7, 0);
      wait_quiet();
      check_pmu_status(7);
      ahb_check(REG_ERRORS);
      ahb_write(pmu_address(7, PMU_ERROR), 0);
      ahb_check(pmu_address(7, PMU_ERROR));
      ahb_write(pmu_address(7, PMU_ERROR), 1);
      ahb_check(pmu_address(7, PMU_ERROR));
      ahb_check(REG_ERRORS);

      // stopping drops pending tokens, and a stopped PMU ignores tokens
      stop_pmu(7);
      check_pmu_status(7);
      queue_token(7, 0);
      queue_token(7, 1);
      wait_quiet();
      check_pmu_status(7);

      // a stop discards the vectors waiting for a full buffer and drops their dones
      configure_pmu(6, 1, 32, make_pattern(0, 1, 4), make_pattern(0, 1, 4));
      open_write_route(0, 6);
      for (int i = 0; i < 5; i++) queue_pass(0, 6);
      wait_cycles(200);
      if (wq_data[0].size() == 0) fail("the write stream was never held back by the full buffer");
      stop_pmu(6);
      wait_quiet();
      check_pmu_status(6);
      start_pmu(6);
      queue_pass(0, 6);
      queue_pass(0, 6);
      open_read_route(0, 6);
      wait_reads(6, 2);
      wait_quiet();
      check_pmu(6);
      close_all_routes();

      // release with no full buffer, then an overflow: the first code is kept
      configure_pmu(7, 4, 128, unit16, unit16);
      queue_token(7, 1);
      wait_quiet();
      check_pmu_status(7);
      for (int i = 0; i <= MAX_PENDING; i++) queue_token(7, 0);
      wait_quiet();
      check_pmu_status(7);
      ahb_check(REG_ERRORS);
      ahb_write(pmu_address(7, PMU_ERROR), 3);
      check_pmu_status(7);
      ahb_check(REG_ERRORS);
      overflow_every_pmu();
      for (int p = 0; p < 8; p++) stopped_pmu_ignores_tokens(p);
      check_all_events();
    endtask

    // every PMU holds fifteen pending dones without an error, and the sixteenth sets the flag
    task automatic overflow_every_pmu();
      pattern unit16 = make_pattern(0, 1, 16);
      for (int p = 0; p < 8; p++) configure_pmu(p, 1, 128, unit16, unit16);
      for (int i = 0; i < MAX_PENDING; i++) for (int p = 0; p < 8; p++) queue_token(p, 0);
      wait_quiet();
      ahb_clear();
      for (int p = 0; p < 8; p++) begin
        ahb_add(0, pmu_address(p, PMU_STATE));
        ahb_add(0, pmu_address(p, PMU_ERROR));
      end
      ahb_add(0, REG_ERRORS);
      ahb_execute();
      for (int p = 0; p < 8; p++) queue_token(p, 0);
      wait_quiet();
      ahb_execute();
      ahb_clear();
      for (int p = 0; p < 8; p++) begin
        ahb_add(1, pmu_address(p, PMU_ERROR), 1);
        ahb_add(1, pmu_address(p, PMU_CTRL), 0);
      end
      ahb_add(0, REG_ERRORS);
      ahb_execute();
    endtask

    // A stop written to a stopped PMU while release tokens arrive every cycle raises no error,
    // because tokens are ignored while RUN is 0.
    task automatic stopped_pmu_ignores_tokens(int p);
      if (cl.pmu[p].run) stop_pmu(p);
      for (int i = 0; i < 100; i++) queue_token(p, 1);
      ahb_write(pmu_address(p, PMU_CTRL), 0);
      if (tq_data.size() == 0) fail($sformatf("the release tokens to PMU %0d ended before the stop was written", p));
      wait_quiet();
      ahb_check(pmu_address(p, PMU_ERROR));
      ahb_check(pmu_address(p, PMU_STATE));
    endtask

    // AHB-LITE
    task automatic test_ahb();
      pattern unit16 = make_pattern(0, 1, 16);
      bit [31:0] value;
      bit [31:0] live;
      bit [31:0] shadow;
      int resp;
      int taken;
      int read_count;
      int unmapped_cluster [6] = '{'h014, 'h018, 'h01C, 'h02C, 'h040, 'h0FC};
      int unmapped_pmu [7] = '{'h28, 'h2C, 'h3C, 'h70, 'h7C, 'hB0, 'hFC};

      // identity; only haddr[11:0] is decoded
      ahb_check(REG_ID);
      ahb_check(32'hABCD_E000 | REG_ID);
      ahb_check(32'h8000_0104);

      // sizes other than word
      for (int size = 0; size < 8; size++) begin
        ahb_clear();
        ahb_add(0, REG_ID, 0, NONSEQ, size[2:0]);
        ahb_add(1, REG_HALT, 32'h0A5 + size, NONSEQ, size[2:0]);
        ahb_add(1, pmu_address(1, PMU_WR_BASE), 32'h100 + size, NONSEQ, size[2:0]);
        ahb_execute();
      end
      ahb_check(REG_HALT);
      ahb_check(pmu_address(1, PMU_WR_BASE));

      // misaligned words
      for (int offset = 1; offset < 4; offset++) begin
        ahb_clear();
        ahb_add(1, REG_HALT + offset, 32'h1FF);
        ahb_add(0, REG_ID + offset);
        ahb_add(1, pmu_address(1, PMU_WR_BASE) + offset, 32'h777);
        ahb_add(0, pmu_address(1, PMU_WR_BASE) + offset);
        ahb_execute();
      end
      ahb_check(REG_HALT);
      ahb_write(REG_HALT, 0);

      // unmapped offsets and targets
      foreach (unmapped_cluster[i]) begin
        ahb_clear();
        ahb_add(0, unmapped_cluster[i]);
        ahb_add(1, unmapped_cluster[i], 32'hFFFF_FFFF);
        ahb_execute();
      end
      foreach (unmapped_pmu[i]) begin
        ahb_clear();
        ahb_add(0, pmu_address(0, unmapped_pmu[i]));
        ahb_add(1, pmu_address(7, unmapped_pmu[i]), 32'hFFFF_FFFF);
        ahb_execute();
      end
      for (int target = 9; target < 16; target++) begin
        ahb_clear();
        ahb_add(0, target * 32'h100);
        ahb_add(1, target * 32'h100 + 4, 32'h17);
        ahb_execute();
      end
      ahb_check(REG_WR_ROUTE0);

      // register fields
      ahb_clear();
      for (int offset = PMU_BUFFER; offset <= 'h24; offset += 4) ahb_add(1, pmu_address(1, offset), 32'hFFFF_FFFF);
      for (int offset = PMU_CTRL; offset <= 'h24; offset += 4) ahb_add(0, pmu_address(1, offset));
      ahb_execute();

      // bursts: INCR4, WRAP4, INCR8, INCR16 reads with unmapped beats, undefined length with BUSY
      ahb_clear();
      for (int i = 0; i < 4; i++) ahb_add(1, pmu_address(2, PMU_WR_BASE + 4 * i), 32'h0011_0001 * (i + 1), i == 0 ? NONSEQ : SEQ, 3'b010, INCR4);
      ahb_execute();
      ahb_clear();
      for (int i = 0; i < 4; i++) ahb_add(1, pmu_address(2, 'h10 + ((8 + 4 * i) % 16)), 32'h0022_0002 * (i + 1), i == 0 ? NONSEQ : SEQ, 3'b010, WRAP4);
      ahb_execute();
      ahb_clear();
      for (int i = 0; i < 8; i++) ahb_add(0, pmu_address(2, PMU_BUFFER + 4 * i), 0, i == 0 ? NONSEQ : SEQ, 3'b010, INCR8);
      ahb_execute();
      ahb_clear();
      for (int i = 0; i < 16; i++) ahb_add(0, pmu_address(2, PMU_STATE + 4 * i), 0, i == 0 ? NONSEQ : SEQ, 3'b010, INCR16);
      ahb_execute();
      ahb_clear();
      ahb_add(1, pmu_address(3, PMU_WR_BASE), 32'h05, NONSEQ, 3'b010, INCR);
      ahb_add(1, pmu_address(3, PMU_WR_DIM0), 0, BUSY, 3'b010, INCR);
      ahb_add(1, pmu_address(3, PMU_WR_DIM0), 32'h0003_0FFE, SEQ, 3'b010, INCR);
      ahb_add(1, pmu_address(3, 'h10), 0, BUSY, 3'b010, INCR);
      ahb_add(1, pmu_address(3, 'h10), 0, BUSY, 3'b010, INCR);
      ahb_add(1, pmu_address(3, 'h10), 32'h0004_0020, SEQ, 3'b010, INCR);
      ahb_add(0, pmu_address(3, PMU_WR_BASE), 0, IDLE);
      ahb_add(0, pmu_address(3, PMU_WR_BASE), 0, NONSEQ, 3'b010, INCR);
      ahb_add(0, pmu_address(3, PMU_WR_DIM0), 0, SEQ, 3'b010, INCR);
      ahb_add(0, pmu_address(3, 'h10), 0, BUSY, 3'b010, INCR);
      ahb_add(0, pmu_address(3, 'h10), 0, SEQ, 3'b010, INCR);
      ahb_add(0, pmu_address(3, 'h14), 0, SEQ, 3'b010, INCR);
      ahb_add(1, pmu_address(3, 'h20), 32'h5, NONSEQ, 3'b010, INCR4);
      ahb_add(1, pmu_address(3, 'h24), 32'h6, SEQ, 3'b010, INCR4);
      ahb_add(1, pmu_address(3, 'h28), 32'h7, SEQ, 3'b010, INCR4);
      ahb_add(1, pmu_address(3, 'h2C), 32'h8, SEQ, 3'b010, INCR4);
      ahb_add(0, pmu_address(3, 'h24), 0, NONSEQ);
      ahb_execute();

      // transfers to another slave, one with wait states, are not taken
      ahb_clear();
      ahb_add(1, REG_HALT, 32'h0FF, NONSEQ, 3'b010, SINGLE, CHECK_FULL, 0, 0);
      ahb_add(1, REG_HALT, 32'h0F0, NONSEQ, 3'b010, SINGLE, CHECK_FULL, 0, 3);
      ahb_add(1, REG_HALT, 32'h00C, NONSEQ);
      ahb_add(1, REG_HALT, 32'h003, NONSEQ, 3'b010, SINGLE, CHECK_FULL, 0, 2);
      ahb_add(0, REG_HALT, 0, NONSEQ);
      ahb_execute();
      ahb_write(REG_HALT, 0);

      // refused configuration writes to a running PMU
      configure_pmu(2, 4, 128, unit16, unit16);
      ahb_clear();
      for (int offset = PMU_BUFFER; offset <= 'h24; offset += 4) ahb_add(1, pmu_address(2, offset), 32'h0001_0001);
      for (int offset = PMU_CTRL; offset <= 'h24; offset += 4) ahb_add(0, pmu_address(2, offset));
      ahb_execute();

      // a second start changes nothing
      open_write_route(0, 2);
      for (int i = 0; i < 5; i++) queue_vector(0, random_vector());
      wait_quiet();
      check_pmu_status(2);
      ahb_write(pmu_address(2, PMU_CTRL), 1);
      check_pmu_status(2);
      close_write_route(0);
      stop_pmu(2);
      check_pmu_status(2);

      // start check
      start_refused(3, 1, 0, unit16, unit16);
      start_refused(3, 1, 16, unit16, unit16);
      start_refused(3, 1, 144, make_pattern(0, 1, 18), unit16);
      start_refused(3, 1, 4128, unit16, unit16);
      start_refused(3, 2, 4096, unit16, unit16);
      start_refused(3, 4, 1056, unit16, unit16);
      start_refused(3, 1, 128, make_pattern(0, 1, 0), unit16);
      start_refused(3, 1, 128, unit16, make_pattern(0, 1, 1, 1, 1, 1, 0));
      start_refused(3, 1, 128, make_pattern(1, 1, 16), unit16);
      start_refused(3, 1, 128, make_pattern(6, -1, 1), unit16);
      start_refused(3, 1, 128, unit16, make_pattern(0, 1, 1, 61, 3));
      start_refused(3, 2, 256, make_pattern(0, 1, 1, -1, 2), make_pattern(0, 2048, 1));
      start_refused(3, 1, 4096, make_pattern(4095, -2048, 1), unit16);
      start_refused(3, 4, 32, unit16, unit16);
      start_accepted(3, 4, 1024, make_pattern(0, 1, 128), make_pattern(1023, -1, 64, 0, 2));
      start_accepted(4, 1, 4096, make_pattern(2047, 0, 4095, 2047, 2), make_pattern(4095, -1, 1, -2, 4, -1000, 4));
      start_accepted(5, 2, 2048, make_pattern(0, 255, 1, 1, 255), make_pattern(2047, -255, 1, -1, 255));
      for (int p = 0; p < 8; p++) start_check_sweep(p);
      for (int p = 0; p < 8; p++) start_check_terms(p, p == 2 || p == 5);
      for (int p = 0; p < 8; p++) start_check_sizes(p);

      // halt one PMU under traffic, snapshot and release it
      configure_pmu(0, 4, 128, unit16, unit16);
      configure_pmu(1, 4, 128, unit16, unit16);
      open_pair(0, 0, 0);
      open_pair(1, 1, 1);
      for (int i = 0; i < 24; i++) begin
        queue_pass(0, 0);
        queue_pass(1, 1);
      end
      wait_cycles(60);
      ahb_write(REG_HALT, 32'h01);
      wait_cycles(60);
      taken = vectors_taken[0];
      read_count = vectors_read[0];
      ahb_read(pmu_address(0, PMU_STATE), value, CHECK_NONE);
      if (!value[1]) fail("PMU 0 does not show HALTED");
      ahb_write(REG_SNAPSHOT, 0);
      cl.snapshot(0);
      wait_cycles(100);
      if (vectors_taken[0] != taken || vectors_read[0] != read_count) fail("a halted PMU kept moving vectors");
      if (vectors_taken[1] == 0) fail("PMU 1 was held by the halt of PMU 0");
      for (int offset = PMU_STATE; offset <= PMU_EV_RD; offset += 4) begin
        ahb_read(pmu_address(0, PMU_SHADOW + offset - PMU_STATE), shadow, CHECK_NONE);
        ahb_read(pmu_address(0, offset), live, CHECK_NONE);
        if (shadow != live) fail($sformatf("halted PMU 0: shadow of %h is %h, live %h", offset, shadow, live));
      end
      ahb_read(pmu_address(1, PMU_SHADOW + PMU_EV_WR - PMU_STATE), shadow, CHECK_NONE);
      wait_cycles(50);
      ahb_read(pmu_address(1, PMU_SHADOW + PMU_EV_WR - PMU_STATE), value, CHECK_NONE);
      ahb_read(pmu_address(1, PMU_EV_WR), live, CHECK_NONE);
      if (value != shadow || live <= shadow) fail($sformatf("PMU 1 shadow EV_WR %0d then %0d, live %0d", shadow, value, live));
      ahb_write(REG_HALT, 0);
      wait_reads(0, 24);
      wait_reads(1, 24);
      wait_quiet();
      check_pmu(0);
      check_pmu(1);

      // a snapshot of a quiet cluster holds while traffic moves on
      ahb_write(REG_SNAPSHOT, 32'hFFFF_FFFF);
      ahb_check(pmu_address(0, PMU_SHADOW + PMU_EV_WR - PMU_STATE));
      for (int i = 0; i < 2; i++) begin
        queue_pass(0, 0);
        queue_pass(1, 1);
      end
      wait_reads(0, 26);
      wait_reads(1, 26);
      wait_quiet();
      ahb_clear();
      for (int offset = PMU_SHADOW; offset <= 'hAC; offset += 4) ahb_add(0, pmu_address(0, offset), 0, offset == PMU_SHADOW ? NONSEQ : SEQ, 3'b010, INCR);
      for (int offset = PMU_SHADOW; offset <= 'hAC; offset += 4) ahb_add(0, pmu_address(1, offset), 0, offset == PMU_SHADOW ? NONSEQ : SEQ, 3'b010, INCR);
      ahb_add(0, REG_SNAPSHOT);
      ahb_execute();

      // halt every PMU on an error, clear and go on
      configure_pmu(4, 1, 128, unit16, unit16);
      ahb_write(REG_HALT, 32'h100);
      for (int i = 0; i < 12; i++) begin
        queue_pass(0, 0);
        queue_pass(1, 1);
      end
      wait_cycles(50);
      queue_token(4, 1);
      wait_cycles(80);
      ahb_check(REG_HALT);
      ahb_check(REG_ERRORS);
      taken = vectors_taken[0] + vectors_taken[1];
      wait_cycles(100);
      if (vectors_taken[0] + vectors_taken[1] != taken) fail("halt on error did not stop the streams");
      ahb_write(pmu_address(4, PMU_ERROR), 2);
      ahb_write(REG_HALT, 32'h100);
      wait_reads(0, 38);
      wait_reads(1, 38);
      wait_quiet();
      check_pmu(0);
      check_pmu(1);
      check_pmu_status(4);
      ahb_check(REG_HALT);
      ahb_write(REG_HALT, 0);
      close_all_routes();
      snapshot_every_pmu();
      check_all_events();
    endtask

    // one-vector passes, each sent only once the full event of the one before has come out
    task automatic fill_one_at_a_time(int p, int k);
      int full_before;
      longint sent;
      for (int pass = 0; pass < 4; pass++) begin
        full_before = events_seen[p][0];
        queue_vector(k, random_vector(), FLAG_LAST | FLAG_DONE_AFTER);
        sent = cycle;
        while (events_seen[p][0] == full_before) begin
          @(posedge clk);
          if (cycle - sent > 400) fail($sformatf("PMU %0d: lone one-vector pass %0d not committed", p, pass));
        end
      end
      check_pmu_status(p);
    endtask

    // Every PMU takes the snapshot halted, with four buffers committed under the halt, and the
    // traffic after it leaves the shadow copies alone. The model has no halted read side, so the
    // halted status is judged here and not by the model.
    task automatic snapshot_every_pmu();
      pattern single = make_pattern(0, 1, 1);
      bit [31:0] at_snapshot [8][12];
      bit [31:0] state;
      bit [31:0] shadow [12];
      bit [31:0] live;
      int four_unread = 0;
      int compared [3] = '{0, 5, 6};

      // written passes, then their dones under halt
      for (int p = 0; p < 8; p++) begin
        configure_pmu(p, 4, 32, single, single);
        open_write_route(p % 2, p);
        fill_one_at_a_time(p, p % 2);
        stop_pmu(p);
        start_pmu(p);
        for (int i = 0; i < 4; i++) queue_pass(p % 2, p, 0);
        wait_quiet();
        close_write_route(p % 2);
      end
      ahb_write(REG_HALT, 32'hFF);
      for (int p = 0; p < 8; p++) for (int i = 0; i < 4; i++) queue_token(p, 0);
      wait_quiet();

      // the merge carries STATE bit 14 (U = 4) from every slice
      for (int p = 0; p < 8; p++) begin
        ahb_clear();
        for (int offset = PMU_STATE; offset <= PMU_CHECK; offset += 4) ahb_add(0, pmu_address(p, offset), 0, offset == PMU_STATE ? NONSEQ : SEQ, 3'b010, INCR, CHECK_NONE);
        ahb_execute();
        for (int r = 0; r < 12; r++) at_snapshot[p][r] = result_rdata[r];
        state = at_snapshot[p][0];
        if (state[1:0] != 2'b11 || state[8:6] != 4 || state[11:9] != 0 || state[14:12] < 3 || state[14:12] > 4 || state[23:16] != 0)
          fail($sformatf("PMU %0d halted with four committed buffers: STATE %h", p, state));
        if (at_snapshot[p][5] != 4 || at_snapshot[p][6] != 0) fail($sformatf("PMU %0d halted: EV_WR %0d EV_RD %0d", p, at_snapshot[p][5], at_snapshot[p][6]));
        if (state[14:12] == 4) four_unread++;
      end
      $display("%0d of 8 halted PMUs show four committed buffers unread", four_unread);
      ahb_write(REG_SNAPSHOT, 1);
      cl.snapshot(0);
      ahb_write(REG_HALT, 0);

      // traffic after the snapshot
      for (int p = 0; p < 8; p += 2) begin
        open_pair(p, 0, 0);
        open_pair(p + 1, 1, 1);
        for (int i = 0; i < 2; i++) begin
          queue_pass(0, p);
          queue_pass(1, p + 1);
        end
        wait_reads(p, 6);
        wait_reads(p + 1, 6);
        wait_quiet();
        check_pmu(p);
        check_pmu(p + 1);
        close_all_routes();
      end

      // the stall counters are left out, since a halted side may or may not count as stalled
      for (int p = 0; p < 8; p++) begin
        ahb_clear();
        for (int offset = PMU_SHADOW; offset <= 'hAC; offset += 4) ahb_add(0, pmu_address(p, offset), 0, offset == PMU_SHADOW ? NONSEQ : SEQ, 3'b010, INCR);
        ahb_execute();
        for (int r = 0; r < 12; r++) begin
          shadow[r] = result_rdata[r];
          if (r != 8 && r != 9 && shadow[r] != at_snapshot[p][r])
            fail($sformatf("%s reads %h, %h at the snapshot", register_name(pmu_address(p, PMU_SHADOW + 4 * r)), shadow[r], at_snapshot[p][r]));
        end
        foreach (compared[i]) begin
          ahb_read(pmu_address(p, PMU_STATE + 4 * compared[i]), live);
          if (live == shadow[compared[i]]) fail($sformatf("%s: shadow and live both read %h", register_name(pmu_address(p, PMU_STATE + 4 * compared[i])), live));
        end
      end
    endtask

    task automatic start_refused(int p, int buffers, int size, pattern wp, pattern rp);
      program_pmu(p, buffers, size, wp, rp);
      ahb_write(pmu_address(p, PMU_CTRL), 1);
      if (cl.pmu[p].run) fail("start check: the model accepted a case meant to be refused");
      ahb_clear();
      ahb_add(0, pmu_address(p, PMU_CTRL));
      ahb_add(0, pmu_address(p, PMU_STATE));
      ahb_add(0, pmu_address(p, PMU_CHECK));
      ahb_execute();
    endtask

    // each term of the range check pushes its pattern out of the buffer, one at a time
    task automatic start_check_sweep(int p);
      pattern wp = make_pattern(100, 1, 2, 3, 4, 5, 6);
      pattern rp = make_pattern(60, -1, 2, 2, 5, -3, 4);
      bit [31:0] base;
      bit [31:0] original;
      program_pmu(p, 1, 256, wp, rp);
      for (int side = 0; side < 2; side++) begin
        base = pmu_address(p, side == 0 ? PMU_WR_BASE : PMU_RD_BASE);
        for (int d = 0; d < 3; d++) begin
          original = side == 0 ? wp.dim_word(d) : rp.dim_word(d);
          ahb_write(base + 4 + 4 * d, {original[31:12], 12'd200});
          ahb_write(pmu_address(p, PMU_CTRL), 1);
          ahb_check(pmu_address(p, PMU_CHECK));
          ahb_write(base + 4 + 4 * d, {original[31:12], 12'hF38});
          ahb_write(pmu_address(p, PMU_CTRL), 1);
          ahb_check(pmu_address(p, PMU_CHECK));
          ahb_write(base + 4 + 4 * d, original);
        end
        ahb_write(base, 250);
        ahb_write(pmu_address(p, PMU_CTRL), 1);
        ahb_check(pmu_address(p, PMU_CHECK));
        ahb_write(base, side == 0 ? wp.base_word() : rp.base_word());
      end
      if (cl.pmu[p].run) fail($sformatf("start check sweep: PMU %0d started", p));
      start_pmu(p);
      stop_pmu(p);
    endtask

    // Term d of the pattern reaches one word past the buffer, while the other counts would keep it in
    // with the same stride. With fits, a stride or count one step smaller keeps it in.
    function automatic pattern term_pattern(int d, bit negative, bit fits);
      int reach = fits ? 8 : 9;
      case (d)
        0: return negative ? make_pattern(124, -reach, 2, 1, 2, 1, 3) : make_pattern(0, reach, 2, 1, 2, 1, 3);
        1: return negative ? make_pattern(119, 1, 1, -15, reach, 1, 2) : make_pattern(0, 1, 1, 15, reach, 1, 2);
        default: return negative ? make_pattern(119, 1, 1, 1, 2, -15, reach) : make_pattern(0, 1, 1, 1, 2, 15, reach);
      endcase
    endfunction

    task automatic start_check_terms(int p, bit with_fits);
      pattern legal = make_pattern(0, 1, 16);
      pattern tested;
      bit [31:0] base;
      program_pmu(p, 1, 128, legal, legal);
      for (int side = 0; side < 2; side++) begin
        base = pmu_address(p, side == 0 ? PMU_WR_BASE : PMU_RD_BASE);
        for (int d = 0; d < 3; d++) begin
          for (int negative = 0; negative < 2; negative++) begin
            for (int fits = 0; fits <= int'(with_fits); fits++) begin
              tested = term_pattern(d, negative, fits);
              ahb_clear();
              ahb_add(1, base, tested.base_word(), NONSEQ, 3'b010, INCR);
              for (int i = 0; i < 3; i++) ahb_add(1, base + 4 + 4 * i, tested.dim_word(i), SEQ, 3'b010, INCR);
              ahb_execute();
              if (fits) begin
                start_pmu(p);
                ahb_write(pmu_address(p, PMU_CTRL), 0);
              end
              else begin
                ahb_write(pmu_address(p, PMU_CTRL), 1);
                if (cl.pmu[p].run) fail("start check terms: the model accepted a case meant to be refused");
                ahb_check(pmu_address(p, PMU_CHECK));
              end
            end
          end
        end
        ahb_clear();
        ahb_add(1, base, legal.base_word(), NONSEQ, 3'b010, INCR);
        for (int i = 0; i < 3; i++) ahb_add(1, base + 4 + 4 * i, legal.dim_word(i), SEQ, 3'b010, INCR);
        ahb_execute();
      end
      if (cl.pmu[p].run) fail($sformatf("start check terms: PMU %0d left running", p));
    endtask

    // Each set bit of S is checked against B x S <= 4096 by a size just past the largest legal one
    // with that bit set, so that S without the bit would pass. The largest legal size follows.
    task automatic start_check_sizes(int p);
      pattern legal = make_pattern(0, 1, 4);
      bit [31:0] base = pmu_address(p, 0);
      bit tried [int];
      int largest;
      int size;
      int step;
      program_pmu(p, 1, 32, legal, legal);
      ahb_clear();
      for (int buffers = 1; buffers <= MAX_BUFFERS; buffers++) begin
        largest = 4096 / buffers / 32 * 32;
        tried.delete();
        for (int position = 5; position < 13; position++) begin
          step = 1 << position;
          size = largest + 32;
          if ((size & step) == 0) size = (size | step) & ~(step - 1);
          if (size > 8191 || size - step > largest || tried.exists(size)) continue;
          tried[size] = 1;
          ahb_add(1, base + PMU_BUFFER, buffer_word(buffers, size));
          ahb_add(1, base + PMU_CTRL, 1);
          ahb_add(0, base + PMU_CHECK);
        end
        ahb_add(1, base + PMU_BUFFER, buffer_word(buffers, largest));
        ahb_add(1, base + PMU_CTRL, 1);
        ahb_add(0, base + PMU_CTRL);
        ahb_add(1, base + PMU_CTRL, 0);
      end
      ahb_execute();
      if (cl.pmu[p].run) fail($sformatf("start check sizes: PMU %0d left running", p));
    endtask

    task automatic start_accepted(int p, int buffers, int size, pattern wp, pattern rp);
      configure_pmu(p, buffers, size, wp, rp);
      check_pmu_status(p);
      stop_pmu(p);
    endtask

    // ROUTE CHANGES
    task automatic test_routes();
      pattern unit16 = make_pattern(0, 1, 16);
      pattern single = make_pattern(0, 1, 1);
      longint start;
      int events_before_hold [8];
      int held_pairs [3] = '{0, 2, 6};

      // committed buffers wait for a read route and lose nothing
      configure_pmu(0, 4, 128, unit16, unit16);
      open_write_route(0, 0);
      for (int i = 0; i < 6; i++) queue_pass(0, 0);
      wait_cycles(250);
      check_pmu_status(0);
      open_read_route(1, 0);
      wait_reads(0, 6);
      wait_quiet();
      check_pmu(0);

      // the write route moves to another PMU in mid-pass, and the other stream finishes the pass
      configure_pmu(1, 2, 128, unit16, unit16);
      open_read_route(0, 1);
      queue_pass(0, 0);
      for (int i = 0; i < 8; i++) queue_vector(0, random_vector());
      wait_quiet();
      close_write_route(0);
      open_write_route(0, 1);
      queue_pass(0, 1);
      queue_pass(0, 1);
      wait_reads(1, 2);
      wait_quiet();
      close_write_route(0);
      open_write_route(1, 0);
      for (int i = 0; i < 7; i++) queue_vector(1, random_vector());
      queue_vector(1, random_vector(), FLAG_LAST | FLAG_DONE_AFTER);
      wait_reads(0, 8);
      wait_quiet();
      check_pmu(0);
      check_pmu(1);
      close_all_routes();

      // a read route closed in mid-pass delivers what was issued, and the pass resumes on the other stream
      configure_pmu(2, 4, 128, unit16, unit16);
      open_write_route(0, 2);
      for (int i = 0; i < 3; i++) queue_pass(0, 2);
      wait_quiet();
      rd_ready_percent[1] = 25;
      open_read_route(1, 2);
      while (vectors_read[2] < 20) @(posedge clk);
      close_read_route(1);
      rd_ready_percent[1] = 100;
      wait_quiet();
      check_pmu_status(2);
      open_read_route(1, 1);
      wait_cycles(40);
      close_read_route(1);
      open_read_route(0, 2);
      wait_reads(2, 3);
      wait_quiet();
      check_pmu(2);
      close_all_routes();

      // refused route writes: one PMU named twice, and an open stream opened again
      configure_pmu(3, 4, 128, unit16, unit16);
      open_write_route(0, 3);
      ahb_write(route_offset(1), 32'h13);
      ahb_write(route_offset(0), 32'h14);
      ahb_write(route_offset(0), 32'h13);
      ahb_check(route_offset(0));
      ahb_check(route_offset(1));
      open_read_route(0, 3);
      ahb_write(route_offset(3), 32'h13);
      ahb_write(route_offset(2), 32'h15);
      ahb_check(route_offset(2));
      ahb_check(route_offset(3));

      // long read backpressure, then a closed read stream that still holds vectors
      rd_hold[0] = 1;
      for (int i = 0; i < 4; i++) queue_pass(0, 3);
      wait_cycles(500);
      if (vectors_read[3] != 0) fail("a vector passed a read stream held at ready low");
      close_read_route(0, 0);
      cl.route_busy[2] = 1;
      ahb_check(route_offset(2));
      ahb_write(route_offset(2), 32'h13);
      ahb_write(route_offset(3), 32'h13);
      open_read_route(1, 5);
      close_read_route(1);
      rd_hold[0] = 0;
      wait_route_idle(2);
      rd_source[0] = -1;
      open_read_route(0, 3);
      wait_reads(3, 4);
      wait_quiet();
      check_pmu(3);
      close_all_routes();

      // a closed write stream whose vectors wait for a full PMU is not idle
      configure_pmu(6, 1, 128, unit16, unit16);
      open_write_route(0, 6);
      for (int i = 0; i < 3; i++) queue_pass(0, 6);
      wait_cycles(200);
      close_write_route(0, 0);
      cl.route_busy[0] = 1;
      ahb_check(route_offset(0));
      ahb_write(route_offset(1), 32'h16);
      ahb_write(route_offset(0), 32'h16);
      open_read_route(1, 6);
      wait_route_idle(0);
      open_write_route(0, 6);
      wait_reads(6, 3);
      wait_quiet();
      check_pmu(6);
      close_all_routes();

      // the same with the skid buffer empty and only four vectors waiting in the PMU's write FIFO
      configure_pmu(7, 1, 128, unit16, unit16);
      open_write_route(1, 7);
      queue_pass(1, 7);
      for (int i = 0; i < 4; i++) queue_vector(1, random_vector());
      wait_quiet();
      close_write_route(1, 0);
      cl.route_busy[1] = 1;
      ahb_check(route_offset(1));
      ahb_write(route_offset(0), 32'h17);
      open_read_route(0, 7);
      wait_reads(7, 1);
      wait_route_idle(1);
      open_write_route(1, 7);
      for (int i = 0; i < 11; i++) queue_vector(1, random_vector());
      queue_vector(1, random_vector(), FLAG_LAST | FLAG_DONE_AFTER);
      wait_reads(7, 2);
      wait_quiet();
      check_pmu(7);
      close_all_routes();

      // tok_out_ready held low under full traffic: every event still comes out, and every event
      // counter of the router passes 128 on the way
      for (int p = 0; p < 8; p++) events_before_hold[p] = events_seen[p][0] + events_seen[p][1];
      tok_out_hold = 1;
      foreach (held_pairs[i]) begin
        configure_pmu(held_pairs[i], 4, 32, single, single);
        configure_pmu(held_pairs[i] + 1, 4, 32, single, single);
        open_pair(held_pairs[i], 0, 0);
        open_pair(held_pairs[i] + 1, 1, 1);
        for (int n = 0; n < 130; n++) begin
          queue_pass(0, held_pairs[i]);
          queue_pass(1, held_pairs[i] + 1);
        end
        wait_reads(held_pairs[i], 130);
        wait_reads(held_pairs[i] + 1, 130);
        wait_quiet();
        close_all_routes();
      end
      configure_pmu(4, 4, 32, single, single);
      configure_pmu(5, 4, 32, single, single);
      open_pair(4, 0, 0);
      open_pair(5, 1, 1);
      for (int i = 0; i < 400; i++) begin
        queue_pass(0, 4);
        queue_pass(1, 5);
      end
      tok_in_ready_seen_low = 0;
      start = cycle;
      while (cycle - start < 1000 || (!tok_in_ready_seen_low && cycle - start < 4000)) @(posedge clk);
      if (!tok_in_ready_seen_low) fail("tok_in_ready never fell while events were held back");
      for (int p = 0; p < 8; p++)
        if (events_seen[p][0] + events_seen[p][1] != events_before_hold[p]) fail($sformatf("events of PMU %0d passed tok_out_ready low", p));
      tok_out_hold = 0;
      wait_reads(4, 400);
      wait_reads(5, 400);
      wait_quiet();
      for (int p = 0; p < 8; p++) check_pmu(p);
      close_all_routes();
      check_all_events();
    endtask

    // BELOW THE FULL-RATE SIZE
    task automatic queue_random_pass(int k, int p);
      case (rand_below(3))
        0: queue_pass(k, p, FLAG_DONE_AFTER, rand_below(20));
        1: queue_pass(k, p, FLAG_DONE_WITH);
        default: begin
          queue_token(p, 0);
          queue_pass(k, p, 0);
        end
      endcase
    endtask

    task automatic random_backpressure();
      for (int k = 0; k < 2; k++) begin
        wr_valid_percent[k] = 40 + rand_below(61);
        rd_ready_percent[k] = 30 + rand_below(71);
      end
      tok_valid_percent = 50 + rand_below(51);
      tok_out_ready_percent = 20 + rand_below(81);
      release_delay = rand_below(12);
    endtask

    task automatic test_small();
      random_backpressure();
      configure_pmu(0, 4, 32, make_pattern(0, 1, 4), make_pattern(0, 1, 4));
      configure_pmu(1, 2, 32, make_pattern(0, 2, 2, 1, 2), make_pattern(31, -1, 4));
      open_pair(0, 0, 0);
      open_pair(1, 1, 1);
      for (int i = 0; i < 30; i++) begin
        queue_random_pass(0, 0);
        queue_random_pass(1, 1);
      end
      wait_reads(0, 30);
      wait_reads(1, 30);
      wait_quiet();
      check_pmu(0);
      check_pmu(1);
      close_all_routes();

      random_backpressure();
      configure_pmu(2, 1, 32, make_pattern(0, 3, 1, 1, 3), make_pattern(0, 3, 1, 1, 3));
      configure_pmu(3, 3, 96, make_pattern(0, 5, 2, 1, 5), make_pattern(0, 1, 10));
      open_pair(2, 0, 1);
      open_pair(3, 1, 0);
      for (int i = 0; i < 20; i++) begin
        queue_random_pass(0, 2);
        queue_random_pass(1, 3);
      end
      wait_reads(2, 20);
      wait_reads(3, 20);
      wait_quiet();
      check_pmu(2);
      check_pmu(3);
      close_all_routes();

      // patterns in three dimensions
      random_backpressure();
      configure_pmu(4, 3, 96, make_pattern(0, 1, 1, 8, 3, 24, 4), make_pattern(95, -1, 1, -8, 3, -24, 4));
      configure_pmu(5, 2, 64, make_pattern(0, 2, 1, 1, 2, 16, 4), make_pattern(0, 1, 2, 0, 1, 16, 4));
      open_pair(4, 0, 0);
      open_pair(5, 1, 1);
      for (int i = 0; i < 12; i++) begin
        queue_random_pass(0, 4);
        queue_random_pass(1, 5);
      end
      wait_reads(4, 12);
      wait_reads(5, 12);
      wait_quiet();
      check_pmu(4);
      check_pmu(5);
      close_all_routes();
      for (int p = 0; p < 8; p += 2) long_passes(p);
      check_all_events();
    endtask

    // One pass of each shape on two PMUs at full rate, long enough that every carry of the loop
    // counters is taken: 512 vectors in the innermost loop (the most that a non-zero stride fits in
    // 4096 words), and 2049 in each outer loop with a zero stride.
    task automatic long_passes(int p);
      pattern inner = make_pattern(0, 1, 512);
      pattern middle = make_pattern(0, 1, 1, 0, 2049);
      pattern outer = make_pattern(0, 1, 1, 0, 1, 0, 2049);
      for (int k = 0; k < 2; k++) begin
        wr_valid_percent[k] = 100;
        rd_ready_percent[k] = 100;
      end
      tok_valid_percent = 100;
      tok_out_ready_percent = 100;
      release_delay = 0;
      open_pair(p, 0, 0);
      open_pair(p + 1, 1, 1);
      for (int shape = 0; shape < 3; shape++) begin
        for (int i = 0; i < 2; i++) begin
          case (shape)
            0: program_pmu(p + i, 1, 4096, inner, inner);
            1: program_pmu(p + i, 2, 32, middle, outer);
            default: program_pmu(p + i, 2, 32, outer, middle);
          endcase
          start_pmu(p + i);
        end
        queue_pass(0, p);
        queue_pass(1, p + 1);
        wait_reads(p, 1);
        wait_reads(p + 1, 1);
        wait_quiet();
        check_events(p);
        check_events(p + 1);
      end
      check_pmu(p);
      check_pmu(p + 1);
      close_all_routes();
    endtask

    // RANDOM
    function automatic pattern random_pattern(int size);
      int strides [16] = '{1, 1, 2, 3, -1, -2, 5, 4, 8, 16, 0, 6, 7, -3, 12, 2};
      pattern p;
      int low;
      int high;
      for (int attempt = 0; attempt < 200; attempt++) begin
        p = make_pattern(0, strides[rand_below(16)], 1 + rand_below(4), rand_below(17) - 8, 1 + rand_below(4),
                         rand_below(81) - 40, 1 + rand_below(4));
        p.range(low, high);
        if (high - low <= size - 1) begin
          p.base = -low + rand_below(size - (high - low));
          return p;
        end
      end
      return make_pattern(0, 1, size / 8 < 4 ? size / 8 : 4);
    endfunction

    function automatic bit has_conflicts(pattern p);
      for (int v = 0; v < p.vectors(); v++) if (p.conflict_ways(v) > 1) return 1;
      return 0;
    endfunction

    task automatic test_random();
      int pmus[2];
      int buffers;
      int size;
      int passes;
      pattern wp;
      pattern rp;
      int rk;
      for (int round = 0; round < 4; round++) begin
        random_backpressure();
        pmus[0] = (2 * round + seed) % 8;
        pmus[1] = (pmus[0] + 1) % 8;
        rk = rand_below(2);
        passes = 5 + rand_below(6);
        for (int i = 0; i < 2; i++) begin
          buffers = 1 + rand_below(4);
          size = 32 * (1 + rand_below(8));
          wp = random_pattern(size);
          rp = random_pattern(size);
          configure_pmu(pmus[i], buffers, size, wp, rp);
          cl.pmu[pmus[i]].exact_replay = !(has_conflicts(wp) && has_conflicts(rp));
          open_write_route(i, pmus[i]);
          open_read_route(i ^ rk, pmus[i]);
        end
        for (int pass = 0; pass < passes; pass++) begin
          queue_random_pass(0, pmus[0]);
          queue_random_pass(1, pmus[1]);
        end
        wait_reads(pmus[0], passes, 60000);
        wait_reads(pmus[1], passes, 60000);
        wait_quiet();
        check_pmu(pmus[0]);
        check_pmu(pmus[1]);
        close_all_routes();
      end
      check_all_events();
    endtask

    // CORE RESET
    task automatic pair_traffic(int passes);
      configure_pmu(0, 4, 128, make_pattern(0, 1, 16), make_pattern(0, 1, 16));
      configure_pmu(1, 2, 256, make_pattern(0, 2, 8, 1, 2), make_pattern(255, -1, 32));
      open_pair(0, 0, 0);
      open_pair(1, 1, 1);
      for (int i = 0; i < passes; i++) begin
        queue_pass(0, 0);
        queue_pass(1, 1);
      end
    endtask

    task automatic finish_pair(int passes);
      wait_reads(0, passes);
      wait_reads(1, passes, 40000);
      wait_quiet();
      check_pmu(0);
      check_pmu(1);
      close_all_routes();
      check_all_events();
    endtask

    task automatic core_reset(real low_ns);
      core_reset_ns = low_ns;
      core_reset_go = 1;
      wait (!rst_n);
      rst_fall_cycle = cycle;
      drop_traffic();
      wait (!core_reset_go);
      rst_rise_cycle = cycle;
      rd_new = '{1, 1};
      cl.reset();
      cl.forget();
      for (int p = 0; p < 8; p++) begin
        events_seen[p][0] = 0;
        events_seen[p][1] = 0;
      end
    endtask

    // A token offered from the rise of rst_n is taken within 8 cycles. ID reads run back to back
    // from the rise, and the first that the core domain takes after its reset must be OKAY.
    task automatic after_core_reset();
      longint offered = cycle;
      queue_token(7, 0);
      fork
        begin
          while (tq_data.size() > 0 || drv_tok_valid) begin
            @(posedge clk);
            if (cycle - rst_rise_cycle > 9) fail("tok_in not ready 8 cycles after the core reset");
          end
          $display("token offered at the rise of rst_n taken %0d cycles after it", cycle - rst_rise_cycle);
        end
        first_access_after_core_reset(rst_rise_time);
      join
      ahb_check(REG_ID);
      ahb_clear();
      for (int s = 0; s < 4; s++) ahb_add(0, route_offset(s));
      ahb_add(0, REG_HALT);
      ahb_add(0, REG_ERRORS);
      for (int p = 0; p < 8; p++) ahb_add(0, pmu_address(p, PMU_CTRL));
      ahb_add(0, pmu_address(0, PMU_BUFFER));
      ahb_add(0, pmu_address(1, PMU_WR_DIM0));
      ahb_execute();
      check_pmu_status(0);
      check_pmu_status(1);
    endtask

    // An access that starts more than 12 fclk cycles after the rise must find the reset over.
    // +reset_exit_fclk=N lowers the bar, to show the check failing.
    task automatic first_access_after_core_reset(real rise_time);
      int resp;
      bit [31:0] value;
      real started;
      int errors = 0;
      int exit_fclk;
      if (!$value$plusargs("reset_exit_fclk=%d", exit_fclk)) exit_fclk = 12;
      do begin
        started = $realtime;
        ahb_raw(0, REG_ID, 0, resp, value);
        if (resp == RESP_ERROR) errors++;
        else if (resp != RESP_OKAY) fail("ID read after the core reset: no response");
        if (resp == RESP_ERROR && started >= rise_time + exit_fclk * FCLK_PERIOD_NS)
          fail($sformatf("ID read started %0.1f ns after rst_n rose ended with ERROR", started - rise_time));
      end while (resp != RESP_OKAY);
      if (value != ID_VALUE) fail($sformatf("first ID read after the core reset: %h, expected %h", value, ID_VALUE));
      $display("first AHB access after the core reset: OKAY, started %0.1f ns after rst_n rose, after %0d ERROR responses", started - rise_time, errors);
    endtask

    task automatic wait_address_phase();
      do @(posedge fclk); while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
    endtask

    function automatic void judge_reset_response(int resp, real done_time, real fall_time, string what);
      if (resp == RESP_ABORTED) fail($sformatf("%s: no response", what));
      if (resp == RESP_OKAY && done_time > fall_time + 3.0 * FCLK_PERIOD_NS + 0.01) fail($sformatf("%s: OKAY after the core reset took effect", what));
      if (resp == RESP_OKAY) $display("%s: OKAY before the reset took effect", what);
      else $display("%s: ERROR", what);
    endfunction

    task automatic test_reset_core();
      pattern unit16 = make_pattern(0, 1, 16);
      int resp;
      bit [31:0] value;
      real fall_time;

      // in mid-traffic
      pair_traffic(30);
      wait_cycles(150);
      core_reset(10.0 * period_ns);
      after_core_reset();
      pair_traffic(8);
      finish_pair(8);

      // a start write waiting for the core domain
      program_pmu(2, 4, 128, unit16, unit16);
      fork
        ahb_raw(1, pmu_address(2, PMU_CTRL), 1, resp, value);
        begin
          wait_address_phase();
          #(0.5);
          fall_time = $realtime;
          core_reset(20.0 * period_ns);
        end
      join
      judge_reset_response(resp, result_time[0], fall_time, "start write at a core reset");
      wait_fclk(12);
      ahb_check(pmu_address(2, PMU_CTRL));
      check_pmu_status(2);
      wait_cycles(300);
      ahb_check(pmu_address(2, PMU_CTRL));
      ahb_check(pmu_address(2, PMU_BUFFER));

      // accesses while the core domain is in reset
      fork
        core_reset(100.0);
        begin
          wait_fclk(4);
          expect_error(0, REG_ID, 0, "ID read in core reset");
          expect_error(1, REG_HALT, 32'h55, "HALT write in core reset");
          expect_error(0, pmu_address(6, PMU_STATE), 0, "STATE read in core reset");
        end
      join
      wait_fclk(12);
      ahb_check(REG_HALT);

      // an access taken one fclk cycle after rst_n falls, before the slave sees the reset
      @(negedge fclk);
      fall_time = $realtime;
      fork
        core_reset(20.0 * period_ns);
        ahb_raw(0, REG_ID, 0, resp, value);
      join
      judge_reset_response(resp, result_time[0], fall_time, "ID read as the core reset falls");
      wait_fclk(12);
      ahb_check(REG_ID);

      // a 3 ns pulse between two fclk edges, with a write waiting
      ahb_write(REG_HALT, 32'h180);
      fork
        ahb_raw(1, pmu_address(3, PMU_WR_BASE), 32'h123, resp, value);
        begin
          wait_address_phase();
          @(posedge fclk);
          #(0.4);
          fall_time = $realtime;
          core_reset(3.0 * period_ns);
        end
      join
      judge_reset_response(resp, result_time[0], fall_time, "WR_BASE write at a short core reset");
      wait_fclk(12);
      ahb_check(pmu_address(3, PMU_WR_BASE));
      ahb_check(REG_HALT);
      wait_cycles(300);
      ahb_check(pmu_address(3, PMU_WR_BASE));

      // a short pulse in mid-traffic, with no access
      pair_traffic(30);
      wait_cycles(120);
      @(posedge fclk);
      #(0.4);
      core_reset(3.0 * period_ns);
      after_core_reset();
      pair_traffic(8);
      finish_pair(8);
    endtask

    // FABRIC RESET
    // the first access after a fabric reset starts in the first fclk cycle after frst_n rises
    task automatic fabric_reset(int cycles);
      fabric_reset_cycles = cycles;
      fabric_reset_go = 1;
      wait (!fabric_reset_go);
    endtask

    // HREADYOUT is high with OKAY at every fclk edge of a pulse after the first that samples frst_n
    // low, and at that one too when no data phase is waiting there. Returns at the first edge that
    // samples frst_n high, which must see the same.
    task automatic check_reset_outputs(int cycles, bit idle, string what);
      int low_edges = 0;
      wait (!frst_n);
      do begin
        @(posedge fclk);
        if (!frst_n) low_edges++;
        if (!frst_n && (low_edges > 1 || idle) && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("%s: HREADYOUT %0d HRESP %0d at fclk edge %0d of a %0d-cycle frst_n pulse", what, ahb_hreadyout, ahb_hresp, low_edges, cycles));
      end while (!frst_n);
      if (low_edges != cycles) fail($sformatf("%s: frst_n sampled low by %0d fclk edges, driven for %0d", what, low_edges, cycles));
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("%s: HREADYOUT %0d HRESP %0d at the first fclk edge with frst_n high", what, ahb_hreadyout, ahb_hresp));
    endtask

    // returns as frst_n rises, like fabric_reset, and the check finishes one edge later
    task automatic checked_fabric_reset(int cycles, bit idle, string what);
      fork
        check_reset_outputs(cycles, idle, what);
      join_none
      fabric_reset(cycles);
    endtask

    // A pulse with the master idle, and the beats of the list from the first fclk edge that samples
    // frst_n high. The next quiet_edges edges must also see HREADYOUT high and HRESP low.
    task automatic beats_at_release(int cycles, int quiet_edges, string what);
      real release_edge = 0.0;
      fork
        fabric_reset(cycles);
        begin
          wait (!frst_n);
          wait_fclk(cycles - 1);
          ahb_at_release = 1;
          ahb_execute();
          ahb_at_release = 0;
        end
        begin
          check_reset_outputs(cycles, 1, what);
          release_edge = $realtime;
          if (!(ahb_hsel == beat_sel[0] && ahb_htrans == beat_trans[0] && ahb_haddr[11:0] == beat_addr[0][11:0] && ahb_hready))
            fail($sformatf("%s: first address phase not at the first fclk edge with frst_n high", what));
          for (int edge_index = 1; edge_index <= quiet_edges; edge_index++) begin
            @(posedge fclk);
            if (!ahb_hreadyout || ahb_hresp)
              fail($sformatf("%s: HREADYOUT %0d HRESP %0d at fclk edge %0d after the first with frst_n high", what, ahb_hreadyout, ahb_hresp, edge_index));
          end
        end
      join
      for (int b = 0; b < beat_addr.size(); b++)
        if (result_resp[b] != RESP_OKAY) fail($sformatf("%s: beat %0d at %h ended with response %0d (0 OKAY, 1 ERROR, 3 none)", what, b, beat_addr[b], result_resp[b]));
      $display("%s: OKAY, last beat done %0d fclk cycles after the first edge with frst_n high", what,
               int'((result_time[beat_addr.size() - 1] - release_edge) / FCLK_PERIOD_NS));
    endtask

    task automatic test_reset_fabric();
      pattern unit16 = make_pattern(0, 1, 16);
      real rise_time;
      real presented;
      int resp;
      bit [31:0] value;
      int taken;
      int waits;

      // in mid-traffic: the core domain runs on
      pair_traffic(24);
      wait_cycles(100);
      taken = vectors_taken[0] + vectors_taken[1];
      checked_fabric_reset(10, 1, "fabric reset in mid-traffic");
      if (vectors_taken[0] + vectors_taken[1] < taken + 40) fail("the streams stopped during a fabric reset");
      ahb_check(REG_ID);
      ahb_check(route_offset(0));
      finish_pair(24);

      // a write in flight may or may not take effect, and is never replayed
      program_pmu(2, 4, 128, unit16, unit16);
      ahb_write(pmu_address(2, PMU_WR_BASE), 32'h010);
      fork
        ahb_raw(1, pmu_address(2, PMU_WR_BASE), 32'h321, resp, value);
        begin
          wait_address_phase();
          checked_fabric_reset(3, 0, "WR_BASE write at a fabric reset");
        end
      join
      ahb_read(pmu_address(2, PMU_WR_BASE), value, CHECK_NONE);
      if (value != 32'h010 && value != 32'h321) fail($sformatf("WR_BASE %h after a write lost to a fabric reset", value));
      if (resp == RESP_OKAY && value != 32'h321) fail("a write answered OKAY did not take effect");
      if (value == 32'h321) $display("WR_BASE write at a fabric reset: took effect");
      else $display("WR_BASE write at a fabric reset: dropped");
      cl.pmu[2].wr_base_reg = value;
      wait_cycles(300);
      ahb_check(pmu_address(2, PMU_WR_BASE));
      ahb_write(pmu_address(2, PMU_WR_BASE), 32'h0AB);
      wait_cycles(300);
      ahb_check(pmu_address(2, PMU_WR_BASE));

      // a start in flight
      ahb_write(pmu_address(2, PMU_WR_BASE), 0);
      fork
        ahb_raw(1, pmu_address(2, PMU_CTRL), 1, resp, value);
        begin
          wait_address_phase();
          checked_fabric_reset(3, 0, "start write at a fabric reset");
        end
      join
      ahb_read(pmu_address(2, PMU_CTRL), value, CHECK_NONE);
      if (value[0]) begin
        void'(cl.pmu[2].start());
        started_at[2] = cycle;
      end
      if (value[0]) $display("start write at a fabric reset: took effect");
      else $display("start write at a fabric reset: dropped");
      wait_cycles(300);
      ahb_check(pmu_address(2, PMU_CTRL));
      check_pmu_status(2);

      // a read in flight, then the first access after the reset ends
      fork
        ahb_raw(0, pmu_address(2, PMU_STATE), 0, resp, value);
        begin
          wait_address_phase();
          checked_fabric_reset(3, 0, "STATE read at a fabric reset");
        end
      join
      ahb_check(pmu_address(2, PMU_STATE));
      ahb_check(REG_HALT);

      // accesses at the first fclk edge with frst_n high
      ahb_clear();
      ahb_add(1, REG_HALT, 32'h175);
      beats_at_release(3, 0, "HALT write at the end of a 3-cycle fabric reset");
      ahb_check(REG_HALT);
      ahb_clear();
      ahb_add(0, REG_HALT);
      beats_at_release(12, 0, "HALT read at the end of a 12-cycle fabric reset");

      // IDLE transfers with HSEL from the first edge, then a read that finds HALT unchanged
      ahb_clear();
      for (int i = 0; i < 4; i++) ahb_add(i % 2, REG_HALT, 32'h0FF, IDLE);
      ahb_add(0, REG_HALT);
      beats_at_release(3, 4, "IDLE transfers after a fabric reset");
      ahb_write(REG_HALT, 0);

      // A short pulse in mid-traffic, then a write driven in the first fclk cycle that begins after
      // frst_n rises. The slave has left reset at the edge before, so HREADYOUT is high and the
      // address phase is taken at once. The write waits in its data phase for the crossing.
      pair_traffic(16);
      wait_cycles(80);
      checked_fabric_reset(3, 1, "short fabric reset in mid-traffic");
      rise_time = $realtime;
      fork
        ahb_write(REG_HALT, 32'h004);
        begin
          do @(posedge fclk); while (!(ahb_hsel && ahb_htrans[1]));
          presented = $realtime - rise_time;
          if (presented > 2.0 * FCLK_PERIOD_NS) fail($sformatf("first access after the fabric reset: driven %0.1f ns after frst_n rose", presented));
          if (!ahb_hready) fail($sformatf("first access after the fabric reset: HREADYOUT low at its address phase, %0.1f ns after frst_n rose", presented));
          waits = 0;
          do begin
            @(posedge fclk);
            waits++;
          end while (!ahb_hready);
          $display("first AHB access after the fabric reset: address phase taken %0.1f ns after frst_n rose, %0d wait states", presented, waits - 1);
        end
      join
      ahb_check(REG_HALT);
      ahb_write(REG_HALT, 0);
      finish_pair(16);
    endtask

    // FABRIC RESET PULSES
    // Two frst_n pulses close together, with late synchronizer captures, then five beats back to
    // back from the release: read, write, read, write, read of one PMU register. +pairs=N sets the
    // number of pulse pairs, and +late_percent=P holds the chance of a late capture at P.
    task automatic test_fabric_reset_pulses();
`ifdef INTERNAL_PROBES
      bit [31:0] addr = pmu_address(7, PMU_RD_DIM0 + 8);
      int late_steps [4] = '{100, 75, 50, 25};
      int pairs;
      int fixed_percent;
      int start_edge;
      int late_total = 0;
      bit [31:0] expected;
      bit [31:0] mask;
      string what;
      string problem;
      string beats;
      string response;
      string beat_names [5] = '{"first read", "first write", "second read", "second write", "third read"};

      if (!$value$plusargs("pairs=%d", pairs)) pairs = 300;
      if (!$value$plusargs("late_percent=%d", fixed_percent)) fixed_percent = -1;
      late_rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (late_rng == 0) late_rng = 1;
      late_watch = 1;
      wait_fclk(4);
      late_on = 1;

      for (int pair = 0; pair < pairs; pair++) begin
        pair_first_cycles = 3 + rand_below(3);
        pair_high_edges = rand_below(2);
        if (pair_high_edges == 0) pair_fall_ns = 0.001 * (20 + rand_below(960));
        else pair_fall_ns = 0.001 * (20 + rand_below(3964));
        pair_second_cycles = chance(60) ? 3 : 4 + rand_below(2);
        start_edge = rand_below(4);
        late_percent = fixed_percent >= 0 ? fixed_percent : late_steps[pair % 4];
        what = $sformatf("pair %0d (frst_n low %0d edges, high %0d edges and falling %0.3f ns %s the edge, low %0d edges, late %0d%%, first address phase %0d edges after the release)",
                         pair, pair_first_cycles, pair_high_edges, pair_fall_ns, pair_high_edges == 0 ? "before" : "after",
                         pair_second_cycles, late_percent, start_edge);

        // One access more or less before the pulses varies the parity of the request toggle.
        if (chance(50)) ahb_check(REG_ID);
        wait_fclk(rand_below(64));

        ahb_clear();
        ahb_add(0, addr, 0, NONSEQ, 3'b010, SINGLE, CHECK_NONE);
        ahb_add(1, addr, rand32(), NONSEQ, 3'b010, SINGLE, CHECK_NONE);
        ahb_add(0, addr, 0, NONSEQ, 3'b010, SINGLE, CHECK_NONE);
        ahb_add(1, addr, rand32(), NONSEQ, 3'b010, SINGLE, CHECK_NONE);
        ahb_add(0, addr, 0, NONSEQ, 3'b010, SINGLE, CHECK_NONE);
        crossings = 0;

        // pulses, then the beats from the release edge or up to 3 edges later
        pair_go = 1;
        if (start_edge == 0) begin
          wait (pair_second_low);
          wait_fclk(pair_second_cycles - 1);
          ahb_at_release = 1;
          ahb_execute();
          ahb_at_release = 0;
        end
        else begin
          wait (!pair_go);
          wait_fclk(start_edge - 1);
          ahb_execute();
        end
        if (pair_go) begin
          fail($sformatf("%s: the beats ended before the second pulse", what));
          return;
        end

        // every beat OKAY, reads with the last value written
        problem = "";
        beats = "";
        for (int b = 0; b < 5; b++) begin
          void'(cl.access(beat_write[b], addr, 3'b010, beat_wdata[b], expected, mask));
          response = result_resp[b] == RESP_OKAY ? "OKAY" : result_resp[b] == RESP_ERROR ? "ERROR" : "no response";
          if (b > 0) beats = {beats, ", "};
          if (beat_write[b]) beats = {beats, $sformatf("write %h ", beat_wdata[b]), response};
          else beats = {beats, $sformatf("read %h ", result_rdata[b]), response};
          if (problem != "") continue;
          if (result_resp[b] != RESP_OKAY)
            problem = {beat_names[b], " of PMU 7 RD_DIM2 ended with ", response, " with no core reset"};
          else if (!beat_write[b] && ((result_rdata[b] ^ expected) & mask) != 0)
            problem = $sformatf("%s of PMU 7 RD_DIM2 returned %h, last value written %h", beat_names[b], result_rdata[b], expected & mask);
        end
        if (problem == "" && crossings != 5) problem = $sformatf("%0d accesses crossed into the core domain for 5 beats", crossings);
        if (problem != "") begin
          fail($sformatf("%s: %s (beats: %s)", what, problem, beats));
          return;
        end
      end

      late_on = 0;
      late_watch = 0;
      ahb_check(addr);
      foreach (late_taken[i]) late_total += late_taken[i];
      $display("fabric reset pulses: %0d pairs, %0d single-edge highs of the synchronized reset, %0d late captures",
               pairs, fabric_single_highs, late_total);
      foreach (late_taken[i]) $display("  %-24s %0d late", late_names[i], late_taken[i]);
`else
      fail("fabric_reset_pulses needs a bench built with INTERNAL_PROBES, because it writes late captures into the synchronizers");
`endif
    endtask

    // POWER-UP WITH FCLK STOPPED
    // rst_n is pulsed while fclk is stopped, so the fabric half of the crossing keeps its power-up
    // state until frst_n falls and fclk starts. The master stays idle until every register is read.
    task automatic test_powerup_fclk_idle();
      int top_registers [8] = '{REG_ID, REG_WR_ROUTE0, REG_WR_ROUTE1, REG_RD_ROUTE0, REG_RD_ROUTE1, REG_HALT,
                                REG_SNAPSHOT, REG_ERRORS};
      real low_ns = (28.0 + 0.001 * rand_below(20001)) * period_ns;
      real fall_ns = 1400.0 + 0.001 * rand_below(4001);
      int fabric_cycles = 3 + rand_below(4);
      bit [31:0] expected;
      bit [31:0] mask;

      // core reset with fclk stopped
      traffic_on = 1;
      rst_fall_cycle = 0;
      core_reset_ns = low_ns;
      core_reset_go = 1;
      wait_cycles(RESET_ENTRY_CYCLES);
`ifdef INTERNAL_PROBES
      crossings = 0;
`endif
      wait (!core_reset_go);
      rst_rise_cycle = cycle;

      // frst_n falls, then fclk starts
      #(fall_ns - $realtime);
      fclk_start_ns = 0.1 + 0.001 * rand_below(2901);
      $display("power-up: rst_n low %0.3f ns, frst_n falls at %0.3f ns, fclk starts %0.3f ns later, frst_n low %0d fclk cycles",
               low_ns, fall_ns, fclk_start_ns, fabric_cycles);
      checked_fabric_reset(fabric_cycles, 0, "first fabric reset");
      wait_fclk(16);
`ifdef INTERNAL_PROBES
      if (crossings != 0) begin
        string kind = crossing_write ? "write" : "read";
        fail($sformatf("%0d access(es) crossed into the core domain with the master idle, the first a %s of %s with data %h",
                       crossings, kind, register_name(crossing_addr), crossing_wdata));
      end
`endif

      // every register at its reset value
      ahb_clear();
      foreach (top_registers[i]) ahb_add(0, top_registers[i]);
      for (int p = 0; p < 8; p++) begin
        for (int offset = PMU_CTRL; offset <= 'h24; offset += 4) ahb_add(0, pmu_address(p, offset));
        for (int offset = PMU_STATE; offset <= PMU_CHECK; offset += 4) ahb_add(0, pmu_address(p, offset));
        for (int offset = PMU_SHADOW; offset <= 'hAC; offset += 4) ahb_add(0, pmu_address(p, offset));
      end
      ahb_execute();
      for (int b = 0; b < beat_addr.size(); b++) begin
        void'(cl.access(0, beat_addr[b], 3'b010, 0, expected, mask));
        if (result_resp[b] != RESP_OKAY || result_rdata[b] != expected)
          fail($sformatf("AHB read of %s after power-up: response %0d, data %h, expected OKAY with %h",
                         register_name(beat_addr[b]), result_resp[b], result_rdata[b], expected));
      end
`ifdef INTERNAL_PROBES
      if (crossings != beat_addr.size())
        fail($sformatf("%0d accesses crossed into the core domain for %0d register reads", crossings, beat_addr.size()));
`endif
      $display("power-up: %0d registers read at their reset values", beat_addr.size());
    endtask

    // STATUS UNDER TRAFFIC AND DURING A HALT
    // A live read under traffic must lie between the model's counts before and after the access,
    // widened by the vectors in flight: 13 on the write side (the specification's in-flight table)
    // and, on the read side, 12 credits and the cluster output register.
    localparam int WRITE_IN_FLIGHT = 13;
    localparam int READ_IN_FLIGHT = 13;

    function automatic void check_state_fields(int p, bit [31:0] state, string what);
      int buffers = cl.pmu[p].buffers;
      int f = int'(state[8:6]);
      int o = int'(state[11:9]);
      int u = int'(state[14:12]);
      int pr = int'(state[23:20]);
      if (!state[0] || state[1] != cl.halt[p] || int'(state[3:2]) >= buffers || int'(state[5:4]) >= buffers
          || f + o > buffers || u > f || pr > f || state[15] || state[31:24] != 0)
        fail($sformatf("PMU %0d %s: STATE %h with %0d buffers", p, what, state, buffers));
    endfunction

    function automatic void check_position(int p, pattern pat, bit [31:0] low, bit [31:0] high, string what);
      if (low[11:0] >= pat.count[0] || low[27:16] >= pat.count[1] || high[11:0] >= pat.count[2]
          || low[15:12] != 0 || low[31:28] != 0 || high[31:12] != 0)
        fail($sformatf("PMU %0d %s: position %h %h outside counts %0d %0d %0d", p, what, low, high, pat.count[0], pat.count[1], pat.count[2]));
    endfunction

    function automatic void check_counts(int p, bit [31:0] written, bit [31:0] read, int unsigned write_low,
                                         int unsigned write_high, int unsigned read_low, int unsigned read_high, string what);
      if (written + WRITE_IN_FLIGHT < write_low || written > write_high)
        fail($sformatf("PMU %0d %s: EV_WR %0d, model %0d to %0d", p, what, written, write_low, write_high));
      if (read < read_low || read > read_high + READ_IN_FLIGHT)
        fail($sformatf("PMU %0d %s: EV_RD %0d, model %0d to %0d", p, what, read, read_low, read_high));
    endfunction

    // one register at a time, so that each count is judged against its own window
    task automatic status_in_flight(int p);
      bit [31:0] value [7];
      int unsigned write_low;
      int unsigned read_low;
      for (int r = 0; r < 5; r++) ahb_read(pmu_address(p, PMU_STATE + 4 * r), value[r], CHECK_NONE);
      write_low = cl.pmu[p].ev_wr;
      ahb_read(pmu_address(p, PMU_EV_WR), value[5], CHECK_NONE);
      check_counts(p, value[5], cl.pmu[p].ev_rd, write_low, cl.pmu[p].ev_wr, cl.pmu[p].ev_rd, cl.pmu[p].ev_rd, "under traffic");
      read_low = cl.pmu[p].ev_rd;
      ahb_read(pmu_address(p, PMU_EV_RD), value[6], CHECK_NONE);
      check_counts(p, cl.pmu[p].ev_wr, value[6], cl.pmu[p].ev_wr, cl.pmu[p].ev_wr, read_low, cl.pmu[p].ev_rd, "under traffic");
      check_state_fields(p, value[0], "under traffic");
      check_position(p, cl.pmu[p].write_pattern, value[1], value[2], "write side under traffic");
      check_position(p, cl.pmu[p].read_pattern, value[3], value[4], "read side under traffic");
      $display("live reads under traffic: PMU %0d STATE %h EV_WR %0d (model %0d to %0d) EV_RD %0d (model %0d to %0d)",
               p, value[0], value[5], write_low, cl.pmu[p].ev_wr, value[6], read_low, cl.pmu[p].ev_rd);
    endtask

    // A snapshot under traffic is one coherent state: with a one-dimensional pattern each
    // generator's position is its count of vectors modulo the pass, or one ahead for the vector
    // in its stage.
    task automatic snapshot_in_flight(int a, int b);
      int unsigned write_low = cl.pmu[a].ev_wr;
      int unsigned read_low = cl.pmu[a].ev_rd;
      int unsigned write_high;
      int unsigned read_high;
      int n;
      int lead;
      ahb_write(REG_SNAPSHOT, 0);
      write_high = cl.pmu[a].ev_wr;
      read_high = cl.pmu[a].ev_rd;
      for (int p = 0; p < 8; p++) cl.pmu[p].snapshot(0);
      ahb_clear();
      for (int offset = PMU_SHADOW; offset <= 'hAC; offset += 4)
        ahb_add(0, pmu_address(a, offset), 0, offset == PMU_SHADOW ? NONSEQ : SEQ, 3'b010, INCR);
      ahb_execute();
      check_state_fields(a, result_rdata[0], "snapshot under traffic");
      check_counts(a, result_rdata[5], result_rdata[6], write_low, write_high, read_low, read_high, "snapshot under traffic");
      n = cl.pmu[a].write_pattern.vectors();
      lead = (int'(result_rdata[1][11:0]) - int'(result_rdata[5] % n) + n) % n;
      if (lead > 1) fail($sformatf("PMU %0d snapshot: write position %0d with EV_WR %0d", a, result_rdata[1][11:0], result_rdata[5]));
      n = cl.pmu[a].read_pattern.vectors();
      lead = (int'(result_rdata[3][11:0]) - int'(result_rdata[6] % n) + n) % n;
      if (lead > 1) fail($sformatf("PMU %0d snapshot: read position %0d with EV_RD %0d", a, result_rdata[3][11:0], result_rdata[6]));
      $display("snapshot under traffic: PMU %0d STATE %h EV_WR %0d EV_RD %0d (model %0d to %0d, %0d to %0d)",
               a, result_rdata[0], result_rdata[5], result_rdata[6], write_low, write_high, read_low, read_high);
      ahb_check(pmu_address(b, PMU_SHADOW + PMU_ERROR - PMU_STATE));
    endtask

    // every status register of the halted PMU against the model, live and in the shadows
    task automatic check_halted(int p, string what);
      bit [31:0] state;
      ahb_read(pmu_address(p, PMU_STATE), state);
      check_pmu_status(p);
      ahb_write(REG_SNAPSHOT, 0);
      for (int q = 0; q < 8; q++) cl.pmu[q].snapshot(q == p);
      ahb_clear();
      for (int offset = PMU_SHADOW; offset <= 'hAC; offset += 4)
        ahb_add(0, pmu_address(p, offset), 0, offset == PMU_SHADOW ? NONSEQ : SEQ, 3'b010, INCR);
      ahb_execute();
      $display("halted PMU %0d %s: STATE %h", p, what, state);
    endtask

    task automatic test_status();
      pattern unit16 = make_pattern(0, 1, 16);
      pattern long_pass = make_pattern(0, 1, 128);
      int a = 2;
      int b = 6;
      int taken;
      int read_count;

      // PMU b carries traffic both ways on the second streams throughout
      configure_pmu(b, 4, 128, unit16, unit16);
      configure_pmu(a, 4, 1024, long_pass, long_pass);
      open_pair(b, 1, 1);
      for (int i = 0; i < 240; i++) queue_pass(1, b, FLAG_DONE_WITH);
      open_pair(a, 0, 0);
      for (int i = 0; i < 16; i++) queue_pass(0, a, FLAG_DONE_WITH);

      // a snapshot and live reads while both PMUs move vectors
      wait_cycles(300);
      snapshot_in_flight(a, b);
      for (int i = 0; i < 2; i++) begin
        status_in_flight(a);
        status_in_flight(b);
      end
      if (vectors_read[a] >= 16 * 128) fail("PMU a finished its traffic before the live reads");
      wait_reads(a, 16);
      if (wq_data[1].size() == 0) fail("the traffic of PMU b ended before the halt");

      // Halt a in its last read pass, with its write side idle. The halted generators hold their
      // positions while issued vectors drain, so every register is exact against the model.
      for (int i = 0; i < 4; i++) queue_pass(0, a, FLAG_DONE_WITH);
      while (!(cl.pmu[a].read_passes == 19 && cl.pmu[a].read_index >= 16)) begin
        @(posedge clk);
        if (cl.pmu[a].read_passes > 19) fail("PMU a finished its passes before the halt");
      end
      ahb_write(REG_HALT, 32'h1 << a);
      wait_cycles(60);
      taken = vectors_taken[b];
      read_count = vectors_read[a];
      check_halted(a, "in its last read pass");
      if (cl.pmu[a].read_passes != 19 || cl.pmu[a].read_index == 0) fail("the halt did not land inside the last read pass");
      if (vectors_taken[b] == taken) fail("PMU b stopped while PMU a was halted");

      // Token handling runs on under halt: the release of the pass being read and a done for the
      // next, still empty, buffer both wait.
      auto_release[a] = 0;
      queue_token(a, 1);
      queue_token(a, 0);
      wait_cycles(60);
      check_halted(a, "with a release and a done pending");
      wait_cycles(100);
      check_pmu_status(a);
      if (vectors_read[a] != read_count) fail("a halted PMU kept delivering vectors");

      // the pass ends after the halt, the pending release frees it, and the pending done commits
      // the next pass
      ahb_write(REG_HALT, 0);
      wait_reads(a, 20);
      auto_release[a] = 1;
      queue_pass(0, a, 0);
      wait_reads(a, 21);
      wait_reads(b, 240);
      wait_quiet();
      check_pmu(a);
      check_pmu(b);
      close_all_routes();
      check_all_events();
    endtask

    task automatic run();
      if (power_up_run()) test_powerup_fclk_idle();
      if (test_name != "powerup_fclk_idle") bench_start();
      case (test_name)
        "workload": test_workload();
        "conflicts": test_conflicts();
        "tokens": test_tokens();
        "ahb": test_ahb();
        "routes": test_routes();
        "small": test_small();
        "random": test_random();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "fabric_reset_pulses": test_fabric_reset_pulses();
        "status": test_status();
        "powerup_fclk_idle": ;
        default: fail("unknown test");
      endcase
      ahb_check(REG_ERRORS);
      $display("%0d cycles, %0d AHB accesses", cycle, ahb_accesses);
      $display("BENCH PASS");
    endtask

  endclass

  cluster_tests tests;

  // MAIN
  initial begin
    cl = new();
    tests = new();
    for (int k = 0; k < 2; k++) begin
      wr_target[k] = -1;
      rd_source[k] = -1;
      wr_valid_percent[k] = 100;
      rd_ready_percent[k] = 100;
      rd_hold[k] = 0;
      drv_wr_valid[k] = 0;
      drv_wr_data[k] = 0;
      drv_rd_ready[k] = 0;
      rd_stalled[k] = 0;
      wr_valid[k] = 0;
      wr_data[k] = 0;
      rd_ready[k] = 0;
    end
    tok_in_valid = 0;
    tok_in_data = 0;
    tok_out_ready = 0;
    for (int p = 0; p < 8; p++) begin
      auto_release[p] = 1;
      events_seen[p][0] = 0;
      events_seen[p][1] = 0;
      vectors_taken[p] = 0;
      vectors_read[p] = 0;
      last_vector_cycle[p] = -1;
      done_with_pending[p] = 0;
      started_at[p] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng == 0) rng = 1;

    tests.run();
    $finish;
  end

endmodule
