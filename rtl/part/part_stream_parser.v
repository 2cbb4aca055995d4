// Subgrid stream parser.
// Beats from the gridder land in a two-entry input queue and are taken apart by packet. A header
// is let in only when the parser is free and the packet can start at once, so sg_ready stays low
// while a SUBGRID header waits for a capture slot and a descriptor credit, or a TAPER header for
// the earlier subgrids' passes. Payload pixels go on to the input writer, which also receives
// zeros when a packet ends early.
module part_stream_parser (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] sg_data,
    input  wire        sg_valid,
    input  wire        sg_last,
    output reg         sg_ready,

    output wire        beat_valid,
    output wire [63:0] beat_data,
    input  wire        beat_ready,
    input  wire        beat_final,

    output reg         pending_valid,
    output reg  [15:0] pending_seq,
    output reg  [11:0] pending_u,
    output reg  [11:0] pending_v,
    output reg  [5:0]  pending_scale,
    input  wire        pending_pop,
    input  wire        passes_idle,

    output wire        taper_write,
    output reg  [2:0]  taper_beat,
    output wire [63:0] taper_data,

    output reg         upd_desc_valid,
    output wire [15:0] upd_desc_seq,
    output wire [11:0] upd_desc_u,
    output wire [11:0] upd_desc_v,
    input  wire        upd_desc_credit,
    output reg         upd_drop
);

    localparam [2:0] DISCARD = 3'd0;
    localparam [2:0] HEADER  = 3'd1;
    localparam [2:0] PAYLOAD = 3'd2;
    localparam [2:0] FILL    = 3'd3;
    localparam [2:0] LOAD    = 3'd4;
    localparam [2:0] DROP    = 3'd5;

    // Header kinds, decoded at the port and kept with the beat
    localparam [1:0] KIND_OTHER   = 2'd0;
    localparam [1:0] KIND_SUBGRID = 2'd1;
    localparam [1:0] KIND_TAPER   = 2'd2;
    localparam [1:0] KIND_SCALE   = 2'd3;

    reg [1:0] port_kind;

    always @(*) begin
        case ({sg_data[63:56], sg_data[55:40]})
            {8'h01, 16'd2048}: port_kind = KIND_SUBGRID;
            {8'h02, 16'd8}:    port_kind = KIND_TAPER;
            {8'h03, 16'd0}:    port_kind = KIND_SCALE;
            default:           port_kind = KIND_OTHER;
        endcase
    end

    // Input queue, written straight from the port
    reg  [66:0] slot [0:1];
    reg         write_pointer;
    reg         read_pointer;
    reg  [1:0]  count;
    reg         at_header;

    wire        push        = sg_valid & sg_ready;
    wire        head_valid  = (count != 2'd0);
    wire [66:0] head        = slot[read_pointer];
    wire        head_last   = head[66];
    wire [1:0]  header_kind = head[65:64];
    wire        pop;

    always @(posedge clk) begin
        if (push)
            slot[write_pointer] <= {sg_last, port_kind, sg_data};
    end

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    reg [2:0] state;
    reg [1:0] desc_credits;
    reg [5:0] scale;
    reg       credit_in;

    // Port gate. The beat at the port is judged while sg_ready is low, which is safe because a
    // sender keeps it unchanged until the transfer.
    wire kind_ready  = (port_kind == KIND_SUBGRID) ? (~pending_valid & (desc_credits != 2'd0))
                     : (port_kind == KIND_TAPER)   ? (passes_idle & ~pending_valid)
                     : 1'b1;
    wire header_ok   = sg_valid & ~push & (count == 2'd0) & (state == HEADER) & kind_ready;
    wire header_next = push ? sg_last : at_header;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
            at_header     <= 1'b0;
            sg_ready      <= 1'b0;
        end else begin
            if (push)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
            count     <= count_next;
            at_header <= header_next;
            sg_ready  <= header_next ? header_ok : (count_next != 2'd2);
        end
    end

    // Packet decode
    wire is_subgrid = (header_kind == KIND_SUBGRID);
    wire is_taper   = (header_kind == KIND_TAPER);
    wire is_scale   = (header_kind == KIND_SCALE);

    wire in_header  = (state == HEADER) & head_valid;
    wire accept     = in_header & is_subgrid;
    wire take_taper = in_header & is_taper;
    wire take_other = in_header & ~is_subgrid & ~is_taper;
    wire payload    = (state == PAYLOAD) & head_valid & beat_ready;
    wire drop_beat  = ((state == DISCARD) | (state == DROP) | (state == LOAD)) & head_valid;

    assign pop = accept | take_taper | take_other | payload | drop_beat;

    assign beat_valid  = ((state == PAYLOAD) & head_valid) | (state == FILL);
    assign beat_data   = (state == FILL) ? 64'd0 : head[63:0];
    assign taper_write = (state == LOAD) & head_valid;
    assign taper_data  = head[63:0];

    // Drop pulses
    reg drop_event;

    always @(*) begin
        drop_event = 1'b0;
        if (accept & head_last)
            drop_event = 1'b1;
        if (take_taper & head_last)
            drop_event = 1'b1;
        if (take_other & (~is_scale | ~head_last))
            drop_event = 1'b1;
        if (payload & (head_last ^ beat_final))
            drop_event = 1'b1;
        if (taper_write & (head_last ^ (taper_beat == 3'd7)))
            drop_event = 1'b1;
    end

    // Packet state. After reset the sender may be inside a packet, so beats are discarded
    // through the next last.
    always @(posedge clk) begin
        if (!rst_n) begin
            state      <= DISCARD;
            taper_beat <= 3'd0;
            scale      <= 6'd0;
            upd_drop   <= 1'b0;
        end else begin
            upd_drop <= drop_event;
            case (state)
                DISCARD, DROP: begin
                    if (head_valid & head_last)
                        state <= HEADER;
                end
                HEADER: begin
                    if (accept)
                        state <= head_last ? FILL : PAYLOAD;
                    if (take_taper) begin
                        state      <= head_last ? HEADER : LOAD;
                        taper_beat <= 3'd0;
                    end
                    if (take_other) begin
                        state <= head_last ? HEADER : DROP;
                        if (is_scale)
                            scale <= head[5:0];
                    end
                end
                PAYLOAD: begin
                    if (payload & head_last)
                        state <= beat_final ? HEADER : FILL;
                    else if (payload & beat_final)
                        state <= DROP;
                end
                FILL: begin
                    if (beat_ready & beat_final)
                        state <= HEADER;
                end
                LOAD: begin
                    if (taper_write) begin
                        taper_beat <= taper_beat + 3'd1;
                        if (head_last)
                            state <= HEADER;
                        else if (taper_beat == 3'd7)
                            state <= DROP;
                    end
                end
                default: state <= DISCARD;
            endcase
        end
    end

    // Capture slot for the next subgrid
    always @(posedge clk) begin
        if (!rst_n)
            pending_valid <= 1'b0;
        else if (accept)
            pending_valid <= 1'b1;
        else if (pending_pop)
            pending_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (accept) begin
            pending_seq   <= head[39:24];
            pending_v     <= head[23:12];
            pending_u     <= head[11:0];
            pending_scale <= scale;
        end
    end

    // Descriptor channel
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in      <= 1'b0;
            desc_credits   <= 2'd2;
            upd_desc_valid <= 1'b0;
        end else begin
            credit_in      <= upd_desc_credit;
            desc_credits   <= desc_credits + {1'b0, credit_in} - {1'b0, accept};
            upd_desc_valid <= accept;
        end
    end

    // The capture slot doubles as the descriptor's port register
    assign upd_desc_seq = pending_seq;
    assign upd_desc_u   = pending_u;
    assign upd_desc_v   = pending_v;

endmodule
