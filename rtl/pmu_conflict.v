// Fixed-priority grant of each bank to its lowest requesting lane.
module pmu_conflict #(
    parameter NUM_BANKS = 16
) (
    input  [8*NUM_BANKS-1:0] request,   // eight lane bits per bank
    output [8*NUM_BANKS-1:0] grant
);

    // Every bank picks its lowest lane on its own, so the grant is two gate
    // levels deep whatever the pattern.
    genvar bank;
    genvar lane;
    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
            wire [7:0] bank_request = request[bank*8 +: 8];

            assign grant[bank*8] = bank_request[0];
            for (lane = 1; lane < 8; lane = lane + 1) begin : g_lane
                assign grant[bank*8 + lane] = bank_request[lane] & ~|bank_request[lane-1:0];
            end
        end
    endgenerate

endmodule
