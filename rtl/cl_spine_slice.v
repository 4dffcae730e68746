// Spine slice beside one PMU: its port registers, the spine read register and one stage of the read and configuration merge.
module cl_spine_slice #(
    parameter MERGE_REGISTER = 0         // register the merge leaving this slice
) (
    input              clk,
    input              rst_n,            // core reset from the head
    input              scan_en,

    // WRITE BUSES
    input              wr_bus0_valid,    // destination bit of this PMU
    input      [255:0] wr_bus0_data,
    input              wr_bus1_valid,
    input      [255:0] wr_bus1_data,

    // HEAD CONTROL
    input              rd_enable_in,
    input              rd_credit_in,
    input      [1:0]   rd_select_in,     // read stream this PMU is routed to
    input              tk_done_in,
    input              tk_release_in,
    input              cfg_valid_in,
    input              cfg_write_in,
    input      [5:0]   cfg_addr_in,
    input      [31:0]  cfg_wdata_in,
    input              snapshot_in,
    input              halt_in,

    // RETURNS TO THE HEAD
    output reg         wr_credit_out,
    output reg         tk_full_out,
    output reg         tk_free_out,
    output reg         dbg_error_out,

    // READ MERGE
    input              rd_bus0_valid_in,
    input      [255:0] rd_bus0_data_in,
    input              rd_bus1_valid_in,
    input      [255:0] rd_bus1_data_in,
    output             rd_bus0_valid_out,
    output     [255:0] rd_bus0_data_out,
    output             rd_bus1_valid_out,
    output     [255:0] rd_bus1_data_out,

    // CONFIGURATION MERGE
    input              cfg_ack_in,
    input              cfg_error_in,
    input      [31:0]  cfg_rdata_in,
    output             cfg_ack_out,
    output             cfg_error_out,
    output     [31:0]  cfg_rdata_out,

    // PMU PORTS
    output reg         pmu_rst_n,
    output reg         pmu_wr_valid,
    output reg [255:0] pmu_wr_data,
    input              pmu_wr_credit,
    output reg         pmu_rd_enable,
    input              pmu_rd_valid,
    input      [255:0] pmu_rd_data,
    output reg         pmu_rd_credit,
    output reg         pmu_tk_done,
    output reg         pmu_tk_release,
    input              pmu_tk_full,
    input              pmu_tk_free,
    output reg         pmu_cfg_valid,
    output reg         pmu_cfg_write,
    output reg [5:0]   pmu_cfg_addr,
    output reg [31:0]  pmu_cfg_wdata,
    input              pmu_cfg_ack,
    input              pmu_cfg_error,
    input      [31:0]  pmu_cfg_rdata,
    output reg         pmu_dbg_snapshot,
    output reg         pmu_dbg_halt,
    input              pmu_dbg_error
);

    reg [1:0]  rd_select;
    reg        cfg_ack;
    reg        cfg_error;
    reg [31:0] cfg_rdata;

    // RESET STAGE
    // The head's reset register only reaches this slice's own register,
    // which resets the slice and, one stage on, the PMU.
    reg slice_rst_n;

    always @(posedge clk) begin
        slice_rst_n <= rst_n;
        pmu_rst_n <= slice_rst_n;
    end

    // WRITE VECTOR
    wire write_clock;

    clock_gate u_write_gate (
        .CLK  (clk),
        .ENA  (wr_bus0_valid | wr_bus1_valid | ~slice_rst_n),
        .SE   (scan_en),
        .GCLK (write_clock)
    );

    always @(posedge write_clock) begin
        pmu_wr_data <= wr_bus0_valid ? wr_bus0_data : wr_bus1_data;
    end

    // CONFIGURATION REQUEST
    wire cfg_clock;

    clock_gate u_cfg_gate (
        .CLK  (clk),
        .ENA  (cfg_valid_in | ~slice_rst_n),
        .SE   (scan_en),
        .GCLK (cfg_clock)
    );

    always @(posedge cfg_clock) begin
        pmu_cfg_write <= cfg_write_in;
        pmu_cfg_addr <= cfg_addr_in;
        pmu_cfg_wdata <= cfg_wdata_in;
    end

    // CONTROL TOWARDS THE PMU
    always @(posedge clk) begin
        if (!slice_rst_n) begin
            pmu_wr_valid <= 1'b0;
            pmu_rd_enable <= 1'b0;
            pmu_rd_credit <= 1'b0;
            rd_select <= 2'b00;
            pmu_tk_done <= 1'b0;
            pmu_tk_release <= 1'b0;
            pmu_cfg_valid <= 1'b0;
            pmu_dbg_snapshot <= 1'b0;
            pmu_dbg_halt <= 1'b0;
        end else begin
            pmu_wr_valid <= wr_bus0_valid | wr_bus1_valid;
            pmu_rd_enable <= rd_enable_in;
            pmu_rd_credit <= rd_credit_in;
            rd_select <= rd_select_in;
            pmu_tk_done <= tk_done_in;
            pmu_tk_release <= tk_release_in;
            pmu_cfg_valid <= cfg_valid_in;
            pmu_dbg_snapshot <= snapshot_in;
            pmu_dbg_halt <= halt_in;
        end
    end

    // RETURNS FROM THE PMU
    always @(posedge clk) begin
        if (!slice_rst_n) begin
            wr_credit_out <= 1'b0;
            tk_full_out <= 1'b0;
            tk_free_out <= 1'b0;
            dbg_error_out <= 1'b0;
            cfg_ack <= 1'b0;
            cfg_error <= 1'b0;
        end else begin
            wr_credit_out <= pmu_wr_credit;
            tk_full_out <= pmu_tk_full;
            tk_free_out <= pmu_tk_free;
            dbg_error_out <= pmu_dbg_error;
            cfg_ack <= pmu_cfg_ack;
            cfg_error <= pmu_cfg_error;
        end
    end

    // The PMU holds cfg_rdata at zero between accesses, so this copy needs
    // no reset to keep the merge clean.
    always @(posedge clk) begin
        cfg_rdata <= pmu_cfg_rdata;
    end

    // SPINE REGISTER
    // The read vector is registered beside the PMU, so that the merge along
    // the spine starts from here and not from inside the PMU. The register
    // follows rd_data one cycle past rd_valid to take the PMU's zero.
    reg         rd_valid;
    reg [255:0] rd_data;
    wire        read_clock;

    clock_gate u_read_gate (
        .CLK  (clk),
        .ENA  (pmu_rd_valid | rd_valid | ~slice_rst_n),
        .SE   (scan_en),
        .GCLK (read_clock)
    );

    always @(posedge read_clock) begin
        rd_data <= pmu_rd_data;
    end

    always @(posedge clk) begin
        if (!slice_rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= pmu_rd_valid;
    end

    // MERGE
    wire         merge0_valid = rd_bus0_valid_in | (rd_valid & rd_select[0]);
    wire [255:0] merge0_data = rd_bus0_data_in | (rd_data & {256{rd_select[0]}});
    wire         merge1_valid = rd_bus1_valid_in | (rd_valid & rd_select[1]);
    wire [255:0] merge1_data = rd_bus1_data_in | (rd_data & {256{rd_select[1]}});
    wire         merge_ack = cfg_ack_in | cfg_ack;
    wire         merge_error = cfg_error_in | cfg_error;
    wire [31:0]  merge_rdata = cfg_rdata_in | cfg_rdata;

    generate
        if (MERGE_REGISTER) begin : g_merge_register
            // Half way along a long arm the merge is registered, so that
            // no path spans the whole arm. Data registers follow the merge
            // one cycle past its valid to take the zero behind it.
            reg         bus0_valid;
            reg         bus1_valid;
            reg [255:0] bus0_data;
            reg [255:0] bus1_data;
            reg         ack;
            reg         error;
            reg [31:0]  rdata;
            wire        bus0_clock;
            wire        bus1_clock;

            clock_gate u_bus0_gate (
                .CLK  (clk),
                .ENA  (merge0_valid | bus0_valid | ~slice_rst_n),
                .SE   (scan_en),
                .GCLK (bus0_clock)
            );

            clock_gate u_bus1_gate (
                .CLK  (clk),
                .ENA  (merge1_valid | bus1_valid | ~slice_rst_n),
                .SE   (scan_en),
                .GCLK (bus1_clock)
            );

            always @(posedge bus0_clock) begin
                bus0_data <= merge0_data;
            end

            always @(posedge bus1_clock) begin
                bus1_data <= merge1_data;
            end

            always @(posedge clk) begin
                if (!slice_rst_n) begin
                    bus0_valid <= 1'b0;
                    bus1_valid <= 1'b0;
                    ack <= 1'b0;
                    error <= 1'b0;
                end else begin
                    bus0_valid <= merge0_valid;
                    bus1_valid <= merge1_valid;
                    ack <= merge_ack;
                    error <= merge_error;
                end
            end

            always @(posedge clk) begin
                rdata <= merge_rdata;
            end

            assign rd_bus0_valid_out = bus0_valid;
            assign rd_bus0_data_out = bus0_data;
            assign rd_bus1_valid_out = bus1_valid;
            assign rd_bus1_data_out = bus1_data;
            assign cfg_ack_out = ack;
            assign cfg_error_out = error;
            assign cfg_rdata_out = rdata;
        end else begin : g_merge_wire
            assign rd_bus0_valid_out = merge0_valid;
            assign rd_bus0_data_out = merge0_data;
            assign rd_bus1_valid_out = merge1_valid;
            assign rd_bus1_data_out = merge1_data;
            assign cfg_ack_out = merge_ack;
            assign cfg_error_out = merge_error;
            assign cfg_rdata_out = merge_rdata;
        end
    endgenerate

endmodule
