// Compares a bank with and without the reset term in its read gate enable.
module survivor_read_gate (
    input         clk,
    input         reset,
    input         write_enable,
    input  [6:0]  write_row,
    input  [63:0] write_data,
    input  [63:0] write_mask,
    input         read_enable,
    input  [6:0]  read_row
);

    wire [63:0] real_data;
    wire [63:0] mutant_data;

    bank_ram u_real (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .read_enable  (read_enable),
        .read_row     (read_row),
        .read_data    (real_data)
    );

    bank_ram_mutant u_mutant (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .read_enable  (read_enable),
        .read_row     (read_row),
        .read_data    (mutant_data)
    );

    // OUTPUTS AGREE
    always @(*)
        same_read_data: assert (mutant_data == real_data);

endmodule
