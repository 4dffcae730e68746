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

    // tok_in_ready falls 16 below the maximum. After it falls, a counter can
    // still gain at most 12 events from the event pipeline, the PMU's buffers
    // and the tokens already accepted.
    localparam [7:0] READY_LIMIT = 8'd239;

    reg         in_valid;
    reg  [3:0]  in_token;
    reg  [15:0] event_in;            // slice events, one register beside the counters
    reg  [3:0]  out_token;
    reg         hold_valid;          // holding register behind tok_out
    reg  [3:0]  hold_token;
    wire [15:0] waiting;
    wire [15:0] near_full;
    wire        out_free = ~tok_out_valid | tok_out_ready;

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

    // EVENT INPUTS
    // The slices sit up to 600 um away, so their event registers feed this
    // register and nothing else.
    always @(posedge clk) begin
        if (!rst_n)
            event_in <= 16'd0;
        else
            event_in <= {tk_free, tk_full};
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

    // A grant is taken whenever the holding register is empty. It goes to
    // tok_out if that is free and to the holding register if not, so
    // tok_out_ready never reaches the grant or the counters.
    wire take = ~hold_valid & |waiting;

    // EVENT COUNTERS
    // A counter rises by at most one a cycle, so judging the registered
    // count one below the limit gives the same margin as the next count.
    // Each count steps by inverting its low bits up to the first 0 (up) or
    // the first 1 (down). The masks are made from the count alone and the
    // late grant only selects one. Written as an adder, synthesis put the
    // grant on the carry chain.
    genvar c;
    genvar b;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_counter
            reg  [7:0] count;
            wire [7:0] up_mask;
            wire [7:0] down_mask;
            wire       sent = ~hold_valid & grant[c];
            wire       up = event_in[c] & ~sent;
            wire       down = sent & ~event_in[c];

            assign up_mask[0] = 1'b1;
            assign down_mask[0] = 1'b1;
            for (b = 1; b < 8; b = b + 1) begin : g_mask
                assign up_mask[b] = &count[b-1:0];
                assign down_mask[b] = ~|count[b-1:0];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 8'd0;
                else
                    count <= count ^ (({8{up}} & up_mask) | ({8{down}} & down_mask));
            end

            assign waiting[c] = count != 8'd0;
            assign near_full[c] = count >= READY_LIMIT - 8'd1;
        end
    endgenerate

    // OUTBOUND
    always @(posedge clk) begin
        if (!rst_n)
            above_last <= 16'hffff;
        else if (take)
            above_last <= above_grant;
    end

    always @(posedge clk) begin
        if (take)
            hold_token <= select;
    end

    always @(posedge clk) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else if (hold_valid)
            hold_valid <= ~tok_out_ready;
        else
            hold_valid <= take & ~out_free;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tok_out_valid <= 1'b0;
            out_token <= 4'd0;
        end else if (out_free) begin
            tok_out_valid <= hold_valid | take;
            if (hold_valid)
                out_token <= hold_token;
            else if (take)
                out_token <= select;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            tok_in_ready <= 1'b0;
        else
            tok_in_ready <= ~|near_full;
    end

endmodule
