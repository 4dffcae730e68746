// Holds both resets for their minimum time and checks that no control output of the cluster is unknown afterwards.
`timescale 1ns / 1ps

module tb_four_state;

    localparam integer CYCLES = 50;       // cycles checked after each reset

    reg clk    = 1'b0;
    reg fclk   = 1'b0;
    reg rst_n  = 1'b0;
    reg frst_n = 1'b0;

    always #0.5 clk = ~clk;               // 1.0 GHz
    always #2.0 fclk = ~fclk;             // 250 MHz

    // PORTS
    // Every input is held idle at a known value.
    wire         vec_wr0_ready;
    wire         vec_wr1_ready;
    wire         vec_rd0_valid;
    wire [255:0] vec_rd0_data;
    wire         vec_rd1_valid;
    wire [255:0] vec_rd1_data;
    wire         tok_in_ready;
    wire         tok_out_valid;
    wire [7:0]   tok_out_data;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;
    wire [79:0]  scan_out;

    pmu_cluster dut (
        .clk           (clk),
        .fclk          (fclk),
        .rst_n         (rst_n),
        .frst_n        (frst_n),
        .vec_wr0_valid (1'b0),
        .vec_wr0_ready (vec_wr0_ready),
        .vec_wr0_data  (256'd0),
        .vec_wr1_valid (1'b0),
        .vec_wr1_ready (vec_wr1_ready),
        .vec_wr1_data  (256'd0),
        .vec_rd0_valid (vec_rd0_valid),
        .vec_rd0_ready (1'b1),
        .vec_rd0_data  (vec_rd0_data),
        .vec_rd1_valid (vec_rd1_valid),
        .vec_rd1_ready (1'b1),
        .vec_rd1_data  (vec_rd1_data),
        .tok_in_valid  (1'b0),
        .tok_in_ready  (tok_in_ready),
        .tok_in_data   (8'd0),
        .tok_out_valid (tok_out_valid),
        .tok_out_ready (1'b1),
        .tok_out_data  (tok_out_data),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (32'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hburst    (3'b000),
        .ahb_hprot     (4'b0011),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b0),
        .scan_in       (80'd0),
        .scan_out      (scan_out)
    );

    // CHECKS
    // The data buses are qualified by a valid or a ready and are not checked.
    // The core reset reaches the port registers through a synchronizer and
    // a pipeline, and the cluster takes no transfer until 8 clk cycles after
    // rst_n rises ("Golmud-PMU interface", section "Resets"), so a core
    // output may be unknown up to then. The fabric outputs must be known from
    // the first cycle.
    localparam integer OUTPUTS = 9;
    localparam integer CORE_SETTLE = 8;
    localparam integer FABRIC_SETTLE = 0;

    reg [8*16:1] name    [0:OUTPUTS-1];
    integer      unknown [0:OUTPUTS-1];   // last cycle with an unknown bit
    integer      first   [0:OUTPUTS-1];   // first such cycle after the settling time
    integer      samples [0:OUTPUTS-1];   // unknown samples after the settling time
    integer      settle  [0:OUTPUTS-1];
    integer      index;
    integer      errors;

    task check(input integer output_index, input [79:0] value, input integer width, input integer cycle);
        reg [79:0] mask;
        begin
            mask = (80'd1 << width) - 80'd1;
            if ((^(value & mask)) === 1'bx) begin
                unknown[output_index] = cycle;
                if (cycle > settle[output_index]) begin
                    if (samples[output_index] == 0)
                        first[output_index] = cycle;
                    samples[output_index] = samples[output_index] + 1;
                end
            end
        end
    endtask

    integer core_cycle;
    integer fabric_cycle;

    initial begin
        name[0] = "vec_wr0_ready";
        name[1] = "vec_wr1_ready";
        name[2] = "vec_rd0_valid";
        name[3] = "vec_rd1_valid";
        name[4] = "tok_in_ready";
        name[5] = "tok_out_valid";
        name[6] = "scan_out";
        name[7] = "ahb_hreadyout";
        name[8] = "ahb_hresp";
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            unknown[index] = 0;
            first[index] = 0;
            samples[index] = 0;
            settle[index] = index < 7 ? CORE_SETTLE : FABRIC_SETTLE;
        end
        $display("control outputs: vec_wr0_ready vec_wr1_ready vec_rd0_valid vec_rd1_valid tok_in_ready tok_out_valid scan_out ahb_hreadyout ahb_hresp");
        $display("data outputs: vec_rd0_data vec_rd1_data tok_out_data ahb_hrdata");

        fork
            begin
                repeat (3) @(posedge clk);
                @(negedge clk) rst_n = 1'b1;
                for (core_cycle = 1; core_cycle <= CORE_SETTLE + CYCLES; core_cycle = core_cycle + 1) begin
                    @(negedge clk);
                    check(0, vec_wr0_ready, 1, core_cycle);
                    check(1, vec_wr1_ready, 1, core_cycle);
                    check(2, vec_rd0_valid, 1, core_cycle);
                    check(3, vec_rd1_valid, 1, core_cycle);
                    check(4, tok_in_ready, 1, core_cycle);
                    check(5, tok_out_valid, 1, core_cycle);
                    check(6, scan_out, 80, core_cycle);
                end
            end
            begin
                repeat (3) @(posedge fclk);
                @(negedge fclk) frst_n = 1'b1;
                for (fabric_cycle = 1; fabric_cycle <= FABRIC_SETTLE + CYCLES; fabric_cycle = fabric_cycle + 1) begin
                    @(negedge fclk);
                    check(7, ahb_hreadyout, 1, fabric_cycle);
                    check(8, ahb_hresp, 1, fabric_cycle);
                end
            end
        join

        // SUMMARY
        errors = 0;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (unknown[index] > settle[index]) begin
                errors = errors + 1;
                $display("FAIL %0s: unknown in %0d samples from cycle %0d to %0d after reset (allowed up to %0d)",
                         name[index], samples[index], first[index], unknown[index], settle[index]);
            end else begin
                $display("pass %0s: known from cycle %0d after reset (allowed from %0d) to cycle %0d",
                         name[index], unknown[index] + 1, settle[index] + 1, settle[index] + CYCLES);
            end
        end
        if (errors)
            $display("FOUR STATE FAIL: %0d of %0d control outputs", errors, OUTPUTS);
        else
            $display("FOUR STATE PASS: %0d control outputs", OUTPUTS);
        $finish;
    end

endmodule
