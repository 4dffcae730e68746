// Pattern memory unit, one partition of the cluster.
module pmu #(
    parameter NUM_BANKS = 16
) (
    input          clk,
    input          rst_n,

    input          wr_valid,
    input  [255:0] wr_data,
    output         wr_credit,

    input          rd_enable,
    output         rd_valid,
    output [255:0] rd_data,
    input          rd_credit,

    input          tk_done,
    input          tk_release,
    output         tk_full,
    output         tk_free,

    input          cfg_valid,
    input          cfg_write,
    input  [5:0]   cfg_addr,
    input  [31:0]  cfg_wdata,
    output         cfg_ack,
    output         cfg_error,
    output [31:0]  cfg_rdata,

    input          dbg_snapshot,
    input          dbg_halt,
    output         dbg_error,

    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   scan_in,        // chains are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out
);

    // Banks are selected by the low address bits, and each bank holds 256
    // words, so the scratchpad is NUM_BANKS x 256 words (8 or 16 banks).
    localparam BANK_BITS = (NUM_BANKS > 8) ? 4 : 3;
    localparam ADDR_BITS = BANK_BITS + 8;

    assign scan_out = 8'd0;

    // PORT REGISTERS
    reg         reset_n_q;
    reg         wr_valid_q;
    reg         rd_enable_q;
    reg         rd_credit_q;
    reg         tk_done_q;
    reg         tk_release_q;
    reg         cfg_valid_q;
    reg         dbg_snapshot_q;
    reg         dbg_halt_q;
    reg [255:0] wr_data_q;
    reg         cfg_write_q;
    reg [5:0]   cfg_addr_q;
    reg [31:0]  cfg_wdata_q;

    wire reset = ~reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
    end

    always @(posedge clk) begin
        if (reset) begin
            wr_valid_q <= 1'b0;
            rd_enable_q <= 1'b0;
            rd_credit_q <= 1'b0;
            tk_done_q <= 1'b0;
            tk_release_q <= 1'b0;
            cfg_valid_q <= 1'b0;
            dbg_snapshot_q <= 1'b0;
            dbg_halt_q <= 1'b0;
        end else begin
            wr_valid_q <= wr_valid;
            rd_enable_q <= rd_enable;
            rd_credit_q <= rd_credit;
            tk_done_q <= tk_done;
            tk_release_q <= tk_release;
            cfg_valid_q <= cfg_valid;
            dbg_snapshot_q <= dbg_snapshot;
            dbg_halt_q <= dbg_halt;
        end
    end

    wire wr_port_clock;
    wire cfg_port_clock;

    clock_gate u_wr_port_gate (
        .CLK  (clk),
        .ENA  (wr_valid | reset),
        .SE   (scan_en),
        .GCLK (wr_port_clock)
    );

    clock_gate u_cfg_port_gate (
        .CLK  (clk),
        .ENA  (cfg_valid | reset),
        .SE   (scan_en),
        .GCLK (cfg_port_clock)
    );

    always @(posedge wr_port_clock) begin
        wr_data_q <= wr_data;
    end

    always @(posedge cfg_port_clock) begin
        if (reset) begin
            cfg_write_q <= 1'b0;
            cfg_addr_q <= 6'd0;
        end else begin
            cfg_write_q <= cfg_write;
            cfg_addr_q <= cfg_addr;
        end
        cfg_wdata_q <= cfg_wdata;
    end

    // REGISTERS AND RUN CONTROL
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] buffer_size;       // generators step modulo the scratchpad size
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  buffer_last;
    wire [11:0] wr_base;
    wire [11:0] wr_stride0;
    wire [11:0] wr_stride1;
    wire [11:0] wr_stride2;
    wire [11:0] wr_count0;
    wire [11:0] wr_count1;
    wire [11:0] wr_count2;
    wire [11:0] rd_base;
    wire [11:0] rd_stride0;
    wire [11:0] rd_stride1;
    wire [11:0] rd_stride2;
    wire [11:0] rd_count0;
    wire [11:0] rd_count1;
    wire [11:0] rd_count2;
    wire        start;
    wire        clear;
    wire        active;
    wire        issue_enable;

    wire        wr_stage_valid;
    wire        wr_stage_done;
    wire        wr_replay;
    wire        wr_stalled;
    wire        wr_pass_open;
    wire        wr_pass_done;
    wire [1:0]  wr_buffer;
    wire [11:0] wr_position0;
    wire [11:0] wr_position1;
    wire [11:0] wr_position2;

    wire        rd_stage_valid;
    wire        rd_stage_done;
    wire        rd_replay;
    wire        rd_stalled;
    wire        rd_pass_open;
    wire        rd_pass_done;
    wire [1:0]  rd_buffer;
    wire [11:0] rd_position0;
    wire [11:0] rd_position1;
    wire [11:0] rd_position2;

    wire        wr_can_open;
    wire        rd_can_open;
    wire        done_overflow;
    wire        release_error;
    wire [2:0]  full_count;
    wire [2:0]  open_count;
    wire [2:0]  unread_count;
    wire [3:0]  pending_done;
    wire [2:0]  pending_release;

    pmu_regs #(
        .BANK_BITS (BANK_BITS)
    ) u_regs (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid_q),
        .cfg_write       (cfg_write_q),
        .cfg_addr        (cfg_addr_q),
        .cfg_wdata       (cfg_wdata_q),
        .cfg_ack         (cfg_ack),
        .cfg_error       (cfg_error),
        .cfg_rdata       (cfg_rdata),
        .snapshot        (dbg_snapshot_q),
        .halt            (dbg_halt_q),
        .dbg_error       (dbg_error),
        .buffer_size     (buffer_size),
        .buffer_last     (buffer_last),
        .wr_base         (wr_base),
        .wr_stride0      (wr_stride0),
        .wr_stride1      (wr_stride1),
        .wr_stride2      (wr_stride2),
        .wr_count0       (wr_count0),
        .wr_count1       (wr_count1),
        .wr_count2       (wr_count2),
        .rd_base         (rd_base),
        .rd_stride0      (rd_stride0),
        .rd_stride1      (rd_stride1),
        .rd_stride2      (rd_stride2),
        .rd_count0       (rd_count0),
        .rd_count1       (rd_count1),
        .rd_count2       (rd_count2),
        .start           (start),
        .clear           (clear),
        .active          (active),
        .issue_enable    (issue_enable),
        .wr_stage_valid  (wr_stage_valid),
        .rd_stage_valid  (rd_stage_valid),
        .wr_buffer       (wr_buffer),
        .rd_buffer       (rd_buffer),
        .full_count      (full_count),
        .open_count      (open_count),
        .unread_count    (unread_count),
        .pending_done    (pending_done),
        .pending_release (pending_release),
        .wr_position0    (wr_position0),
        .wr_position1    (wr_position1),
        .wr_position2    (wr_position2),
        .rd_position0    (rd_position0),
        .rd_position1    (rd_position1),
        .rd_position2    (rd_position2),
        .wr_vector_done  (wr_stage_done),
        .rd_vector_done  (rd_stage_done),
        .replay          (wr_replay | rd_replay),
        .wr_stalled      (wr_stalled),
        .rd_stalled      (rd_stalled),
        .done_overflow   (done_overflow),
        .release_error   (release_error)
    );

    // TOKEN CONTROLLER
    pmu_token_ctrl u_token_ctrl (
        .clk             (clk),
        .reset           (reset),
        .clear           (clear),
        .active          (active),
        .buffer_last     (buffer_last),
        .done_token      (tk_done_q),
        .release_token   (tk_release_q),
        .wr_pass_open    (wr_pass_open),
        .wr_pass_done    (wr_pass_done),
        .rd_pass_open    (rd_pass_open),
        .rd_pass_done    (rd_pass_done),
        .wr_can_open     (wr_can_open),
        .rd_can_open     (rd_can_open),
        .full_event      (tk_full),
        .free_event      (tk_free),
        .done_overflow   (done_overflow),
        .release_error   (release_error),
        .full_count      (full_count),
        .open_count      (open_count),
        .unread_count    (unread_count),
        .pending_done    (pending_done),
        .pending_release (pending_release)
    );

    // WRITE SIDE
    wire                     wr_source_ready;
    wire [255:0]             wr_head_data;
    wire [8*ADDR_BITS-1:0]   wr_lane_address;
    wire [8*7-1:0]           wr_lane_row;
    wire [7:0]               wr_lane_half;
    wire [8*NUM_BANKS-1:0]   wr_bank_grant;
    wire [NUM_BANKS-1:0]     wr_bank_request;
    wire [NUM_BANKS-1:0]     bank_write_enable;
    wire [7*NUM_BANKS-1:0]   bank_write_row;
    wire [64*NUM_BANKS-1:0]  bank_write_data;
    wire [64*NUM_BANKS-1:0]  bank_write_mask;

    pmu_wr_fifo u_wr_fifo (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .push         (wr_valid_q),
        .push_data    (wr_data_q),
        .push_discard (~active),
        .discard_all  (clear),
        .stage_busy   (wr_stage_valid),
        .stage_done   (wr_stage_done),
        .issue_ready  (wr_source_ready),
        .head_data    (wr_head_data),
        .credit       (wr_credit)
    );

    pmu_wr_ag #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_BITS (BANK_BITS),
        .ADDR_BITS (ADDR_BITS)
    ) u_wr_ag (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .start        (start),
        .clear        (clear),
        .base         (wr_base[ADDR_BITS-1:0]),
        .stride0      (wr_stride0[ADDR_BITS-1:0]),
        .stride1      (wr_stride1[ADDR_BITS-1:0]),
        .stride2      (wr_stride2[ADDR_BITS-1:0]),
        .count0       (wr_count0),
        .count1       (wr_count1),
        .count2       (wr_count2),
        .buffer_size  (buffer_size[ADDR_BITS-1:0]),
        .buffer_last  (buffer_last),
        .enable       (issue_enable),
        .source_ready (wr_source_ready),
        .can_open     (wr_can_open),
        .stage_valid  (wr_stage_valid),
        .lane_address (wr_lane_address),
        .bank_grant   (wr_bank_grant),
        .bank_request (wr_bank_request),
        .stage_done   (wr_stage_done),
        .replay       (wr_replay),
        .stalled      (wr_stalled),
        .pass_open    (wr_pass_open),
        .pass_done    (wr_pass_done),
        .buffer_index (wr_buffer),
        .position0    (wr_position0),
        .position1    (wr_position1),
        .position2    (wr_position2)
    );

    pmu_wr_xbar #(
        .NUM_BANKS (NUM_BANKS)
    ) u_wr_xbar (
        .bank_grant   (wr_bank_grant),
        .bank_request (wr_bank_request),
        .lane_row     (wr_lane_row),
        .lane_half    (wr_lane_half),
        .lane_data    (wr_head_data),
        .write_enable (bank_write_enable),
        .write_row    (bank_write_row),
        .write_data   (bank_write_data),
        .write_mask   (bank_write_mask)
    );

    // READ SIDE
    wire [7:0]               rd_lane_granted;
    wire [8*ADDR_BITS-1:0]   rd_lane_address;
    wire [8*BANK_BITS-1:0]   rd_lane_bank;
    wire [8*7-1:0]           rd_lane_row;
    wire [7:0]               rd_lane_half;
    wire [8*NUM_BANKS-1:0]   rd_bank_grant;
    wire [NUM_BANKS-1:0]     rd_bank_request;
    wire [NUM_BANKS-1:0]     bank_read_enable;
    wire [7*NUM_BANKS-1:0]   bank_read_row;
    wire [64*NUM_BANKS-1:0]  bank_read_data;

    pmu_rd_ag #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_BITS (BANK_BITS),
        .ADDR_BITS (ADDR_BITS)
    ) u_rd_ag (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .start         (start),
        .clear         (clear),
        .base          (rd_base[ADDR_BITS-1:0]),
        .stride0       (rd_stride0[ADDR_BITS-1:0]),
        .stride1       (rd_stride1[ADDR_BITS-1:0]),
        .stride2       (rd_stride2[ADDR_BITS-1:0]),
        .count0        (rd_count0),
        .count1        (rd_count1),
        .count2        (rd_count2),
        .buffer_size   (buffer_size[ADDR_BITS-1:0]),
        .buffer_last   (buffer_last),
        .enable        (issue_enable),
        .read_enable   (rd_enable_q),
        .credit_return (rd_credit_q),
        .can_open      (rd_can_open),
        .stage_valid   (rd_stage_valid),
        .lane_address  (rd_lane_address),
        .bank_grant    (rd_bank_grant),
        .bank_request  (rd_bank_request),
        .lane_granted  (rd_lane_granted),
        .stage_done    (rd_stage_done),
        .replay        (rd_replay),
        .stalled       (rd_stalled),
        .pass_open     (rd_pass_open),
        .pass_done     (rd_pass_done),
        .buffer_index  (rd_buffer),
        .position0     (rd_position0),
        .position1     (rd_position1),
        .position2     (rd_position2)
    );

    pmu_rd_xbar #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_BITS (BANK_BITS)
    ) u_rd_xbar (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .stage_valid  (rd_stage_valid),
        .stage_done   (rd_stage_done),
        .lane_granted (rd_lane_granted),
        .bank_grant   (rd_bank_grant),
        .bank_request (rd_bank_request),
        .lane_bank    (rd_lane_bank),
        .lane_row     (rd_lane_row),
        .lane_half    (rd_lane_half),
        .read_enable  (bank_read_enable),
        .read_row     (bank_read_row),
        .read_data    (bank_read_data),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data)
    );

    // LANE ADDRESS FIELDS
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [ADDR_BITS-1:0] wr_address = wr_lane_address[lane*ADDR_BITS +: ADDR_BITS];
            wire [ADDR_BITS-1:0] rd_address = rd_lane_address[lane*ADDR_BITS +: ADDR_BITS];

            assign wr_lane_half[lane] = wr_address[BANK_BITS];
            assign wr_lane_row[lane*7 +: 7] = wr_address[ADDR_BITS-1:BANK_BITS+1];
            assign rd_lane_bank[lane*BANK_BITS +: BANK_BITS] = rd_address[BANK_BITS-1:0];
            assign rd_lane_half[lane] = rd_address[BANK_BITS];
            assign rd_lane_row[lane*7 +: 7] = rd_address[ADDR_BITS-1:BANK_BITS+1];
        end
    endgenerate

    // BANKS
    genvar bank;
    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
            bank_ram u_bank (
                .clk          (clk),
                .reset        (reset),
                .scan_en      (scan_en),
                .write_enable (bank_write_enable[bank]),
                .write_row    (bank_write_row[bank*7 +: 7]),
                .write_data   (bank_write_data[bank*64 +: 64]),
                .write_mask   (bank_write_mask[bank*64 +: 64]),
                .read_enable  (bank_read_enable[bank]),
                .read_row     (bank_read_row[bank*7 +: 7]),
                .read_data    (bank_read_data[bank*64 +: 64])
            );
        end
    endgenerate

endmodule
