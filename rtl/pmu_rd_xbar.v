// Read crossbar between the lanes and the bank read ports.
module pmu_rd_xbar #(
    parameter NUM_BANKS = 16,
    parameter BANK_BITS = 4
) (
    input                     clk,
    input                     reset,
    input                     scan_en,

    input                     stage_valid,
    input                     stage_done,     // last lanes of the vector granted
    input  [7:0]              lane_granted,
    input  [8*NUM_BANKS-1:0]  bank_grant,
    input  [NUM_BANKS-1:0]    bank_request,
    input  [8*BANK_BITS-1:0]  lane_bank,
    input  [8*7-1:0]          lane_row,
    input  [7:0]              lane_half,

    output [NUM_BANKS-1:0]    read_enable,
    output [7*NUM_BANKS-1:0]  read_row,
    input  [64*NUM_BANKS-1:0] read_data,

    output reg                rd_valid,
    output [255:0]            rd_data
);

    // ROW ADDRESS AND HALF PER BANK
    wire [NUM_BANKS-1:0] bank_half;

    assign read_enable = bank_request;

    genvar bank;
    genvar lane;
    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
            wire [7:0] grant = bank_grant[bank*8 +: 8];
            wire [6:0] row_term  [0:8];
            wire       half_term [0:8];

            assign row_term[0] = 7'd0;
            assign half_term[0] = 1'b0;
            for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
                assign row_term[lane+1] = row_term[lane] | (lane_row[lane*7 +: 7] & {7{grant[lane]}});
                assign half_term[lane+1] = half_term[lane] | (lane_half[lane] & grant[lane]);
            end

            assign read_row[bank*7 +: 7] = row_term[8];
            assign bank_half[bank] = half_term[8];
        end
    endgenerate

    // MACRO READ STAGE
    reg                        read_valid;
    reg                        read_last;
    reg  [7:0]                 read_lanes;
    reg  [8*BANK_BITS-1:0]     read_lane_bank;
    reg  [NUM_BANKS-1:0]       read_bank_half;
    wire                       index_clock;

    clock_gate u_index_gate (
        .CLK  (clk),
        .ENA  (stage_valid | reset),
        .SE   (scan_en),
        .GCLK (index_clock)
    );

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_last <= 1'b0;
            read_lanes <= 8'd0;
        end else begin
            read_valid <= stage_valid;
            read_last <= stage_done;
            read_lanes <= lane_granted;
        end
    end

    always @(posedge index_clock) begin
        read_lane_bank <= lane_bank;
        read_bank_half <= bank_half;
    end

    // Only one lane reads a bank in a cycle, so the half is picked once
    // per bank before the lane select.
    wire [32*NUM_BANKS-1:0] bank_word;

    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_half
            assign bank_word[bank*32 +: 32] = read_bank_half[bank] ? read_data[bank*64+32 +: 32] : read_data[bank*64 +: 32];
        end
    endgenerate

    // LANE SELECT, HOLDING AND OUTPUT REGISTERS
    // A vector split by conflicts leaves its early lanes in the holding
    // register, and its last part is merged with them on the way out.
    wire vector_out = read_valid & read_last & ~reset;
    wire data_clock;

    clock_gate u_data_gate (
        .CLK  (clk),
        .ENA  (vector_out | rd_valid | reset),
        .SE   (scan_en),
        .GCLK (data_clock)
    );

    always @(posedge clk) begin
        if (reset)
            rd_valid <= 1'b0;
        else
            rd_valid <= vector_out;
    end

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_out
            wire [BANK_BITS-1:0] lane_bank_read = read_lane_bank[lane*BANK_BITS +: BANK_BITS];
            wire [31:0]          lane_word = bank_word[lane_bank_read*32 +: 32];
            wire                 hold_clock;
            reg  [31:0]          hold_word;
            reg  [31:0]          out_word;

            clock_gate u_hold_gate (
                .CLK  (clk),
                .ENA  ((read_valid & ~read_last & read_lanes[lane]) | reset),
                .SE   (scan_en),
                .GCLK (hold_clock)
            );

            always @(posedge hold_clock) begin
                hold_word <= lane_word;
            end

            always @(posedge data_clock) begin
                if (!vector_out)
                    out_word <= 32'd0;
                else if (read_lanes[lane])
                    out_word <= lane_word;
                else
                    out_word <= hold_word;
            end

            assign rd_data[lane*32 +: 32] = out_word;
        end
    endgenerate

endmodule
