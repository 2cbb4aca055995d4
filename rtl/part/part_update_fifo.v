// Update queue with credit-based send, whose room also enables the whole pipeline
module part_update_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         push,
    input  wire [302:0] entry,
    output reg          run,

    output reg          upd_valid,
    output wire [255:0] upd_data,
    output wire [3:0]   upd_mask,
    output wire [1:0]   upd_pol,
    output wire [12:0]  upd_v,
    output wire [10:0]  upd_uword,
    output wire [15:0]  upd_seq,
    output reg          upd_last,
    input  wire         upd_credit
);

    reg [302:0] slot_0;
    reg [302:0] slot_1;
    reg [301:0] sending;
    reg         write_pointer;
    reg         read_pointer;
    reg [1:0]   count;
    reg [2:0]   credits;
    reg         credit_in;

    wire         pop  = (count != 2'd0) & (credits != 3'd0);
    wire [302:0] head = read_pointer ? slot_1 : slot_0;

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
            run           <= 1'b0;
            credit_in     <= 1'b0;
            credits       <= 3'd4;
            upd_valid     <= 1'b0;
            upd_last      <= 1'b0;
        end else begin
            if (push)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
            count     <= count_next;
            run       <= (count_next != 2'd2);
            credit_in <= upd_credit;
            credits   <= credits + {2'b00, credit_in} - {2'b00, pop};
            upd_valid <= pop;
            upd_last  <= pop & head[302];
        end
    end

    // Storage and the port register, each behind its own clock gate
    wire slot_0_clk;
    wire slot_1_clk;
    wire sending_clk;

    clock_gate u_slot_0_gate (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (slot_0_clk)
    );

    clock_gate u_slot_1_gate (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (slot_1_clk)
    );

    clock_gate u_sending_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (sending_clk)
    );

    always @(posedge slot_0_clk)
        slot_0 <= entry;

    always @(posedge slot_1_clk)
        slot_1 <= entry;

    always @(posedge sending_clk)
        sending <= head[301:0];

    // The last flag is kept apart with a reset, so that it is never unknown between updates
    assign {upd_seq, upd_uword, upd_v, upd_pol, upd_mask, upd_data} = sending;

endmodule
