// Pairs payload beats into input buffer words and tracks which buffer holds a whole plane
module part_input_writer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         beat_valid,
    input  wire [63:0]  beat_data,
    output wire         beat_ready,
    output wire         beat_final,

    input  wire [1:0]   release_buffer,
    output reg  [1:0]   buffer_full,

    output wire [1:0]   write_enable,
    output wire [7:0]   write_address,
    output wire [127:0] write_data
);

    // Beat index within the payload, with the plane in bits 10:9 and the word y*8 + x/4 in bits 8:1
    reg  [10:0] beat;
    reg  [63:0] even_beat;

    wire buffer = beat[9];

    assign beat_ready = ~buffer_full[buffer];
    assign beat_final = (beat == 11'd2047);

    wire take       = beat_valid & beat_ready;
    wire write_word = take & beat[0];
    wire plane_done = write_word & (beat[8:0] == 9'd511);

    assign write_enable  = {write_word & buffer, write_word & ~buffer};
    assign write_address = beat[8:1];
    assign write_data    = {beat_data, even_beat};

    always @(posedge clk) begin
        if (take & ~beat[0])
            even_beat <= beat_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat        <= 11'd0;
            buffer_full <= 2'b00;
        end else begin
            if (take)
                beat <= beat + 11'd1;
            buffer_full <= (buffer_full & ~release_buffer) | ({2{plane_done}} & {buffer, ~buffer});
        end
    end

endmodule
