// Packs a row's points into grid-aligned words of four, with the lane mask
module part_update_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,
    input  wire         scan_en,

    input  wire [31:0]  in_re,
    input  wire [31:0]  in_im,
    input  wire         in_valid,
    input  wire [4:0]   in_column,
    input  wire [4:0]   in_row,
    input  wire [1:0]   in_plane,
    input  wire         start,
    input  wire [15:0]  subgrid_seq,
    input  wire [11:0]  subgrid_u,
    input  wire [11:0]  subgrid_v,

    output wire         push,
    output wire [302:0] entry
);

    // Offsets of the subgrid whose rows are being packed. They load two cycles before the
    // pass's first point arrives, while the last points of the pass before may still be here.
    // That pass belongs to the same subgrid, because row passes of two subgrids never meet.
    reg [15:0] seq;
    reg [11:0] u0;
    reg [11:0] v0;

    always @(posedge clk) begin
        if (start) begin
            seq <= subgrid_seq;
            u0  <= subgrid_u;
            v0  <= subgrid_v;
        end
    end

    // Grid column of the point and its lane in the word
    wire [12:0] u    = {1'b0, u0} + {8'd0, in_column};
    wire [12:0] v    = {1'b0, v0} + {8'd0, in_row};
    wire [1:0]  lane = u[1:0];
    wire        emit = in_valid & ((lane == 2'd3) | (in_column == 5'd31));
    wire        last = emit & (in_plane == 2'd3) & (in_row == 5'd31) & (in_column == 5'd31);

    assign push = run & emit;

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run & in_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Lanes 0 to 2 wait for the rest of their word; lane 3 always closes one
    reg [63:0] held [0:2];
    reg [2:0]  held_mask;

    wire [63:0] point = {in_im, in_re};

    always @(posedge gated_clk) begin
        if (lane != 2'd3)
            held[lane] <= point;
    end

    always @(posedge clk) begin
        if (!rst_n)
            held_mask <= 3'b000;
        else if (run & in_valid)
            held_mask <= emit ? 3'b000 : (held_mask | (3'b001 << lane));
    end

    // Masked lanes carry zero
    wire [3:0] mask = {lane == 2'd3, held_mask | ((lane == 2'd3) ? 3'b000 : (3'b001 << lane))};

    wire [63:0] lane_0 = (lane == 2'd0) ? point : (held_mask[0] ? held[0] : 64'd0);
    wire [63:0] lane_1 = (lane == 2'd1) ? point : (held_mask[1] ? held[1] : 64'd0);
    wire [63:0] lane_2 = (lane == 2'd2) ? point : (held_mask[2] ? held[2] : 64'd0);
    wire [63:0] lane_3 = (lane == 2'd3) ? point : 64'd0;

    assign entry = {last, seq, u[12:2], v, in_plane, mask, lane_3, lane_2, lane_1, lane_0};

endmodule
