// Asynchronous FIFO of the tile port, Gray pointers through two-flop synchronizers.
// Each half is held while its own side, or the other clock domain, is in reset.
// A half clears its own pointer only once it sees the other half held, and a held
// half reports itself empty or full, so neither side ever sees the other's
// pointer jump while it is live, and no stale word survives a reset of either side.
module top_tile_fifo #(
    parameter WIDTH = 256,
    parameter ADDR  = 3
) (
    input  wire             test_enable,

    input  wire             wr_clk,
    input  wire             wr_hold,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire [ADDR:0]    wr_free,

    input  wire             rd_clk,
    input  wire             rd_hold,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire [ADDR:0]    rd_count
);

    localparam DEPTH = 1 << ADDR;

    function [ADDR:0] gray_to_binary;
        input [ADDR:0] gray;
        integer i;
        begin
            gray_to_binary[ADDR] = gray[ADDR];
            for (i = ADDR - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // Pointers and hand-over flags of both halves
    reg  [ADDR:0] wr_pointer;
    reg  [ADDR:0] wr_pointer_gray;
    reg           wr_held;
    wire          rd_held_seen;
    wire [ADDR:0] rd_pointer_gray_seen;
    wire [ADDR:0] wr_pointer_next = wr_pointer + 1'b1;

    reg  [ADDR:0] rd_pointer;
    reg  [ADDR:0] rd_pointer_gray;
    reg           rd_held;
    wire          wr_held_seen;
    wire [ADDR:0] wr_pointer_gray_seen;
    wire [ADDR:0] rd_pointer_next = rd_pointer + 1'b1;

    // Write half
    always @(posedge wr_clk) begin
        wr_held <= wr_hold;
        if (wr_hold) begin
            if (rd_held_seen) begin
                wr_pointer      <= {(ADDR + 1){1'b0}};
                wr_pointer_gray <= {(ADDR + 1){1'b0}};
            end
        end else if (wr_en) begin
            wr_pointer      <= wr_pointer_next;
            wr_pointer_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
        end
    end

    sync_2ff u_rd_held_sync (
        .clk (wr_clk),
        .d   (rd_held),
        .q   (rd_held_seen)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= ADDR; bit_index = bit_index + 1) begin : g_rd_pointer_sync
            sync_2ff u_sync (
                .clk (wr_clk),
                .d   (rd_pointer_gray[bit_index]),
                .q   (rd_pointer_gray_seen[bit_index])
            );
        end
    endgenerate

    wire [ADDR:0] wr_used = wr_pointer - gray_to_binary(rd_pointer_gray_seen);
    assign wr_free = wr_hold ? {(ADDR + 1){1'b0}} : DEPTH[ADDR:0] - wr_used;

    // Storage, one clock gate per entry
    wire [WIDTH-1:0] entry_data [0:DEPTH-1];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            top_gated_register #(
                .WIDTH (WIDTH)
            ) u_entry (
                .clk         (wr_clk),
                .enable      (wr_en && !wr_hold && wr_pointer[ADDR-1:0] == entry),
                .test_enable (test_enable),
                .d           (wr_data),
                .q           (entry_data[entry])
            );
        end
    endgenerate

    // Read half

    always @(posedge rd_clk) begin
        rd_held <= rd_hold;
        if (rd_hold) begin
            if (wr_held_seen) begin
                rd_pointer      <= {(ADDR + 1){1'b0}};
                rd_pointer_gray <= {(ADDR + 1){1'b0}};
            end
        end else if (rd_en) begin
            rd_pointer      <= rd_pointer_next;
            rd_pointer_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
        end
    end

    sync_2ff u_wr_held_sync (
        .clk (rd_clk),
        .d   (wr_held),
        .q   (wr_held_seen)
    );

    generate
        for (bit_index = 0; bit_index <= ADDR; bit_index = bit_index + 1) begin : g_wr_pointer_sync
            sync_2ff u_sync (
                .clk (rd_clk),
                .d   (wr_pointer_gray[bit_index]),
                .q   (wr_pointer_gray_seen[bit_index])
            );
        end
    endgenerate

    wire [ADDR:0] rd_used = gray_to_binary(wr_pointer_gray_seen) - rd_pointer;
    assign rd_count = rd_hold ? {(ADDR + 1){1'b0}} : rd_used;
    assign rd_data  = entry_data[rd_pointer[ADDR-1:0]];

endmodule
