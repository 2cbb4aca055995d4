// Radix-2 delay-feedback butterfly of the subgrid FFT.
// In the first half of each block of 2 DELAY samples the inputs fill the delay line while the
// differences of the previous block leave it. In the second half the stage emits the sums and
// stores the differences. A -j rotation owed by the previous stage is folded into the operand.
module part_fft_butterfly #(
    parameter WIDTH      = 18,
    parameter DELAY      = 16,
    parameter START      = 0,
    parameter ROTATE_BIT = -1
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

    localparam HALF_BIT = (DELAY >= 16) ? 4 : (DELAY >= 8) ? 3 : (DELAY >= 4) ? 2 : (DELAY >= 2) ? 1 : 0;

    localparam [4:0] FIRST = START[4:0];

    // Position of the input sample within its 32-point frame
    reg [4:0] position;

    always @(posedge clk) begin
        if (!rst_n)
            position <= FIRST;
        else if (run)
            position <= position + 5'd1;
    end

    wire second_half = position[HALF_BIT];
    wire rotate;

    generate
        if (ROTATE_BIT >= 0) begin : g_rotate
            assign rotate = position[ROTATE_BIT];
        end else begin : g_plain
            assign rotate = 1'b0;
        end
    endgenerate

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Delay line
    reg  [2*WIDTH-1:0] line [0:DELAY-1];
    wire [WIDTH-1:0]   p_re = line[DELAY-1][WIDTH-1:0];
    wire [WIDTH-1:0]   p_im = line[DELAY-1][2*WIDTH-1:WIDTH];

    // Second operand, rotated by -j where asked, which turns x + jy into y - jx
    wire [WIDTH-1:0] q_real = rotate ? in_im : in_re;
    wire [WIDTH-1:0] q_imag = rotate ? in_re : in_im;

    // Sums and differences, halved with rounding half up. With p = 2 p1 + p0 and q = 2 q1 + q0,
    // rnd(p + q, 1) = p1 + q1 + (p0 | q0) and rnd(p - q, 1) = p1 - q1 + (p0 & ~q0).
    wire signed [WIDTH-1:0] p_re_half = {p_re[WIDTH-1], p_re[WIDTH-1:1]};
    wire signed [WIDTH-1:0] p_im_half = {p_im[WIDTH-1], p_im[WIDTH-1:1]};
    wire signed [WIDTH-1:0] q_re_half = {q_real[WIDTH-1], q_real[WIDTH-1:1]};
    wire signed [WIDTH-1:0] q_im_half = {q_imag[WIDTH-1], q_imag[WIDTH-1:1]};

    wire [WIDTH-1:0] sum_re_carry  = {{(WIDTH-1){1'b0}}, p_re[0] | q_real[0]};
    wire [WIDTH-1:0] diff_re_carry = {{(WIDTH-1){1'b0}}, p_re[0] & ~q_real[0]};
    wire [WIDTH-1:0] add_im_carry  = {{(WIDTH-1){1'b0}}, p_im[0] | q_imag[0]};
    wire [WIDTH-1:0] sub_im_carry  = {{(WIDTH-1){1'b0}}, p_im[0] & ~q_imag[0]};

    wire [WIDTH-1:0] sum_re  = p_re_half + q_re_half + sum_re_carry;
    wire [WIDTH-1:0] diff_re = p_re_half - q_re_half + diff_re_carry;
    wire [WIDTH-1:0] add_im  = p_im_half + q_im_half + add_im_carry;
    wire [WIDTH-1:0] sub_im  = p_im_half - q_im_half + sub_im_carry;

    // Under rotation the imaginary sum is p_im - x and the difference p_im + x
    wire [WIDTH-1:0] sum_im  = rotate ? sub_im : add_im;
    wire [WIDTH-1:0] diff_im = rotate ? add_im : sub_im;

    integer i;

    always @(posedge gated_clk) begin
        if (second_half) begin
            line[0] <= {diff_im, diff_re};
            out_re  <= sum_re;
            out_im  <= sum_im;
        end else begin
            line[0] <= {in_im, in_re};
            out_re  <= p_re;
            out_im  <= p_im;
        end
        for (i = 1; i < DELAY; i = i + 1)
            line[i] <= line[i-1];
    end

endmodule
