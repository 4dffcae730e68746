// Eight-entry write port buffer behind the write credit loop.
module pmu_wr_fifo (
    input          clk,
    input          reset,
    input          scan_en,

    input          push,
    input  [255:0] push_data,
    input          push_discard,   // vector arrived while stopped
    input          discard_all,    // stop completes

    input          stage_busy,     // write stage holds the head entry
    input          stage_done,     // head entry fully written this cycle
    output         issue_ready,    // an entry is ready for the next issue
    output [255:0] head_data,

    output reg     credit
);

    reg  [7:0]   entry_discard;
    reg  [7:0]   write_select;   // one-hot
    reg  [7:0]   read_select;    // one-hot
    reg  [3:0]   count;
    wire [255:0] head_term [0:8];

    wire [7:0] push_select = push ? write_select : 8'd0;
    wire       head_marked = (entry_discard & read_select) != 8'd0;
    wire       head_discard = (count != 4'd0) & head_marked & ~stage_busy;
    wire       pop = stage_done | head_discard;

    // Discarded entries always sit ahead of kept ones, so the entry behind
    // a busy head is kept.
    assign issue_ready = stage_busy ? (count >= 4'd2) : ((count != 4'd0) & ~head_marked);

    // The head is an AND-OR select on a one-hot pointer, which keeps the
    // pointer fanout shallow on the way to the write crossbar.
    assign head_term[0] = 256'd0;
    assign head_data = head_term[8];

    // ENTRY STORAGE
    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_entry
            wire        entry_clock;
            reg [255:0] word;

            clock_gate u_gate (
                .CLK  (clk),
                .ENA  (push_select[n] | reset),
                .SE   (scan_en),
                .GCLK (entry_clock)
            );

            always @(posedge entry_clock) begin
                word <= push_data;
            end

            assign head_term[n+1] = head_term[n] | (word & {256{read_select[n]}});
        end
    endgenerate

    // DISCARD MARKS
    always @(posedge clk) begin
        if (reset)
            entry_discard <= 8'd0;
        else if (discard_all)
            entry_discard <= 8'hff;
        else
            entry_discard <= (entry_discard & ~push_select) | (push_discard ? push_select : 8'd0);
    end

    // POINTERS AND COUNT
    always @(posedge clk) begin
        if (reset) begin
            write_select <= 8'd1;
            read_select <= 8'd1;
            count <= 4'd0;
            credit <= 1'b0;
        end else begin
            if (push)
                write_select <= {write_select[6:0], write_select[7]};
            if (pop)
                read_select <= {read_select[6:0], read_select[7]};
            if (push & ~pop)
                count <= count + 4'd1;
            else if (pop & ~push)
                count <= count - 4'd1;
            credit <= pop;
        end
    end

endmodule
