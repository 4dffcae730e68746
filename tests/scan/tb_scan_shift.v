// Shifts a pseudo-random pattern through every scan chain of a netlist and checks each scan output.
`timescale 1ns / 1ps

module tb_scan_shift;

    localparam integer WIDTH   = `SCAN_WIDTH;
    localparam integer MOST    = 256;     // chains the table may hold
    localparam integer LONGEST = 1000;    // flops a chain may hold
    localparam integer PATTERN = 200;     // bits checked at each output
    localparam integer STEPS   = LONGEST + PATTERN;

    reg              clk = 1'b0;
    reg  [WIDTH-1:0] scan_in = {WIDTH{1'b0}};
    wire [WIDTH-1:0] scan_out;

    // Functional inputs stay open: with scan_en high every scan flop takes SI.
`ifdef CLUSTER
    pmu_cluster dut (
        .clk      (clk),
        .fclk     (clk),
        .rst_n    (1'b1),
        .frst_n   (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    pmu dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    always #5 clk = ~clk;                 // 100 MHz shift clock

    // CHAIN TABLE
    integer      chains;
    integer      bit_in   [0:MOST-1];
    integer      bit_out  [0:MOST-1];
    integer      length   [0:MOST-1];
    integer      inverted [0:MOST-1];
    reg [8*40:1] label    [0:MOST-1];

    reg          sent     [0:MOST*STEPS-1];
    reg          seen     [0:MOST*STEPS-1];

    integer file;
    integer fields;
    integer chain;
    integer step;
    integer offset;
    integer hits;
    integer longest;
    integer failures;
    integer found;
    integer found_inverted;
    integer polarity;
    reg [31:0] state;
    reg [8*256:1] table_path;

    initial begin
        if (!$value$plusargs("chains=%s", table_path)) begin
            $display("SCAN SHIFT FAIL: no +chains= table");
            $finish;
        end
        file = $fopen(table_path, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot read %0s", table_path);
            $finish;
        end
        chains = 0;
        longest = 0;
        fields = 5;
        while (fields == 5 && chains < MOST) begin
            fields = $fscanf(file, "%d %d %d %d %s\n", bit_in[chains], bit_out[chains], length[chains],
                             inverted[chains], label[chains]);
            if (fields == 5) begin
                if (bit_in[chains] >= WIDTH || bit_out[chains] >= WIDTH || length[chains] > LONGEST) begin
                    $display("SCAN SHIFT FAIL: chain %0s does not fit the bench", label[chains]);
                    $finish;
                end
                if (length[chains] > longest)
                    longest = length[chains];
                chains = chains + 1;
            end
        end
        $fclose(file);
        if (chains == 0) begin
            $display("SCAN SHIFT FAIL: the chain table is empty");
            $finish;
        end

        // PATTERN
        // Each chain gets its own sequence, so that crossed chains are seen.
        for (chain = 0; chain < chains; chain = chain + 1) begin
            state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
            for (step = 0; step < STEPS; step = step + 1) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                sent[chain * STEPS + step] = state[0];
            end
        end

        // SHIFT
        // Inputs change on the falling edge, outputs are sampled before the
        // next one, after the registers' output delay.
        for (step = 0; step < longest + PATTERN; step = step + 1) begin
            @(negedge clk);
            for (chain = 0; chain < chains; chain = chain + 1)
                scan_in[bit_in[chain]] = sent[chain * STEPS + step];
            @(posedge clk);
            #1;
            for (chain = 0; chain < chains; chain = chain + 1)
                seen[chain * STEPS + step] = scan_out[bit_out[chain]];
        end

        // CHECK
        // The bit sent on step s leaves after the edge of step s + length - 1.
        failures = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            hits = 0;
            for (step = 0; step < PATTERN; step = step + 1)
                if (seen[chain * STEPS + step + length[chain] - 1] === (sent[chain * STEPS + step] ^ inverted[chain][0]))
                    hits = hits + 1;
            if (hits == PATTERN) begin
                $display("pass %0s: %0d flops, %0s, %0d bits", label[chain], length[chain],
                         inverted[chain] ? "inverted" : "not inverted", PATTERN);
            end else begin
                failures = failures + 1;
                // Look for the delay and polarity at which the pattern does come out.
                found = 0;
                found_inverted = 0;
                for (offset = 1; offset <= longest && found == 0; offset = offset + 1)
                    for (polarity = 0; polarity < 2 && found == 0; polarity = polarity + 1) begin
                        hits = 0;
                        for (step = 0; step < PATTERN; step = step + 1)
                            if (seen[chain * STEPS + step + offset - 1] === (sent[chain * STEPS + step] ^ polarity[0]))
                                hits = hits + 1;
                        if (hits == PATTERN) begin
                            found = offset;
                            found_inverted = polarity;
                        end
                    end
                if (found)
                    $display("FAIL %0s: expected after %0d cycles %0s, came out after %0d cycles %0s", label[chain],
                             length[chain], inverted[chain] ? "inverted" : "not inverted", found,
                             found_inverted ? "inverted" : "not inverted");
                else
                    $display("FAIL %0s: expected after %0d cycles %0s, the pattern never came out (last bit %b)",
                             label[chain], length[chain], inverted[chain] ? "inverted" : "not inverted",
                             seen[chain * STEPS + longest + PATTERN - 1]);
            end
        end
        if (failures)
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, chains);
        else
            $display("SCAN SHIFT PASS: %0d chains", chains);
        $finish;
    end

endmodule
