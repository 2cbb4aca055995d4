// Tile sequencing: pending ORIGIN, sweep, tile state, counters and the TILE header.
// An ORIGIN read from the tin_ FIFO becomes pending and starts its sweep once the current
// tile is finished or aborted and the lane is empty. The sweep offers one tile word per
// cycle to the ordering unit as its oldest entry, and each TILE word reserves its tout_
// entry when it is accepted.
module top_tile_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         noc_abort,

    // tin_ FIFO, core half: entry kind, end flag and the ORIGIN fields
    input  wire [3:0]   tin_count,
    input  wire [1:0]   tin_kind,
    input  wire         tin_end,
    input  wire [54:0]  tin_origin,
    output wire         tin_pop,

    // tout_ FIFO, core half: {last, data}
    input  wire [4:0]   tout_free,
    output wire         tout_push,
    output wire [256:0] tout_word,

    // ordering unit
    output reg          tile_current,
    output reg          tile_aborted,
    output reg  [15:0]  tile_first,
    output reg  [15:0]  tile_last,
    output reg  [11:0]  tile_vt,
    output reg  [9:0]   tile_ut4,
    output reg          origin_pending,
    output reg          sweeping,
    output reg  [11:0]  sweep_word,
    output reg          sweep_request,
    input  wire         sweep_grant,
    output wire         sweep_start,
    output wire [15:0]  sweep_first,
    input  wire         expected_past_last,
    input  wire         event_desc_drop,
    input  wire [3:0]   event_cut,
    input  wire         event_retire,
    input  wire [15:0]  event_skip,

    // update lane
    output wire         slot_tout,
    input  wire         lane_busy,
    input  wire [2:0]   lane_tout_slots,
    input  wire         lane_s4_tout,
    input  wire         lane_s4_final,
    input  wire [255:0] lane_s4_data,
    output wire         load_take,
    input  wire [2:0]   clip_points,
    input  wire [2:0]   sat_points,

    // partition pulses
    input  wire [3:0]   part_drop,
    input  wire [7:0]   part_sat
);

    localparam KIND_ORIGIN = 2'd0;
    localparam KIND_LOAD   = 2'd1;
    localparam KIND_DROP   = 2'd2;

    integer index;

    // Pending ORIGIN
    reg  [15:0] pending_first;
    reg  [15:0] pending_last;
    reg  [11:0] pending_vt;
    reg  [9:0]  pending_ut4;
    reg         pending_load;
    reg         pending_empty;

    reg         load_live;
    reg         load_ended;
    reg         tout_live;
    reg         tout_busy;

    wire [1:0]  head_kind = tin_kind;
    wire        head_end  = tin_end;
    wire        head_here = tin_count != 4'd0;

    wire        load_wanted   = load_live && !load_ended;
    wire        load_consumer = origin_pending && pending_load && !pending_empty;

    assign load_take = sweep_grant && load_wanted && head_here && head_kind == KIND_LOAD;

    // Headers and strays are read only while no sweep slot can take a LOAD word
    wire        take_origin = head_here && !load_wanted && head_kind == KIND_ORIGIN && !load_consumer;
    wire        take_other  = head_here && !load_wanted
                              && (head_kind == KIND_DROP || (head_kind == KIND_LOAD && !load_consumer));

    assign tin_pop = load_take || take_origin || take_other;

    wire        tin_drop = (take_other && (head_kind == KIND_DROP || head_end))
                           || (take_origin && head_end) || (load_take && head_end);

    // Sweep start
    assign sweep_start = origin_pending && !sweeping && !lane_busy && !noc_abort
                         && (!tile_current || tile_aborted || expected_past_last)
                         && (!tile_current || tout_free != 5'd0);
    assign sweep_first = pending_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            origin_pending <= 1'b0;
        end else if (noc_abort) begin
            origin_pending <= 1'b0;
        end else if (take_origin) begin
            origin_pending <= 1'b1;
        end else if (sweep_start) begin
            origin_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_origin) begin
            pending_first <= tin_origin[54:39];
            pending_last  <= tin_origin[38:23];
            pending_vt    <= tin_origin[22:11];
            pending_ut4   <= tin_origin[10:1];
            pending_load  <= tin_origin[0];
            pending_empty <= head_end;
        end
    end

    // Tile state and flags
    reg  flag_load_cut;
    reg  flag_tile_cut;
    wire sweep_final = sweep_grant && sweep_word == 12'hFFF;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_current  <= 1'b0;
            tile_aborted  <= 1'b0;
            flag_load_cut <= 1'b0;
            flag_tile_cut <= 1'b0;
            sweeping      <= 1'b0;
            load_live     <= 1'b0;
            load_ended    <= 1'b0;
            tout_live     <= 1'b0;
        end else if (sweep_start) begin
            tile_current  <= 1'b1;
            tile_aborted  <= 1'b0;
            flag_load_cut <= 1'b0;
            flag_tile_cut <= 1'b0;
            sweeping      <= 1'b1;
            load_live     <= pending_load && !pending_empty;
            load_ended    <= 1'b0;
            tout_live     <= tile_current;
        end else if (noc_abort) begin
            if (tile_current)
                tile_aborted <= 1'b1;
            if (tout_live || tout_busy)
                flag_tile_cut <= 1'b1;
            if (sweeping && load_wanted)
                flag_load_cut <= 1'b1;
            load_live <= 1'b0;
            tout_live <= 1'b0;
            if (sweep_final)
                sweeping <= 1'b0;
        end else begin
            if (sweep_final)
                sweeping <= 1'b0;
            if (load_take && head_end)
                load_ended <= 1'b1;
            if (sweep_final)
                load_live <= 1'b0;
            if (lane_s4_final)
                tout_live <= 1'b0;
        end
    end

    // The core half reads as full while held, so the last live reading is kept.
    always @(posedge clk) begin
        if (!rst_n)
            tout_busy <= 1'b0;
        else if (!noc_abort)
            tout_busy <= tout_free != 5'd16;
    end

    always @(posedge clk) begin
        if (sweep_start) begin
            tile_first <= pending_first;
            tile_last  <= pending_last;
            tile_vt    <= pending_vt;
            tile_ut4   <= pending_ut4;
        end
    end

    // Sweep position, the tile word offered next
    assign slot_tout  = tout_live;

    always @(posedge clk) begin
        if (!rst_n || sweep_start)
            sweep_word <= 12'd0;
        else if (sweep_grant)
            sweep_word <= sweep_word + 1'b1;
    end

    // Sweep request for the next cycle
    // tout_ entries are counted with the slots already in the lane and two to spare,
    // since a grant in this cycle is not yet among those slots. A LOAD word leaves the
    // tin_ FIFO at acceptance, so one word must remain after this cycle's grant.
    wire [4:0] tout_reserved = {2'b00, lane_tout_slots} + 5'd2;
    wire       tout_room     = !tout_live || tout_free >= tout_reserved;
    wire       load_room     = !load_wanted || tin_count > {3'b000, load_take};

    always @(posedge clk) begin
        if (!rst_n)
            sweep_request <= 1'b0;
        else
            sweep_request <= sweeping && !sweep_final && !sweep_start && tout_room && load_room;
    end

    // Counters of the current tile
    reg  [31:0] count_sat;
    reg  [31:0] count_clip;
    reg  [15:0] count_drop;
    reg  [15:0] count_desc_drop;
    reg  [15:0] count_retired;
    reg  [15:0] count_part_sat;

    reg  [2:0]  drop_events;
    reg  [3:0]  part_sat_events;
    reg         tin_drop_q;

    always @(*) begin
        drop_events     = {2'b00, tin_drop_q};
        part_sat_events = 4'd0;
        for (index = 0; index < 4; index = index + 1)
            drop_events = drop_events + {2'b00, part_drop[index]};
        for (index = 0; index < 8; index = index + 1)
            part_sat_events = part_sat_events + {3'b000, part_sat[index]};
    end

    always @(posedge clk) begin
        if (!rst_n)
            tin_drop_q <= 1'b0;
        else
            tin_drop_q <= tin_drop;
    end

    wire [32:0] sum_sat       = {1'b0, count_sat} + {30'd0, sat_points};
    wire [32:0] sum_clip      = {1'b0, count_clip} + {30'd0, clip_points};
    wire [16:0] sum_drop      = {1'b0, count_drop} + {14'd0, drop_events};
    wire [16:0] sum_desc_drop = {1'b0, count_desc_drop} + {16'd0, event_desc_drop} + {13'd0, event_cut};
    wire [16:0] sum_retired   = {1'b0, count_retired} + {16'd0, event_retire};
    wire [16:0] sum_part_sat  = {1'b0, count_part_sat} + {12'd0, part_sat_events};

    always @(posedge clk) begin
        if (!rst_n || sweep_start) begin
            count_sat       <= 32'd0;
            count_clip      <= 32'd0;
            count_drop      <= 16'd0;
            count_desc_drop <= 16'd0;
            count_retired   <= 16'd0;
            count_part_sat  <= 16'd0;
            if (rst_n)
                count_retired <= event_skip;
        end else begin
            count_sat       <= sum_sat[32] ? 32'hFFFF_FFFF : sum_sat[31:0];
            count_clip      <= sum_clip[32] ? 32'hFFFF_FFFF : sum_clip[31:0];
            count_drop      <= sum_drop[16] ? 16'hFFFF : sum_drop[15:0];
            count_desc_drop <= sum_desc_drop[16] ? 16'hFFFF : sum_desc_drop[15:0];
            count_retired   <= sum_retired[16] ? 16'hFFFF : sum_retired[15:0];
            count_part_sat  <= sum_part_sat[16] ? 16'hFFFF : sum_part_sat[15:0];
        end
    end

    // TILE header of the outgoing tile, pushed as the sweep starts
    wire [255:0] tile_header = {8'h20, 16'd4096, tile_first, tile_last, tile_vt, tile_ut4, 2'b00,
                                count_sat, count_clip, count_drop, count_desc_drop, count_retired,
                                count_part_sat, 45'd0, flag_load_cut, flag_tile_cut, tile_aborted};

    wire header_push = sweep_start && tile_current;

    assign tout_push = header_push || (lane_s4_tout && tout_live);
    assign tout_word = header_push ? {1'b0, tile_header} : {lane_s4_final, lane_s4_data};

endmodule
