// General twiddle multiplier after the third FFT stage
module part_fft_twiddle #(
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

    // Position of the sample that arrives at the next edge
    reg [4:0] upcoming;

    always @(posedge clk) begin
        if (!rst_n)
            upcoming <= FIRST + 5'd1;
        else if (run)
            upcoming <= upcoming + 5'd1;
    end

    // Twiddle table, indexed by n2 = 2d + e and k1 = kA + 2 kB + 4 kC. Each entry holds
    // round(65536 cos(2 pi m / 32)) and round(-65536 sin(2 pi m / 32)) for m = n2 k1.
    wire [4:0] index = {upcoming[1:0], upcoming[2], upcoming[3], upcoming[4]};

    reg signed [17:0] twiddle_re;
    reg signed [17:0] twiddle_im;

    always @(*) begin
        case (index)
            5'd0 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd1 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd2 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd3 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd4 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd5 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd6 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd7 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd8 : begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd9 : begin twiddle_re = 18'sd64277 ; twiddle_im = -18'sd12785; end  // W32^1
            5'd10: begin twiddle_re = 18'sd60547 ; twiddle_im = -18'sd25080; end  // W32^2
            5'd11: begin twiddle_re = 18'sd54491 ; twiddle_im = -18'sd36410; end  // W32^3
            5'd12: begin twiddle_re = 18'sd46341 ; twiddle_im = -18'sd46341; end  // W32^4
            5'd13: begin twiddle_re = 18'sd36410 ; twiddle_im = -18'sd54491; end  // W32^5
            5'd14: begin twiddle_re = 18'sd25080 ; twiddle_im = -18'sd60547; end  // W32^6
            5'd15: begin twiddle_re = 18'sd12785 ; twiddle_im = -18'sd64277; end  // W32^7
            5'd16: begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd17: begin twiddle_re = 18'sd60547 ; twiddle_im = -18'sd25080; end  // W32^2
            5'd18: begin twiddle_re = 18'sd46341 ; twiddle_im = -18'sd46341; end  // W32^4
            5'd19: begin twiddle_re = 18'sd25080 ; twiddle_im = -18'sd60547; end  // W32^6
            5'd20: begin twiddle_re = 18'sd0     ; twiddle_im = -18'sd65536; end  // W32^8
            5'd21: begin twiddle_re = -18'sd25080; twiddle_im = -18'sd60547; end  // W32^10
            5'd22: begin twiddle_re = -18'sd46341; twiddle_im = -18'sd46341; end  // W32^12
            5'd23: begin twiddle_re = -18'sd60547; twiddle_im = -18'sd25080; end  // W32^14
            5'd24: begin twiddle_re = 18'sd65536 ; twiddle_im = 18'sd0     ; end  // W32^0
            5'd25: begin twiddle_re = 18'sd54491 ; twiddle_im = -18'sd36410; end  // W32^3
            5'd26: begin twiddle_re = 18'sd25080 ; twiddle_im = -18'sd60547; end  // W32^6
            5'd27: begin twiddle_re = -18'sd12785; twiddle_im = -18'sd64277; end  // W32^9
            5'd28: begin twiddle_re = -18'sd46341; twiddle_im = -18'sd46341; end  // W32^12
            5'd29: begin twiddle_re = -18'sd64277; twiddle_im = -18'sd12785; end  // W32^15
            5'd30: begin twiddle_re = -18'sd60547; twiddle_im = 18'sd25080 ; end  // W32^18
            5'd31: begin twiddle_re = -18'sd36410; twiddle_im = 18'sd54491 ; end  // W32^21
        endcase
    end

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Twiddle registered beside the third stage's output
    wire signed [WIDTH-1:0] x = in_re;
    wire signed [WIDTH-1:0] y = in_im;

    reg signed [17:0] w_re;
    reg signed [17:0] w_im;

    always @(posedge gated_clk) begin
        w_re <= twiddle_re;
        w_im <= twiddle_im;
    end

    // Half products, with each twiddle split into a signed upper and an unsigned lower 9 bits
    wire signed [9:0] w_re_low  = {1'b0, w_re[8:0]};
    wire signed [9:0] w_im_low  = {1'b0, w_im[8:0]};
    wire signed [8:0] w_re_high = w_re[17:9];
    wire signed [8:0] w_im_high = w_im[17:9];

    // Only bits below WIDTH+16 of the total reach the result, so the upper products and
    // their sums are kept modulo 2^(WIDTH+7)
    reg signed [WIDTH+9:0] x_re_low;
    reg signed [WIDTH+9:0] x_im_low;
    reg signed [WIDTH+9:0] y_re_low;
    reg signed [WIDTH+9:0] y_im_low;
    reg signed [WIDTH+6:0] x_re_high;
    reg signed [WIDTH+6:0] x_im_high;
    reg signed [WIDTH+6:0] y_re_high;
    reg signed [WIDTH+6:0] y_im_high;

    always @(posedge gated_clk) begin
        x_re_low  <= x * w_re_low;
        x_im_low  <= x * w_im_low;
        y_re_low  <= y * w_re_low;
        y_im_low  <= y * w_im_low;
        x_re_high <= x * w_re_high;
        x_im_high <= x * w_im_high;
        y_re_high <= y * w_re_high;
        y_im_high <= y * w_im_high;
    end

    // Partial sums of re = x w_re - y w_im and im = x w_im + y w_re
    reg signed [WIDTH+10:0] real_low;
    reg signed [WIDTH+10:0] imag_low;
    reg signed [WIDTH+6:0]  real_high;
    reg signed [WIDTH+6:0]  imag_high;

    always @(posedge gated_clk) begin
        real_low  <= {x_re_low[WIDTH+9], x_re_low} - {y_im_low[WIDTH+9], y_im_low};
        imag_low  <= {x_im_low[WIDTH+9], x_im_low} + {y_re_low[WIDTH+9], y_re_low};
        real_high <= x_re_high - y_im_high;
        imag_high <= x_im_high + y_re_high;
    end

    // Final add with rounding half up at bit 16
    localparam signed [WIDTH+15:0] HALF = 1 <<< 15;

    wire signed [WIDTH+15:0] real_total = {real_high, 9'd0} + {{5{real_low[WIDTH+10]}}, real_low} + HALF;
    wire signed [WIDTH+15:0] imag_total = {imag_high, 9'd0} + {{5{imag_low[WIDTH+10]}}, imag_low} + HALF;

    always @(posedge gated_clk) begin
        out_re <= real_total[WIDTH+15:16];
        out_im <= imag_total[WIDTH+15:16];
    end

endmodule
