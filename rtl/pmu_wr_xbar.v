// Write crossbar from the eight lanes to the bank write ports.
module pmu_wr_xbar #(
    parameter NUM_BANKS = 16
) (
    input  [8*NUM_BANKS-1:0]  bank_grant,
    input  [NUM_BANKS-1:0]    bank_request,
    input  [8*7-1:0]          lane_row,
    input  [7:0]              lane_half,
    input  [255:0]            lane_data,

    output [NUM_BANKS-1:0]    write_enable,
    output [7*NUM_BANKS-1:0]  write_row,
    output [64*NUM_BANKS-1:0] write_data,
    output [64*NUM_BANKS-1:0] write_mask
);

    assign write_enable = bank_request;

    // AND-OR SELECT PER BANK
    genvar bank;
    genvar lane;
    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
            wire [7:0] grant = bank_grant[bank*8 +: 8];
            wire [6:0]  row_term  [0:8];
            wire        half_term [0:8];
            wire [31:0] data_term [0:8];

            assign row_term[0] = 7'd0;
            assign half_term[0] = 1'b0;
            assign data_term[0] = 32'd0;

            for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
                assign row_term[lane+1]  = row_term[lane]  | (lane_row[lane*7 +: 7] & {7{grant[lane]}});
                assign half_term[lane+1] = half_term[lane] | (lane_half[lane] & grant[lane]);
                assign data_term[lane+1] = data_term[lane] | (lane_data[lane*32 +: 32] & {32{grant[lane]}});
            end

            // The word goes to both halves and the mask picks one.
            assign write_row[bank*7 +: 7] = row_term[8];
            assign write_data[bank*64 +: 64] = {data_term[8], data_term[8]};
            assign write_mask[bank*64 +: 64] = {{32{half_term[8]}}, {32{~half_term[8]}}};
        end
    endgenerate

endmodule
