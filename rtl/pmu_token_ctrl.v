// Buffer and token controller that applies done and release tokens in order.
module pmu_token_ctrl (
    input            clk,
    input            reset,
    input            clear,
    input            active,
    input      [1:0] buffer_last,

    input            done_token,
    input            release_token,
    input            wr_pass_open,
    input            wr_pass_done,
    input            rd_pass_open,
    input            rd_pass_done,

    output           wr_can_open,
    output           rd_can_open,
    output reg       full_event,
    output reg       free_event,
    output           done_overflow,
    output           release_error,

    output reg [2:0] full_count,       // committed and not freed
    output reg [2:0] open_count,       // write pass running or finished, not committed
    output reg [2:0] unread_count,     // committed, read pass not started
    output reg [3:0] pending_done,
    output reg [2:0] pending_release
);

    reg [2:0] written_count;   // open buffers whose write pass has finished
    reg [2:0] read_count;      // full buffers whose read pass has finished

    // COMMIT AND FREE
    // Passes finish in ring order, so the oldest open buffer is written
    // whenever any is, and likewise the oldest full buffer is read.
    wire commit = (pending_done != 4'd0) & (written_count != 3'd0);
    wire free = (pending_release != 3'd0) & (read_count != 3'd0);

    // TOKEN CHECKS
    // A release is judged against the full buffers after this cycle's
    // commit, so a done and a release of the same cycle are taken in that
    // order.
    wire [2:0] full_after_commit = full_count + {2'd0, commit};

    assign done_overflow = active & done_token & (pending_done == 4'd15);
    assign release_error = active & release_token & (pending_release >= full_after_commit);

    wire done_accept = active & done_token & ~done_overflow;
    wire release_accept = active & release_token & ~release_error;

    // PASS STARTS
    assign wr_can_open = (full_count + open_count) <= {1'b0, buffer_last};
    assign rd_can_open = unread_count != 3'd0;

    // COUNTS
    // Pass starts come from the issue logic late in the cycle, so each count
    // only selects between an increment and a decrement made early.
    function [2:0] step;
        input [2:0] count;
        input       up;
        input       down;
        begin
            case ({up, down})
                2'b10:   step = count + 3'd1;
                2'b01:   step = count - 3'd1;
                default: step = count;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        if (reset | clear) begin
            full_count <= 3'd0;
            open_count <= 3'd0;
            unread_count <= 3'd0;
            written_count <= 3'd0;
            read_count <= 3'd0;
            pending_done <= 4'd0;
            pending_release <= 3'd0;
            full_event <= 1'b0;
            free_event <= 1'b0;
        end else begin
            open_count <= step(open_count, wr_pass_open, commit);
            written_count <= step(written_count, wr_pass_done, commit);
            full_count <= step(full_count, commit, free);
            unread_count <= step(unread_count, commit, rd_pass_open);
            read_count <= step(read_count, rd_pass_done, free);
            if (done_accept & ~commit)
                pending_done <= pending_done + 4'd1;
            else if (commit & ~done_accept)
                pending_done <= pending_done - 4'd1;
            pending_release <= step(pending_release, release_accept, free);
            full_event <= commit;
            free_event <= free;
        end
    end

endmodule
