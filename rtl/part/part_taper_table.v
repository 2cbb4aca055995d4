// Taper factors, unsigned Q1.15, loaded four at a time from TAPER packets
module part_taper_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write,
    input  wire [2:0]  beat,
    input  wire [63:0] data,
    input  wire [4:0]  index,
    output wire [15:0] factor
);

    reg [15:0] entry [0:31];

    integer i;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 32; i = i + 1)
                entry[i] <= 16'h8000;
        end else if (write) begin
            for (i = 0; i < 4; i = i + 1)
                entry[{beat, i[1:0]}] <= data[16*i +: 16];
        end
    end

    assign factor = entry[index];

endmodule
