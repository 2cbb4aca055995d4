// NoC side of tout_: the FIFO's read half, output register, closing beat and STATUS.
module top_tout_port (
    input  wire         clk,
    input  wire         rst_pin_n,
    input  wire         rst_n,
    input  wire         hold,
    input  wire         core_reset_seen,

    input  wire [4:0]   fifo_count,
    input  wire [256:0] fifo_word,
    output wire         fifo_read,

    input  wire         test_enable,

    output wire [255:0] tout_data,
    output reg          tout_valid,
    output reg          tout_last,
    input  wire         tout_ready
);

    localparam [255:0] STATUS_WORD = {8'h21, 247'd0, 1'b1};

    reg open;
    reg status_pending;
    reg core_reset_known;

    wire transfer    = tout_valid && tout_ready;
    wire open_now    = transfer ? !tout_last : open;
    wire slot_free   = !tout_valid || tout_ready;
    wire send_status = status_pending && !core_reset_seen;
    wire send_close  = send_status && open_now;

    assign fifo_read = !hold && slot_free && !send_status && fifo_count != 5'd0;

    // Framing and STATUS
    // A TILE stays open across a core reset, so that it can be closed after it. STATUS is
    // owed only where the synchronized core reset rises while this side is out of reset,
    // because the two pins pass separate synchronizers and a release of both would
    // otherwise send STATUS on some releases and not on others.
    always @(posedge clk) begin
        if (!rst_n) begin
            open             <= 1'b0;
            status_pending   <= 1'b0;
            core_reset_known <= 1'b1;
        end else begin
            open             <= open_now;
            core_reset_known <= core_reset_seen;
            if (core_reset_seen && !core_reset_known)
                status_pending <= 1'b1;
            else if (!hold && slot_free && send_status && !open_now)
                status_pending <= 1'b0;
        end
    end

    // The pin clears the flop at once, as for tin_ready
    always @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n)
            tout_valid <= 1'b0;
        else if (hold)
            tout_valid <= 1'b0;
        else if (slot_free)
            tout_valid <= send_status || fifo_count != 5'd0;
    end

    wire load_word = !hold && slot_free && (send_status || fifo_count != 5'd0);

    always @(posedge clk) begin
        if (!rst_n)
            tout_last <= 1'b0;
        else if (load_word)
            tout_last <= send_status || fifo_word[256];
    end

    top_gated_register #(
        .WIDTH (256)
    ) u_tout_data (
        .clk         (clk),
        .enable      (load_word),
        .test_enable (test_enable),
        .d           (send_close ? 256'd0 : (send_status ? STATUS_WORD : fifo_word[255:0])),
        .q           (tout_data)
    );

endmodule
