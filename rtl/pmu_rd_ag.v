// Read address generator with three nested counters and eight lane addresses per vector.
module pmu_rd_ag #(
    parameter NUM_BANKS = 16,
    parameter BANK_BITS = 4,
    parameter ADDR_BITS = 12
) (
    input                        clk,
    input                        reset,
    input                        scan_en,

    input                        start,
    input                        clear,
    input  [ADDR_BITS-1:0]       base,
    input  [ADDR_BITS-1:0]       stride0,
    input  [ADDR_BITS-1:0]       stride1,
    input  [ADDR_BITS-1:0]       stride2,
    input  [11:0]                count0,
    input  [11:0]                count1,
    input  [11:0]                count2,
    input  [ADDR_BITS-1:0]       buffer_size,
    input  [1:0]                 buffer_last,

    input                        enable,         // running and not halted
    input                        read_enable,    // read stream open
    input                        credit_return,
    input                        can_open,       // a committed buffer is unread

    output reg                   stage_valid,
    output [8*ADDR_BITS-1:0]     lane_address,
    output reg [8*NUM_BANKS-1:0] bank_grant,     // eight lane bits per bank
    output [NUM_BANKS-1:0]       bank_request,
    output [7:0]                 lane_granted,
    output                       stage_done,
    output                       replay,
    output                       stalled,

    output                       pass_open,
    output                       pass_done,
    output reg [1:0]             buffer_index,
    output reg [11:0]            position0,
    output reg [11:0]            position1,
    output reg [11:0]            position2
);

    // LOOP COUNTERS
    wire [11:0] next0 = position0 + 12'd1;
    wire [11:0] next1 = position1 + 12'd1;
    wire [11:0] next2 = position2 + 12'd1;
    wire        wrap0 = next0 == count0;
    wire        wrap1 = next1 == count1;
    wire        wrap2 = next2 == count2;
    wire        last_vector = wrap0 & wrap1 & wrap2;
    wire        last_buffer = buffer_index == buffer_last;

    // ISSUE CONDITION
    reg                 stage_last;
    reg                 pass_started;
    reg                 stage_final;     // this grant serves every pending lane
    reg  [3:0]          credit;
    wire                stage_free = ~stage_valid | stage_final;
    wire                have_credit = read_enable & (credit != 4'd0);
    wire                ready = enable & (pass_started | can_open) & have_credit;
    wire                issue = ready & stage_free;
    wire                pass_end = issue & last_vector;

    assign stage_done = stage_valid & stage_final;
    assign replay = stage_valid & ~stage_final;
    assign stalled = enable & ((~pass_started & ~can_open) | (pass_started & stage_free & ~have_credit));
    assign pass_open = enable & can_open & (~pass_started | pass_end);
    assign pass_done = stage_done & stage_last;

    // READ CREDITS
    // The count is only kept while the stream is open, so credits granted
    // to an earlier route never reach a later one.
    always @(posedge clk) begin
        if (reset | ~read_enable)
            credit <= 4'd0;
        else if (credit_return & ~issue)
            credit <= credit + 4'd1;
        else if (issue & ~credit_return)
            credit <= credit - 4'd1;
    end

    // RUNNING OFFSETS
    // Each loop level keeps the offset of its own first vector, so a step
    // of any level is a single add.
    reg  [ADDR_BITS-1:0] vector_offset;
    reg  [ADDR_BITS-1:0] row_offset;
    reg  [ADDR_BITS-1:0] plane_offset;
    reg  [ADDR_BITS-1:0] pass_offset;
    reg  [ADDR_BITS-1:0] lane_offset [1:7];

    wire [ADDR_BITS-1:0] step0 = {stride0[ADDR_BITS-4:0], 3'd0};
    wire [ADDR_BITS-1:0] next_vector = vector_offset + step0;
    wire [ADDR_BITS-1:0] next_row = row_offset + stride1;
    wire [ADDR_BITS-1:0] next_plane = plane_offset + stride2;
    wire [ADDR_BITS-1:0] next_pass = last_buffer ? base : pass_offset + buffer_size;

    wire step_clock;

    clock_gate u_step_gate (
        .CLK  (clk),
        .ENA  (issue | start | clear | reset),
        .SE   (scan_en),
        .GCLK (step_clock)
    );

    always @(posedge step_clock) begin
        if (reset | clear) begin
            position0 <= 12'd0;
            position1 <= 12'd0;
            position2 <= 12'd0;
            buffer_index <= 2'd0;
        end else if (!start) begin
            position0 <= wrap0 ? 12'd0 : next0;
            if (wrap0)
                position1 <= wrap1 ? 12'd0 : next1;
            if (wrap0 & wrap1)
                position2 <= wrap2 ? 12'd0 : next2;
            if (last_vector)
                buffer_index <= last_buffer ? 2'd0 : buffer_index + 2'd1;
        end
    end

    always @(posedge step_clock) begin
        if (start) begin
            vector_offset <= base;
            row_offset <= base;
            plane_offset <= base;
            pass_offset <= base;
        end else if (!wrap0) begin
            vector_offset <= next_vector;
        end else if (!wrap1) begin
            vector_offset <= next_row;
            row_offset <= next_row;
        end else if (!wrap2) begin
            vector_offset <= next_plane;
            row_offset <= next_plane;
            plane_offset <= next_plane;
        end else begin
            vector_offset <= next_pass;
            row_offset <= next_pass;
            plane_offset <= next_pass;
            pass_offset <= next_pass;
        end
    end

    // LANE ADDRESSES AND BANK REQUESTS
    wire [8*NUM_BANKS-1:0] issue_request;

    genvar n;
    genvar bank;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_lane
            wire [ADDR_BITS-1:0] address;
            wire [NUM_BANKS-1:0] select = {{(NUM_BANKS-1){1'b0}}, 1'b1} << address[BANK_BITS-1:0];
            reg  [ADDR_BITS-1:0] stage_address;

            if (n == 0) begin : g_first
                assign address = vector_offset;
            end else begin : g_other
                assign address = vector_offset + lane_offset[n];
            end

            always @(posedge step_clock) begin
                stage_address <= address;
            end

            for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
                assign issue_request[bank*8 + n] = select[bank];
            end

            assign lane_address[n*ADDR_BITS +: ADDR_BITS] = stage_address;
        end
    endgenerate

    // LANE OFFSETS
    wire offset_clock;

    clock_gate u_offset_gate (
        .CLK  (clk),
        .ENA  (start | reset),
        .SE   (scan_en),
        .GCLK (offset_clock)
    );

    always @(posedge offset_clock) begin
        lane_offset[1] <= stride0;
        lane_offset[2] <= stride0 << 1;
        lane_offset[3] <= stride0 + (stride0 << 1);
        lane_offset[4] <= stride0 << 2;
        lane_offset[5] <= stride0 + (stride0 << 2);
        lane_offset[6] <= (stride0 << 1) + (stride0 << 2);
        lane_offset[7] <= (stride0 << 3) - stride0;
    end

    // VECTOR STAGE
    // The grant is formed one cycle ahead, for a new vector from its fresh
    // addresses and for a replay from the lanes still waiting, so the bank
    // ports and the issue decision start from registers. A lane requests
    // one bank only, so removing the granted bits leaves the replay.
    reg  [8*NUM_BANKS-1:0] stage_request;
    wire [8*NUM_BANKS-1:0] issue_grant;
    wire [8*NUM_BANKS-1:0] replay_request = stage_request & ~bank_grant;
    wire [8*NUM_BANKS-1:0] replay_grant;
    wire                   issue_final = (issue_request & ~issue_grant) == {8*NUM_BANKS{1'b0}};
    wire                   replay_final = (replay_request & ~replay_grant) == {8*NUM_BANKS{1'b0}};
    wire                   grant_clock;

    pmu_conflict #(
        .NUM_BANKS (NUM_BANKS)
    ) u_issue_conflict (
        .request (issue_request),
        .grant   (issue_grant)
    );

    pmu_conflict #(
        .NUM_BANKS (NUM_BANKS)
    ) u_replay_conflict (
        .request (replay_request),
        .grant   (replay_grant)
    );

    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_request
            assign bank_request[bank] = |bank_grant[bank*8 +: 8];
        end
        for (n = 0; n < 8; n = n + 1) begin : g_granted
            wire [NUM_BANKS-1:0] granted_by;

            for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
                assign granted_by[bank] = bank_grant[bank*8 + n];
            end

            assign lane_granted[n] = |granted_by;
        end
    endgenerate

    clock_gate u_grant_gate (
        .CLK  (clk),
        .ENA  (stage_valid | ready | reset),
        .SE   (scan_en),
        .GCLK (grant_clock)
    );

    always @(posedge grant_clock) begin
        if (reset) begin
            stage_request <= {8*NUM_BANKS{1'b0}};
            bank_grant <= {8*NUM_BANKS{1'b0}};
            stage_final <= 1'b1;
        end else if (issue) begin
            stage_request <= issue_request;
            bank_grant <= issue_grant;
            stage_final <= issue_final;
        end else begin
            stage_request <= replay_request;
            bank_grant <= replay_grant;
            stage_final <= replay_final;
        end
    end

    // A pass takes its buffer as soon as one is available, even with no
    // vector to issue, and the next one is taken with the last vector of
    // the pass when possible. A one-vector pass that opens and ends in the
    // same cycle leaves the next buffer to the following cycle.
    always @(posedge clk) begin
        if (reset | clear)
            pass_started <= 1'b0;
        else if (pass_started)
            pass_started <= ~pass_end | pass_open;
        else
            pass_started <= pass_open & ~pass_end;
    end

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
            stage_last <= 1'b0;
        end else if (issue) begin
            stage_valid <= 1'b1;
            stage_last <= last_vector;
        end else begin
            stage_valid <= stage_valid & ~stage_final;
        end
    end

endmodule
