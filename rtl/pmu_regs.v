// Configuration, status and debug registers with the run control and start check.
module pmu_regs #(
    parameter BANK_BITS = 4
) (
    input             clk,
    input             reset,
    input             scan_en,

    input             cfg_valid,
    input             cfg_write,
    input      [5:0]  cfg_addr,
    input      [31:0] cfg_wdata,
    output reg        cfg_ack,
    output reg        cfg_error,
    output reg [31:0] cfg_rdata,

    input             snapshot,
    input             halt,
    output reg        dbg_error,

    output reg [12:0] buffer_size,
    output reg [1:0]  buffer_last,
    output reg [11:0] wr_base,
    output reg [11:0] wr_stride0,
    output reg [11:0] wr_stride1,
    output reg [11:0] wr_stride2,
    output reg [11:0] wr_count0,
    output reg [11:0] wr_count1,
    output reg [11:0] wr_count2,
    output reg [11:0] rd_base,
    output reg [11:0] rd_stride0,
    output reg [11:0] rd_stride1,
    output reg [11:0] rd_stride2,
    output reg [11:0] rd_count0,
    output reg [11:0] rd_count1,
    output reg [11:0] rd_count2,

    output            start,          // check passed, run begins
    output            clear,          // stop complete, state returns to reset values
    output            active,         // RUN is 1
    output            issue_enable,   // generators may issue

    input             wr_stage_valid,
    input             rd_stage_valid,
    input      [1:0]  wr_buffer,
    input      [1:0]  rd_buffer,
    input      [2:0]  full_count,
    input      [2:0]  open_count,
    input      [2:0]  unread_count,
    input      [3:0]  pending_done,
    input      [2:0]  pending_release,
    input      [11:0] wr_position0,
    input      [11:0] wr_position1,
    input      [11:0] wr_position2,
    input      [11:0] rd_position0,
    input      [11:0] rd_position1,
    input      [11:0] rd_position2,

    input             wr_vector_done,
    input             rd_vector_done,
    input             replay,
    input             wr_stalled,
    input             rd_stalled,
    input             done_overflow,
    input             release_error
);

    localparam IDLE = 2'd0;
    localparam CHECK = 2'd1;
    localparam RUN = 2'd2;
    localparam STOP = 2'd3;

    localparam [14:0] SCRATCH_WORDS = 15'd1 << (BANK_BITS + 8);

    // ACCESS DECODE
    reg  [1:0] state;
    wire       access_write = cfg_valid & cfg_write;
    wire       access_read = cfg_valid & ~cfg_write;
    wire       is_ctrl = cfg_addr == 6'h00;
    wire       is_config = (cfg_addr >= 6'h01) & (cfg_addr <= 6'h09);
    wire       is_status = (cfg_addr >= 6'h10) & (cfg_addr <= 6'h1b);
    wire       is_shadow = (cfg_addr >= 6'h20) & (cfg_addr <= 6'h2b);
    wire       is_error = cfg_addr == 6'h1a;
    wire       mapped = is_ctrl | is_config | is_status | is_shadow;

    wire       run_bit = (state == RUN) | (state == STOP);
    wire       config_write = access_write & is_config & (state == IDLE);
    wire       start_request = access_write & is_ctrl & cfg_wdata[0] & (state == IDLE);
    wire       stop_request = access_write & is_ctrl & ~cfg_wdata[0] & (state == RUN);
    wire       refused = access_write & ~is_ctrl & ~is_error & (~is_config | run_bit);
    wire       unmapped = cfg_valid & ~mapped;
    wire       stop_done = (state == STOP) & ~wr_stage_valid & ~rd_stage_valid;

    assign active = run_bit;
    assign issue_enable = (state == RUN) & ~halt;
    assign clear = stop_done;

    // CONFIGURATION REGISTERS
    wire [9:1] config_clock;

    genvar group;
    generate
        for (group = 1; group <= 9; group = group + 1) begin : g_config
            clock_gate u_gate (
                .CLK  (clk),
                .ENA  ((config_write & (cfg_addr == group)) | reset),
                .SE   (scan_en),
                .GCLK (config_clock[group])
            );
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] config_data = reset ? 32'd0 : cfg_wdata;   // bits 31:28 and 15:13 hold no field
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge config_clock[1]) begin
        buffer_size <= config_data[12:0];
        buffer_last <= config_data[17:16];
    end

    always @(posedge config_clock[2]) begin
        wr_base <= config_data[11:0];
    end

    always @(posedge config_clock[3]) begin
        wr_stride0 <= config_data[11:0];
        wr_count0 <= config_data[27:16];
    end

    always @(posedge config_clock[4]) begin
        wr_stride1 <= config_data[11:0];
        wr_count1 <= config_data[27:16];
    end

    always @(posedge config_clock[5]) begin
        wr_stride2 <= config_data[11:0];
        wr_count2 <= config_data[27:16];
    end

    always @(posedge config_clock[6]) begin
        rd_base <= config_data[11:0];
    end

    always @(posedge config_clock[7]) begin
        rd_stride0 <= config_data[11:0];
        rd_count0 <= config_data[27:16];
    end

    always @(posedge config_clock[8]) begin
        rd_stride1 <= config_data[11:0];
        rd_count1 <= config_data[27:16];
    end

    always @(posedge config_clock[9]) begin
        rd_stride2 <= config_data[11:0];
        rd_count2 <= config_data[27:16];
    end

    // START CHECK
    // The extreme offsets are base plus the negative (lowest) or positive
    // (highest) products (n-1)*s of the three loops, where n is 8*c0 lanes
    // for the innermost loop. Products are formed one bit per cycle, six of
    // them in 16 cycles each, to keep multipliers out of the design.
    reg         [2:0]  check_term;
    reg         [3:0]  check_cycle;
    reg         [14:0] multiplier;
    reg         [11:0] stride;
    reg  signed [28:0] product;
    reg  signed [28:0] range_low;
    reg  signed [28:0] range_high;
    reg                wr_outside;
    reg                rd_outside;
    reg                size_bad;
    reg                count_zero;
    reg         [14:0] load_span;
    reg         [11:0] load_stride;
    wire               check_clock;

    wire       checking = state == CHECK;
    wire [2:0] load_term = checking ? check_term + 3'd1 : 3'd0;

    always @(*) begin
        case (load_term)
            3'd0: begin load_span = {wr_count0, 3'd0}; load_stride = wr_stride0; end
            3'd1: begin load_span = {3'd0, wr_count1}; load_stride = wr_stride1; end
            3'd2: begin load_span = {3'd0, wr_count2}; load_stride = wr_stride2; end
            3'd3: begin load_span = {rd_count0, 3'd0}; load_stride = rd_stride0; end
            3'd4: begin load_span = {3'd0, rd_count1}; load_stride = rd_stride1; end
            default: begin load_span = {3'd0, rd_count2}; load_stride = rd_stride2; end
        endcase
    end

    wire        [14:0] load_multiplier = (load_span == 15'd0) ? 15'd0 : load_span - 15'd1;
    wire signed [28:0] stride_extended = {{17{stride[11]}}, stride};
    wire signed [28:0] product_step = {product[27:0], 1'b0} + (multiplier[14] ? stride_extended : 29'sd0);
    wire signed [28:0] size_limit = {16'd0, buffer_size};
    wire               range_outside = range_low[28] | (range_high >= size_limit);
    wire               term_end = check_cycle == 4'd15;
    wire               check_end = checking & (check_term == 3'd6) & (check_cycle == 4'd1);

    reg [14:0] buffer_total;

    always @(*) begin
        case (buffer_last)
            2'd0: buffer_total = {2'd0, buffer_size};
            2'd1: buffer_total = {1'd0, buffer_size, 1'd0};
            2'd2: buffer_total = {2'd0, buffer_size} + {1'd0, buffer_size, 1'd0};
            default: buffer_total = {buffer_size, 2'd0};
        endcase
    end

    wire size_wrong = (buffer_size == 13'd0)
                    | (buffer_size[BANK_BITS:0] != 0)
                    | (buffer_total > SCRATCH_WORDS);
    wire count_wrong = (wr_count0 == 12'd0) | (wr_count1 == 12'd0) | (wr_count2 == 12'd0)
                     | (rd_count0 == 12'd0) | (rd_count1 == 12'd0) | (rd_count2 == 12'd0);

    clock_gate u_check_gate (
        .CLK  (clk),
        .ENA  (checking | start_request | reset),
        .SE   (scan_en),
        .GCLK (check_clock)
    );

    always @(posedge check_clock) begin
        if (reset | ~checking) begin
            check_term <= 3'd0;
            check_cycle <= 4'd0;
            multiplier <= load_multiplier;
            stride <= load_stride;
            product <= 29'sd0;
            range_low <= {17'd0, wr_base};
            range_high <= {17'd0, wr_base};
            wr_outside <= 1'b0;
            rd_outside <= 1'b0;
            size_bad <= 1'b0;
            count_zero <= 1'b0;
        end else begin
            check_cycle <= check_cycle + 4'd1;
            if (check_term == 3'd6) begin
                rd_outside <= range_outside;
                size_bad <= size_wrong;
                count_zero <= count_wrong;
            end else if (!term_end) begin
                product <= product_step;
                multiplier <= {multiplier[13:0], 1'b0};
            end else begin
                check_term <= check_term + 3'd1;
                multiplier <= load_multiplier;
                stride <= load_stride;
                product <= 29'sd0;
                range_low <= range_low + (product[28] ? product : 29'sd0);
                range_high <= range_high + (product[28] ? 29'sd0 : product);
            end
            if ((check_term == 3'd3) & (check_cycle == 4'd0)) begin
                wr_outside <= range_outside;
                range_low <= {17'd0, rd_base};
                range_high <= {17'd0, rd_base};
            end
        end
    end

    wire [3:0] check_cause = {rd_outside, wr_outside, count_zero, size_bad};
    wire       check_pass = check_cause == 4'd0;

    assign start = check_end & check_pass;

    // RUN STATE
    reg [3:0] check_result;

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            check_result <= 4'd0;
        end else if (start_request) begin
            state <= CHECK;
        end else if (stop_request) begin
            state <= STOP;
        end else if (check_end) begin
            state <= check_pass ? RUN : IDLE;
            if (!check_pass)
                check_result <= check_cause;
        end else if (stop_done) begin
            state <= IDLE;
        end
    end

    // EVENT COUNTERS
    wire [4:0]  event_pulse = {rd_stalled, wr_stalled, replay, rd_vector_done, wr_vector_done};
    wire [31:0] event_count [0:4];

    genvar counter;
    generate
        for (counter = 0; counter < 5; counter = counter + 1) begin : g_event
            wire       count_clock;
            reg [31:0] value;

            clock_gate u_gate (
                .CLK  (clk),
                .ENA  (event_pulse[counter] | start | reset),
                .SE   (scan_en),
                .GCLK (count_clock)
            );

            always @(posedge count_clock) begin
                if (reset | start)
                    value <= 32'd0;
                else
                    value <= value + 32'd1;
            end

            assign event_count[counter] = value;
        end
    endgenerate

    // STICKY ERRORS
    reg  [1:0] error_flags;
    reg  [1:0] error_code;
    wire [1:0] error_new = {release_error, done_overflow};
    wire [1:0] error_kept = error_flags & ~((access_write & is_error) ? cfg_wdata[1:0] : 2'd0);
    wire [1:0] error_next = error_kept | error_new;

    always @(posedge clk) begin
        if (reset) begin
            error_flags <= 2'd0;
            error_code <= 2'd0;
            dbg_error <= 1'b0;
        end else begin
            error_flags <= error_next;
            dbg_error <= error_next != 2'd0;
            if (error_kept == 2'd0)
                error_code <= done_overflow ? 2'd1 : (release_error ? 2'd2 : 2'd0);
        end
    end

    // STATUS AND SNAPSHOT
    // The live fields are packed from RUN upwards in register order, and
    // status_word spreads them back over STATE to CHECK.
    wire halted = halt & run_bit & ~wr_stage_valid & ~rd_stage_valid;

    wire [261:0] status_live = {
        check_result, error_code, error_flags,
        event_count[4], event_count[3], event_count[2], event_count[1], event_count[0],
        rd_position2, rd_position1, rd_position0,
        wr_position2, wr_position1, wr_position0,
        pending_release, pending_done, unread_count, open_count, full_count,
        rd_buffer, wr_buffer, halted, run_bit
    };

    reg [261:0] status_shadow;
    wire        shadow_clock;

    clock_gate u_shadow_gate (
        .CLK  (clk),
        .ENA  (snapshot | reset),
        .SE   (scan_en),
        .GCLK (shadow_clock)
    );

    always @(posedge shadow_clock) begin
        status_shadow <= reset ? 262'd0 : status_live;
    end

    function [31:0] status_word;
        input [261:0] fields;
        input [3:0]   index;
        begin
            case (index)
                4'd0:  status_word = {8'd0, 1'b0, fields[21:19], fields[18:15], 1'b0, fields[14:0]};
                4'd1:  status_word = {4'd0, fields[45:34], 4'd0, fields[33:22]};
                4'd2:  status_word = {20'd0, fields[57:46]};
                4'd3:  status_word = {4'd0, fields[81:70], 4'd0, fields[69:58]};
                4'd4:  status_word = {20'd0, fields[93:82]};
                4'd5:  status_word = fields[125:94];
                4'd6:  status_word = fields[157:126];
                4'd7:  status_word = fields[189:158];
                4'd8:  status_word = fields[221:190];
                4'd9:  status_word = fields[253:222];
                4'd10: status_word = {20'd0, 2'd0, fields[257:256], 6'd0, fields[255:254]};
                default: status_word = {28'd0, fields[261:258]};
            endcase
        end
    endfunction

    // READ DATA
    reg [31:0] read_word;

    always @(*) begin
        case (cfg_addr)
            6'h00: read_word = {31'd0, run_bit};
            6'h01: read_word = {14'd0, buffer_last, 3'd0, buffer_size};
            6'h02: read_word = {20'd0, wr_base};
            6'h03: read_word = {4'd0, wr_count0, 4'd0, wr_stride0};
            6'h04: read_word = {4'd0, wr_count1, 4'd0, wr_stride1};
            6'h05: read_word = {4'd0, wr_count2, 4'd0, wr_stride2};
            6'h06: read_word = {20'd0, rd_base};
            6'h07: read_word = {4'd0, rd_count0, 4'd0, rd_stride0};
            6'h08: read_word = {4'd0, rd_count1, 4'd0, rd_stride1};
            6'h09: read_word = {4'd0, rd_count2, 4'd0, rd_stride2};
            default: read_word = cfg_addr[5] ? status_word(status_shadow, cfg_addr[3:0]) : status_word(status_live, cfg_addr[3:0]);
        endcase
    end

    // RESPONSE
    // CTRL writes that start or stop the PMU answer when the check or the
    // stop has finished, every other access in the next cycle.
    wire answer_now = cfg_valid & ~start_request & ~stop_request;

    always @(posedge clk) begin
        if (reset) begin
            cfg_ack <= 1'b0;
            cfg_error <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= answer_now | check_end | stop_done;
            cfg_error <= (answer_now & (unmapped | refused)) | (check_end & ~check_pass);
            cfg_rdata <= (access_read & mapped) ? read_word : 32'd0;
        end
    end

endmodule
