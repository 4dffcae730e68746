// Crossing between the AHB slave on fclk and the configuration bus on clk.
module cl_cdc (
    input             scan_en,

    // FABRIC SIDE
    input             fclk,
    input             fabric_rst_n,      // frst_n synchronized to fclk
    input             core_pin_rst_n,    // rst_n straight from its pin
    input             launch,
    input             request_write,     // held by the slave until done
    input      [9:0]  request_addr,
    input      [31:0] request_wdata,
    output            link_ready,
    output            core_down,
    output            link_busy,
    output reg        response_error,    // held until the next access
    output reg [31:0] response_rdata,

    // CORE SIDE
    input             clk,
    input             core_sync_rst_n,   // rst_n synchronized to clk
    input             core_rst_n,        // core reset of the top logic
    output reg        bus_valid,
    output reg        bus_write,
    output reg [9:0]  bus_addr,
    output reg [31:0] bus_wdata,
    input             bus_idle,
    input             bus_resp_valid,
    input             bus_resp_error,
    input      [31:0] bus_resp_rdata
);

    // A side that sees its own reset raises a hold request and freezes its
    // toggle. A toggle is cleared only while the other half is held, and
    // each side acknowledges a hold only once its toggles are clear, so no
    // edge from a reset ever looks like a request or an acknowledge. A reset
    // pulse that the other clock never samples still resets both halves.
    //
    // A hold ends only on an acknowledge that the other half gave after the
    // hold's own reset. The holding side is armed once it has seen the
    // acknowledge low after its reset, and the other half acknowledges only
    // an armed hold, so the acknowledge has to fall and rise again on the
    // other clock. A level that a stopped clock keeps from power-up, before
    // its half was ever reset, therefore never ends a hold.
    //
    // The fabric half arms only from the second fclk edge with its
    // synchronized reset high. Between two frst_n pulses that reset can be
    // high for a single edge; an arming there would draw an acknowledge that
    // can still be in its synchronizer when the half arms again after the
    // second pulse, and would end that hold.

    reg  fabric_hold;
    reg  fabric_armed;
    reg  fabric_rst_late_n;
    reg  fabric_hold_ack;
    reg  fabric_settle;
    reg  request_toggle;
    reg  core_hold;
    reg  core_armed;
    reg  core_hold_ack;
    reg  request_seen;
    reg  busy;
    reg  acknowledge_toggle;

    // FABRIC SYNCHRONIZERS
    wire core_rst_fabric_n;
    wire core_hold_fabric;
    wire core_armed_fabric;
    wire core_hold_ack_fabric;
    wire acknowledge_fabric;

    sync_2ff u_core_rst_sync (
        .clk (fclk),
        .d   (core_pin_rst_n),
        .q   (core_rst_fabric_n)
    );

    sync_2ff u_core_hold_sync (
        .clk (fclk),
        .d   (core_hold),
        .q   (core_hold_fabric)
    );

    sync_2ff u_core_armed_sync (
        .clk (fclk),
        .d   (core_armed),
        .q   (core_armed_fabric)
    );

    sync_2ff u_core_hold_ack_sync (
        .clk (fclk),
        .d   (core_hold_ack),
        .q   (core_hold_ack_fabric)
    );

    sync_2ff u_acknowledge_sync (
        .clk (fclk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_fabric)
    );

    // CORE SYNCHRONIZERS
    wire fabric_hold_core;
    wire fabric_armed_core;
    wire fabric_hold_ack_core;
    wire request_core;

    sync_2ff u_fabric_hold_sync (
        .clk (clk),
        .d   (fabric_hold),
        .q   (fabric_hold_core)
    );

    sync_2ff u_fabric_armed_sync (
        .clk (clk),
        .d   (fabric_armed),
        .q   (fabric_armed_core)
    );

    sync_2ff u_fabric_hold_ack_sync (
        .clk (clk),
        .d   (fabric_hold_ack),
        .q   (fabric_hold_ack_core)
    );

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_core)
    );

    // FABRIC HANDSHAKE
    // The hold registers need no reset of their own, because every reset
    // sets them through the request terms. The armed registers are cleared
    // while their own synchronized reset is low.
    wire fabric_clear = (fabric_hold & core_hold_ack_fabric) | core_hold_fabric;
    wire fabric_block = ~fabric_rst_n | fabric_hold | core_hold_ack_fabric | core_down;

    always @(posedge fclk) begin
        fabric_hold <= ~fabric_rst_n | (fabric_hold & ~(core_hold_ack_fabric & fabric_armed & ~request_toggle));
        fabric_armed <= fabric_hold & fabric_rst_n & fabric_rst_late_n & (fabric_armed | ~core_hold_ack_fabric);
        fabric_rst_late_n <= fabric_rst_n;
        fabric_hold_ack <= core_hold_fabric & core_armed_fabric & ~request_toggle;
    end

    // The core may release its hold a cycle after clearing its acknowledge,
    // and the two synchronizers can differ by one fclk cycle, so the fabric
    // half waits until the cleared acknowledge has arrived.
    always @(posedge fclk) begin
        if (fabric_block)
            fabric_settle <= 1'b1;
        else if (~acknowledge_fabric)
            fabric_settle <= 1'b0;
    end

    assign core_down = core_hold_fabric | ~core_rst_fabric_n;
    assign link_ready = ~fabric_block & ~fabric_settle;

    // CORE HANDSHAKE
    wire core_in_reset = ~core_sync_rst_n | ~core_rst_n;
    wire core_cleared = ~acknowledge_toggle & ~request_seen;
    wire core_clear = (core_hold & fabric_hold_ack_core) | fabric_hold_core;
    wire core_block = core_in_reset | core_hold | fabric_hold_ack_core | fabric_hold_core | core_hold_ack;

    always @(posedge clk) begin
        core_hold <= core_in_reset | (core_hold & ~(fabric_hold_ack_core & core_armed & core_cleared));
        core_armed <= core_hold & core_sync_rst_n & (core_armed | ~fabric_hold_ack_core);
        core_hold_ack <= fabric_hold_core & fabric_armed_core & core_cleared;
    end

    // FABRIC HALF
    always @(posedge fclk) begin
        if (fabric_clear)
            request_toggle <= 1'b0;
        else if (launch)
            request_toggle <= ~request_toggle;
    end

    assign link_busy = request_toggle != acknowledge_fabric;

    // CORE HALF
    wire start = ~core_block & (request_core != request_seen) & ~busy & bus_idle;
    wire finish = ~core_block & busy & bus_resp_valid;

    always @(posedge clk) begin
        if (core_clear) begin
            request_seen <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            if (start)
                request_seen <= request_core;
            if (finish)
                acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    always @(posedge clk) begin
        if (core_block) begin
            busy <= 1'b0;
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= start;
            if (start)
                busy <= 1'b1;
            else if (finish)
                busy <= 1'b0;
        end
    end

    // The request fields are stable from the toggle until the acknowledge,
    // so they are taken once the synchronized toggle shows a new request.
    wire request_clock;

    clock_gate u_request_gate (
        .CLK  (clk),
        .ENA  (start | core_in_reset),
        .SE   (scan_en),
        .GCLK (request_clock)
    );

    always @(posedge request_clock) begin
        bus_write <= request_write;
        bus_addr <= request_addr;
        bus_wdata <= request_wdata;
    end

    // RESPONSE
    // The response is held through a core reset, because the fabric half
    // may still be taking it after the acknowledge has crossed. It is
    // therefore a plain enabled register and not behind a clock gate that
    // the reset would open.
    always @(posedge clk) begin
        if (finish) begin
            response_error <= bus_resp_error;
            response_rdata <= bus_resp_rdata;
        end
    end

endmodule
