// Core-clock configuration bus: one access at a time to a PMU or to the cluster registers.
module cl_cfg_bus (
    input             clk,
    input             rst_n,
    input             scan_en,

    // REQUEST FROM THE CROSSING
    input             req_valid,
    input             req_write,
    input      [9:0]  req_addr,          // haddr[11:2]
    input      [31:0] req_wdata,
    output            idle,
    output reg        resp_valid,
    output reg        resp_error,
    output reg [31:0] resp_rdata,

    // PMU CONFIGURATION PORTS
    output reg [7:0]  pmu_cfg_valid,
    output reg        pmu_cfg_write,
    output reg [5:0]  pmu_cfg_addr,
    output reg [31:0] pmu_cfg_wdata,
    input             pmu_cfg_ack,       // merged along the spine
    input             pmu_cfg_error,
    input      [31:0] pmu_cfg_rdata,

    // DEBUG
    output reg        snapshot,
    output     [7:0]  halt,
    input      [7:0]  dbg_error,

    // ROUTE REGISTERS
    output reg        route_write,
    output reg [1:0]  route_index,
    output reg [2:0]  route_pmu,
    output reg        route_enable,
    input             route_done,
    input             route_refused,
    input      [11:0] route_target,
    input      [3:0]  route_open,
    input      [3:0]  route_idle
);

    localparam [31:0] CLUSTER_ID = 32'h010C_1008;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_PMU = 2'd1;
    localparam [1:0] STATE_ROUTE = 2'd2;

    // cluster register word offsets
    localparam [5:0] OFFSET_ID = 6'h00;
    localparam [5:0] OFFSET_HALT = 6'h08;
    localparam [5:0] OFFSET_SNAPSHOT = 6'h09;
    localparam [5:0] OFFSET_ERRORS = 6'h0A;

    reg  [1:0]  state;
    reg  [8:0]  halt_control;           // [7:0] per PMU, [8] on any error

    wire [3:0]  region = req_addr[9:6];
    wire [5:0]  offset = req_addr[5:0];
    wire        to_pmu = (region != 4'd0) & (region <= 4'd8);
    wire        to_cluster = region == 4'd0;
    wire        to_route = to_cluster & (offset >= 6'h01) & (offset <= 6'h04);
    wire [1:0]  route_select = offset[1:0] - 2'd1;
    wire        take = req_valid & (state == STATE_IDLE);
    wire [2:0]  pmu_index = region[2:0] - 3'd1;

    assign idle = state == STATE_IDLE;
    assign halt = halt_control[7:0];

    // CLUSTER REGISTER READ AND DECODE
    reg        local_error;
    reg [31:0] local_rdata;
    wire [8:0] route_word = {route_idle[route_select], 3'd0, route_open[route_select], 1'b0, route_target[3*route_select +: 3]};

    always @(*) begin
        local_error = 1'b0;
        local_rdata = 32'd0;
        if (to_route) begin
            local_rdata = {23'd0, route_word};
        end else if (offset == OFFSET_ID) begin
            local_rdata = CLUSTER_ID;
        end else if (offset == OFFSET_HALT) begin
            local_rdata = {23'd0, halt_control};
        end else if (offset == OFFSET_ERRORS) begin
            local_rdata = {24'd0, dbg_error};
        end else if (offset != OFFSET_SNAPSHOT) begin
            local_error = 1'b1;
        end
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            pmu_cfg_valid <= 8'd0;
            route_write <= 1'b0;
            resp_valid <= 1'b0;
            resp_error <= 1'b0;
            resp_rdata <= 32'd0;
        end else begin
            pmu_cfg_valid <= 8'd0;
            route_write <= 1'b0;
            resp_valid <= 1'b0;
            resp_error <= 1'b0;
            resp_rdata <= 32'd0;
            case (state)
                STATE_IDLE: begin
                    if (take & to_pmu) begin
                        pmu_cfg_valid <= 8'd1 << pmu_index;
                        state <= STATE_PMU;
                    end else if (take & to_route & req_write) begin
                        route_write <= 1'b1;
                        state <= STATE_ROUTE;
                    end else if (take & to_cluster) begin
                        resp_valid <= 1'b1;
                        resp_error <= local_error;
                        resp_rdata <= (req_write | local_error) ? 32'd0 : local_rdata;
                    end else if (take) begin
                        resp_valid <= 1'b1;
                        resp_error <= 1'b1;
                    end
                end
                STATE_PMU: begin
                    if (pmu_cfg_ack) begin
                        resp_valid <= 1'b1;
                        resp_error <= pmu_cfg_error;
                        resp_rdata <= pmu_cfg_error ? 32'd0 : pmu_cfg_rdata;
                        state <= STATE_IDLE;
                    end
                end
                STATE_ROUTE: begin
                    if (route_done) begin
                        resp_valid <= 1'b1;
                        resp_error <= route_refused;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // PMU REQUEST FIELDS
    wire request_clock;

    clock_gate u_request_gate (
        .CLK  (clk),
        .ENA  ((take & to_pmu) | ~rst_n),
        .SE   (scan_en),
        .GCLK (request_clock)
    );

    always @(posedge request_clock) begin
        pmu_cfg_write <= req_write;
        pmu_cfg_addr <= offset;
        pmu_cfg_wdata <= req_wdata;
    end

    // ROUTE WRITE FIELDS
    always @(posedge clk) begin
        if (!rst_n) begin
            route_index <= 2'd0;
            route_pmu <= 3'd0;
            route_enable <= 1'b0;
        end else if (take & to_route) begin
            route_index <= route_select;
            route_pmu <= req_wdata[2:0];
            route_enable <= req_wdata[4];
        end
    end

    // HALT AND SNAPSHOT
    // While HALT[8] is set, every cycle with a PMU error sets the halt bits,
    // so they stay set until the PMU's error flags are cleared.
    wire write_halt = take & to_cluster & req_write & (offset == OFFSET_HALT);
    wire write_snapshot = take & to_cluster & req_write & (offset == OFFSET_SNAPSHOT);

    always @(posedge clk) begin
        if (!rst_n) begin
            halt_control <= 9'd0;
            snapshot <= 1'b0;
        end else begin
            if (write_halt)
                halt_control <= req_wdata[8:0];
            else if (halt_control[8] & (|dbg_error))
                halt_control[7:0] <= 8'hff;
            snapshot <= write_snapshot;
        end
    end

endmodule
