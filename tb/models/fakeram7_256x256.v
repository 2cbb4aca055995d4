// Simulation model of the 256x256 SRAM macro: synchronous read, plain write
module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
