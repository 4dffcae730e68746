// Simulation model of the 128x64 1R1W register-file macro with the pins of its LEF view, not synthesised.
module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [6:0]  raddr_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             ren_in,
    input             wclk,
    input             rclk
);

    reg [63:0] memory [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // A read of the row written on the same edge returns the old contents.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
