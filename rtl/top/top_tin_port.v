// NoC side of tin_: input register, packet framing and the FIFO's write half.
// Headers are checked here, so that only valid ORIGIN headers, LOAD words and one
// marker per dropped packet cross to the core. The framing state is reset by the NoC
// reset alone, so after a core reset the rest of an open packet is discarded through
// its last beat.
module top_tin_port (
    input  wire         clk,
    input  wire         rst_pin_n,
    input  wire         rst_n,
    input  wire         hold,
    input  wire         test_enable,

    input  wire [255:0] tin_data,
    input  wire         tin_valid,
    input  wire         tin_last,
    output reg          tin_ready,

    output wire         fifo_write,
    output wire [258:0] fifo_word,
    input  wire [3:0]   fifo_free
);

    localparam KIND_ORIGIN = 2'd0;
    localparam KIND_LOAD   = 2'd1;
    localparam KIND_DROP   = 2'd2;

    wire transfer = tin_valid && tin_ready;

    // Input register
    reg          in_valid;
    wire [256:0] in_word;
    wire [255:0] in_data = in_word[255:0];
    wire         in_last = in_word[256];

    top_gated_register #(
        .WIDTH (257)
    ) u_in_word (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (test_enable),
        .d           ({tin_last, tin_data}),
        .q           (in_word)
    );

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= transfer;
    end

    // Ready
    // One word waits in the input register and one may be on the pins, so ready needs
    // room for both beyond the words already written.
    wire [4:0] words_pending = {4'd0, in_valid} + {4'd0, transfer} + 5'd1;
    wire       room          = {1'b0, fifo_free} >= words_pending;

    // The pin clears the flop at once. Its release needs no synchronizer because the
    // D input stays low until the reset synchronizer releases two edges later.
    always @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n)
            tin_ready <= 1'b0;
        else
            tin_ready <= !hold && room;
    end

    // Framing
    reg         in_packet;
    reg         loading;
    reg         counted;
    reg  [11:0] load_count;

    wire [7:0]  header_type   = in_data[255:248];
    wire [15:0] header_length = in_data[247:232];
    wire        header_load   = in_data[175];
    wire        origin_ok     = header_type == 8'h10
                                && header_length == (header_load ? 16'd4096 : 16'd0);
    wire        load_full     = load_count == 12'hFFF;

    reg         push;
    reg  [1:0]  push_kind;
    reg         push_end;

    always @(*) begin
        push      = 1'b0;
        push_kind = KIND_DROP;
        push_end  = 1'b0;
        if (in_valid) begin
            if (!in_packet) begin
                push      = origin_ok || in_last;
                push_kind = origin_ok ? KIND_ORIGIN : KIND_DROP;
                push_end  = origin_ok && header_load && in_last;
            end else if (loading) begin
                push      = 1'b1;
                push_kind = KIND_LOAD;
                push_end  = in_last && !load_full;
            end else begin
                push      = in_last && counted;
            end
        end
    end

    reg in_packet_next;
    reg loading_next;
    reg counted_next;

    always @(*) begin
        in_packet_next = in_packet;
        loading_next   = loading;
        counted_next   = counted;
        if (in_valid) begin
            in_packet_next = !in_last;
            if (!in_packet) begin
                loading_next = origin_ok && header_load;
                counted_next = !(origin_ok && header_load);
            end else if (loading && load_full) begin
                loading_next = 1'b0;
                counted_next = 1'b1;
            end
        end
        // A packet still open when the core side resets is discarded without a count
        if (hold) begin
            loading_next = 1'b0;
            counted_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet  <= 1'b0;
            loading    <= 1'b0;
            counted    <= 1'b0;
            load_count <= 12'd0;
        end else begin
            in_packet <= in_packet_next;
            loading   <= loading_next;
            counted   <= counted_next;
            if (in_valid)
                load_count <= (in_packet && loading) ? load_count + 1'b1 : 12'd0;
        end
    end

    assign fifo_write = push && !hold;
    assign fifo_word  = {push_kind, push_end, in_data};

endmodule
