// AHB-Lite slave on fclk: word accesses handed to the crossing one at a time.
module cl_ahb_slave (
    input             fclk,
    input             rst_n,             // frst_n, released on an fclk edge

    // AHB-LITE
    input             ahb_hsel,
    input      [11:0] ahb_haddr,
    input             ahb_htrans,        // htrans[1], NONSEQ or SEQ
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output reg        ahb_hreadyout,
    output reg        ahb_hresp,
    output reg [31:0] ahb_hrdata,

    // CROSSING
    output            launch,
    output reg        request_write,
    output reg [9:0]  request_addr,
    output reg [31:0] request_wdata,
    input             link_ready,
    input             core_down,
    input             link_busy,
    input             response_error,
    input      [31:0] response_rdata
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_REQUEST = 2'd1;
    localparam [1:0] STATE_WAIT = 2'd2;
    localparam [1:0] STATE_ERROR = 2'd3;

    reg  [1:0] state;

    // ADDRESS PHASE CHECKS
    wire take = ahb_hsel & ahb_hready & ahb_htrans & (state == STATE_IDLE);
    wire bad_size = ahb_hsize != 3'b010;
    wire bad_align = ahb_haddr[1:0] != 2'b00;
    wire unmapped = ahb_haddr[11:8] > 4'd8;
    wire refuse = bad_size | bad_align | unmapped | core_down;

    assign launch = (state == STATE_REQUEST) & link_ready & ~core_down;

    // RESPONSE SEQUENCE
    // HREADYOUT is high in reset, as AHB-Lite requires of every slave. The
    // reset is frst_n itself, so the address phase at the first fclk edge
    // with frst_n high is taken and then waits in REQUEST until the
    // crossing's fabric half has left its own, synchronized reset.
    always @(posedge fclk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
        end else begin
            ahb_hrdata <= 32'd0;
            case (state)
                STATE_IDLE: begin
                    ahb_hreadyout <= ~take;
                    ahb_hresp <= take & refuse;
                    if (take & refuse)
                        state <= STATE_ERROR;
                    else if (take)
                        state <= STATE_REQUEST;
                end
                STATE_REQUEST: begin
                    if (core_down) begin
                        ahb_hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (link_ready) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (~link_ready) begin
                        ahb_hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (~link_busy & response_error) begin
                        ahb_hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (~link_busy) begin
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= request_write ? 32'd0 : response_rdata;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    ahb_hreadyout <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // HELD REQUEST
    // The request is held through a fabric reset, because the core half may
    // still be taking it after the toggle has crossed. It is therefore a
    // plain enabled register and not behind a clock gate that the reset
    // would open.
    always @(posedge fclk) begin
        if (take & rst_n) begin
            request_write <= ahb_hwrite;
            request_addr <= ahb_haddr[11:2];
        end
    end

    always @(posedge fclk) begin
        if (launch)
            request_wdata <= ahb_hwdata;
    end

endmodule
