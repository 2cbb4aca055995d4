// Streaming 32-point FFT with single-path delay feedback, decimation in frequency.
// Samples enter in natural order, one per enabled cycle, with frames back to back, and
// results leave in bit-reversed order 42 cycles after the same frame position went in.
// Stages 1 to 3 form a radix-2^3 group, with the -j rotations folded into the next butterfly
// and W8 as a constant multiplier. The general twiddle follows, then stages 4 and 5 as radix 2^2.
module part_fft #(
    parameter WIDTH = 18,
    parameter START = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             run,
    input  wire             scan_en,
    input  wire [WIDTH-1:0] in_re,
    input  wire [WIDTH-1:0] in_im,
    output wire [WIDTH-1:0] out_re,
    output wire [WIDTH-1:0] out_im
);

    wire [WIDTH-1:0] stage1_re;
    wire [WIDTH-1:0] stage1_im;
    wire [WIDTH-1:0] stage2_re;
    wire [WIDTH-1:0] stage2_im;
    wire [WIDTH-1:0] w8_re;
    wire [WIDTH-1:0] w8_im;
    wire [WIDTH-1:0] stage3_re;
    wire [WIDTH-1:0] stage3_im;
    wire [WIDTH-1:0] twiddle_re;
    wire [WIDTH-1:0] twiddle_im;
    wire [WIDTH-1:0] stage4_re;
    wire [WIDTH-1:0] stage4_im;

    part_fft_butterfly #(.WIDTH(WIDTH), .DELAY(16), .START(START)) u_stage1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .run     (run),
        .scan_en (scan_en),
        .in_re   (in_re),
        .in_im   (in_im),
        .out_re  (stage1_re),
        .out_im  (stage1_im)
    );

    part_fft_butterfly #(.WIDTH(WIDTH), .DELAY(8), .START(START - 17), .ROTATE_BIT(4)) u_stage2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .run     (run),
        .scan_en (scan_en),
        .in_re   (stage1_re),
        .in_im   (stage1_im),
        .out_re  (stage2_re),
        .out_im  (stage2_im)
    );

    part_fft_w8_rotator #(.WIDTH(WIDTH), .START(START - 26)) u_w8 (
        .clk     (clk),
        .rst_n   (rst_n),
        .run     (run),
        .scan_en (scan_en),
        .in_re   (stage2_re),
        .in_im   (stage2_im),
        .out_re  (w8_re),
        .out_im  (w8_im)
    );

    part_fft_butterfly #(.WIDTH(WIDTH), .DELAY(4), .START(START - 29), .ROTATE_BIT(3)) u_stage3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .run     (run),
        .scan_en (scan_en),
        .in_re   (w8_re),
        .in_im   (w8_im),
        .out_re  (stage3_re),
        .out_im  (stage3_im)
    );

    part_fft_twiddle #(.WIDTH(WIDTH), .START(START - 34)) u_twiddle (
        .clk     (clk),
        .rst_n   (rst_n),
        .run     (run),
        .scan_en (scan_en),
        .in_re   (stage3_re),
        .in_im   (stage3_im),
        .out_re  (twiddle_re),
        .out_im  (twiddle_im)
    );

    part_fft_butterfly #(.WIDTH(WIDTH), .DELAY(2), .START(START - 37)) u_stage4 (
        .clk     (clk),
        .rst_n   (rst_n),
        .run     (run),
        .scan_en (scan_en),
        .in_re   (twiddle_re),
        .in_im   (twiddle_im),
        .out_re  (stage4_re),
        .out_im  (stage4_im)
    );

    part_fft_butterfly #(.WIDTH(WIDTH), .DELAY(1), .START(START - 40), .ROTATE_BIT(1)) u_stage5 (
        .clk     (clk),
        .rst_n   (rst_n),
        .run     (run),
        .scan_en (scan_en),
        .in_re   (stage4_re),
        .in_im   (stage4_im),
        .out_re  (out_re),
        .out_im  (out_im)
    );

endmodule
