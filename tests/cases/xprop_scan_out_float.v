// Leaves the top's own scan outputs undriven, as a lost tie-off of scan_out[79:64] would, which the four-state check must report.
`timescale 1ns / 1ps

module xprop_scan_out_float;

    initial begin
        force tb_four_state.dut.scan_out[79:64] = 16'bz;
    end

endmodule
