// Pattern memory cluster: eight PMUs on a switched spine with token routing and AHB-Lite access.
module pmu_cluster (
    input          clk,
    input          fclk,
    input          rst_n,
    input          frst_n,

    // WRITE STREAMS
    input          vec_wr0_valid,
    output         vec_wr0_ready,
    input  [255:0] vec_wr0_data,
    input          vec_wr1_valid,
    output         vec_wr1_ready,
    input  [255:0] vec_wr1_data,

    // READ STREAMS
    output         vec_rd0_valid,
    input          vec_rd0_ready,
    output [255:0] vec_rd0_data,
    output         vec_rd1_valid,
    input          vec_rd1_ready,
    output [255:0] vec_rd1_data,

    // TOKEN LINKS
    input          tok_in_valid,
    output         tok_in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   tok_in_data,          // [7:4] ignored
    /* verilator lint_on UNUSEDSIGNAL */
    output         tok_out_valid,
    input          tok_out_ready,
    output [7:0]   tok_out_data,

    // AHB-LITE
    // Only haddr[11:0] and htrans[1] are decoded, and hburst and hprot are
    // ignored, so every beat is a single access.
    /* verilator lint_off UNUSEDSIGNAL */
    input          ahb_hsel,
    input  [31:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [2:0]   ahb_hburst,
    input  [3:0]   ahb_hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output         ahb_hreadyout,
    output         ahb_hresp,
    output [31:0]  ahb_hrdata,

    // TEST
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [79:0]  scan_in,              // [79:64] stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output [79:0]  scan_out
);

    // CORE RESET PIPELINE
    // The head register feeds one reset register in each slice, which resets
    // the slice and then its PMU, three stages after the synchronizer. The
    // top logic takes it one stage later, in the cycle in which the PMU port
    // registers take it.
    wire core_sync_rst_n;
    reg  reset_head_n;
    reg  reset_spine_n;
    reg  reset_slice_n;
    reg  reset_top_n;

    sync_2ff u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_sync_rst_n)
    );

    always @(posedge clk) begin
        reset_head_n <= core_sync_rst_n;
        reset_spine_n <= reset_head_n;
        reset_slice_n <= reset_spine_n;
        reset_top_n <= reset_slice_n;
    end

    // FABRIC RESET
    wire fabric_rst_n;

    sync_2ff u_fabric_reset_sync (
        .clk (fclk),
        .d   (frst_n),
        .q   (fabric_rst_n)
    );

    // SPINE WIRING
    wire [7:0]    wr_bus0_valid;
    wire [255:0]  wr_bus0_data;
    wire [7:0]    wr_bus1_valid;
    wire [255:0]  wr_bus1_data;
    wire [7:0]    wr_credit;
    wire [7:0]    rd_enable;
    wire [7:0]    rd_credit;
    wire [7:0]    rd_select0;
    wire [7:0]    rd_select1;
    wire [7:0]    tk_done;
    wire [7:0]    tk_release;
    wire [7:0]    tk_full;
    wire [7:0]    tk_free;
    wire [7:0]    cfg_valid;
    wire          cfg_write;
    wire [5:0]    cfg_addr;
    wire [31:0]   cfg_wdata;
    wire          snapshot;
    wire [7:0]    halt;
    wire [7:0]    dbg_error;

    // The merge runs from slice 7 down to slice 0 and into the head.
    wire [8:0]    rd_chain0_valid;
    wire [2303:0] rd_chain0_data;
    wire [8:0]    rd_chain1_valid;
    wire [2303:0] rd_chain1_data;
    wire [8:0]    cfg_chain_ack;
    wire [8:0]    cfg_chain_error;
    wire [287:0]  cfg_chain_rdata;

    assign rd_chain0_valid[8] = 1'b0;
    assign rd_chain0_data[2303:2048] = 256'd0;
    assign rd_chain1_valid[8] = 1'b0;
    assign rd_chain1_data[2303:2048] = 256'd0;
    assign cfg_chain_ack[8] = 1'b0;
    assign cfg_chain_error[8] = 1'b0;
    assign cfg_chain_rdata[287:256] = 32'd0;

    // The merge runs in two chains, one along each arm: u_slice4 to u_slice0
    // in the south arm and u_slice7 to u_slice5 in the north arm. Each chain
    // follows its arm towards the head, which takes the OR of both.
    wire         rd_head0_valid = rd_chain0_valid[0] | rd_chain0_valid[5];
    wire [255:0] rd_head0_data = rd_chain0_data[255:0] | rd_chain0_data[1535:1280];
    wire         rd_head1_valid = rd_chain1_valid[0] | rd_chain1_valid[5];
    wire [255:0] rd_head1_data = rd_chain1_data[255:0] | rd_chain1_data[1535:1280];
    wire         cfg_head_ack = cfg_chain_ack[0] | cfg_chain_ack[5];
    wire         cfg_head_error = cfg_chain_error[0] | cfg_chain_error[5];
    wire [31:0]  cfg_head_rdata = cfg_chain_rdata[31:0] | cfg_chain_rdata[191:160];

    // PMU PORTS
    wire [7:0]    pmu_rst_n;
    wire [7:0]    pmu_wr_valid;
    wire [2047:0] pmu_wr_data;
    wire [7:0]    pmu_wr_credit;
    wire [7:0]    pmu_rd_enable;
    wire [7:0]    pmu_rd_valid;
    wire [2047:0] pmu_rd_data;
    wire [7:0]    pmu_rd_credit;
    wire [7:0]    pmu_tk_done;
    wire [7:0]    pmu_tk_release;
    wire [7:0]    pmu_tk_full;
    wire [7:0]    pmu_tk_free;
    wire [7:0]    pmu_cfg_valid;
    wire [7:0]    pmu_cfg_write;
    wire [47:0]   pmu_cfg_addr;
    wire [255:0]  pmu_cfg_wdata;
    wire [7:0]    pmu_cfg_ack;
    wire [7:0]    pmu_cfg_error;
    wire [255:0]  pmu_cfg_rdata;
    wire [7:0]    pmu_dbg_snapshot;
    wire [7:0]    pmu_dbg_halt;
    wire [7:0]    pmu_dbg_error;

    // The flow stitches the chains of the top's own registers.
    assign scan_out[79:64] = 16'd0;

    // HEAD
    wire        route_write;
    wire [1:0]  route_index;
    wire [2:0]  route_pmu;
    wire        route_enable;
    wire        route_done;
    wire        route_refused;
    wire [11:0] route_target;
    wire [3:0]  route_open;
    wire [3:0]  route_idle;

    cl_switch u_switch (
        .clk            (clk),
        .rst_n          (reset_top_n),
        .scan_en        (scan_en),
        .vec_wr0_valid  (vec_wr0_valid),
        .vec_wr0_ready  (vec_wr0_ready),
        .vec_wr0_data   (vec_wr0_data),
        .vec_wr1_valid  (vec_wr1_valid),
        .vec_wr1_ready  (vec_wr1_ready),
        .vec_wr1_data   (vec_wr1_data),
        .vec_rd0_valid  (vec_rd0_valid),
        .vec_rd0_ready  (vec_rd0_ready),
        .vec_rd0_data   (vec_rd0_data),
        .vec_rd1_valid  (vec_rd1_valid),
        .vec_rd1_ready  (vec_rd1_ready),
        .vec_rd1_data   (vec_rd1_data),
        .wr_bus0_valid  (wr_bus0_valid),
        .wr_bus0_data   (wr_bus0_data),
        .wr_bus1_valid  (wr_bus1_valid),
        .wr_bus1_data   (wr_bus1_data),
        .wr_credit      (wr_credit),
        .rd_bus0_valid  (rd_head0_valid),
        .rd_bus0_data   (rd_head0_data),
        .rd_bus1_valid  (rd_head1_valid),
        .rd_bus1_data   (rd_head1_data),
        .rd_enable      (rd_enable),
        .rd_credit      (rd_credit),
        .rd_select0     (rd_select0),
        .rd_select1     (rd_select1),
        .route_write    (route_write),
        .route_index    (route_index),
        .route_pmu      (route_pmu),
        .route_enable   (route_enable),
        .route_done     (route_done),
        .route_refused  (route_refused),
        .route_target   (route_target),
        .route_open     (route_open),
        .route_idle     (route_idle)
    );

    cl_token_router u_token_router (
        .clk           (clk),
        .rst_n         (reset_top_n),
        .tok_in_valid  (tok_in_valid),
        .tok_in_ready  (tok_in_ready),
        .tok_in_data   (tok_in_data[3:0]),
        .tok_out_valid (tok_out_valid),
        .tok_out_ready (tok_out_ready),
        .tok_out_data  (tok_out_data),
        .tk_done       (tk_done),
        .tk_release    (tk_release),
        .tk_full       (tk_full),
        .tk_free       (tk_free)
    );

    // CONFIGURATION PATH
    wire        bus_valid;
    wire        bus_write;
    wire [9:0]  bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_idle;
    wire        bus_resp_valid;
    wire        bus_resp_error;
    wire [31:0] bus_resp_rdata;

    cl_cfg_bus u_cfg_bus (
        .clk           (clk),
        .rst_n         (reset_top_n),
        .scan_en       (scan_en),
        .req_valid     (bus_valid),
        .req_write     (bus_write),
        .req_addr      (bus_addr),
        .req_wdata     (bus_wdata),
        .idle          (bus_idle),
        .resp_valid    (bus_resp_valid),
        .resp_error    (bus_resp_error),
        .resp_rdata    (bus_resp_rdata),
        .pmu_cfg_valid (cfg_valid),
        .pmu_cfg_write (cfg_write),
        .pmu_cfg_addr  (cfg_addr),
        .pmu_cfg_wdata (cfg_wdata),
        .pmu_cfg_ack   (cfg_head_ack),
        .pmu_cfg_error (cfg_head_error),
        .pmu_cfg_rdata (cfg_head_rdata),
        .snapshot      (snapshot),
        .halt          (halt),
        .dbg_error     (dbg_error),
        .route_write   (route_write),
        .route_index   (route_index),
        .route_pmu     (route_pmu),
        .route_enable  (route_enable),
        .route_done    (route_done),
        .route_refused (route_refused),
        .route_target  (route_target),
        .route_open    (route_open),
        .route_idle    (route_idle)
    );

    wire        launch;
    wire        request_write;
    wire [9:0]  request_addr;
    wire [31:0] request_wdata;
    wire        link_ready;
    wire        core_down;
    wire        link_busy;
    wire        response_error;
    wire [31:0] response_rdata;

    cl_cdc u_cdc (
        .scan_en         (scan_en),
        .fclk            (fclk),
        .fabric_rst_n    (fabric_rst_n),
        .core_pin_rst_n  (rst_n),
        .launch          (launch),
        .request_write   (request_write),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .link_ready      (link_ready),
        .core_down       (core_down),
        .link_busy       (link_busy),
        .response_error  (response_error),
        .response_rdata  (response_rdata),
        .clk             (clk),
        .core_sync_rst_n (core_sync_rst_n),
        .core_rst_n      (reset_top_n),
        .bus_valid       (bus_valid),
        .bus_write       (bus_write),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_idle        (bus_idle),
        .bus_resp_valid  (bus_resp_valid),
        .bus_resp_error  (bus_resp_error),
        .bus_resp_rdata  (bus_resp_rdata)
    );

    // frst_n is released synchronously to fclk, as AHB-Lite's HRESETn, so the
    // slave leaves reset on the first fclk edge with frst_n high and takes an
    // address phase there. Behind it the crossing still leaves reset through
    // u_fabric_reset_sync.
    cl_ahb_slave u_ahb_slave (
        .fclk           (fclk),
        .rst_n          (frst_n),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr[11:0]),
        .ahb_htrans     (ahb_htrans[1]),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .launch         (launch),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .link_ready     (link_ready),
        .core_down      (core_down),
        .link_busy      (link_busy),
        .response_error (response_error),
        .response_rdata (response_rdata)
    );

    // SPINE SLICES AND PMUS
    cl_spine_slice u_slice0 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[0]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[0]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[0]),
        .rd_credit_in      (rd_credit[0]),
        .rd_select_in      ({rd_select1[0], rd_select0[0]}),
        .tk_done_in        (tk_done[0]),
        .tk_release_in     (tk_release[0]),
        .cfg_valid_in      (cfg_valid[0]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[0]),
        .wr_credit_out     (wr_credit[0]),
        .tk_full_out       (tk_full[0]),
        .tk_free_out       (tk_free[0]),
        .dbg_error_out     (dbg_error[0]),
        .rd_bus0_valid_in  (rd_chain0_valid[1]),
        .rd_bus0_data_in   (rd_chain0_data[511:256]),
        .rd_bus1_valid_in  (rd_chain1_valid[1]),
        .rd_bus1_data_in   (rd_chain1_data[511:256]),
        .rd_bus0_valid_out (rd_chain0_valid[0]),
        .rd_bus0_data_out  (rd_chain0_data[255:0]),
        .rd_bus1_valid_out (rd_chain1_valid[0]),
        .rd_bus1_data_out  (rd_chain1_data[255:0]),
        .cfg_ack_in        (cfg_chain_ack[1]),
        .cfg_error_in      (cfg_chain_error[1]),
        .cfg_rdata_in      (cfg_chain_rdata[63:32]),
        .cfg_ack_out       (cfg_chain_ack[0]),
        .cfg_error_out     (cfg_chain_error[0]),
        .cfg_rdata_out     (cfg_chain_rdata[31:0]),
        .pmu_rst_n         (pmu_rst_n[0]),
        .pmu_wr_valid      (pmu_wr_valid[0]),
        .pmu_wr_data       (pmu_wr_data[255:0]),
        .pmu_wr_credit     (pmu_wr_credit[0]),
        .pmu_rd_enable     (pmu_rd_enable[0]),
        .pmu_rd_valid      (pmu_rd_valid[0]),
        .pmu_rd_data       (pmu_rd_data[255:0]),
        .pmu_rd_credit     (pmu_rd_credit[0]),
        .pmu_tk_done       (pmu_tk_done[0]),
        .pmu_tk_release    (pmu_tk_release[0]),
        .pmu_tk_full       (pmu_tk_full[0]),
        .pmu_tk_free       (pmu_tk_free[0]),
        .pmu_cfg_valid     (pmu_cfg_valid[0]),
        .pmu_cfg_write     (pmu_cfg_write[0]),
        .pmu_cfg_addr      (pmu_cfg_addr[5:0]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[31:0]),
        .pmu_cfg_ack       (pmu_cfg_ack[0]),
        .pmu_cfg_error     (pmu_cfg_error[0]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[31:0]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[0]),
        .pmu_dbg_halt      (pmu_dbg_halt[0]),
        .pmu_dbg_error     (pmu_dbg_error[0])
    );

    pmu u_pmu0 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[0]),
        .wr_valid     (pmu_wr_valid[0]),
        .wr_data      (pmu_wr_data[255:0]),
        .wr_credit    (pmu_wr_credit[0]),
        .rd_enable    (pmu_rd_enable[0]),
        .rd_valid     (pmu_rd_valid[0]),
        .rd_data      (pmu_rd_data[255:0]),
        .rd_credit    (pmu_rd_credit[0]),
        .tk_done      (pmu_tk_done[0]),
        .tk_release   (pmu_tk_release[0]),
        .tk_full      (pmu_tk_full[0]),
        .tk_free      (pmu_tk_free[0]),
        .cfg_valid    (pmu_cfg_valid[0]),
        .cfg_write    (pmu_cfg_write[0]),
        .cfg_addr     (pmu_cfg_addr[5:0]),
        .cfg_wdata    (pmu_cfg_wdata[31:0]),
        .cfg_ack      (pmu_cfg_ack[0]),
        .cfg_error    (pmu_cfg_error[0]),
        .cfg_rdata    (pmu_cfg_rdata[31:0]),
        .dbg_snapshot (pmu_dbg_snapshot[0]),
        .dbg_halt     (pmu_dbg_halt[0]),
        .dbg_error    (pmu_dbg_error[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (scan_out[7:0])
    );

    cl_spine_slice u_slice1 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[1]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[1]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[1]),
        .rd_credit_in      (rd_credit[1]),
        .rd_select_in      ({rd_select1[1], rd_select0[1]}),
        .tk_done_in        (tk_done[1]),
        .tk_release_in     (tk_release[1]),
        .cfg_valid_in      (cfg_valid[1]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[1]),
        .wr_credit_out     (wr_credit[1]),
        .tk_full_out       (tk_full[1]),
        .tk_free_out       (tk_free[1]),
        .dbg_error_out     (dbg_error[1]),
        .rd_bus0_valid_in  (rd_chain0_valid[2]),
        .rd_bus0_data_in   (rd_chain0_data[767:512]),
        .rd_bus1_valid_in  (rd_chain1_valid[2]),
        .rd_bus1_data_in   (rd_chain1_data[767:512]),
        .rd_bus0_valid_out (rd_chain0_valid[1]),
        .rd_bus0_data_out  (rd_chain0_data[511:256]),
        .rd_bus1_valid_out (rd_chain1_valid[1]),
        .rd_bus1_data_out  (rd_chain1_data[511:256]),
        .cfg_ack_in        (cfg_chain_ack[2]),
        .cfg_error_in      (cfg_chain_error[2]),
        .cfg_rdata_in      (cfg_chain_rdata[95:64]),
        .cfg_ack_out       (cfg_chain_ack[1]),
        .cfg_error_out     (cfg_chain_error[1]),
        .cfg_rdata_out     (cfg_chain_rdata[63:32]),
        .pmu_rst_n         (pmu_rst_n[1]),
        .pmu_wr_valid      (pmu_wr_valid[1]),
        .pmu_wr_data       (pmu_wr_data[511:256]),
        .pmu_wr_credit     (pmu_wr_credit[1]),
        .pmu_rd_enable     (pmu_rd_enable[1]),
        .pmu_rd_valid      (pmu_rd_valid[1]),
        .pmu_rd_data       (pmu_rd_data[511:256]),
        .pmu_rd_credit     (pmu_rd_credit[1]),
        .pmu_tk_done       (pmu_tk_done[1]),
        .pmu_tk_release    (pmu_tk_release[1]),
        .pmu_tk_full       (pmu_tk_full[1]),
        .pmu_tk_free       (pmu_tk_free[1]),
        .pmu_cfg_valid     (pmu_cfg_valid[1]),
        .pmu_cfg_write     (pmu_cfg_write[1]),
        .pmu_cfg_addr      (pmu_cfg_addr[11:6]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[63:32]),
        .pmu_cfg_ack       (pmu_cfg_ack[1]),
        .pmu_cfg_error     (pmu_cfg_error[1]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[63:32]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[1]),
        .pmu_dbg_halt      (pmu_dbg_halt[1]),
        .pmu_dbg_error     (pmu_dbg_error[1])
    );

    pmu u_pmu1 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[1]),
        .wr_valid     (pmu_wr_valid[1]),
        .wr_data      (pmu_wr_data[511:256]),
        .wr_credit    (pmu_wr_credit[1]),
        .rd_enable    (pmu_rd_enable[1]),
        .rd_valid     (pmu_rd_valid[1]),
        .rd_data      (pmu_rd_data[511:256]),
        .rd_credit    (pmu_rd_credit[1]),
        .tk_done      (pmu_tk_done[1]),
        .tk_release   (pmu_tk_release[1]),
        .tk_full      (pmu_tk_full[1]),
        .tk_free      (pmu_tk_free[1]),
        .cfg_valid    (pmu_cfg_valid[1]),
        .cfg_write    (pmu_cfg_write[1]),
        .cfg_addr     (pmu_cfg_addr[11:6]),
        .cfg_wdata    (pmu_cfg_wdata[63:32]),
        .cfg_ack      (pmu_cfg_ack[1]),
        .cfg_error    (pmu_cfg_error[1]),
        .cfg_rdata    (pmu_cfg_rdata[63:32]),
        .dbg_snapshot (pmu_dbg_snapshot[1]),
        .dbg_halt     (pmu_dbg_halt[1]),
        .dbg_error    (pmu_dbg_error[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:8]),
        .scan_out     (scan_out[15:8])
    );

    cl_spine_slice #(
        .MERGE_REGISTER (1)
    ) u_slice2 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[2]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[2]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[2]),
        .rd_credit_in      (rd_credit[2]),
        .rd_select_in      ({rd_select1[2], rd_select0[2]}),
        .tk_done_in        (tk_done[2]),
        .tk_release_in     (tk_release[2]),
        .cfg_valid_in      (cfg_valid[2]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[2]),
        .wr_credit_out     (wr_credit[2]),
        .tk_full_out       (tk_full[2]),
        .tk_free_out       (tk_free[2]),
        .dbg_error_out     (dbg_error[2]),
        .rd_bus0_valid_in  (rd_chain0_valid[3]),
        .rd_bus0_data_in   (rd_chain0_data[1023:768]),
        .rd_bus1_valid_in  (rd_chain1_valid[3]),
        .rd_bus1_data_in   (rd_chain1_data[1023:768]),
        .rd_bus0_valid_out (rd_chain0_valid[2]),
        .rd_bus0_data_out  (rd_chain0_data[767:512]),
        .rd_bus1_valid_out (rd_chain1_valid[2]),
        .rd_bus1_data_out  (rd_chain1_data[767:512]),
        .cfg_ack_in        (cfg_chain_ack[3]),
        .cfg_error_in      (cfg_chain_error[3]),
        .cfg_rdata_in      (cfg_chain_rdata[127:96]),
        .cfg_ack_out       (cfg_chain_ack[2]),
        .cfg_error_out     (cfg_chain_error[2]),
        .cfg_rdata_out     (cfg_chain_rdata[95:64]),
        .pmu_rst_n         (pmu_rst_n[2]),
        .pmu_wr_valid      (pmu_wr_valid[2]),
        .pmu_wr_data       (pmu_wr_data[767:512]),
        .pmu_wr_credit     (pmu_wr_credit[2]),
        .pmu_rd_enable     (pmu_rd_enable[2]),
        .pmu_rd_valid      (pmu_rd_valid[2]),
        .pmu_rd_data       (pmu_rd_data[767:512]),
        .pmu_rd_credit     (pmu_rd_credit[2]),
        .pmu_tk_done       (pmu_tk_done[2]),
        .pmu_tk_release    (pmu_tk_release[2]),
        .pmu_tk_full       (pmu_tk_full[2]),
        .pmu_tk_free       (pmu_tk_free[2]),
        .pmu_cfg_valid     (pmu_cfg_valid[2]),
        .pmu_cfg_write     (pmu_cfg_write[2]),
        .pmu_cfg_addr      (pmu_cfg_addr[17:12]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[95:64]),
        .pmu_cfg_ack       (pmu_cfg_ack[2]),
        .pmu_cfg_error     (pmu_cfg_error[2]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[95:64]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[2]),
        .pmu_dbg_halt      (pmu_dbg_halt[2]),
        .pmu_dbg_error     (pmu_dbg_error[2])
    );

    pmu u_pmu2 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[2]),
        .wr_valid     (pmu_wr_valid[2]),
        .wr_data      (pmu_wr_data[767:512]),
        .wr_credit    (pmu_wr_credit[2]),
        .rd_enable    (pmu_rd_enable[2]),
        .rd_valid     (pmu_rd_valid[2]),
        .rd_data      (pmu_rd_data[767:512]),
        .rd_credit    (pmu_rd_credit[2]),
        .tk_done      (pmu_tk_done[2]),
        .tk_release   (pmu_tk_release[2]),
        .tk_full      (pmu_tk_full[2]),
        .tk_free      (pmu_tk_free[2]),
        .cfg_valid    (pmu_cfg_valid[2]),
        .cfg_write    (pmu_cfg_write[2]),
        .cfg_addr     (pmu_cfg_addr[17:12]),
        .cfg_wdata    (pmu_cfg_wdata[95:64]),
        .cfg_ack      (pmu_cfg_ack[2]),
        .cfg_error    (pmu_cfg_error[2]),
        .cfg_rdata    (pmu_cfg_rdata[95:64]),
        .dbg_snapshot (pmu_dbg_snapshot[2]),
        .dbg_halt     (pmu_dbg_halt[2]),
        .dbg_error    (pmu_dbg_error[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:16]),
        .scan_out     (scan_out[23:16])
    );

    cl_spine_slice u_slice3 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[3]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[3]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[3]),
        .rd_credit_in      (rd_credit[3]),
        .rd_select_in      ({rd_select1[3], rd_select0[3]}),
        .tk_done_in        (tk_done[3]),
        .tk_release_in     (tk_release[3]),
        .cfg_valid_in      (cfg_valid[3]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[3]),
        .wr_credit_out     (wr_credit[3]),
        .tk_full_out       (tk_full[3]),
        .tk_free_out       (tk_free[3]),
        .dbg_error_out     (dbg_error[3]),
        .rd_bus0_valid_in  (rd_chain0_valid[4]),
        .rd_bus0_data_in   (rd_chain0_data[1279:1024]),
        .rd_bus1_valid_in  (rd_chain1_valid[4]),
        .rd_bus1_data_in   (rd_chain1_data[1279:1024]),
        .rd_bus0_valid_out (rd_chain0_valid[3]),
        .rd_bus0_data_out  (rd_chain0_data[1023:768]),
        .rd_bus1_valid_out (rd_chain1_valid[3]),
        .rd_bus1_data_out  (rd_chain1_data[1023:768]),
        .cfg_ack_in        (cfg_chain_ack[4]),
        .cfg_error_in      (cfg_chain_error[4]),
        .cfg_rdata_in      (cfg_chain_rdata[159:128]),
        .cfg_ack_out       (cfg_chain_ack[3]),
        .cfg_error_out     (cfg_chain_error[3]),
        .cfg_rdata_out     (cfg_chain_rdata[127:96]),
        .pmu_rst_n         (pmu_rst_n[3]),
        .pmu_wr_valid      (pmu_wr_valid[3]),
        .pmu_wr_data       (pmu_wr_data[1023:768]),
        .pmu_wr_credit     (pmu_wr_credit[3]),
        .pmu_rd_enable     (pmu_rd_enable[3]),
        .pmu_rd_valid      (pmu_rd_valid[3]),
        .pmu_rd_data       (pmu_rd_data[1023:768]),
        .pmu_rd_credit     (pmu_rd_credit[3]),
        .pmu_tk_done       (pmu_tk_done[3]),
        .pmu_tk_release    (pmu_tk_release[3]),
        .pmu_tk_full       (pmu_tk_full[3]),
        .pmu_tk_free       (pmu_tk_free[3]),
        .pmu_cfg_valid     (pmu_cfg_valid[3]),
        .pmu_cfg_write     (pmu_cfg_write[3]),
        .pmu_cfg_addr      (pmu_cfg_addr[23:18]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[127:96]),
        .pmu_cfg_ack       (pmu_cfg_ack[3]),
        .pmu_cfg_error     (pmu_cfg_error[3]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[127:96]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[3]),
        .pmu_dbg_halt      (pmu_dbg_halt[3]),
        .pmu_dbg_error     (pmu_dbg_error[3])
    );

    pmu u_pmu3 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[3]),
        .wr_valid     (pmu_wr_valid[3]),
        .wr_data      (pmu_wr_data[1023:768]),
        .wr_credit    (pmu_wr_credit[3]),
        .rd_enable    (pmu_rd_enable[3]),
        .rd_valid     (pmu_rd_valid[3]),
        .rd_data      (pmu_rd_data[1023:768]),
        .rd_credit    (pmu_rd_credit[3]),
        .tk_done      (pmu_tk_done[3]),
        .tk_release   (pmu_tk_release[3]),
        .tk_full      (pmu_tk_full[3]),
        .tk_free      (pmu_tk_free[3]),
        .cfg_valid    (pmu_cfg_valid[3]),
        .cfg_write    (pmu_cfg_write[3]),
        .cfg_addr     (pmu_cfg_addr[23:18]),
        .cfg_wdata    (pmu_cfg_wdata[127:96]),
        .cfg_ack      (pmu_cfg_ack[3]),
        .cfg_error    (pmu_cfg_error[3]),
        .cfg_rdata    (pmu_cfg_rdata[127:96]),
        .dbg_snapshot (pmu_dbg_snapshot[3]),
        .dbg_halt     (pmu_dbg_halt[3]),
        .dbg_error    (pmu_dbg_error[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:24]),
        .scan_out     (scan_out[31:24])
    );

    cl_spine_slice u_slice4 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[4]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[4]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[4]),
        .rd_credit_in      (rd_credit[4]),
        .rd_select_in      ({rd_select1[4], rd_select0[4]}),
        .tk_done_in        (tk_done[4]),
        .tk_release_in     (tk_release[4]),
        .cfg_valid_in      (cfg_valid[4]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[4]),
        .wr_credit_out     (wr_credit[4]),
        .tk_full_out       (tk_full[4]),
        .tk_free_out       (tk_free[4]),
        .dbg_error_out     (dbg_error[4]),
        .rd_bus0_valid_in  (1'b0),
        .rd_bus0_data_in   (256'd0),
        .rd_bus1_valid_in  (1'b0),
        .rd_bus1_data_in   (256'd0),
        .rd_bus0_valid_out (rd_chain0_valid[4]),
        .rd_bus0_data_out  (rd_chain0_data[1279:1024]),
        .rd_bus1_valid_out (rd_chain1_valid[4]),
        .rd_bus1_data_out  (rd_chain1_data[1279:1024]),
        .cfg_ack_in        (1'b0),
        .cfg_error_in      (1'b0),
        .cfg_rdata_in      (32'd0),
        .cfg_ack_out       (cfg_chain_ack[4]),
        .cfg_error_out     (cfg_chain_error[4]),
        .cfg_rdata_out     (cfg_chain_rdata[159:128]),
        .pmu_rst_n         (pmu_rst_n[4]),
        .pmu_wr_valid      (pmu_wr_valid[4]),
        .pmu_wr_data       (pmu_wr_data[1279:1024]),
        .pmu_wr_credit     (pmu_wr_credit[4]),
        .pmu_rd_enable     (pmu_rd_enable[4]),
        .pmu_rd_valid      (pmu_rd_valid[4]),
        .pmu_rd_data       (pmu_rd_data[1279:1024]),
        .pmu_rd_credit     (pmu_rd_credit[4]),
        .pmu_tk_done       (pmu_tk_done[4]),
        .pmu_tk_release    (pmu_tk_release[4]),
        .pmu_tk_full       (pmu_tk_full[4]),
        .pmu_tk_free       (pmu_tk_free[4]),
        .pmu_cfg_valid     (pmu_cfg_valid[4]),
        .pmu_cfg_write     (pmu_cfg_write[4]),
        .pmu_cfg_addr      (pmu_cfg_addr[29:24]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[159:128]),
        .pmu_cfg_ack       (pmu_cfg_ack[4]),
        .pmu_cfg_error     (pmu_cfg_error[4]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[159:128]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[4]),
        .pmu_dbg_halt      (pmu_dbg_halt[4]),
        .pmu_dbg_error     (pmu_dbg_error[4])
    );

    pmu u_pmu4 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[4]),
        .wr_valid     (pmu_wr_valid[4]),
        .wr_data      (pmu_wr_data[1279:1024]),
        .wr_credit    (pmu_wr_credit[4]),
        .rd_enable    (pmu_rd_enable[4]),
        .rd_valid     (pmu_rd_valid[4]),
        .rd_data      (pmu_rd_data[1279:1024]),
        .rd_credit    (pmu_rd_credit[4]),
        .tk_done      (pmu_tk_done[4]),
        .tk_release   (pmu_tk_release[4]),
        .tk_full      (pmu_tk_full[4]),
        .tk_free      (pmu_tk_free[4]),
        .cfg_valid    (pmu_cfg_valid[4]),
        .cfg_write    (pmu_cfg_write[4]),
        .cfg_addr     (pmu_cfg_addr[29:24]),
        .cfg_wdata    (pmu_cfg_wdata[159:128]),
        .cfg_ack      (pmu_cfg_ack[4]),
        .cfg_error    (pmu_cfg_error[4]),
        .cfg_rdata    (pmu_cfg_rdata[159:128]),
        .dbg_snapshot (pmu_dbg_snapshot[4]),
        .dbg_halt     (pmu_dbg_halt[4]),
        .dbg_error    (pmu_dbg_error[4]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[39:32]),
        .scan_out     (scan_out[39:32])
    );

    cl_spine_slice u_slice5 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[5]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[5]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[5]),
        .rd_credit_in      (rd_credit[5]),
        .rd_select_in      ({rd_select1[5], rd_select0[5]}),
        .tk_done_in        (tk_done[5]),
        .tk_release_in     (tk_release[5]),
        .cfg_valid_in      (cfg_valid[5]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[5]),
        .wr_credit_out     (wr_credit[5]),
        .tk_full_out       (tk_full[5]),
        .tk_free_out       (tk_free[5]),
        .dbg_error_out     (dbg_error[5]),
        .rd_bus0_valid_in  (rd_chain0_valid[6]),
        .rd_bus0_data_in   (rd_chain0_data[1791:1536]),
        .rd_bus1_valid_in  (rd_chain1_valid[6]),
        .rd_bus1_data_in   (rd_chain1_data[1791:1536]),
        .rd_bus0_valid_out (rd_chain0_valid[5]),
        .rd_bus0_data_out  (rd_chain0_data[1535:1280]),
        .rd_bus1_valid_out (rd_chain1_valid[5]),
        .rd_bus1_data_out  (rd_chain1_data[1535:1280]),
        .cfg_ack_in        (cfg_chain_ack[6]),
        .cfg_error_in      (cfg_chain_error[6]),
        .cfg_rdata_in      (cfg_chain_rdata[223:192]),
        .cfg_ack_out       (cfg_chain_ack[5]),
        .cfg_error_out     (cfg_chain_error[5]),
        .cfg_rdata_out     (cfg_chain_rdata[191:160]),
        .pmu_rst_n         (pmu_rst_n[5]),
        .pmu_wr_valid      (pmu_wr_valid[5]),
        .pmu_wr_data       (pmu_wr_data[1535:1280]),
        .pmu_wr_credit     (pmu_wr_credit[5]),
        .pmu_rd_enable     (pmu_rd_enable[5]),
        .pmu_rd_valid      (pmu_rd_valid[5]),
        .pmu_rd_data       (pmu_rd_data[1535:1280]),
        .pmu_rd_credit     (pmu_rd_credit[5]),
        .pmu_tk_done       (pmu_tk_done[5]),
        .pmu_tk_release    (pmu_tk_release[5]),
        .pmu_tk_full       (pmu_tk_full[5]),
        .pmu_tk_free       (pmu_tk_free[5]),
        .pmu_cfg_valid     (pmu_cfg_valid[5]),
        .pmu_cfg_write     (pmu_cfg_write[5]),
        .pmu_cfg_addr      (pmu_cfg_addr[35:30]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[191:160]),
        .pmu_cfg_ack       (pmu_cfg_ack[5]),
        .pmu_cfg_error     (pmu_cfg_error[5]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[191:160]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[5]),
        .pmu_dbg_halt      (pmu_dbg_halt[5]),
        .pmu_dbg_error     (pmu_dbg_error[5])
    );

    pmu u_pmu5 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[5]),
        .wr_valid     (pmu_wr_valid[5]),
        .wr_data      (pmu_wr_data[1535:1280]),
        .wr_credit    (pmu_wr_credit[5]),
        .rd_enable    (pmu_rd_enable[5]),
        .rd_valid     (pmu_rd_valid[5]),
        .rd_data      (pmu_rd_data[1535:1280]),
        .rd_credit    (pmu_rd_credit[5]),
        .tk_done      (pmu_tk_done[5]),
        .tk_release   (pmu_tk_release[5]),
        .tk_full      (pmu_tk_full[5]),
        .tk_free      (pmu_tk_free[5]),
        .cfg_valid    (pmu_cfg_valid[5]),
        .cfg_write    (pmu_cfg_write[5]),
        .cfg_addr     (pmu_cfg_addr[35:30]),
        .cfg_wdata    (pmu_cfg_wdata[191:160]),
        .cfg_ack      (pmu_cfg_ack[5]),
        .cfg_error    (pmu_cfg_error[5]),
        .cfg_rdata    (pmu_cfg_rdata[191:160]),
        .dbg_snapshot (pmu_dbg_snapshot[5]),
        .dbg_halt     (pmu_dbg_halt[5]),
        .dbg_error    (pmu_dbg_error[5]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[47:40]),
        .scan_out     (scan_out[47:40])
    );

    cl_spine_slice u_slice6 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[6]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[6]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[6]),
        .rd_credit_in      (rd_credit[6]),
        .rd_select_in      ({rd_select1[6], rd_select0[6]}),
        .tk_done_in        (tk_done[6]),
        .tk_release_in     (tk_release[6]),
        .cfg_valid_in      (cfg_valid[6]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[6]),
        .wr_credit_out     (wr_credit[6]),
        .tk_full_out       (tk_full[6]),
        .tk_free_out       (tk_free[6]),
        .dbg_error_out     (dbg_error[6]),
        .rd_bus0_valid_in  (rd_chain0_valid[7]),
        .rd_bus0_data_in   (rd_chain0_data[2047:1792]),
        .rd_bus1_valid_in  (rd_chain1_valid[7]),
        .rd_bus1_data_in   (rd_chain1_data[2047:1792]),
        .rd_bus0_valid_out (rd_chain0_valid[6]),
        .rd_bus0_data_out  (rd_chain0_data[1791:1536]),
        .rd_bus1_valid_out (rd_chain1_valid[6]),
        .rd_bus1_data_out  (rd_chain1_data[1791:1536]),
        .cfg_ack_in        (cfg_chain_ack[7]),
        .cfg_error_in      (cfg_chain_error[7]),
        .cfg_rdata_in      (cfg_chain_rdata[255:224]),
        .cfg_ack_out       (cfg_chain_ack[6]),
        .cfg_error_out     (cfg_chain_error[6]),
        .cfg_rdata_out     (cfg_chain_rdata[223:192]),
        .pmu_rst_n         (pmu_rst_n[6]),
        .pmu_wr_valid      (pmu_wr_valid[6]),
        .pmu_wr_data       (pmu_wr_data[1791:1536]),
        .pmu_wr_credit     (pmu_wr_credit[6]),
        .pmu_rd_enable     (pmu_rd_enable[6]),
        .pmu_rd_valid      (pmu_rd_valid[6]),
        .pmu_rd_data       (pmu_rd_data[1791:1536]),
        .pmu_rd_credit     (pmu_rd_credit[6]),
        .pmu_tk_done       (pmu_tk_done[6]),
        .pmu_tk_release    (pmu_tk_release[6]),
        .pmu_tk_full       (pmu_tk_full[6]),
        .pmu_tk_free       (pmu_tk_free[6]),
        .pmu_cfg_valid     (pmu_cfg_valid[6]),
        .pmu_cfg_write     (pmu_cfg_write[6]),
        .pmu_cfg_addr      (pmu_cfg_addr[41:36]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[223:192]),
        .pmu_cfg_ack       (pmu_cfg_ack[6]),
        .pmu_cfg_error     (pmu_cfg_error[6]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[223:192]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[6]),
        .pmu_dbg_halt      (pmu_dbg_halt[6]),
        .pmu_dbg_error     (pmu_dbg_error[6])
    );

    pmu u_pmu6 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[6]),
        .wr_valid     (pmu_wr_valid[6]),
        .wr_data      (pmu_wr_data[1791:1536]),
        .wr_credit    (pmu_wr_credit[6]),
        .rd_enable    (pmu_rd_enable[6]),
        .rd_valid     (pmu_rd_valid[6]),
        .rd_data      (pmu_rd_data[1791:1536]),
        .rd_credit    (pmu_rd_credit[6]),
        .tk_done      (pmu_tk_done[6]),
        .tk_release   (pmu_tk_release[6]),
        .tk_full      (pmu_tk_full[6]),
        .tk_free      (pmu_tk_free[6]),
        .cfg_valid    (pmu_cfg_valid[6]),
        .cfg_write    (pmu_cfg_write[6]),
        .cfg_addr     (pmu_cfg_addr[41:36]),
        .cfg_wdata    (pmu_cfg_wdata[223:192]),
        .cfg_ack      (pmu_cfg_ack[6]),
        .cfg_error    (pmu_cfg_error[6]),
        .cfg_rdata    (pmu_cfg_rdata[223:192]),
        .dbg_snapshot (pmu_dbg_snapshot[6]),
        .dbg_halt     (pmu_dbg_halt[6]),
        .dbg_error    (pmu_dbg_error[6]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[55:48]),
        .scan_out     (scan_out[55:48])
    );

    cl_spine_slice u_slice7 (
        .clk               (clk),
        .rst_n             (reset_head_n),
        .scan_en           (scan_en),
        .wr_bus0_valid     (wr_bus0_valid[7]),
        .wr_bus0_data      (wr_bus0_data),
        .wr_bus1_valid     (wr_bus1_valid[7]),
        .wr_bus1_data      (wr_bus1_data),
        .rd_enable_in      (rd_enable[7]),
        .rd_credit_in      (rd_credit[7]),
        .rd_select_in      ({rd_select1[7], rd_select0[7]}),
        .tk_done_in        (tk_done[7]),
        .tk_release_in     (tk_release[7]),
        .cfg_valid_in      (cfg_valid[7]),
        .cfg_write_in      (cfg_write),
        .cfg_addr_in       (cfg_addr),
        .cfg_wdata_in      (cfg_wdata),
        .snapshot_in       (snapshot),
        .halt_in           (halt[7]),
        .wr_credit_out     (wr_credit[7]),
        .tk_full_out       (tk_full[7]),
        .tk_free_out       (tk_free[7]),
        .dbg_error_out     (dbg_error[7]),
        .rd_bus0_valid_in  (rd_chain0_valid[8]),
        .rd_bus0_data_in   (rd_chain0_data[2303:2048]),
        .rd_bus1_valid_in  (rd_chain1_valid[8]),
        .rd_bus1_data_in   (rd_chain1_data[2303:2048]),
        .rd_bus0_valid_out (rd_chain0_valid[7]),
        .rd_bus0_data_out  (rd_chain0_data[2047:1792]),
        .rd_bus1_valid_out (rd_chain1_valid[7]),
        .rd_bus1_data_out  (rd_chain1_data[2047:1792]),
        .cfg_ack_in        (cfg_chain_ack[8]),
        .cfg_error_in      (cfg_chain_error[8]),
        .cfg_rdata_in      (cfg_chain_rdata[287:256]),
        .cfg_ack_out       (cfg_chain_ack[7]),
        .cfg_error_out     (cfg_chain_error[7]),
        .cfg_rdata_out     (cfg_chain_rdata[255:224]),
        .pmu_rst_n         (pmu_rst_n[7]),
        .pmu_wr_valid      (pmu_wr_valid[7]),
        .pmu_wr_data       (pmu_wr_data[2047:1792]),
        .pmu_wr_credit     (pmu_wr_credit[7]),
        .pmu_rd_enable     (pmu_rd_enable[7]),
        .pmu_rd_valid      (pmu_rd_valid[7]),
        .pmu_rd_data       (pmu_rd_data[2047:1792]),
        .pmu_rd_credit     (pmu_rd_credit[7]),
        .pmu_tk_done       (pmu_tk_done[7]),
        .pmu_tk_release    (pmu_tk_release[7]),
        .pmu_tk_full       (pmu_tk_full[7]),
        .pmu_tk_free       (pmu_tk_free[7]),
        .pmu_cfg_valid     (pmu_cfg_valid[7]),
        .pmu_cfg_write     (pmu_cfg_write[7]),
        .pmu_cfg_addr      (pmu_cfg_addr[47:42]),
        .pmu_cfg_wdata     (pmu_cfg_wdata[255:224]),
        .pmu_cfg_ack       (pmu_cfg_ack[7]),
        .pmu_cfg_error     (pmu_cfg_error[7]),
        .pmu_cfg_rdata     (pmu_cfg_rdata[255:224]),
        .pmu_dbg_snapshot  (pmu_dbg_snapshot[7]),
        .pmu_dbg_halt      (pmu_dbg_halt[7]),
        .pmu_dbg_error     (pmu_dbg_error[7])
    );

    pmu u_pmu7 (
        .clk          (clk),
        .rst_n        (pmu_rst_n[7]),
        .wr_valid     (pmu_wr_valid[7]),
        .wr_data      (pmu_wr_data[2047:1792]),
        .wr_credit    (pmu_wr_credit[7]),
        .rd_enable    (pmu_rd_enable[7]),
        .rd_valid     (pmu_rd_valid[7]),
        .rd_data      (pmu_rd_data[2047:1792]),
        .rd_credit    (pmu_rd_credit[7]),
        .tk_done      (pmu_tk_done[7]),
        .tk_release   (pmu_tk_release[7]),
        .tk_full      (pmu_tk_full[7]),
        .tk_free      (pmu_tk_free[7]),
        .cfg_valid    (pmu_cfg_valid[7]),
        .cfg_write    (pmu_cfg_write[7]),
        .cfg_addr     (pmu_cfg_addr[47:42]),
        .cfg_wdata    (pmu_cfg_wdata[255:224]),
        .cfg_ack      (pmu_cfg_ack[7]),
        .cfg_error    (pmu_cfg_error[7]),
        .cfg_rdata    (pmu_cfg_rdata[255:224]),
        .dbg_snapshot (pmu_dbg_snapshot[7]),
        .dbg_halt     (pmu_dbg_halt[7]),
        .dbg_error    (pmu_dbg_error[7]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[63:56]),
        .scan_out     (scan_out[63:56])
    );

endmodule
