// Ordering unit: descriptor table, expected sequence, and acceptance of one update per cycle.
// Descriptors enter the eight-entry table in the window [expected, expected + 8), and a
// per-partition fate queue records which entry, or none, owns each of that partition's
// subgrids, so updates are matched by order rather than by sequence number. The rules of
// eligibility are evaluated one cycle ahead for every queue head, and for the entry behind
// it, against state that can only have moved in their favour since. The acceptance cycle
// then picks the tile sweep or the oldest eligible head, and a queue can be served in
// successive cycles.
module top_order_unit (
    input  wire         clk,
    input  wire         rst_n,

    // descriptor queue heads
    input  wire [3:0]   desc_valid,
    input  wire [63:0]  desc_seq,
    input  wire [47:0]  desc_u,
    input  wire [47:0]  desc_v,
    input  wire [3:0]   desc_arrived,
    output reg  [3:0]   desc_take,

    // receive queue heads
    input  wire [3:0]   head_valid,
    input  wire [7:0]   head_pol,
    input  wire [51:0]  head_v,
    input  wire [43:0]  head_uword,
    input  wire [3:0]   head_last,
    input  wire [3:0]   second_follows,
    output wire [3:0]   head_pop,
    output wire [3:0]   grant,
    output wire [3:0]   data_select,

    // tile and sweep
    input  wire         tile_current,
    input  wire         tile_aborted,
    input  wire [15:0]  tile_first,
    input  wire [15:0]  tile_last,
    input  wire [11:0]  tile_vt,
    input  wire [9:0]   tile_ut4,
    input  wire         origin_pending,
    input  wire         sweeping,
    input  wire [11:0]  sweep_word,
    input  wire         sweep_request,
    output wire         sweep_grant,
    input  wire         sweep_start,
    input  wire [15:0]  sweep_first,
    input  wire         noc_abort,
    output reg          expected_past_last,

    // counter events
    output wire         event_desc_drop,
    output reg  [3:0]   event_cut,
    output wire         event_retire,
    output reg  [15:0]  event_skip
);

    integer i;
    integer j;
    integer h;
    integer g;

    // Table
    reg  [7:0]  entry_valid;
    reg  [15:0] entry_seq      [0:7];
    reg  [11:0] entry_v0       [0:7];
    reg  [9:0]  entry_uw_low   [0:7];
    reg  [7:0]  entry_wide;
    reg  [7:0]  entry_started;
    reg  [10:0] entry_progress [0:7];
    reg  [7:0]  entry_closed;
    reg  [7:0]  entry_cut;
    reg  [7:0]  entry_drained;
    reg  [7:0]  entry_passed;

    reg  [15:0] expected;

    // Fate queues, one per partition: bit 3 marks a dropped subgrid, bits 2:0 its entry
    reg  [3:0]  fate_entry [0:15];
    reg  [1:0]  fate_write [0:3];
    reg  [1:0]  fate_read  [0:3];
    reg  [2:0]  fate_count [0:3];

    // Entry state relative to expected
    // Every live entry lies in [expected, expected + 8), so its offset is kept as three
    // bits that follow expected, rather than subtracted from the sequence each cycle.
    reg  [2:0]  entry_offset [0:7];
    reg  [7:0]  live;
    reg  [7:0]  present;
    reg  [7:0]  present_below;
    reg  [7:0]  at_expected;
    reg  [7:0]  rule_a;
    reg  [7:0]  older [0:7];
    reg  [7:0]  in_range;
    reg  [7:0]  blocking;
    reg  [15:0] tile_span;
    reg         tile_empty;
    reg  [15:0] entry_lead;
    reg  [15:0] entry_lag;

    // Range of the current tile
    // A range whose last lies behind its first in the window holds no sequence. In any
    // other range, a sequence lies within first and last exactly when neither distance
    // to them reaches 2^15, which takes two subtractions side by side.
    always @(*) begin
        tile_span  = tile_last - tile_first;
        tile_empty = tile_span[15];
        for (j = 0; j < 8; j = j + 1) begin
            live[j]        = entry_valid[j] && !entry_passed[j];
            at_expected[j] = live[j] && entry_offset[j] == 3'd0;
            blocking[j]    = live[j] && !entry_closed[j];
            entry_lead     = entry_seq[j] - tile_first;
            entry_lag      = tile_last - entry_seq[j];
            in_range[j]    = !tile_empty && !entry_lead[15] && !entry_lag[15];
        end
        for (i = 0; i < 8; i = i + 1) begin
            present[i] = 1'b0;
            for (j = 0; j < 8; j = j + 1)
                if (live[j] && entry_offset[j] == i[2:0])
                    present[i] = 1'b1;
        end
        present_below[0] = 1'b1;
        for (i = 1; i < 8; i = i + 1)
            present_below[i] = present_below[i - 1] && present[i - 1];
        for (j = 0; j < 8; j = j + 1)
            rule_a[j] = present_below[entry_offset[j]];
        for (i = 0; i < 8; i = i + 1)
            for (j = 0; j < 8; j = j + 1)
                older[i][j] = live[i] && live[j] && entry_offset[i] < entry_offset[j];
    end

    // These terms describe an entry only from the second cycle after it was entered, so
    // entry_new holds its queue heads back for the first.
    reg  [7:0]  rule_a_q;
    reg  [7:0]  older_q [0:7];
    reg  [7:0]  in_range_q;
    reg  [7:0]  entry_new;

    always @(posedge clk) begin
        if (!rst_n) begin
            rule_a_q   <= 8'd0;
            in_range_q <= 8'd0;
            for (i = 0; i < 8; i = i + 1)
                older_q[i] <= 8'd0;
        end else begin
            rule_a_q   <= rule_a;
            in_range_q <= in_range;
            for (i = 0; i < 8; i = i + 1)
                older_q[i] <= older[i];
        end
    end

    // Acceptance history: written flag and tile word of the last four slots
    reg  [3:0]  history_written;
    reg  [11:0] history_word [1:4];

    // Eligibility, one cycle ahead
    // Each queue's head is judged, and so is the entry behind it where that entry is
    // the next word of the head's row. Rule (b) for the entry behind reuses the head's
    // compares against the table, because its place in any rectangle is one word past
    // the head's.
    reg  [7:0]  eligible;
    reg  [7:0]  discard;
    reg  [7:0]  in_tile;
    reg  [11:0] cand_word  [0:7];
    reg  [10:0] cand_place [0:3];
    reg  [10:0] cover_place;
    reg  [2:0]  head_entry [0:3];
    reg  [3:0]  head_older [0:3];
    reg         start_seen;

    reg  [3:0]  fate_entry_head;
    reg  [2:0]  entry;
    reg  [1:0]  pol;
    reg  [12:0] v;
    reg  [10:0] uword;
    reg  [13:0] tile_dv;
    reg  [11:0] tile_du;
    reg  [13:0] cover_dv;
    reg  [11:0] cover_du;
    reg         covered_row;
    reg         progress_at;
    reg         progress_past;
    reg         rule_b_block;
    reg         rule_b_next;
    reg         rule_c_hit;
    reg         rule_d_hit;
    reg         swept;
    reg         owned;
    reg         follows;
    reg  [7:0]  entry_terms;

    always @(*) begin
        for (h = 0; h < 4; h = h + 1) begin
            fate_entry_head = fate_entry[{h[1:0], fate_read[h]}];
            entry           = fate_entry_head[2:0];
            head_entry[h]   = entry;

            // table terms that both verdicts share
            owned          = fate_count[h] != 3'd0;
            entry_terms[h] = !start_seen && !entry_new[entry] && rule_a_q[entry]
                             && tile_current && !tile_aborted && in_range_q[entry];

            // rule b: older entries covering the word must have passed it
            // Both sides are placed in the entry's own 32 x 9 word rectangle, where
            // their order is that of (polarization, v, uword). The next word of the row
            // is blocked where the head's word is the last the entry has passed, or lies
            // just left of its rectangle.
            pol           = head_pol[2*h +: 2];
            v             = head_v[13*h +: 13];
            uword         = head_uword[11*h +: 11];
            rule_b_block  = 1'b0;
            rule_b_next   = 1'b0;
            cand_place[h]   = 11'd0;
            for (j = 0; j < 8; j = j + 1) begin
                cover_dv      = {1'b0, v} - {2'b00, entry_v0[j]};
                cover_du      = {1'b0, uword} - {2'b00, entry_uw_low[j]};
                cover_place   = {pol, cover_dv[4:0], cover_du[3:0]};
                covered_row   = blocking[j] && older_q[j][entry] && cover_dv < 14'd32;
                progress_at   = entry_started[j] && entry_progress[j] == cover_place;
                progress_past = entry_started[j] && entry_progress[j] >= cover_place;
                if (entry == j[2:0])
                    cand_place[h] = cover_place;
                if (covered_row && (cover_du < 12'd8 || (cover_du == 12'd8 && entry_wide[j]))
                        && !progress_past)
                    rule_b_block = 1'b1;
                if (covered_row && (cover_du == 12'hFFF
                        || ((cover_du < 12'd7 || (cover_du == 12'd7 && entry_wide[j]))
                            && !(progress_past && !progress_at))))
                    rule_b_next = 1'b1;
            end

            // rules c to e of the head
            tile_dv         = {1'b0, v} - {2'b00, tile_vt};
            tile_du         = {1'b0, uword} - {2'b00, tile_ut4};
            in_tile[2*h]    = tile_dv < 14'd64 && tile_du < 12'd16;
            cand_word[2*h]  = {pol, tile_dv[5:0], tile_du[3:0]};
            swept           = !in_tile[2*h] || !sweeping || cand_word[2*h] < sweep_word;
            rule_c_hit = 1'b0;
            for (g = 1; g < 4; g = g + 1)
                if (history_written[g - 1] && history_word[g] == cand_word[2*h])
                    rule_c_hit = 1'b1;
            rule_d_hit = history_written[2] && history_word[3][3:0] == cand_word[2*h][3:0];

            discard[2*h]  = head_valid[h] && owned && (fate_entry_head[3] || entry_cut[entry]);
            eligible[2*h] = head_valid[h] && owned && !discard[2*h] && entry_terms[h]
                            && !rule_b_block && !(in_tile[2*h] && (rule_c_hit || rule_d_hit)) && swept;

            // rules c to e of the entry behind, one word past the head
            follows            = second_follows[h] && !head_last[h];
            tile_du            = tile_du + 12'd1;
            in_tile[2*h + 1]   = tile_dv < 14'd64 && tile_du < 12'd16;
            cand_word[2*h + 1] = {pol, tile_dv[5:0], tile_du[3:0]};
            swept           = !in_tile[2*h + 1] || !sweeping || cand_word[2*h + 1] < sweep_word;
            rule_c_hit = 1'b0;
            for (g = 1; g < 4; g = g + 1)
                if (history_written[g - 1] && history_word[g] == cand_word[2*h + 1])
                    rule_c_hit = 1'b1;
            rule_d_hit = history_written[2] && history_word[3][3:0] == cand_word[2*h + 1][3:0];

            discard[2*h + 1]  = follows && owned && (fate_entry_head[3] || entry_cut[entry]);
            eligible[2*h + 1] = follows && owned && !discard[2*h + 1] && entry_terms[h]
                                && !rule_b_next
                                && !(in_tile[2*h + 1] && (rule_c_hit || rule_d_hit)) && swept;
        end

        for (h = 0; h < 4; h = h + 1)
            for (g = 0; g < 4; g = g + 1)
                head_older[g][h] = older_q[head_entry[g]][head_entry[h]];
    end

    // Registered verdicts
    // After a pop the verdict of the entry that was behind the head stands, with its
    // word and place one past the head's.
    reg  [3:0]  eligible_q;
    reg  [3:0]  discard_q;
    reg  [3:0]  in_tile_q;
    reg  [11:0] word_q  [0:3];
    reg  [10:0] place_q [0:3];
    reg  [7:0]  entry_select_q [0:3];
    reg  [3:0]  head_older_q [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            eligible_q <= 4'd0;
            discard_q  <= 4'd0;
            start_seen <= 1'b0;
        end else begin
            for (h = 0; h < 4; h = h + 1) begin
                eligible_q[h] <= head_pop[h] ? eligible[2*h + 1] : eligible[2*h];
                discard_q[h]  <= head_pop[h] ? discard[2*h + 1] : discard[2*h];
            end
            start_seen <= sweep_start;
        end
        for (h = 0; h < 4; h = h + 1) begin
            in_tile_q[h]      <= head_pop[h] ? in_tile[2*h + 1] : in_tile[2*h];
            word_q[h]         <= head_pop[h] ? cand_word[2*h + 1] : cand_word[2*h];
            place_q[h]        <= head_pop[h] ? {cand_place[h][10:4], cand_place[h][3:0] + 4'd1}
                                             : cand_place[h];
            entry_select_q[h] <= 8'd1 << head_entry[h];
            head_older_q[h]   <= head_older[h];
        end
    end

    // Acceptance
    wire [3:0] candidate = eligible_q & {4{!noc_abort}};
    reg  [3:0] winner;

    always @(*) begin
        for (h = 0; h < 4; h = h + 1) begin
            winner[h] = candidate[h];
            for (g = 0; g < 4; g = g + 1)
                if (g != h && candidate[g] && head_older_q[g][h])
                    winner[h] = 1'b0;
        end
    end

    // The sweep's bank check against the slot four cycles back is made a cycle ahead,
    // from the slot three cycles back and the sweep word of the next cycle, so that the
    // grants wait for one gate after the flops.
    wire [11:0] sweep_word_next = sweep_start ? 12'd0 : sweep_word + {11'd0, sweep_grant};
    reg         sweep_bank_free;

    always @(posedge clk) begin
        if (!rst_n)
            sweep_bank_free <= 1'b1;
        else
            sweep_bank_free <= !(history_written[2] && history_word[3][3:0] == sweep_word_next[3:0]);
    end

    assign sweep_grant = sweep_request && sweep_bank_free;
    assign grant       = winner & {4{!sweep_grant}};
    // The lane's data select: the heads' arbitration before the sweep takes its slot
    assign data_select = winner;
    assign head_pop    = grant | discard_q;

    reg  [11:0] grant_word;
    reg  [10:0] grant_place;
    reg         grant_last;
    reg  [7:0]  grant_entry;
    reg  [7:0]  discard_last_entry;

    always @(*) begin
        grant_word         = 12'd0;
        grant_place        = 11'd0;
        grant_last         = 1'b0;
        grant_entry        = 8'd0;
        discard_last_entry = 8'd0;
        for (h = 0; h < 4; h = h + 1) begin
            if (grant[h]) begin
                grant_word  = grant_word | word_q[h];
                grant_place = grant_place | place_q[h];
                grant_last  = grant_last | head_last[h];
                grant_entry = grant_entry | entry_select_q[h];
            end
            if (discard_q[h] && head_last[h])
                discard_last_entry = discard_last_entry | entry_select_q[h];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            history_written <= 4'd0;
        end else begin
            history_written <= {history_written[2:0], sweep_grant || |(grant & in_tile_q)};
        end
        history_word[1] <= sweep_grant ? sweep_word : grant_word;
        for (g = 2; g < 5; g = g + 1)
            history_word[g] <= history_word[g - 1];
    end

    // Descriptor entry, one partition per cycle in turn
    // The head of the partition in turn is registered first and decided on in the next
    // cycle. Its queue cannot change in between, because no other path takes from it.
    reg  [1:0]  turn;
    reg         offer_valid;
    reg  [1:0]  offer_part;
    reg  [15:0] offer_seq;
    reg  [11:0] offer_u;
    reg  [11:0] offer_v;
    reg  [15:0] offer_offset;
    reg         offer_ok;

    always @(posedge clk) begin
        if (!rst_n)
            offer_valid <= 1'b0;
        else
            offer_valid <= desc_valid[turn];
        offer_part  <= turn;
        offer_seq <= desc_seq[16*turn +: 16];
        offer_u     <= desc_u[12*turn +: 12];
        offer_v     <= desc_v[12*turn +: 12];
    end

    reg         duplicate;
    reg         free_any;
    reg  [2:0]  free_entry;
    reg         enter;
    reg         drop;

    always @(*) begin
        offer_offset = offer_seq - expected;
        offer_ok  = offer_valid && tile_current && !sweep_start && fate_count[offer_part] != 3'd4;
        duplicate   = 1'b0;
        free_any    = 1'b0;
        free_entry  = 3'd0;
        for (j = 7; j >= 0; j = j - 1) begin
            if (live[j] && entry_seq[j] == offer_seq)
                duplicate = 1'b1;
            if (!entry_valid[j]) begin
                free_any   = 1'b1;
                free_entry = j[2:0];
            end
        end
        drop  = offer_ok && (offer_offset >= 16'h8000 || duplicate);
        enter = offer_ok && offer_offset < 16'd8 && !duplicate && free_any;
        desc_take             = 4'd0;
        desc_take[offer_part] = enter || drop;
    end

    assign event_desc_drop = drop;

    // Retirement timer
    // Whether a later sequence or an ORIGIN waits is taken one cycle late, which a
    // timer of 65,536 cycles does not notice; the entry at expected is taken as it is.
    reg  [15:0] retire_timer;
    reg         timer_wait;
    wire [15:0] expected_depth   = expected - tile_first;
    wire [15:0] expected_left    = tile_last - expected;
    wire        expected_in_tile = !tile_empty && !expected_depth[15] && !expected_left[15];
    wire        timer_run        = timer_wait && !(|at_expected);

    always @(posedge clk) begin
        if (!rst_n)
            timer_wait <= 1'b0;
        else
            timer_wait <= tile_current && (|live || |desc_valid || (origin_pending && expected_in_tile));
    end
    wire        timer_restart = |desc_arrived || |grant || sweep_start || event_retire;

    assign event_retire = timer_run && retire_timer == 16'hFFFF && !sweep_start && !enter;

    always @(posedge clk) begin
        if (!rst_n || timer_restart || !timer_run)
            retire_timer <= 16'd0;
        else
            retire_timer <= retire_timer + 1'b1;
    end

    // Expected sequence
    wire        advance       = |(at_expected & entry_closed);
    wire [15:0] expected_lead  = expected - sweep_first;
    wire        first_ahead   = expected_lead >= 16'h8000;
    wire        jump          = sweep_start && (!tile_current || first_ahead);
    wire        step          = event_retire || (advance && !sweep_start);
    wire [15:0] past_last     = expected - tile_last;

    // Registered for the sweep start. Expected only moves forward within a tile, and the
    // cycle after a start cannot start again because the sweep is then running.
    always @(posedge clk) begin
        if (!rst_n)
            expected_past_last <= 1'b0;
        else
            expected_past_last <= tile_empty || (past_last != 16'd0 && past_last < 16'h8000);
    end

    always @(posedge clk) begin
        if (!rst_n)
            expected <= 16'd0;
        else if (jump)
            expected <= sweep_first;
        else if (step)
            expected <= expected + 1'b1;
    end

    always @(*) begin
        event_skip = 16'd0;
        if (sweep_start && tile_current && first_ahead)
            event_skip = sweep_first - expected;
    end

    // Entry updates
    reg  [7:0]  cut_now;
    reg  [7:0]  skipped;
    reg  [15:0] first_offset;
    reg  [2:0]  first_offsets [0:7];

    always @(*) begin
        event_cut = 4'd0;
        for (j = 0; j < 8; j = j + 1) begin
            first_offset     = entry_seq[j] - sweep_first;
            first_offsets[j] = first_offset[2:0];
            skipped[j]       = sweep_start && live[j] && first_offset >= 16'h8000;
            cut_now[j]   = noc_abort && tile_current && blocking[j] && entry_started[j];
            event_cut    = event_cut + cut_now[j];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= 8'd0;
            entry_started <= 8'd0;
            entry_closed  <= 8'd0;
            entry_cut     <= 8'd0;
            entry_drained <= 8'd0;
            entry_passed  <= 8'd0;
        end else begin
            for (j = 0; j < 8; j = j + 1) begin
                // A free entry only waits to be entered; nothing else reaches it
                if (!entry_valid[j]) begin
                    if (enter && free_entry == j[2:0]) begin
                        entry_valid[j]   <= 1'b1;
                        entry_started[j] <= 1'b0;
                        entry_closed[j]  <= 1'b0;
                        entry_cut[j]     <= 1'b0;
                        entry_drained[j] <= 1'b0;
                        entry_passed[j]  <= 1'b0;
                    end
                end else begin
                    if (entry_passed[j] && entry_drained[j])
                        entry_valid[j] <= 1'b0;
                    if (grant_entry[j]) begin
                        entry_started[j] <= 1'b1;
                        if (grant_last) begin
                            entry_closed[j]  <= 1'b1;
                            entry_drained[j] <= 1'b1;
                        end
                    end
                    if (discard_last_entry[j])
                        entry_drained[j] <= 1'b1;
                    if (cut_now[j] || skipped[j]) begin
                        entry_cut[j]    <= 1'b1;
                        entry_closed[j] <= 1'b1;
                    end
                    if (skipped[j] || (at_expected[j] && advance && !sweep_start))
                        entry_passed[j] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            entry_new <= 8'd0;
        else
            entry_new <= enter ? 8'd1 << free_entry : 8'd0;
    end

    // Offsets follow expected: down by one as it steps, anew from the first sequence
    // when it jumps. An entry is never entered at offset 0 while expected steps.
    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (enter && free_entry == j[2:0])
                entry_offset[j] <= offer_offset[2:0] - {2'b00, step};
            else if (jump)
                entry_offset[j] <= first_offsets[j];
            else if (step)
                entry_offset[j] <= entry_offset[j] - 3'd1;
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (enter && free_entry == j[2:0]) begin
                entry_seq[j]    <= offer_seq;
                entry_v0[j]     <= offer_v;
                entry_uw_low[j] <= offer_u[11:2];
                entry_wide[j]   <= offer_u[1:0] != 2'd0;
            end
            if (grant_entry[j])
                entry_progress[j] <= grant_place;
        end
    end

    // Fate queues
    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 2'd0;
            for (h = 0; h < 4; h = h + 1) begin
                fate_write[h] <= 2'd0;
                fate_read[h]  <= 2'd0;
                fate_count[h] <= 3'd0;
            end
        end else begin
            turn <= turn + 1'b1;
            for (h = 0; h < 4; h = h + 1) begin
                if (desc_take[h])
                    fate_write[h] <= fate_write[h] + 1'b1;
                if (head_pop[h] && head_last[h])
                    fate_read[h] <= fate_read[h] + 1'b1;
                fate_count[h] <= fate_count[h] + desc_take[h] - (head_pop[h] && head_last[h]);
            end
        end
    end

    always @(posedge clk) begin
        if (enter || drop)
            fate_entry[{offer_part, fate_write[offer_part]}] <= {drop, free_entry};
    end

    // Invariants of the ordering rules
    // Rule c is checked one cycle ahead against the three older slots only. The slot of
    // the cycle in between can never hold the same word, because rule b then still saw
    // the older writer short of it.
    wire [11:0] previous_word = history_word[1];

    assert property (@(posedge clk) disable iff (!rst_n)
        !(|(grant & in_tile_q) && history_written[0] && grant_word == previous_word));
    assert property (@(posedge clk) disable iff (!rst_n)
        (grant & (grant - 4'd1)) == 4'd0 && !(sweep_grant && |grant));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(sweep_start && (|grant || sweep_grant)));
    assert property (@(posedge clk) disable iff (!rst_n)
        (at_expected & (at_expected - 8'd1)) == 8'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
        sweep_bank_free == !(history_written[3] && history_word[4][3:0] == sweep_word[3:0]));

endmodule
