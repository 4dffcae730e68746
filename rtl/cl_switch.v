// Stream switch head: write skid buffers and credits, read FIFOs, route registers.
module cl_switch (
    input              clk,
    input              rst_n,
    input              scan_en,

    // WRITE STREAMS
    input              vec_wr0_valid,
    output             vec_wr0_ready,
    input      [255:0] vec_wr0_data,
    input              vec_wr1_valid,
    output             vec_wr1_ready,
    input      [255:0] vec_wr1_data,

    // READ STREAMS
    output             vec_rd0_valid,
    input              vec_rd0_ready,
    output     [255:0] vec_rd0_data,
    output             vec_rd1_valid,
    input              vec_rd1_ready,
    output     [255:0] vec_rd1_data,

    // WRITE BUSES AND CREDITS
    output     [7:0]   wr_bus0_valid,    // one-hot destination PMU
    output     [255:0] wr_bus0_data,
    output     [7:0]   wr_bus1_valid,
    output     [255:0] wr_bus1_data,
    input      [7:0]   wr_credit,

    // READ BUSES AND CONTROL
    input              rd_bus0_valid,
    input      [255:0] rd_bus0_data,
    input              rd_bus1_valid,
    input      [255:0] rd_bus1_data,
    output reg [7:0]   rd_enable,
    output reg [7:0]   rd_credit,
    output reg [7:0]   rd_select0,
    output reg [7:0]   rd_select1,

    // ROUTE REGISTERS (0 WR_ROUTE0, 1 WR_ROUTE1, 2 RD_ROUTE0, 3 RD_ROUTE1)
    input              route_write,
    input      [1:0]   route_index,
    input      [2:0]   route_pmu,
    input              route_enable,
    output reg         route_done,
    output reg         route_refused,
    output     [11:0]  route_target,
    output     [3:0]   route_open,
    output     [3:0]   route_idle
);

    // Cycles from a read route closing until its last vector is in the FIFO:
    // head enable register, slice register and PMU port register (3), a last
    // vector issued on that edge and held 7 cycles by an eight-way bank
    // conflict (7), then macro read address, PMU output, spine register, the
    // merge register of the south arm and the FIFO (5).
    localparam DRAIN_CYCLES = 4'd15;

    localparam [3:0] FIFO_DEPTH = 4'd12;
    localparam [3:0] WRITE_CREDITS = 4'd8;

    wire [1:0]   write_in_valid = {vec_wr1_valid, vec_wr0_valid};
    wire [511:0] write_in_data = {vec_wr1_data, vec_wr0_data};
    wire [1:0]   write_ready;
    wire [15:0]  write_bus_valid;
    wire [511:0] write_bus_data;
    wire [1:0]   write_send;
    wire [1:0]   write_drained;

    wire [1:0]   read_in_valid = {rd_bus1_valid, rd_bus0_valid};
    wire [511:0] read_in_data = {rd_bus1_data, rd_bus0_data};
    wire [1:0]   read_out_ready = {vec_rd1_ready, vec_rd0_ready};
    wire [1:0]   read_out_valid;
    wire [511:0] read_out_data;
    wire [1:0]   read_pulse;
    wire [1:0]   read_drained;

    wire [7:0]   credit_available;
    wire [7:0]   credit_full;

    reg  [3:0]   open;
    reg  [11:0]  target;
    reg  [3:0]   idle;
    wire [3:0]   open_next;
    wire [3:0]   open_event;
    wire [3:0]   close_event;
    wire [3:0]   refuse;
    wire [3:0]   drained = {read_drained, write_drained};

    assign vec_wr0_ready = write_ready[0];
    assign vec_wr1_ready = write_ready[1];
    assign wr_bus0_valid = write_bus_valid[7:0];
    assign wr_bus1_valid = write_bus_valid[15:8];
    assign wr_bus0_data = write_bus_data[255:0];
    assign wr_bus1_data = write_bus_data[511:256];

    assign vec_rd0_valid = read_out_valid[0];
    assign vec_rd1_valid = read_out_valid[1];
    assign vec_rd0_data = read_out_data[255:0];
    assign vec_rd1_data = read_out_data[511:256];

    assign route_target = target;
    assign route_open = open;
    assign route_idle = idle;

    genvar k;
    genvar n;
    genvar p;
    genvar s;

    // ROUTE REGISTERS
    // A stream opens only while it is idle and the other stream of its
    // direction is idle or names another PMU. A close is always taken and
    // keeps the PMU field, because vectors still on their way use it.
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_route
            wire       selected = route_write & (route_index == s);
            wire       clash = ~idle[s ^ 1] & (target[3*(s ^ 1) +: 3] == route_pmu);

            assign refuse[s] = selected & route_enable & (~idle[s] | clash);
            assign open_event[s] = selected & route_enable & ~refuse[s];
            assign close_event[s] = selected & ~route_enable & open[s];
            assign open_next[s] = open_event[s] | (open[s] & ~close_event[s]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    open[s] <= 1'b0;
                    target[3*s +: 3] <= 3'd0;
                    idle[s] <= 1'b1;
                end else begin
                    open[s] <= open_next[s];
                    if (open_event[s])
                        target[3*s +: 3] <= route_pmu;
                    if (open_event[s])
                        idle[s] <= 1'b0;
                    else if (~open[s] & drained[s])
                        idle[s] <= 1'b1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            route_done <= 1'b0;
            route_refused <= 1'b0;
        end else begin
            route_done <= route_write;
            route_refused <= |refuse;
        end
    end

    // WRITE CREDITS
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_credit
            reg  [3:0] count;
            wire       spend = (write_send[0] & (target[2:0] == p)) | (write_send[1] & (target[5:3] == p));

            always @(posedge clk) begin
                if (!rst_n)
                    count <= WRITE_CREDITS;
                else
                    count <= count + {3'd0, wr_credit[p]} - {3'd0, spend};
            end

            assign credit_available[p] = count != 4'd0;
            assign credit_full[p] = count == WRITE_CREDITS;
        end
    endgenerate

    // WRITE STREAMS
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_write
            wire [2:0]   destination = target[3*k +: 3];
            reg          ready;
            reg  [1:0]   count;
            reg          write_pointer;
            reg          read_pointer;
            wire [255:0] entry_word [0:1];
            wire         push = write_in_valid[k] & ready;
            wire         send = (count != 2'd0) & credit_available[destination];
            wire [1:0]   count_next = count + {1'b0, push} - {1'b0, send};

            // skid entries
            for (n = 0; n < 2; n = n + 1) begin : g_entry
                wire        entry_clock;
                reg [255:0] word;

                clock_gate u_gate (
                    .CLK  (clk),
                    .ENA  ((push & (write_pointer == n)) | ~rst_n),
                    .SE   (scan_en),
                    .GCLK (entry_clock)
                );

                always @(posedge entry_clock) begin
                    word <= write_in_data[256*k +: 256];
                end

                assign entry_word[n] = word;
            end

            // Ready is registered, so it looks at the count after this edge.
            always @(posedge clk) begin
                if (!rst_n) begin
                    ready <= 1'b0;
                    count <= 2'd0;
                    write_pointer <= 1'b0;
                    read_pointer <= 1'b0;
                end else begin
                    ready <= open_next[k] & (count_next != 2'd2);
                    count <= count_next;
                    if (push)
                        write_pointer <= ~write_pointer;
                    if (send)
                        read_pointer <= ~read_pointer;
                end
            end

            // bus register
            reg  [7:0]   bus_valid;
            reg  [255:0] bus_data;
            wire         bus_clock;

            clock_gate u_bus_gate (
                .CLK  (clk),
                .ENA  (send | ~rst_n),
                .SE   (scan_en),
                .GCLK (bus_clock)
            );

            always @(posedge bus_clock) begin
                bus_data <= entry_word[read_pointer];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    bus_valid <= 8'd0;
                else
                    bus_valid <= send ? (8'd1 << destination) : 8'd0;
            end

            assign write_ready[k] = ready;
            assign write_send[k] = send;
            assign write_bus_valid[8*k +: 8] = bus_valid;
            assign write_bus_data[256*k +: 256] = bus_data;
            assign write_drained[k] = (count == 2'd0) & credit_full[destination];
        end
    endgenerate

    // READ STREAMS
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_read
            wire         stream_open = open[k + 2];
            reg  [3:0]   write_pointer;
            reg  [3:0]   read_pointer;
            reg  [3:0]   count;
            reg          out_valid;
            reg  [255:0] out_data;
            reg  [3:0]   pending;
            reg          granting;
            reg  [3:0]   drain;
            wire [255:0] entry_word [0:11];
            wire         push = read_in_valid[k];
            wire         pop = (count != 4'd0) & (~out_valid | read_out_ready[k]);
            wire         pulse = granting & (pending != 4'd0);

            // FIFO entries
            for (n = 0; n < 12; n = n + 1) begin : g_entry
                wire        entry_clock;
                reg [255:0] word;

                clock_gate u_gate (
                    .CLK  (clk),
                    .ENA  ((push & (write_pointer == n)) | ~rst_n),
                    .SE   (scan_en),
                    .GCLK (entry_clock)
                );

                always @(posedge entry_clock) begin
                    word <= read_in_data[256*k +: 256];
                end

                assign entry_word[n] = word;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 4'd0;
                    read_pointer <= 4'd0;
                    count <= 4'd0;
                    out_valid <= 1'b0;
                end else begin
                    if (push)
                        write_pointer <= (write_pointer == FIFO_DEPTH - 4'd1) ? 4'd0 : write_pointer + 4'd1;
                    if (pop)
                        read_pointer <= (read_pointer == FIFO_DEPTH - 4'd1) ? 4'd0 : read_pointer + 4'd1;
                    count <= count + {3'd0, push} - {3'd0, pop};
                    out_valid <= pop | (out_valid & ~read_out_ready[k]);
                end
            end

            // output register
            wire out_clock;

            clock_gate u_out_gate (
                .CLK  (clk),
                .ENA  (pop | ~rst_n),
                .SE   (scan_en),
                .GCLK (out_clock)
            );

            always @(posedge out_clock) begin
                out_data <= entry_word[read_pointer];
            end

            // credits
            // Pulses start one cycle after the enable, so that the PMU sees
            // its read enable high before the first credit arrives.
            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 4'd0;
                    granting <= 1'b0;
                end else begin
                    granting <= stream_open;
                    if (open_event[k + 2])
                        pending <= FIFO_DEPTH;
                    else if (~stream_open)
                        pending <= 4'd0;
                    else
                        pending <= pending + {3'd0, pop} - {3'd0, pulse};
                end
            end

            // drain timer
            always @(posedge clk) begin
                if (!rst_n)
                    drain <= 4'd0;
                else if (close_event[k + 2])
                    drain <= DRAIN_CYCLES;
                else if (drain != 4'd0)
                    drain <= drain - 4'd1;
            end

            // The drain count has no spare cycle, so a vector reaching the
            // FIFO of an idle stream shows a stage added without a count.
            // The checks start after the first reset: before it, rst_n (a
            // register upstream) and the state are arbitrary.
            reg checks_on = 1'b0;

            always @(posedge clk) begin
                if (!rst_n)
                    checks_on <= 1'b1;
                if (rst_n & checks_on) begin
                    assert (!(push & idle[k + 2]));
                    assert (!(push & ~pop & (count == FIFO_DEPTH)));
                end
            end

            assign read_out_valid[k] = out_valid;
            assign read_out_data[256*k +: 256] = out_data;
            assign read_pulse[k] = pulse;
            assign read_drained[k] = (drain == 4'd0) & (count == 4'd0) & ~out_valid;
        end
    endgenerate

    // PER-PMU READ CONTROL
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_read_control
            wire routed0 = target[8:6] == p;
            wire routed1 = target[11:9] == p;

            always @(posedge clk) begin
                if (!rst_n) begin
                    rd_enable[p] <= 1'b0;
                    rd_credit[p] <= 1'b0;
                    rd_select0[p] <= 1'b0;
                    rd_select1[p] <= 1'b0;
                end else begin
                    rd_enable[p] <= (open[2] & routed0) | (open[3] & routed1);
                    rd_credit[p] <= (read_pulse[0] & routed0) | (read_pulse[1] & routed1);
                    rd_select0[p] <= ~idle[2] & routed0;
                    rd_select1[p] <= ~idle[3] & routed1;
                end
            end
        end
    endgenerate

endmodule
