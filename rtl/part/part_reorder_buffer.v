// Row-pass results from bit-reversed to natural order.
// One 32-entry buffer is read and rewritten at the same address in every cycle. The address
// alternates between i and bitrev(i) from frame to frame, so each slot is freed by the read
// just before it is refilled, and a frame leaves in natural order one frame after it came.
module part_reorder_buffer #(
    parameter WIDTH = 18
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               run,
    input  wire               scan_en,
    input  wire [WIDTH-1:0]   in_re,
    input  wire [WIDTH-1:0]   in_im,
    input  wire               in_row,
    input  wire [4:0]         in_position,
    output reg  [2*WIDTH-1:0] out_value
);

    // Address order, swapped at every frame
    reg reversed;

    always @(posedge clk) begin
        if (!rst_n)
            reversed <= 1'b0;
        else if (run & (in_position == 5'd31))
            reversed <= ~reversed;
    end

    wire [4:0] address = reversed ? {in_position[0], in_position[1], in_position[2], in_position[3], in_position[4]}
                                  : in_position;

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    wire [32*2*WIDTH-1:0] entries;

    always @(posedge gated_clk)
        out_value <= entries[2*WIDTH*address +: 2*WIDTH];

    // Slots, each behind its own clock gate and written by row-pass frames only
    genvar k;

    generate
        for (k = 0; k < 32; k = k + 1) begin : g_slot
            wire              slot_clk;
            reg [2*WIDTH-1:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (run & in_row & (address == k)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                value <= {in_im, in_re};

            assign entries[2*WIDTH*k +: 2*WIDTH] = value;
        end
    endgenerate

endmodule
