// Compares the read side of a PMU with and without bank request 13 stuck at 1.
module survivor_bank_request (
    input           clk,
    input           reset,
    input           scan_en,
    input           start,
    input           clear,
    input  [11:0]   base,
    input  [11:0]   stride0,
    input  [11:0]   stride1,
    input  [11:0]   stride2,
    input  [11:0]   count0,
    input  [11:0]   count1,
    input  [11:0]   count2,
    input  [11:0]   buffer_size,
    input  [1:0]    buffer_last,
    input           enable,
    input           read_enable,
    input           credit_return,
    input           can_open,
    input  [1023:0] other_data,
    input  [63:0]   read_word,
    input  [63:0]   extra_word
);

    // READ ADDRESS GENERATORS
    wire         stage_valid;
    wire [95:0]  lane_address;
    wire [127:0] bank_grant;
    wire [15:0]  real_request;
    wire [15:0]  mutant_request;
    wire [7:0]   lane_granted;
    wire         stage_done;

    pmu_rd_ag u_real_generator (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .start         (start),
        .clear         (clear),
        .base          (base),
        .stride0       (stride0),
        .stride1       (stride1),
        .stride2       (stride2),
        .count0        (count0),
        .count1        (count1),
        .count2        (count2),
        .buffer_size   (buffer_size),
        .buffer_last   (buffer_last),
        .enable        (enable),
        .read_enable   (read_enable),
        .credit_return (credit_return),
        .can_open      (can_open),
        .stage_valid   (stage_valid),
        .lane_address  (lane_address),
        .bank_grant    (bank_grant),
        .bank_request  (real_request),
        .lane_granted  (lane_granted),
        .stage_done    (stage_done),
        .replay        (),
        .stalled       (),
        .pass_open     (),
        .pass_done     (),
        .buffer_index  (),
        .position0     (),
        .position1     (),
        .position2     ()
    );

    // The sby script drives this generator's grant register output from the
    // real one's. The edit changes only the request output, so both would
    // hold the same state, and two free copies would start apart.
    pmu_rd_ag_mutant u_mutant_generator (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .start         (start),
        .clear         (clear),
        .base          (base),
        .stride0       (stride0),
        .stride1       (stride1),
        .stride2       (stride2),
        .count0        (count0),
        .count1        (count1),
        .count2        (count2),
        .buffer_size   (buffer_size),
        .buffer_last   (buffer_last),
        .enable        (enable),
        .read_enable   (read_enable),
        .credit_return (credit_return),
        .can_open      (can_open),
        .stage_valid   (),
        .lane_address  (),
        .bank_grant    (),
        .bank_request  (mutant_request),
        .lane_granted  (),
        .stage_done    (),
        .replay        (),
        .stalled       (),
        .pass_open     (),
        .pass_done     (),
        .buffer_index  (),
        .position0     (),
        .position1     (),
        .position2     ()
    );

    // LANE ADDRESS FIELDS
    wire [31:0] lane_bank;
    wire [55:0] lane_row;
    wire [7:0]  lane_half;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign lane_bank[lane*4 +: 4] = lane_address[lane*12 +: 4];
            assign lane_half[lane] = lane_address[lane*12 + 4];
            assign lane_row[lane*7 +: 7] = lane_address[lane*12 + 5 +: 7];
        end
    endgenerate

    // BANK OUTPUTS
    // The other banks give both crossbars the same free data. Bank 13 keeps
    // only its output register, which takes one free word on a read that
    // both designs make and any word on a read that only the mutant makes.
    // Leaving out the memory over-approximates it.
    wire [15:0] real_enable;
    wire [15:0] mutant_enable;
    reg  [63:0] real_word;
    reg  [63:0] mutant_word;

    always @(posedge clk) begin
        if (real_enable[13])
            real_word <= read_word;
        if (mutant_enable[13])
            mutant_word <= real_enable[13] ? read_word : extra_word;
    end

    wire [1023:0] real_data = {other_data[1023:896], real_word, other_data[831:0]};
    wire [1023:0] mutant_data = {other_data[1023:896], mutant_word, other_data[831:0]};

    // READ CROSSBARS
    wire         real_valid;
    wire         mutant_valid;
    wire [255:0] real_out;
    wire [255:0] mutant_out;

    pmu_rd_xbar u_real_xbar (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid),
        .stage_done   (stage_done),
        .lane_granted (lane_granted),
        .bank_grant   (bank_grant),
        .bank_request (real_request),
        .lane_bank    (lane_bank),
        .lane_row     (lane_row),
        .lane_half    (lane_half),
        .read_enable  (real_enable),
        .read_row     (),
        .read_data    (real_data),
        .rd_valid     (real_valid),
        .rd_data      (real_out)
    );

    pmu_rd_xbar u_mutant_xbar (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid),
        .stage_done   (stage_done),
        .lane_granted (lane_granted),
        .bank_grant   (bank_grant),
        .bank_request (mutant_request),
        .lane_bank    (lane_bank),
        .lane_row     (lane_row),
        .lane_half    (lane_half),
        .read_enable  (mutant_enable),
        .read_row     (),
        .read_data    (mutant_data),
        .rd_valid     (mutant_valid),
        .rd_data      (mutant_out)
    );

    // ASSUMPTIONS
    // Reset holds for the first two edges and is free afterwards. The run
    // control of the PMU never starts or clears a generator with a vector
    // in its stage, which the fault task leaves out.
    reg [1:0] cycles = 2'd0;

    always @(posedge clk)
        if (cycles != 2'd3)
            cycles <= cycles + 2'd1;

    always @(*) begin
        assume (!scan_en);
        if (cycles < 2'd2)
            assume (reset);
`ifndef FREE_START_CLEAR
        if (stage_valid)
            assume (!start && !clear);
`endif
    end

    // OUTPUTS AGREE
    // Each prove task checks the valid bit and one lane's word, so the other
    // lanes' data drop out of the model. PDR on all of rd_data at once took
    // 19 minutes on one run and passed 25 on the next.
`ifdef LANE
    localparam [7:0] CHECKED_LANES = 8'd1 << `LANE;
`else
    localparam [7:0] CHECKED_LANES = 8'hff;
`endif

    wire [255:0] checked_bits;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_check
            assign checked_bits[lane*32 +: 32] = {32{CHECKED_LANES[lane]}};
        end
    endgenerate

    always @(*) begin
        if (cycles == 2'd3) begin
            same_valid: assert (mutant_valid == real_valid);
            same_data: assert (((mutant_out ^ real_out) & checked_bits) == 256'd0);
        end
    end

endmodule
