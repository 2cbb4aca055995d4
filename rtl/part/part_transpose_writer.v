// Column-pass results to the transpose buffers, with the plane's headroom.
// Each output is rounded to 16+16 bits and saturated, and four successive outputs of one
// column make one word at address x*8 + i/4 (i is the output's bit-reversed row index).
// The largest magnitude of the plane is tracked as an OR of the bits below the sign, so
// the headroom h is the count of leading zeros once the plane's last word is written.
module part_transpose_writer #(
    parameter WIDTH = 18,
    parameter START = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             run,
    input  wire             scan_en,

    input  wire [WIDTH-1:0] in_re,
    input  wire [WIDTH-1:0] in_im,
    input  wire             in_valid,
    input  wire             in_buffer,
    input  wire [4:0]       in_column,

    output wire [1:0]       write_enable,
    output wire [7:0]       write_address,
    output wire [127:0]     write_data,

    output reg  [3:0]       headroom_0,
    output reg  [3:0]       headroom_1,
    output wire             saturated,
    output reg  [4:0]       position
);

    localparam [4:0] FIRST = START[4:0];

    // Position of the FFT output within its frame
    always @(posedge clk) begin
        if (!rst_n)
            position <= FIRST;
        else if (run)
            position <= position + 5'd1;
    end

    // Round and saturate to 16 bits, sat16(rnd(X, WIDTH - 16))
    wire [15:0] round_re;
    wire [15:0] round_im;
    wire        clip_re;
    wire        clip_im;

    generate
        if (WIDTH > 16) begin : g_round
            localparam signed [WIDTH:0] HALF = 1 <<< (WIDTH - 17);

            wire signed [WIDTH:0] sum_re = {in_re[WIDTH-1], in_re} + HALF;
            wire signed [WIDTH:0] sum_im = {in_im[WIDTH-1], in_im} + HALF;
            wire        [16:0]    top_re = sum_re[WIDTH:WIDTH-16];
            wire        [16:0]    top_im = sum_im[WIDTH:WIDTH-16];

            assign clip_re  = (top_re[16] != top_re[15]);
            assign clip_im  = (top_im[16] != top_im[15]);
            assign round_re = clip_re ? {top_re[16], {15{~top_re[16]}}} : top_re[15:0];
            assign round_im = clip_im ? {top_im[16], {15{~top_im[16]}}} : top_im[15:0];
        end else begin : g_plain
            assign clip_re  = 1'b0;
            assign clip_im  = 1'b0;
            assign round_re = in_re;
            assign round_im = in_im;
        end
    endgenerate

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    reg [15:0] value_re;
    reg [15:0] value_im;
    reg        value_clipped;
    reg        value_buffer;
    reg [4:0]  value_column;
    reg [4:0]  value_position;
    reg        value_valid;

    always @(posedge gated_clk) begin
        value_re       <= round_re;
        value_im       <= round_im;
        value_clipped  <= clip_re | clip_im;
        value_buffer   <= in_buffer;
        value_column   <= in_column;
        value_position <= position;
    end

    always @(posedge clk) begin
        if (!rst_n)
            value_valid <= 1'b0;
        else if (run)
            value_valid <= in_valid;
    end

    assign saturated = run & value_valid & value_clipped;

    // Word assembly
    reg [31:0] lane [0:2];

    wire [1:0] lane_index = value_position[1:0];
    wire       word_done  = run & value_valid & (lane_index == 2'd3);

    always @(posedge gated_clk) begin
        if (lane_index != 2'd3)
            lane[lane_index] <= {value_im, value_re};
    end

    assign write_enable  = {word_done & value_buffer, word_done & ~value_buffer};
    assign write_address = {value_column, value_position[4:2]};
    assign write_data    = {value_im, value_re, lane[2], lane[1], lane[0]};

    // Headroom of the plane
    wire [14:0] magnitude = (value_re[14:0] ^ {15{value_re[15]}}) | (value_im[14:0] ^ {15{value_im[15]}});
    wire        first     = (value_column == 5'd0) & (value_position == 5'd0);
    wire        last      = (value_column == 5'd31) & (value_position == 5'd31);
    reg  [14:0] peak;
    reg  [3:0]  leading_zeros;

    wire [14:0] peak_next = first ? magnitude : (peak | magnitude);

    integer i;

    always @(*) begin
        leading_zeros = 4'd15;
        for (i = 0; i < 15; i = i + 1)
            if (peak_next[i])
                leading_zeros = 4'd14 - i[3:0];
    end

    always @(posedge clk) begin
        if (run & value_valid)
            peak <= peak_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            headroom_0 <= 4'd0;
            headroom_1 <= 4'd0;
        end else if (run & value_valid & last) begin
            if (value_buffer)
                headroom_1 <= leading_zeros;
            else
                headroom_0 <= leading_zeros;
        end
    end

endmodule
