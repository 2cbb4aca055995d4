// Pass sequencer and buffer read addressing.
// A subgrid runs eight passes of 32 frames, in the order column 0, column 1, row 0, column 2,
// row 1, column 3, row 2, row 3 (by plane). Decisions are taken at frame boundaries, so the
// FFT always sees whole frames, and a column pass waits in empty frames until its plane is in.
// Frame tags follow the data down the pipeline and are reloaded wherever a frame starts.
module part_pass_sequencer #(
    parameter FFT_LATENCY     = 46,
    parameter REORDER_LATENCY = 79
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,

    input  wire [1:0]  buffer_full,
    output wire [1:0]  release_buffer,

    input  wire        pending_valid,
    input  wire [15:0] pending_seq,
    input  wire [11:0] pending_u,
    input  wire [11:0] pending_v,
    input  wire [5:0]  pending_scale,
    output wire        pending_pop,
    output wire        passes_idle,

    output reg  [15:0] subgrid_seq,
    output reg  [11:0] subgrid_u,
    output reg  [11:0] subgrid_v,
    output reg  [5:0]  subgrid_scale,

    input  wire [3:0]  headroom_0,
    input  wire [3:0]  headroom_1,

    output reg  [4:0]  sample,
    output wire [3:0]  read_enable,
    output wire [7:0]  read_address,

    output reg         select_row,
    output reg         select_buffer,
    output reg  [1:0]  select_lane,
    output reg  [3:0]  select_shift,

    output reg  [8:0]  tag_fft,
    output reg  [8:0]  tag_reorder,
    output wire        output_start,
    output wire        output_buffer
);

    reg       active;
    reg       issuing;
    reg [2:0] pass;
    reg [4:0] frame;

    // Row flag and plane of each pass
    function [2:0] pass_kind;
        input [2:0] number;
        case (number)
            3'd0:    pass_kind = {1'b0, 2'd0};
            3'd1:    pass_kind = {1'b0, 2'd1};
            3'd2:    pass_kind = {1'b1, 2'd0};
            3'd3:    pass_kind = {1'b0, 2'd2};
            3'd4:    pass_kind = {1'b1, 2'd1};
            3'd5:    pass_kind = {1'b0, 2'd3};
            3'd6:    pass_kind = {1'b1, 2'd2};
            default: pass_kind = {1'b1, 2'd3};
        endcase
    endfunction

    wire [2:0] kind  = pass_kind(pass);
    wire       row   = kind[2];
    wire [1:0] plane = kind[1:0];

    // Next pass at a frame boundary
    wire       frame_end  = run & (sample == 5'd31);
    wire       pass_end   = issuing & (frame == 5'd31);
    wire [2:0] next_pass  = pass + {2'b00, issuing};
    wire [2:0] next_kind  = pass_kind(next_pass);
    wire       next_ready = next_kind[2] | (buffer_full[next_kind[0]] & ((next_pass != 3'd0) | pending_valid));
    wire       advance    = frame_end & (pass_end | ~issuing);

    assign pending_pop    = advance & (next_pass == 3'd0) & next_ready;
    assign release_buffer = {2{frame_end & pass_end & ~row}} & {plane[0], ~plane[0]};
    assign passes_idle    = ~active;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample  <= 5'd0;
            frame   <= 5'd0;
            pass    <= 3'd0;
            issuing <= 1'b0;
            active  <= 1'b0;
        end else if (run) begin
            sample <= sample + 5'd1;
            if (advance) begin
                pass    <= next_pass;
                frame   <= 5'd0;
                issuing <= next_ready;
                active  <= (next_pass != 3'd0) | next_ready;
            end else if (frame_end) begin
                frame <= frame + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (pending_pop) begin
            subgrid_seq   <= pending_seq;
            subgrid_u     <= pending_u;
            subgrid_v     <= pending_v;
            subgrid_scale <= pending_scale;
        end
    end

    // Buffer reads. A column pass takes row y = sample of word y*8 + x/4, and a row pass takes
    // column x = sample of the transpose word x*8 + i/4, where i is the bit-reversed row.
    wire read = run & issuing;

    assign read_enable  = {4{read}} & {row & plane[0], row & ~plane[0], ~row & plane[0], ~row & ~plane[0]};
    assign read_address = row ? {sample, frame[0], frame[1], frame[2]} : {sample, frame[4:2]};

    always @(posedge clk) begin
        if (run) begin
            select_row    <= row;
            select_buffer <= plane[0];
            select_lane   <= row ? {frame[3], frame[4]} : frame[1:0];
            select_shift  <= row ? (plane[0] ? headroom_1 : headroom_0) : 4'd0;
        end
    end

    // Frame tags {valid, row, plane, frame}. Each reloads from an earlier copy at the cycle
    // in which its own stage of the pipeline receives position 0 of the next frame, that is
    // when the sample counter equals the stage's latency less one, modulo 32.
    localparam integer ROTATOR_AT   = FFT_LATENCY - 17;
    localparam integer FFT_AT       = FFT_LATENCY - 1;
    localparam integer MIDDLE_AT    = FFT_LATENCY + 15;
    localparam integer REORDER_AT   = REORDER_LATENCY - 1;
    localparam [4:0]   ROTATOR_LOAD = ROTATOR_AT[4:0];
    localparam [4:0]   FFT_LOAD     = FFT_AT[4:0];
    localparam [4:0]   MIDDLE_LOAD  = MIDDLE_AT[4:0];
    localparam [4:0]   REORDER_LOAD = REORDER_AT[4:0];

    wire [8:0] tag_issue = {issuing, row, plane, frame};
    reg  [8:0] tag_rotator;
    reg  [8:0] tag_middle;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_rotator <= 9'd0;
            tag_fft     <= 9'd0;
            tag_middle  <= 9'd0;
            tag_reorder <= 9'd0;
        end else if (run) begin
            if (sample == ROTATOR_LOAD)
                tag_rotator <= tag_issue;
            if (sample == FFT_LOAD)
                tag_fft <= tag_rotator;
            if (sample == MIDDLE_LOAD)
                tag_middle <= tag_fft;
            if (sample == REORDER_LOAD)
                tag_reorder <= tag_middle;
        end
    end

    assign output_buffer = tag_middle[5];
    assign output_start  = run & (sample == REORDER_LOAD) & tag_middle[8] & tag_middle[7] & (tag_middle[4:0] == 5'd0);

endmodule
