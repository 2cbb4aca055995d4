// Row-pass output shift into 32 bits, with rounding and saturation.
// The shift s = SCALE + 30 - FFT_W - h is fixed per pass and taken when the pass reaches
// the scaler. The first stage forms T = floor(Y 2^(s+1)) with a barrel shifter, the second
// rounds with (T + 1) >> 1, which equals Y 2^s for s >= 0 and rnd(Y, -s) otherwise.
module part_output_scaler #(
    parameter WIDTH = 18,
    parameter START = 0
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               run,
    input  wire               scan_en,

    input  wire [2*WIDTH-1:0] in_value,
    input  wire [8:0]         tag,
    input  wire               start,
    input  wire [5:0]         scale,
    input  wire [3:0]         headroom,

    output reg  [31:0]        out_re,
    output reg  [31:0]        out_im,
    output reg                out_valid,
    output reg  [4:0]         out_column,
    output reg  [4:0]         out_row,
    output reg  [1:0]         out_plane,
    output wire               saturated
);

    localparam SPAN = 2 * WIDTH + 34;

    // Shift amount a = s + WIDTH + 1, with s clamped to [-(WIDTH + 1), 32]. Beyond that
    // range the result no longer changes (zero, or saturation for any nonzero Y).
    localparam signed [7:0] OFFSET = 30 - WIDTH;
    localparam signed [7:0] LOW    = -(WIDTH + 1);
    localparam signed [7:0] HIGH   = 32;
    localparam        [5:0] MOST   = WIDTH + 33;
    localparam        [5:0] BIAS   = WIDTH + 1;

    wire signed [7:0] shift = {{2{scale[5]}}, scale} + OFFSET - $signed({4'd0, headroom});
    wire        [5:0] raise = shift[5:0] + BIAS;

    reg [5:0] amount;

    always @(posedge clk) begin
        if (start) begin
            if (shift < LOW)
                amount <= 6'd0;
            else if (shift > HIGH)
                amount <= MOST;
            else
                amount <= raise[5:0];
        end
    end

    localparam [4:0] FIRST = START[4:0];

    // Position of the sample within its row
    reg [4:0] position;

    always @(posedge clk) begin
        if (!rst_n)
            position <= FIRST;
        else if (run)
            position <= position + 5'd1;
    end

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // T = (Y << a) >> WIDTH, kept as 33 bits and a flag for anything wider
    wire [WIDTH-1:0] value_re = in_value[WIDTH-1:0];
    wire [WIDTH-1:0] value_im = in_value[2*WIDTH-1:WIDTH];

    wire signed [SPAN-1:0] field_re = {{(SPAN-WIDTH){value_re[WIDTH-1]}}, value_re} <<< amount;
    wire signed [SPAN-1:0] field_im = {{(SPAN-WIDTH){value_im[WIDTH-1]}}, value_im} <<< amount;

    wire [SPAN-WIDTH-33:0] upper_re = field_re[SPAN-1:WIDTH+32];
    wire [SPAN-WIDTH-33:0] upper_im = field_im[SPAN-1:WIDTH+32];

    reg [32:0] shifted_re;
    reg [32:0] shifted_im;
    reg        wide_re;
    reg        wide_im;
    reg        negative_re;
    reg        negative_im;

    always @(posedge gated_clk) begin
        shifted_re  <= field_re[WIDTH+32:WIDTH];
        shifted_im  <= field_im[WIDTH+32:WIDTH];
        wide_re     <= (upper_re != {(SPAN-WIDTH-32){1'b0}}) & (upper_re != {(SPAN-WIDTH-32){1'b1}});
        wide_im     <= (upper_im != {(SPAN-WIDTH-32){1'b0}}) & (upper_im != {(SPAN-WIDTH-32){1'b1}});
        negative_re <= value_re[WIDTH-1];
        negative_im <= value_im[WIDTH-1];
    end

    reg       shifted_valid;
    reg [4:0] shifted_column;
    reg [4:0] shifted_row;
    reg [1:0] shifted_plane;

    always @(posedge clk) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else if (run) begin
            shifted_valid <= tag[8] & tag[7];
            out_valid     <= shifted_valid;
        end
    end

    always @(posedge gated_clk) begin
        shifted_column <= position;
        shifted_row    <= tag[4:0];
        shifted_plane  <= tag[6:5];
        out_column     <= shifted_column;
        out_row        <= shifted_row;
        out_plane      <= shifted_plane;
    end

    // Round and saturate to 32 bits
    wire [33:0] rounded_re = {shifted_re[32], shifted_re} + 34'd1;
    wire [33:0] rounded_im = {shifted_im[32], shifted_im} + 34'd1;

    wire clip_re = wide_re | (rounded_re[33] != rounded_re[32]);
    wire clip_im = wide_im | (rounded_im[33] != rounded_im[32]);

    always @(posedge gated_clk) begin
        out_re <= clip_re ? {negative_re, {31{~negative_re}}} : rounded_re[32:1];
        out_im <= clip_im ? {negative_im, {31{~negative_im}}} : rounded_im[32:1];
    end

    assign saturated = run & shifted_valid & (clip_re | clip_im);

endmodule
