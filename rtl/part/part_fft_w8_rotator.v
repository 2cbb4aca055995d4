// Constant W8 rotation between the second and third FFT stages
module part_fft_w8_rotator #(
    parameter WIDTH = 18,
    parameter START = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             run,
    input  wire             scan_en,
    input  wire [WIDTH-1:0] in_re,
    input  wire [WIDTH-1:0] in_im,
    output reg  [WIDTH-1:0] out_re,
    output reg  [WIDTH-1:0] out_im
);

    localparam [4:0] FIRST = START[4:0];

    // Position of the input sample within its frame
    reg [4:0] position;

    always @(posedge clk) begin
        if (!rst_n)
            position <= FIRST;
        else if (run)
            position <= position + 5'd1;
    end

    // W8 applies where the first difference branch meets c = 1
    wire rotate = position[4] & position[2];

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Pre-add
    wire signed [WIDTH:0] x = {in_re[WIDTH-1], in_re};
    wire signed [WIDTH:0] y = {in_im[WIDTH-1], in_im};

    reg signed [WIDTH:0] real_sum;
    reg signed [WIDTH:0] imag_sum;
    reg                  rotate_1;

    always @(posedge gated_clk) begin
        real_sum <= rotate ? x + y : x;
        imag_sum <= rotate ? y - x : y;
        rotate_1 <= rotate;
    end

    // Constant multiply by 46341 = 2^9 * 90 + 261, in two groups. Unrotated samples take
    // 2^16 = 2^9 * 128 in the upper group, so the rounding below returns them unchanged.
    // Only bits below WIDTH+16 of the total reach the result, so the upper group is kept
    // modulo 2^(WIDTH+7).
    wire signed [WIDTH+9:0] real_wide = {{9{real_sum[WIDTH]}}, real_sum};
    wire signed [WIDTH+9:0] imag_wide = {{9{imag_sum[WIDTH]}}, imag_sum};
    wire signed [WIDTH+6:0] real_part = real_wide[WIDTH+6:0];
    wire signed [WIDTH+6:0] imag_part = imag_wide[WIDTH+6:0];

    reg signed [WIDTH+6:0] real_upper;
    reg signed [WIDTH+9:0] real_lower;
    reg signed [WIDTH+6:0] imag_upper;
    reg signed [WIDTH+9:0] imag_lower;

    always @(posedge gated_clk) begin
        if (rotate_1) begin
            real_upper <= (real_part <<< 6) + (real_part <<< 4) + (real_part <<< 3) + (real_part <<< 1);
            imag_upper <= (imag_part <<< 6) + (imag_part <<< 4) + (imag_part <<< 3) + (imag_part <<< 1);
            real_lower <= (real_wide <<< 8) + (real_wide <<< 2) + real_wide;
            imag_lower <= (imag_wide <<< 8) + (imag_wide <<< 2) + imag_wide;
        end else begin
            real_upper <= real_part <<< 7;
            imag_upper <= imag_part <<< 7;
            real_lower <= {(WIDTH+10){1'b0}};
            imag_lower <= {(WIDTH+10){1'b0}};
        end
    end

    // Final add with rounding half up at bit 16
    localparam signed [WIDTH+15:0] HALF = 1 <<< 15;

    wire signed [WIDTH+15:0] real_total = {real_upper, 9'd0} + {{6{real_lower[WIDTH+9]}}, real_lower} + HALF;
    wire signed [WIDTH+15:0] imag_total = {imag_upper, 9'd0} + {{6{imag_lower[WIDTH+9]}}, imag_lower} + HALF;

    always @(posedge gated_clk) begin
        out_re <= real_total[WIDTH+15:16];
        out_im <= imag_total[WIDTH+15:16];
    end

endmodule
