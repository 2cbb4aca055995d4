// Buffer word select, row-pass normalization and taper multiply ahead of the FFT
module part_taper_multiplier #(
    parameter WIDTH = 18
) (
    input  wire             clk,
    input  wire             run,
    input  wire             scan_en,

    input  wire [127:0]     input_word_0,
    input  wire [127:0]     input_word_1,
    input  wire [127:0]     transpose_word_0,
    input  wire [127:0]     transpose_word_1,
    input  wire             select_row,
    input  wire             select_buffer,
    input  wire [1:0]       select_lane,
    input  wire [3:0]       select_shift,
    input  wire [15:0]      factor,

    output reg  [WIDTH-1:0] out_re,
    output reg  [WIDTH-1:0] out_im
);

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Pixel select and shift by the plane's headroom
    wire [127:0] word  = select_row ? (select_buffer ? transpose_word_1 : transpose_word_0)
                                    : (select_buffer ? input_word_1 : input_word_0);
    wire [31:0]  pixel = word[32*select_lane +: 32];

    reg [15:0] factor_1;
    reg [15:0] factor_2;
    reg [15:0] sample_re;
    reg [15:0] sample_im;

    always @(posedge gated_clk) begin
        factor_1  <= factor;
        factor_2  <= factor_1;
        sample_re <= pixel[15:0] << select_shift;
        sample_im <= pixel[31:16] << select_shift;
    end

    // Half products with the lower and upper byte of the unsigned factor
    wire signed [8:0] factor_low  = {1'b0, factor_2[7:0]};
    wire signed [8:0] factor_high = {1'b0, factor_2[15:8]};

    reg signed [24:0] re_low;
    reg signed [24:0] re_high;
    reg signed [24:0] im_low;
    reg signed [24:0] im_high;

    always @(posedge gated_clk) begin
        re_low  <= $signed(sample_re) * factor_low;
        re_high <= $signed(sample_re) * factor_high;
        im_low  <= $signed(sample_im) * factor_low;
        im_high <= $signed(sample_im) * factor_high;
    end

    // Sum and round to the FFT width, rnd(a t, 33 - WIDTH)
    localparam signed [32:0] HALF = 33'sd1 <<< (32 - WIDTH);

    wire signed [32:0] re_total = ({{8{re_high[24]}}, re_high} <<< 8) + {{8{re_low[24]}}, re_low} + HALF;
    wire signed [32:0] im_total = ({{8{im_high[24]}}, im_high} <<< 8) + {{8{im_low[24]}}, im_low} + HALF;

    always @(posedge gated_clk) begin
        out_re <= re_total[32:33-WIDTH];
        out_im <= im_total[32:33-WIDTH];
    end

endmodule
