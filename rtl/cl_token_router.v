// Token router: inbound tokens to their PMU, outbound full and free events counted and sent round-robin.
module cl_token_router (
    input            clk,
    input            rst_n,

    // TOKEN LINKS
    input            tok_in_valid,
    output reg       tok_in_ready,
    input      [3:0] tok_in_data,
    output reg       tok_out_valid,
    input            tok_out_ready,
    output     [7:0] tok_out_data,

    // PMU SIDE
    output reg [7:0] tk_done,
    output reg [7:0] tk_release,
    input      [7:0] tk_full,
    input      [7:0] tk_free
);

    // tok_in_ready falls 16 below the maximum: tokens already accepted can
    // still add about 7 events through the pipeline and 8 held in the PMUs.
    localparam [7:0] READY_LIMIT = 8'd239;

    reg         in_valid;
    reg  [3:0]  in_token;
    reg  [3:0]  out_token;
    wire [15:0] event_in = {tk_free, tk_full};
    wire [15:0] waiting;
    wire [15:0] near_full;
    wire        out_load = ~tok_out_valid | tok_out_ready;
    wire        out_found = |waiting;

    assign tok_out_data = {4'd0, out_token};

    // INBOUND
    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= tok_in_valid & tok_in_ready;
    end

    always @(posedge clk) begin
        if (tok_in_valid & tok_in_ready)
            in_token <= tok_in_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tk_done <= 8'd0;
            tk_release <= 8'd0;
        end else begin
            tk_done <= (in_valid & ~in_token[3]) ? (8'd1 << in_token[2:0]) : 8'd0;
            tk_release <= (in_valid & in_token[3]) ? (8'd1 << in_token[2:0]) : 8'd0;
        end
    end

    // ROUND-ROBIN SELECT
    // The counters above the one served last come first. Both searches
    // give a one-hot grant by prefix, and the mask of counters above the
    // last is kept in a register, so no index is compared in the loop.
    reg  [15:0] above_last;
    wire [15:0] upper = waiting & above_last;
    wire        found_upper = |upper;
    wire [15:0] grant;
    wire [3:0]  select;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_grant
            if (g == 0) begin : g_first
                assign grant[g] = found_upper ? upper[g] : waiting[g];
            end else begin : g_next
                assign grant[g] = found_upper ? (upper[g] & ~|upper[g-1:0]) : (waiting[g] & ~|waiting[g-1:0]);
            end
        end
    endgenerate

    // Counters above the one granted now, for the next search.
    wire [15:0] above_grant;

    assign above_grant[0] = 1'b0;
    generate
        for (g = 1; g < 16; g = g + 1) begin : g_above
            assign above_grant[g] = |grant[g-1:0];
        end
    endgenerate

    assign select[0] = |(grant & 16'haaaa);
    assign select[1] = |(grant & 16'hcccc);
    assign select[2] = |(grant & 16'hf0f0);
    assign select[3] = |(grant & 16'hff00);

    // EVENT COUNTERS
    // A counter rises by at most one a cycle, so judging the registered
    // count one below the limit gives the same margin as the next count.
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_counter
            reg  [7:0] count;
            wire       sent = out_load & grant[c];
            wire [7:0] count_next = count + {7'd0, event_in[c]} - {7'd0, sent};

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 8'd0;
                else
                    count <= count_next;
            end

            assign waiting[c] = count != 8'd0;
            assign near_full[c] = count >= READY_LIMIT - 8'd1;
        end
    endgenerate

    // OUTBOUND
    always @(posedge clk) begin
        if (!rst_n) begin
            tok_out_valid <= 1'b0;
            out_token <= 4'd0;
            above_last <= 16'hffff;
        end else if (out_load) begin
            tok_out_valid <= out_found;
            if (out_found) begin
                out_token <= select;
                above_last <= above_grant;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            tok_in_ready <= 1'b0;
        else
            tok_in_ready <= ~|near_full;
    end

endmodule
