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
    reg  [3:0]  last;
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
    // Search first above the counter served last, then from the bottom.
    reg  [3:0]  select_upper;
    reg         found_upper;
    reg  [3:0]  select_lower;
    wire [3:0]  select = found_upper ? select_upper : select_lower;
    integer     i;
    integer     j;

    always @(*) begin
        select_upper = 4'd0;
        found_upper = 1'b0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (waiting[i] & (i > last)) begin
                select_upper = i[3:0];
                found_upper = 1'b1;
            end
        end
    end

    always @(*) begin
        select_lower = 4'd0;
        for (j = 15; j >= 0; j = j - 1) begin
            if (waiting[j])
                select_lower = j[3:0];
        end
    end

    // EVENT COUNTERS
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_counter
            reg  [7:0] count;
            wire       sent = out_load & out_found & (select == c);
            wire [7:0] count_next = count + {7'd0, event_in[c]} - {7'd0, sent};

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 8'd0;
                else
                    count <= count_next;
            end

            assign waiting[c] = count != 8'd0;
            assign near_full[c] = count_next >= READY_LIMIT;
        end
    endgenerate

    // OUTBOUND
    always @(posedge clk) begin
        if (!rst_n) begin
            tok_out_valid <= 1'b0;
            out_token <= 4'd0;
            last <= 4'd15;
        end else if (out_load) begin
            tok_out_valid <= out_found;
            if (out_found) begin
                out_token <= select;
                last <= select;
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
