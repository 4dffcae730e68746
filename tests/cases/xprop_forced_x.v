// Forces an unknown onto the outbound token valid after reset, which the four-state check must report.
`timescale 1ns / 1ps

module xprop_forced_x;

    initial begin
        #30;
        force tb_four_state.dut.tok_out_valid = 1'bx;
    end

endmodule
