`timescale 1ns/1ps

// Top-level testbench of idg_top against the reference model's vectors
module idg_top_tb;

    localparam int SG_DEPTH = 32768;
    localparam int TIN_DEPTH = 16384;
    localparam int TOUT_DEPTH = 20480;
    localparam int COUNT_WORDS = 48;
    localparam int MARKS = 8;
    localparam int EXPECTED_MAX = 8;
    localparam int HEADERS_MAX = 128;
    localparam int STREAM_HEADERS_MAX = 32;
    localparam int TILE_WORDS = 4096;
    localparam int RESET_STEPS = 36;
    localparam int MISSES_SHOWN = 20;
    localparam int STAGGER = 2048;
    localparam int BLOCK_INTERVAL_MAX = 2048;

    localparam real NOC_PERIOD = 1.111;
    localparam real RESET_MIN = 17.8;

    localparam logic [7:0] TYPE_SUBGRID = 8'h01;
    localparam logic [7:0] TYPE_TILE = 8'h20;
    localparam logic [7:0] TYPE_STATUS = 8'h21;

    // header fields of a TILE
    localparam logic [255:0] FIELD_IDENT = {80'hFFFF_FFFF_FFFF_FFFF_FFFF, 176'h0};
    localparam logic [255:0] FIELD_DROPPED_SEQ = {160'h0, 16'hFFFF, 80'h0};
    localparam logic [255:0] FIELD_RETIRED = {176'h0, 16'hFFFF, 64'h0};
    localparam logic [255:0] FIELD_FLAGS = 256'h7;
    localparam logic [255:0] FIELD_ALL = {256{1'b1}};

    localparam logic [256:0] STATUS_BEAT = {1'b1, TYPE_STATUS, 248'h1};

    // word checks of an expected packet
    localparam int WORDS_NONE = 0;
    localparam int WORDS_EXACT = 1;
    localparam int WORDS_ZERO = 2;

    // clocks and resets

    real core_period = 0.937;
    logic clk_core = 1'b0;
    logic clk_noc = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_noc_n = 1'b1;

    // half periods in whole picoseconds, so that the period is exact
    initial begin
        real high;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.937;
        high = $floor(core_period * 500.0) / 1000.0;
        forever begin
            #(core_period - high) clk_core = 1'b1;
            #(high) clk_core = 1'b0;
        end
    end

    initial begin
        #0.3;
        forever begin
            #(NOC_PERIOD - 0.555) clk_noc = 1'b1;
            #0.555 clk_noc = 1'b0;
        end
    end

    // design under test

    logic [63:0] sg_data [4] = '{default: '0};
    logic [3:0] sg_valid = '0;
    logic [3:0] sg_last = '0;
    wire [3:0] sg_ready;

    logic [255:0] tin_data = '0;
    logic tin_valid = 1'b0;
    logic tin_last = 1'b0;
    wire tin_ready;

    wire [255:0] tout_data;
    wire tout_valid;
    wire tout_last;
    logic tout_ready = 1'b0;

    wire [127:0] scan_out;

    idg_top dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_noc    (clk_noc),
        .rst_noc_n  (rst_noc_n),
        .sg0_data   (sg_data[0]),
        .sg0_valid  (sg_valid[0]),
        .sg0_last   (sg_last[0]),
        .sg0_ready  (sg_ready[0]),
        .sg1_data   (sg_data[1]),
        .sg1_valid  (sg_valid[1]),
        .sg1_last   (sg_last[1]),
        .sg1_ready  (sg_ready[1]),
        .sg2_data   (sg_data[2]),
        .sg2_valid  (sg_valid[2]),
        .sg2_last   (sg_last[2]),
        .sg2_ready  (sg_ready[2]),
        .sg3_data   (sg_data[3]),
        .sg3_valid  (sg_valid[3]),
        .sg3_last   (sg_last[3]),
        .sg3_ready  (sg_ready[3]),
        .tin_data   (tin_data),
        .tin_valid  (tin_valid),
        .tin_last   (tin_last),
        .tin_ready  (tin_ready),
        .tout_data  (tout_data),
        .tout_valid (tout_valid),
        .tout_last  (tout_last),
        .tout_ready (tout_ready),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (128'h0),
        .scan_out   (scan_out)
    );

    // vectors

    string test_name = "workload";
    logic [64:0] sg0_beats [SG_DEPTH];
    logic [64:0] sg1_beats [SG_DEPTH];
    logic [64:0] sg2_beats [SG_DEPTH];
    logic [64:0] sg3_beats [SG_DEPTH];
    logic [256:0] tin_beats [TIN_DEPTH];
    logic [256:0] tout_beats [TOUT_DEPTH];
    logic [31:0] counts [COUNT_WORDS];

    function automatic logic [64:0] sg_beat(int stream, int index);
        case (stream)
            0: return sg0_beats[index];
            1: return sg1_beats[index];
            2: return sg2_beats[index];
            default: return sg3_beats[index];
        endcase
    endfunction

    function automatic int mark(int stream, int number);
        return int'(counts[8 + MARKS * stream + number]);
    endfunction

    // bookkeeping

    int misses = 0;
    longint core_cycle = 0;
    longint noc_cycle = 0;

    task automatic miss(string text);
        misses++;
        if (misses <= MISSES_SHOWN)
            $display("MISS at %0.3f ns: %s", $realtime, text);
        else if (misses == MISSES_SHOWN + 1)
            $display("MISS further misses not shown");
    endtask

    always @(posedge clk_core)
        core_cycle <= core_cycle + 1;

    // NoC reset release. The pin clears tin_ready and tout_valid at once, and
    // the NoC side leaves reset through a two-flop synchronizer in its own
    // domain (interface, Resets). Neither output may therefore be high while
    // rst_noc_n is low, nor before the third clk_noc edge after it rises,
    // which comes no sooner than two NoC periods after the release. The time
    // bound holds however close to an edge the release falls.
    realtime noc_release_at = -1.0e9;
    always @(posedge rst_noc_n)
        noc_release_at = $realtime;

    always @(negedge clk_noc) begin
        if (!rst_noc_n || $realtime - noc_release_at < 2.0 * NOC_PERIOD) begin
            if (tin_ready !== 1'b0)
                miss($sformatf("tin_ready is %b %0s", tin_ready,
                               rst_noc_n ? "within two NoC periods of rst_noc_n's release"
                                         : "while rst_noc_n is low"));
            if (tout_valid !== 1'b0)
                miss($sformatf("tout_valid is %b %0s", tout_valid,
                               rst_noc_n ? "within two NoC periods of rst_noc_n's release"
                                         : "while rst_noc_n is low"));
        end
    end

    always @(posedge clk_noc)
        noc_cycle <= noc_cycle + 1;

    // subgrid sources

    int sg_pos [4] = '{0, 0, 0, 0};
    int sg_limit [4] = '{0, 0, 0, 0};
    int sg_resume [4] = '{0, 0, 0, 0};
    int sg_gap [4] = '{0, 0, 0, 0};
    int sg_idle [4] = '{0, 0, 0, 0};
    bit sg_skip [4] = '{0, 0, 0, 0};
    bit sg_open [4] = '{0, 0, 0, 0};
    int headers = 0;
    longint header_cycle [HEADERS_MAX];
    int stream_headers [4] = '{0, 0, 0, 0};
    longint stream_header_cycle [4][STREAM_HEADERS_MAX];

    always @(posedge clk_core) begin
        for (int n = 0; n < 4; n++) begin
            logic [64:0] beat;
            bit moved;
            moved = 1'b0;
            if (sg_valid[n] && sg_ready[n]) begin
                beat = sg_beat(n, sg_pos[n]);
                if (!sg_open[n] && beat[63:56] == TYPE_SUBGRID && headers < HEADERS_MAX) begin
                    header_cycle[headers] = core_cycle;
                    headers++;
                end
                if (!sg_open[n] && beat[63:56] == TYPE_SUBGRID && stream_headers[n] < STREAM_HEADERS_MAX) begin
                    stream_header_cycle[n][stream_headers[n]] = core_cycle;
                    stream_headers[n]++;
                end
                sg_open[n] = !beat[64];
                sg_pos[n]++;
                if (beat[64] && sg_skip[n]) begin
                    sg_pos[n] = sg_resume[n];
                    sg_skip[n] = 1'b0;
                end
                sg_idle[n] = sg_gap[n];
                moved = 1'b1;
            end
            if (!sg_valid[n] || moved) begin
                if (sg_idle[n] > 0) begin
                    sg_idle[n]--;
                    sg_valid[n] <= 1'b0;
                end else if (sg_pos[n] < sg_limit[n]) begin
                    beat = sg_beat(n, sg_pos[n]);
                    sg_valid[n] <= 1'b1;
                    sg_data[n] <= beat[63:0];
                    sg_last[n] <= beat[64];
                end else begin
                    sg_valid[n] <= 1'b0;
                end
            end
        end
    end

    // tile-in source; a NoC reset also resets the sender, which drops its packet

    int tin_pos = 0;
    int tin_limit = 0;
    int tin_resume = 0;
    bit tin_open = 1'b0;
    longint tin_transfer_cycle = 0;
    real tin_transfer_time = 0.0;

    always @(posedge clk_noc) begin
        bit moved;
        moved = 1'b0;
        if (!rst_noc_n) begin
            tin_valid <= 1'b0;
            tin_pos = tin_resume;
            tin_open = 1'b0;
        end else begin
            if (tin_valid && tin_ready) begin
                tin_open = !tin_beats[tin_pos][256];
                tin_pos++;
                tin_transfer_cycle = noc_cycle;
                tin_transfer_time = $realtime;
                moved = 1'b1;
            end
            if (!tin_valid || moved) begin
                if (tin_pos < tin_limit) begin
                    tin_valid <= 1'b1;
                    tin_data <= tin_beats[tin_pos][255:0];
                    tin_last <= tin_beats[tin_pos][256];
                end else begin
                    tin_valid <= 1'b0;
                end
            end
        end
    end

    // expected tile-out packets

    int expected_count = 0;
    int expected_base [EXPECTED_MAX];
    int expected_words [EXPECTED_MAX];
    logic [255:0] expected_mask [EXPECTED_MAX];
    bit expected_optional [EXPECTED_MAX];
    bit expected_cut_ok [EXPECTED_MAX];
    bit expected_done [EXPECTED_MAX];
    int expected_next = 0;

    task automatic load_expected();
        int start;
        bit in_packet;
        start = 0;
        in_packet = 1'b0;
        for (int i = 0; i < int'(counts[5]); i++) begin
            if (!in_packet)
                start = i;
            in_packet = !tout_beats[i][256];
            if (!in_packet && tout_beats[start][255:248] == TYPE_TILE) begin
                if (expected_count == EXPECTED_MAX) begin
                    miss("too many expected packets");
                    return;
                end
                expected_base[expected_count] = start;
                expected_words[expected_count] = WORDS_EXACT;
                expected_mask[expected_count] = FIELD_ALL;
                expected_optional[expected_count] = 1'b0;
                expected_cut_ok[expected_count] = 1'b0;
                expected_done[expected_count] = 1'b0;
                expected_count++;
            end
        end
    endtask

    function automatic bit empty_step_tile(logic [255:0] header);
        int step;
        step = int'(header[231:216]) - 1000;
        return header[255:248] == TYPE_TILE && header[247:232] == 16'd4096
            && step >= 0 && step < RESET_STEPS && header[215:200] == header[231:216]
            && header[199:188] == 12'(8 * step) && header[187:176] == 12'(16 * step)
            && header[2] == 1'b0;
    endfunction

    // tile-out sink

    bit tout_random = 1'b0;
    bit step_tiles = 1'b0;
    int rx_index = 0;
    int rx_expected = -1;
    int rx_words = WORDS_NONE;
    bit rx_core_reset = 1'b0;
    int packets_done = 0;
    int tiles_started = 0;
    int status_count = 0;
    int core_alone_resets = 0;
    bit flag_cut_due = 1'b0;
    longint tile_header_cycle = 0;
    logic [255:0] first_header = '0;
    longint first_word_cycle = 0;
    longint last_word_cycle = 0;

    logic held_valid = 1'b0;
    logic [256:0] held_beat = '0;
    int core_reset_noc_edges = 0;
    int core_reset_recent = 0;

    always @(posedge clk_noc) begin
        tout_ready <= tout_random ? ($urandom_range(3) != 0) : 1'b1;

        if (!rst_core_n) begin
            core_reset_noc_edges++;
            core_reset_recent = 4;
        end else begin
            core_reset_noc_edges = 0;
            if (core_reset_recent > 0)
                core_reset_recent--;
        end

        // handshake rules
        if (rst_noc_n && core_reset_recent == 0 && held_valid) begin
            if (!tout_valid)
                miss("tout_valid fell before the transfer");
            else if ({tout_last, tout_data} != held_beat)
                miss("tout beat changed before the transfer");
        end
        held_valid = tout_valid && !tout_ready && rst_noc_n;
        held_beat = {tout_last, tout_data};

        if (!rst_noc_n) begin
            if (rx_index > 0) begin
                if (rx_index < 4000 && rst_core_n)
                    flag_cut_due = 1'b1;
                if (rx_expected >= 0 && !expected_cut_ok[rx_expected])
                    miss($sformatf("expected packet %0d cut by a NoC reset", rx_expected));
                if (rx_expected >= 0)
                    expected_done[rx_expected] = 1'b1;
            end
            rx_index = 0;
            rx_expected = -1;
        end else if (tout_valid && tout_ready) begin
            receive({tout_last, tout_data});
        end
    end

    task automatic receive(logic [256:0] beat);
        logic [255:0] data;
        bit last;
        data = beat[255:0];
        last = beat[256];

        if (rx_index == 0) begin
            rx_core_reset = !rst_core_n || core_reset_recent > 0;
            start_packet(beat);
        end else begin
            if (rx_index == 1)
                first_word_cycle = core_cycle;
            check_word(beat);
        end

        if (last) begin
            if (data[255:248] == TYPE_STATUS && rx_index == 0) begin
                rx_index = 0;
                return;
            end
            if (rx_index != TILE_WORDS && !(rx_core_reset && data == '0))
                miss($sformatf("TILE ends after %0d words", rx_index));
            if (rx_index != TILE_WORDS && rx_expected >= 0 && !expected_cut_ok[rx_expected])
                miss($sformatf("expected packet %0d closed early", rx_expected));
            if (rx_expected >= 0)
                expected_done[rx_expected] = 1'b1;
            last_word_cycle = core_cycle;
            packets_done++;
            rx_index = 0;
            rx_expected = -1;
        end else begin
            rx_index++;
        end
    endtask

    task automatic start_packet(logic [256:0] beat);
        logic [255:0] header;
        logic [255:0] wanted;
        header = beat[255:0];
        rx_expected = -1;
        rx_words = WORDS_NONE;

        if (header[255:248] == TYPE_STATUS) begin
            status_count++;
            if (beat != STATUS_BEAT)
                miss($sformatf("STATUS beat %h", beat));
            return;
        end
        if (header[255:248] != TYPE_TILE || header[247:232] != 16'd4096 || beat[256]) begin
            miss($sformatf("unknown tile-out header %h", beat));
            return;
        end

        tiles_started++;
        if (tiles_started == 1)
            first_header = header;
        tile_header_cycle = noc_cycle;
        if (flag_cut_due && !header[1])
            miss("TILE after a cut TILE lacks flag bit 1");
        flag_cut_due = 1'b0;

        if (step_tiles && empty_step_tile(header)) begin
            rx_words = WORDS_ZERO;
            return;
        end

        while (expected_next < expected_count) begin
            wanted = tout_beats[expected_base[expected_next]][255:0];
            if (wanted[255:176] == header[255:176])
                break;
            if (!expected_optional[expected_next]) begin
                miss($sformatf("TILE header %h, expected %h", header, wanted));
                return;
            end
            expected_next++;
        end
        if (expected_next == expected_count) begin
            miss($sformatf("unexpected TILE header %h", header));
            return;
        end

        rx_expected = expected_next;
        rx_words = expected_words[expected_next];
        expected_next++;
        if (((header ^ wanted) & expected_mask[rx_expected]) != '0)
            miss($sformatf("TILE header %h, expected %h under mask %h",
                           header, wanted, expected_mask[rx_expected]));
    endtask

    task automatic check_word(logic [256:0] beat);
        logic [256:0] wanted;
        bit closing;
        closing = rx_core_reset && beat[256] && beat[255:0] == '0;
        if (rx_index > TILE_WORDS) begin
            miss("TILE longer than 4096 words");
            return;
        end
        case (rx_words)
            WORDS_EXACT: begin
                wanted = tout_beats[expected_base[rx_expected] + rx_index];
                if (beat != wanted && !closing)
                    miss($sformatf("TILE %0d word %0d is %h, expected %h",
                                   rx_expected, rx_index - 1, beat, wanted));
            end
            WORDS_ZERO: begin
                if (beat[255:0] != '0 || (beat[256] && rx_index != TILE_WORDS && !closing))
                    miss($sformatf("empty TILE word %0d is %h", rx_index - 1, beat));
            end
            default: ;
        endcase
    endtask

    // an open TILE may be closed early only after a core reset
    always @(negedge rst_core_n) begin
        rx_core_reset = 1'b1;
        flag_cut_due = 1'b0;
    end

    // Ready and valid are sampled between edges, and a reset that falls on an
    // edge may count that edge, so the core reset is checked one edge late.
    real noc_reset_fall = 0.0;
    int core_reset_core_edges = 0;

    always @(negedge rst_noc_n) begin
        noc_reset_fall = $realtime;
        #0.01;
        if (tin_ready || tout_valid)
            miss($sformatf("tin_ready %b tout_valid %b just after the NoC reset fell",
                           tin_ready, tout_valid));
    end

    always @(negedge clk_noc) begin
        if (!rst_noc_n && $realtime - noc_reset_fall > 0.005 && (tin_ready || tout_valid))
            miss($sformatf("tin_ready %b tout_valid %b in NoC reset", tin_ready, tout_valid));
        if (core_reset_noc_edges >= 4 && (tin_ready || tout_valid))
            miss($sformatf("tin_ready %b tout_valid %b in core reset", tin_ready, tout_valid));
    end

    always @(posedge clk_core) begin
        if (!rst_core_n)
            core_reset_core_edges++;
        else
            core_reset_core_edges = 0;
    end

    always @(negedge clk_core)
        if (core_reset_core_edges >= 4 && sg_ready != '0)
            miss($sformatf("sg ready %b in core reset", sg_ready));

    // steps of a test

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_noc(int cycles);
        repeat (cycles) @(posedge clk_noc);
    endtask

    task automatic send_tin(int upto);
        tin_limit = upto;
        while (tin_pos < upto)
            @(posedge clk_noc);
        @(posedge clk_noc);
    endtask

    task automatic start_streams(int number);
        for (int n = 0; n < 4; n++)
            sg_limit[n] = number < 0 ? int'(counts[n]) : mark(n, number);
    endtask

    task automatic wait_streams();
        for (int n = 0; n < 4; n++)
            while (sg_pos[n] < sg_limit[n] || sg_valid[n])
                @(posedge clk_core);
        @(posedge clk_core);
    endtask

    task automatic wait_tiles_done(int number);
        while (packets_done < number)
            @(posedge clk_noc);
    endtask

    task automatic expect_status(int number, int limit);
        for (int i = 0; i < limit && status_count < number; i++)
            @(posedge clk_noc);
        if (status_count != number)
            miss($sformatf("%0d STATUS packets, expected %0d", status_count, number));
    endtask

    task automatic power_on(real length);
        rst_core_n = 1'b0;
        rst_noc_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        rst_noc_n = 1'b1;
        wait_noc(20);
    endtask

    // a sender that was between packets sends a one-beat packet first
    task automatic sync_streams();
        for (int n = 0; n < 4; n++)
            sg_limit[n] = 1;
        wait_streams();
        wait_core(50);
    endtask

    // streams go on to resume after the packet they are in, if any
    task automatic core_reset(real length, bit move_streams);
        if (move_streams) begin
            for (int n = 0; n < 4; n++) begin
                if (sg_open[n] || sg_valid[n])
                    sg_skip[n] = 1'b1;
                else
                    sg_pos[n] = sg_resume[n];
            end
        end
        core_alone_resets++;
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
    endtask

    task automatic noc_reset(real length);
        rst_noc_n = 1'b0;
        #(length);
        rst_noc_n = 1'b1;
    endtask

    task automatic both_reset(real length);
        rst_core_n = 1'b0;
        rst_noc_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        rst_noc_n = 1'b1;
    endtask

    task automatic wait_words(int tiles, int words);
        while (tiles_started < tiles || rx_index < words)
            @(posedge clk_noc);
    endtask

    // Gridders start a quarter of a subgrid apart, as they run in steady
    // state. A limit set now gives a header transfer two edges later, so
    // each stream is let go that much ahead of its slot.
    // The first tile's sweep takes a lane slot a cycle for its 4,096 words.
    // Streams start once it has ended, because the row passes that it holds
    // up would break the stagger, and the block then takes about ten
    // subgrids a stream to stagger anew. That is a tile change's cost, not
    // the steady state.
    task automatic wait_first_sweep();
        wait_core(TILE_WORDS + 400);
    endtask

    task automatic start_staggered();
        sg_limit[0] = counts[0];
        while (stream_headers[0] == 0)
            @(posedge clk_core);
        for (int n = 1; n < 4; n++) begin
            while (core_cycle < stream_header_cycle[0][0] + STAGGER * n - 2)
                @(posedge clk_core);
            sg_limit[n] = counts[n];
        end
        while (stream_headers[3] == 0)
            @(posedge clk_core);
        $display("INFO first headers at %0d, %0d, %0d and %0d cycles from stream 0's",
                 0, stream_header_cycle[1][0] - stream_header_cycle[0][0],
                 stream_header_cycle[2][0] - stream_header_cycle[0][0],
                 stream_header_cycle[3][0] - stream_header_cycle[0][0]);
    endtask

    // Steady state: each stream's mean interval between its own SUBGRID
    // headers from its third on, once its capture queue has filled, and the
    // block's interval from the four streams' rates summed
    task automatic steady_interval(string figure, int per_stream);
        real rate;
        real mean;
        real slowest;
        rate = 0.0;
        slowest = 0.0;
        for (int n = 0; n < 4; n++) begin
            if (stream_headers[n] < per_stream) begin
                miss($sformatf("stream %0d: %0d subgrid headers, expected %0d",
                               n, stream_headers[n], per_stream));
                return;
            end
            mean = real'(stream_header_cycle[n][per_stream - 1] - stream_header_cycle[n][2])
                 / real'(per_stream - 3);
            $display("INFO stream %0d: %0.1f cycles between headers, third to %0d", n, mean, per_stream);
            rate += 1.0 / mean;
            if (mean > slowest)
                slowest = mean;
        end
        $display("FIGURE %s %0d", figure, int'(1.0 / rate));
        $display("FIGURE %s_stream_max %0d", figure, int'(slowest));
        if (int'(1.0 / rate) > BLOCK_INTERVAL_MAX)
            miss($sformatf("%s: a subgrid every %0d cycles, over %0d",
                           figure, int'(1.0 / rate), BLOCK_INTERVAL_MAX));
    endtask

    // Both pins low for 20 NoC periods, then released 40 ps apart across a
    // clk_noc rising edge
    task automatic release_across_noc_edge(bit noc_first);
        rst_core_n = 1'b0;
        rst_noc_n = 1'b0;
        wait_noc(20);
        #(NOC_PERIOD - 0.020);
        if (noc_first)
            rst_noc_n = 1'b1;
        else
            rst_core_n = 1'b1;
        #0.040;
        rst_core_n = 1'b1;
        rst_noc_n = 1'b1;
    endtask

    // runs

    task automatic run_workload();
        int span;
        power_on(40.0);
        sync_streams();
        start_streams(0);
        wait_streams();
        send_tin(mark(4, 1));
        wait_first_sweep();
        send_tin(mark(4, 2));

        start_staggered();
        wait_streams();
        while (tiles_started < 1)
            @(posedge clk_noc);
        send_tin(counts[4]);
        wait_tiles_done(2);

        steady_interval("subgrid_interval", 12);
        span = 0;
        for (int i = 5; i < headers; i++)
            if (header_cycle[i] - header_cycle[i - 1] > span)
                span = int'(header_cycle[i] - header_cycle[i - 1]);
        $display("FIGURE subgrid_interval_max %0d", span);
    endtask

    task automatic run_origin();
        int held [4];
        tout_random = 1'b1;
        power_on(40.0);
        sync_streams();

        // no ORIGIN yet: eight descriptors held and every stream stalls
        start_streams(-1);
        while (headers < 8)
            @(posedge clk_core);
        wait_core(6000);
        for (int n = 0; n < 4; n++)
            held[n] = sg_pos[n];
        wait_core(3000);
        if (headers != 8)
            miss($sformatf("%0d subgrid headers accepted before any ORIGIN", headers));
        for (int n = 0; n < 4; n++)
            if (sg_pos[n] != held[n] || sg_pos[n] > mark(n, 0))
                miss($sformatf("stream %0d moved from beat %0d to %0d without an ORIGIN",
                               n, held[n], sg_pos[n]));
        if (tiles_started != 0)
            miss("tile-out traffic before any ORIGIN");

        // late ORIGIN with LOAD, a dropped packet, then an ORIGIN replaced while pending
        send_tin(mark(4, 1));
        send_tin(mark(4, 2));
        wait_noc(300);
        send_tin(mark(4, 3));
        send_tin(mark(4, 4));
        wait_streams();
        while (tiles_started < 1)
            @(posedge clk_noc);
        send_tin(counts[4]);
        wait_tiles_done(2);
    endtask

    task automatic run_sequence();
        tout_random = 1'b1;
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        wait_noc(200);
        sg_gap[3] = 3;
        start_streams(-1);
        wait_streams();
        send_tin(counts[4]);
        wait_tiles_done(1);
        $display("INFO TILE after %0d core cycles", core_cycle);
    endtask

    task automatic run_core_reset();
        expected_cut_ok[0] = 1'b1;
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        wait_noc(200);
        tin_limit = mark(4, 2);
        start_streams(0);

        // reset in the middle of the TILE, with the LOAD and the streams open
        wait_words(1, 1000);
        for (int n = 0; n < 4; n++) begin
            sg_resume[n] = mark(n, 0);
            sg_limit[n] = mark(n, 0) + 1;
        end
        $display("INFO core reset with streams open %b%b%b%b, tile-in open %b",
                 sg_open[3], sg_open[2], sg_open[1], sg_open[0], tin_open);
        core_reset(24 * core_period, 1'b1);

        // the first accesses after release are the rest of the open packets
        wait_streams();
        while (tin_pos < mark(4, 2))
            @(posedge clk_noc);
        expect_status(1, 400);
        wait_core(100);
        send_tin(mark(4, 3));
        wait_noc(100);
        start_streams(-1);
        wait_streams();
        send_tin(counts[4]);
        wait_tiles_done(2);
    endtask

    task automatic run_noc_reset();
        longint sent;
        expected_words[0] = WORDS_NONE;
        expected_mask[0] = FIELD_IDENT | FIELD_FLAGS;
        expected_cut_ok[0] = 1'b1;
        expected_words[1] = WORDS_NONE;
        expected_mask[1] = FIELD_IDENT | 256'h6;
        expected_mask[2] = FIELD_ALL & ~FIELD_DROPPED_SEQ & ~FIELD_RETIRED;
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        start_streams(0);
        wait_noc(200);

        // before the LOAD: its ORIGIN is pending while the first tile lands
        tin_limit = mark(4, 2);
        wait_streams();
        wait_core(4000);
        if (tiles_started != 0)
            miss("tile-out traffic before the first NoC reset");
        tin_resume = mark(4, 2);
        noc_reset(18 * NOC_PERIOD);

        // the resent ORIGIN starts at once behind the aborted tile
        tin_limit = mark(4, 3);
        while (tin_pos <= mark(4, 2))
            @(posedge clk_noc);
        sent = tin_transfer_cycle;
        while (tiles_started < 1)
            @(posedge clk_noc);
        if (tile_header_cycle - sent > 300)
            miss($sformatf("TILE %0d NoC cycles after the ORIGIN", tile_header_cycle - sent));

        // during the LOAD and the TILE
        wait_words(1, 1500);
        tin_resume = mark(4, 3);
        noc_reset(18 * NOC_PERIOD);
        tin_limit = mark(4, 4);
        start_streams(-1);
        while (tiles_started < 2)
            @(posedge clk_noc);
        send_tin(mark(4, 5));

        // after the LOAD and the TILE
        wait_tiles_done(2);
        while (!expected_done[2])
            @(posedge clk_noc);
        if (first_header[95:80] == 16'd0 || first_header[95:80] > 16'd4)
            miss($sformatf("aborted TILE counts %0d dropped sequences, expected 1 to 4",
                           first_header[95:80]));
        wait_noc(200);
        tin_resume = mark(4, 5);
        noc_reset(18 * NOC_PERIOD);
        tin_limit = counts[4];
        while (tin_pos <= mark(4, 5))
            @(posedge clk_noc);
        sent = tin_transfer_cycle;
        while (tiles_started < 4)
            @(posedge clk_noc);
        if (tile_header_cycle - sent > 300)
            miss($sformatf("TILE %0d NoC cycles after the ORIGIN", tile_header_cycle - sent));
        while (!expected_done[3])
            @(posedge clk_noc);
    endtask

    task automatic run_reset_length();
        int kind;
        int statuses;
        real offset;
        step_tiles = 1'b1;

        // from the random start state, both at the minimum length
        power_on(RESET_MIN);
        wait_noc(100);
        sync_streams();

        core_reset(RESET_MIN, 1'b0);
        expect_status(1, 400);
        noc_reset(RESET_MIN);
        wait_noc(200);
        both_reset(RESET_MIN);
        wait_noc(200);
        statuses = status_count;

        // each kind of reset stepped across one ORIGIN's crossing and its sweep start
        for (int step = 0; step < RESET_STEPS; step++) begin
            kind = step % 3;
            offset = 0.6 + (step / 3) * core_period;
            tin_resume = mark(4, 0) + step + 1;
            tin_limit = tin_resume;
            while (tin_pos < tin_resume)
                @(negedge clk_noc);
            #(tin_transfer_time + offset - $realtime);
            case (kind)
                0: noc_reset(RESET_MIN);
                1: core_reset(RESET_MIN, 1'b0);
                default: both_reset(RESET_MIN);
            endcase
            if (kind == 1) begin
                expect_status(statuses + 1, 400);
            end else if (kind == 0) begin
                // let the sweep end, so that the next ORIGIN sends a TILE at once
                wait_core(4400);
                if (status_count != statuses)
                    miss("STATUS after a NoC reset alone");
            end else begin
                wait_noc(200);
            end
            statuses = status_count;
            while (rx_index != 0)
                @(posedge clk_noc);
            wait_noc(50);
        end

        // a full tile after the steps
        both_reset(RESET_MIN);
        wait_noc(100);
        sg_limit[0] = mark(0, 0) + 1;
        wait_streams();
        wait_core(50);
        send_tin(mark(4, 2));
        start_streams(-1);
        wait_streams();
        send_tin(counts[4]);
        while (!expected_done[0])
            @(posedge clk_noc);
    endtask

    // Tile-in stays idle after the first, short LOAD until every stream has
    // been taken, which needs that tile's sweep to end on its own. Each
    // plain ORIGIN is sent only after the one before it has started, so
    // that none replaces another while pending.
    task automatic run_load_length();
        longint limit;
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        start_streams(0);
        limit = core_cycle + 40000;
        for (int n = 0; n < 4; n++)
            while ((sg_pos[n] < sg_limit[n] || sg_valid[n]) && core_cycle < limit)
                @(posedge clk_core);
        if (core_cycle >= limit) begin
            miss("streams stalled behind a LOAD cut short, with tile-in idle");
            return;
        end
        start_streams(-1);
        send_tin(mark(4, 4));
        while (tiles_started < 3)
            @(posedge clk_noc);
        send_tin(counts[4]);
        wait_streams();
        wait_tiles_done(4);
    endtask

    task automatic run_flush_rate();
        real rate;
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        start_streams(-1);
        wait_streams();
        send_tin(counts[4]);
        wait_tiles_done(1);
        rate = real'(TILE_WORDS - 1) / real'(last_word_cycle - first_word_cycle);
        $display("FIGURE tout_words_per_cycle %0.3f", rate);
        if (rate < 0.80)
            miss($sformatf("flush at %0.3f words per core cycle", rate));
    endtask

    // Sequence 0 lands slowly, so that 8, 9 and 10 enter the table one after
    // another once it finishes, and 16 of the next tile enters behind 8.
    // Then 17 lands more slowly still, so that 25, of the next tile, has its
    // first update waiting at the head of its receive queue well before 17
    // finishes. Each ORIGIN goes once the one before it has started, and the
    // ORIGIN of [25, 25] only after 17 is done, so that no sweep competes
    // with 25 for the lane.
    task automatic run_order_entry();
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        wait_noc(200);
        send_tin(mark(4, 2));
        sg_gap[3] = 14;
        sg_limit[3] = mark(3, 0);
        for (int n = 0; n < 3; n++)
            sg_limit[n] = mark(n, 0);
        while (sg_pos[3] < mark(3, 0))
            @(posedge clk_core);
        sg_gap[3] = 0;
        sg_limit[3] = mark(3, 1);
        wait_streams();
        sg_gap[3] = 18;
        while (tiles_started < 1)
            @(posedge clk_noc);
        send_tin(mark(4, 3));

        while (tiles_started < 2)
            @(posedge clk_noc);
        start_streams(-1);
        wait_streams();
        wait_core(9000);
        send_tin(mark(4, 4));
        while (tiles_started < 3)
            @(posedge clk_noc);
        send_tin(counts[4]);
        wait_tiles_done(4);
    endtask

    // The ORIGIN of [1, 1] waits a whole subgrid time after subgrid 1, which
    // must not land while [1, 0] is current.
    task automatic run_range_behind();
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        wait_noc(200);
        sg_limit[0] = counts[0];
        wait_streams();
        send_tin(mark(4, 2));
        while (tiles_started < 1)
            @(posedge clk_noc);

        sg_limit[1] = counts[1];
        wait_streams();
        wait_core(12000);
        send_tin(mark(4, 3));
        while (tiles_started < 2)
            @(posedge clk_noc);
        send_tin(counts[4]);
        wait_tiles_done(3);
    endtask

    task automatic run_reset_skew();
        int statuses;

        // power-on, rst_noc_n 20 ps ahead of a NoC edge and rst_core_n 20 ps after it
        release_across_noc_edge(1'b1);
        wait_noc(400);
        if (status_count != 0)
            miss($sformatf("%0d STATUS packets after both resets were released together",
                           status_count));

        // one subgrid lands
        sync_streams();
        send_tin(mark(4, 1));
        wait_noc(200);
        start_streams(0);
        wait_streams();
        send_tin(mark(4, 2));
        wait_tiles_done(1);

        // a core reset alone
        statuses = status_count;
        core_reset(40.0, 1'b0);
        expect_status(statuses + 1, 400);
        wait_noc(200);
        if (status_count != statuses + 1)
            miss($sformatf("%0d STATUS packets after one core reset alone",
                           status_count - statuses));

        // both again, rst_core_n first, and the block still works
        statuses = status_count;
        tin_resume = tin_pos;
        release_across_noc_edge(1'b0);
        wait_noc(400);
        if (status_count != statuses)
            miss($sformatf("%0d STATUS packets after both resets were released together",
                           status_count - statuses));
        for (int n = 0; n < 4; n++)
            sg_limit[n] = mark(n, 0) + 1;
        wait_streams();
        wait_core(50);
        send_tin(mark(4, 3));
        wait_noc(200);
        start_streams(-1);
        wait_streams();
        send_tin(counts[4]);
        wait_tiles_done(2);
    endtask

    task automatic run_rate();
        power_on(40.0);
        sync_streams();
        send_tin(mark(4, 1));
        wait_first_sweep();
        send_tin(counts[4]);
        start_staggered();
        wait_streams();
        wait_tiles_done(1);
        steady_interval("subgrid_interval_unaligned", 12);
    endtask

    task automatic finish_bench();
        for (int j = 0; j < expected_count; j++)
            if (!expected_done[j] && !expected_optional[j])
                miss($sformatf("expected TILE %0d never completed", j));
        if (status_count != core_alone_resets)
            miss($sformatf("%0d STATUS packets after %0d core resets alone",
                           status_count, core_alone_resets));
        $display("INFO %s: %0d core cycles, %0d TILE headers, %0d STATUS, %0d misses",
                 test_name, core_cycle, tiles_started, status_count, misses);
        if (misses == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // main

    initial begin
        string folder;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        folder = {"tests/cases/top_", test_name, "_"};
        $readmemh({folder, "sg0.hex"}, sg0_beats);
        $readmemh({folder, "sg1.hex"}, sg1_beats);
        $readmemh({folder, "sg2.hex"}, sg2_beats);
        $readmemh({folder, "sg3.hex"}, sg3_beats);
        $readmemh({folder, "tin.hex"}, tin_beats);
        $readmemh({folder, "tout.hex"}, tout_beats);
        for (int i = 0; i < COUNT_WORDS; i++)
            counts[i] = 32'hFFFF_FFFF;
        $readmemh({folder, "count.hex"}, counts);
        if (counts[0] == 32'hFFFF_FFFF || counts[COUNT_WORDS - 1] == 32'hFFFF_FFFF) begin
            $display("MISS no vectors for test %s", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        load_expected();

        case (test_name)
            "workload": run_workload();
            "origin": run_origin();
            "sequence": run_sequence();
            "core_reset": run_core_reset();
            "noc_reset": run_noc_reset();
            "reset_length": run_reset_length();
            "flush_rate": run_flush_rate();
            "load_length": run_load_length();
            "order_entry": run_order_entry();
            "range_behind": run_range_behind();
            "reset_skew": run_reset_skew();
            "rate": run_rate();
            default: miss({"unknown test ", test_name});
        endcase
        wait_noc(20);
        finish_bench();
    end

    // watchdog, in simulated time
    initial begin
        string name;
        real limit_us;
        if (!$value$plusargs("test=%s", name))
            name = "workload";
        case (name)
            "sequence": limit_us = 400.0;
            "workload", "order_entry", "rate": limit_us = 250.0;
            default: limit_us = 120.0;
        endcase
        #(limit_us * 1000.0);
        miss($sformatf("watchdog: %s still running after %0.0f us", name, limit_us));
        finish_bench();
    end

endmodule
