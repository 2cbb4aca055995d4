// Wide data register behind its own clock gate, no reset
module top_gated_register #(
    parameter WIDTH = 256
) (
    input  wire             clk,
    input  wire             enable,
    input  wire             test_enable,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk)
        q <= d;

endmodule
