// One scratchpad bank, a register-file macro with a clock gate on each port.
module bank_ram (
    input         clk,
    input         reset,
    input         scan_en,

    input         write_enable,
    input  [6:0]  write_row,
    input  [63:0] write_data,
    input  [63:0] write_mask,

    input         read_enable,
    input  [6:0]  read_row,
    output [63:0] read_data
);

    wire write_clock;
    wire read_clock;

    clock_gate u_write_gate (
        .CLK  (clk),
        .ENA  (write_enable | reset),
        .SE   (scan_en),
        .GCLK (write_clock)
    );

    clock_gate u_read_gate (
        .CLK  (clk),
        .ENA  (read_enable | reset),
        .SE   (scan_en),
        .GCLK (read_clock)
    );

    fakeregfile_128x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_row),
        .waddr_in  (write_row),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .wclk      (write_clock),
        .rclk      (read_clock)
    );

endmodule
