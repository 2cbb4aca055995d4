// Partition testbench: drives model vectors into idg_part and checks every output
`timescale 1ns / 1ps

module idg_part_tb;

    localparam int MAX_BEATS = 16384;
    localparam int MAX_DESCRIPTORS = 256;
    localparam int MAX_UPDATES = 8192;
    localparam int UPDATE_CREDITS = 4;
    localparam int DESCRIPTOR_CREDITS = 2;
    localparam int RESET_CYCLES = 19;
    localparam int SUBGRID_CYCLES = 8192;
    localparam int IDLE_LIMIT = 40000;
    localparam int CYCLE_LIMIT = 200000;
    localparam int MISS_LIMIT = 20;

    // Run settings
    real period_ns = 0.937;
    string test = "workload";
    int seed = 1;

    // Ports
    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic [63:0]  sg_data = '0;
    logic         sg_valid = 1'b0;
    logic         sg_last = 1'b0;
    wire          sg_ready;
    wire          upd_desc_valid;
    wire  [15:0]  upd_desc_seq;
    wire  [11:0]  upd_desc_u;
    wire  [11:0]  upd_desc_v;
    logic         upd_desc_credit = 1'b0;
    wire          upd_valid;
    wire  [255:0] upd_data;
    wire  [3:0]   upd_mask;
    wire  [1:0]   upd_pol;
    wire  [12:0]  upd_v;
    wire  [10:0]  upd_uword;
    wire  [15:0]  upd_seq;
    wire          upd_last;
    logic         upd_credit = 1'b0;
    wire          upd_drop;
    wire  [1:0]   upd_sat;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [19:0]  scan_in = '0;
    wire  [19:0]  scan_out;

    idg_part dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .sg_data         (sg_data),
        .sg_valid        (sg_valid),
        .sg_last         (sg_last),
        .sg_ready        (sg_ready),
        .upd_desc_valid  (upd_desc_valid),
        .upd_desc_seq    (upd_desc_seq),
        .upd_desc_u      (upd_desc_u),
        .upd_desc_v      (upd_desc_v),
        .upd_desc_credit (upd_desc_credit),
        .upd_valid       (upd_valid),
        .upd_data        (upd_data),
        .upd_mask        (upd_mask),
        .upd_pol         (upd_pol),
        .upd_v           (upd_v),
        .upd_uword       (upd_uword),
        .upd_seq         (upd_seq),
        .upd_last        (upd_last),
        .upd_credit      (upd_credit),
        .upd_drop        (upd_drop),
        .upd_sat         (upd_sat),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Vectors
    logic [64:0]  beat_mem [0:MAX_BEATS-1];
    logic [39:0]  descriptor_mem [0:MAX_DESCRIPTORS-1];
    logic [303:0] update_mem [0:MAX_UPDATES-1];
    logic [31:0]  count_mem [0:5];

    int beat_total = 0;
    int descriptor_total = 0;
    int update_total = 0;
    int drop_total = 0;
    int sat_output_total = 0;
    int sat_transpose_total = 0;

    // Progress and results
    int cycle = 0;
    int sender_progress = 0;
    int checker_progress = 0;
    int misses = 0;
    int beat_index = 0;
    int send_limit = 0;
    bit send_enable = 1'b0;
    int bubble_percent = 0;
    int descriptor_index = 0;
    int update_index = 0;
    int drops = 0;
    int sat_output = 0;
    int sat_transpose = 0;
    bit reset_seen = 1'b0;
    int reset_edges = 0;
    bit packet_start = 1'b0;
    int subgrid_headers = 0;
    int update_starved = 0;
    int descriptor_starved = 0;
    int header_count = 0;
    int header_cycle [0:63];
    longint header_time [0:63];

    // Credits
    int update_sent = 0;
    int update_returned = 0;
    int descriptor_sent = 0;
    int descriptor_returned = 0;
    bit update_pipe = 1'b0;
    bit descriptor_pipe = 1'b0;
    int update_owed = 0;
    int descriptor_owed = 0;
    bit update_hold = 1'b0;
    bit descriptor_hold = 1'b0;
    int release_percent = 100;
    int update_credit_limit = 1 << 30;
    int update_released = 0;

    function automatic void miss(string what);
        misses++;
        $display("MISS cycle %0d: %s", cycle, what);
        if (misses >= MISS_LIMIT)
            fail($sformatf("%0d misses in test %s", misses, test));
    endfunction

    function automatic void fail(string why);
        $display("BENCH FAIL: %s", why);
        $error("%s", why);
        $finish;
    endfunction

    // Sentinels show a missing or short file, since a two-state simulator has no X
    task automatic load_case(string name);
        string prefix;
        prefix = {"tests/cases/part_", name};
        for (int i = 0; i < 6; i++)
            count_mem[i] = '1;
        $readmemh({prefix, "_count.hex"}, count_mem);
        for (int i = 0; i < 6; i++) begin
            if (count_mem[i] == '1) begin
                fail({prefix, "_count.hex is missing or short"});
            end
        end
        beat_total = count_mem[0];
        descriptor_total = count_mem[1];
        update_total = count_mem[2];
        drop_total = count_mem[3];
        sat_output_total = count_mem[4];
        sat_transpose_total = count_mem[5];
        if (beat_total == 0 || beat_total >= MAX_BEATS || descriptor_total >= MAX_DESCRIPTORS ||
            update_total >= MAX_UPDATES) begin
            fail({"case ", name, " is empty or larger than the bench's memories"});
        end

        beat_mem[beat_total - 1] = '1;
        beat_mem[beat_total] = '1;
        $readmemh({prefix, "_in.hex"}, beat_mem);
        descriptor_mem[descriptor_total] = '1;
        if (descriptor_total > 0) begin
            descriptor_mem[descriptor_total - 1] = '1;
            $readmemh({prefix, "_desc.hex"}, descriptor_mem);
        end
        update_mem[update_total] = '1;
        if (update_total > 0) begin
            update_mem[update_total - 1] = '1;
            $readmemh({prefix, "_upd.hex"}, update_mem);
        end
        if (beat_mem[beat_total - 1] == '1 || beat_mem[beat_total] != '1 ||
            (descriptor_total > 0 && descriptor_mem[descriptor_total - 1] == '1) ||
            descriptor_mem[descriptor_total] != '1 ||
            (update_total > 0 && update_mem[update_total - 1][303]) || update_mem[update_total] != '1) begin
            fail({"the vector files of case ", name, " do not match its count file"});
        end

        beat_index = 0;
        send_limit = beat_total;
        descriptor_index = 0;
        update_index = 0;
        drops = 0;
        sat_output = 0;
        sat_transpose = 0;
        packet_start = 1'b0;
        update_starved = 0;
        descriptor_starved = 0;
    endtask

    // Clock
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // Stream sender
    always @(posedge clk_core) begin
        automatic bit transfer = rst_core_n && sg_valid && sg_ready;
        automatic int next = beat_index;
        if (transfer) begin
            next = beat_index + 1;
            beat_index <= next;
            sender_progress <= cycle;
            if (packet_start && sg_data[63:56] == 8'h01 && sg_data[55:40] == 16'd2048 && header_count < 64) begin
                header_cycle[header_count] <= cycle;
                header_time[header_count] <= $time;
                header_count <= header_count + 1;
            end
            packet_start <= sg_last;
        end
        if (sg_valid && !transfer) begin
            // a beat stays at the port until it is taken
        end else if (send_enable && next < send_limit && $urandom_range(99) >= bubble_percent) begin
            sg_valid <= 1'b1;
            sg_data <= beat_mem[next][63:0];
            sg_last <= beat_mem[next][64];
        end else begin
            sg_valid <= 1'b0;
        end
    end

    // Output checks. reset_edges counts the edges before this one at which
    // the design saw its reset. What is sampled at the first of them still
    // belongs to the stream, and from the second edge on every control
    // output must be low. Nothing is judged before the first reset.
    always @(posedge clk_core) begin
        reset_edges <= rst_core_n ? 0 : reset_edges + 1;
        if (!rst_core_n)
            reset_seen <= 1'b1;

        if (reset_seen && reset_edges >= 1) begin
            if (sg_ready !== 1'b0)
                miss("sg_ready not low during reset");
            if ({upd_valid, upd_desc_valid, upd_last, upd_drop, upd_sat} !== '0)
                miss("a control output of the update port not low during reset");
        end else if (reset_seen && reset_edges == 0) begin
            if ($isunknown({sg_ready, upd_valid, upd_desc_valid, upd_drop, upd_sat}))
                miss("unknown value on a control output");

            if (upd_desc_valid === 1'b1) begin
                checker_progress <= cycle;
                descriptor_sent++;
                if (descriptor_sent - descriptor_returned > DESCRIPTOR_CREDITS)
                    miss("descriptor sent without a credit");
                if (descriptor_index >= descriptor_total)
                    miss($sformatf("descriptor %0d beyond the %0d expected", descriptor_index, descriptor_total));
                else if ({upd_desc_seq, upd_desc_v, upd_desc_u} !== descriptor_mem[descriptor_index])
                    miss($sformatf("descriptor %0d: seq %h v %h u %h, expected %h", descriptor_index,
                                   upd_desc_seq, upd_desc_v, upd_desc_u, descriptor_mem[descriptor_index]));
                descriptor_index++;
            end

            if (upd_valid === 1'b1) begin
                checker_progress <= cycle;
                update_sent++;
                if (update_sent - update_returned > UPDATE_CREDITS)
                    miss("update sent without a credit");
                if (update_index >= update_total)
                    miss($sformatf("update %0d beyond the %0d expected", update_index, update_total));
                else
                    check_update(update_mem[update_index]);
                if (!descriptor_sent_for(upd_seq))
                    miss($sformatf("update %0d of sequence %h ahead of its descriptor", update_index, upd_seq));
                update_index++;
            end

            // a SUBGRID header needs a descriptor credit to be accepted
            if (rst_core_n && sg_valid && sg_ready === 1'b1 && packet_start &&
                sg_data[63:56] == 8'h01 && sg_data[55:40] == 16'd2048) begin
                subgrid_headers++;
                if (subgrid_headers - descriptor_returned > DESCRIPTOR_CREDITS)
                    miss("SUBGRID header accepted without a descriptor credit");
            end

            if (update_sent - update_returned >= UPDATE_CREDITS)
                update_starved++;
            if (subgrid_headers - descriptor_returned >= DESCRIPTOR_CREDITS)
                descriptor_starved++;

            if (upd_drop === 1'b1)
                drops++;
            if (upd_sat[0] === 1'b1)
                sat_output++;
            if (upd_sat[1] === 1'b1)
                sat_transpose++;
        end

        if (upd_credit)
            update_returned++;
        if (upd_desc_credit)
            descriptor_returned++;
    end

    function automatic bit descriptor_sent_for(logic [15:0] seq);
        for (int i = descriptor_index - 1; i >= 0; i--)
            if (descriptor_mem[i][39:24] == seq)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void check_update(logic [303:0] expected);
        automatic bit same = 1'b1;
        if (upd_last !== expected[302] || upd_seq !== expected[301:286] || upd_pol !== expected[285:284] ||
            upd_v !== expected[283:271] || upd_uword !== expected[270:260] || upd_mask !== expected[259:256])
            same = 1'b0;
        for (int k = 0; k < 4; k++)
            if (expected[256 + k] && upd_data[64 * k +: 64] !== expected[64 * k +: 64])
                same = 1'b0;
        if (!same)
            miss($sformatf("update %0d: last %b seq %h pol %0d v %h uword %h mask %b data %h, expected %h",
                           update_index, upd_last, upd_seq, upd_pol, upd_v, upd_uword, upd_mask, upd_data,
                           expected));
    endfunction

    // Credit return, two cycles behind the transfer as the top's registers give
    always @(posedge clk_core) begin
        automatic int update_due;
        automatic int descriptor_due;
        if (!rst_core_n) begin
            update_pipe <= 1'b0;
            descriptor_pipe <= 1'b0;
            update_owed <= 0;
            descriptor_owed <= 0;
            upd_credit <= 1'b0;
            upd_desc_credit <= 1'b0;
            update_released <= 0;
        end else begin
            update_pipe <= reset_seen && reset_edges == 0 && upd_valid === 1'b1;
            descriptor_pipe <= reset_seen && reset_edges == 0 && upd_desc_valid === 1'b1;
            update_due = update_owed + int'(update_pipe);
            descriptor_due = descriptor_owed + int'(descriptor_pipe);
            upd_credit <= 1'b0;
            upd_desc_credit <= 1'b0;
            if (update_due > 0 && !update_hold && update_released < update_credit_limit &&
                $urandom_range(99) < release_percent) begin
                upd_credit <= 1'b1;
                update_due--;
                update_released <= update_released + 1;
            end
            if (descriptor_due > 0 && !descriptor_hold && $urandom_range(99) < release_percent) begin
                upd_desc_credit <= 1'b1;
                descriptor_due--;
            end
            update_owed <= update_due;
            descriptor_owed <= descriptor_due;
        end
    end

    // Watchdog
    always @(posedge clk_core) begin
        automatic int progress = sender_progress > checker_progress ? sender_progress : checker_progress;
        if (cycle - progress > IDLE_LIMIT || cycle > CYCLE_LIMIT) begin
            fail($sformatf("stopped at cycle %0d in test %s (beat %0d of %0d, descriptor %0d of %0d, update %0d of %0d)",
                           cycle, test, beat_index, send_limit, descriptor_index, descriptor_total,
                           update_index, update_total));
        end
    end

    // Sequences change the design's inputs on falling edges, clear of the
    // design's own edges. The design sees the reset from the first rising
    // edge after enter_reset. Outputs are compared up to that edge only, so
    // the next case can be loaded after the second.
    task automatic enter_reset();
        @(negedge clk_core);
        send_enable = 1'b0;
        rst_core_n = 1'b0;
        repeat (2) @(negedge clk_core);
    endtask

    task automatic leave_reset(int cycles);
        repeat (cycles - 2) @(negedge clk_core);
        update_sent = 0;
        update_returned = 0;
        descriptor_sent = 0;
        descriptor_returned = 0;
        subgrid_headers = 0;
        rst_core_n = 1'b1;
    endtask

    task automatic wait_until_done();
        while (beat_index < send_limit || descriptor_index < descriptor_total || update_index < update_total)
            @(posedge clk_core);
        repeat (300) @(posedge clk_core);
    endtask

    task automatic check_counts(string name, bit complete);
        if (complete) begin
            if (descriptor_index != descriptor_total || update_index != update_total)
                miss($sformatf("%s: %0d descriptors and %0d updates, expected %0d and %0d", name,
                               descriptor_index, update_index, descriptor_total, update_total));
            if (drops != drop_total)
                miss($sformatf("%s: %0d upd_drop pulses, expected %0d", name, drops, drop_total));
            if (sat_output != sat_output_total || sat_transpose != sat_transpose_total)
                miss($sformatf("%s: upd_sat pulses %0d and %0d, expected %0d and %0d", name,
                               sat_output, sat_transpose, sat_output_total, sat_transpose_total));
        end else begin
            if (drops > drop_total || sat_output > sat_output_total || sat_transpose > sat_transpose_total)
                miss($sformatf("%s: more upd_drop or upd_sat pulses than the whole stream gives", name));
        end
        $display("%s: %0d beats, %0d descriptors, %0d updates, %0d drops, upd_sat %0d and %0d",
                 name, beat_index, descriptor_index, update_index, drops, sat_output, sat_transpose);
        $display("%s: cycles without a credit: %0d update, %0d descriptor", name, update_starved,
                 descriptor_starved);
    endtask

    // The case's first beat waits at the port through the reset, so the
    // first cycle after it carries a transfer.
    task automatic run_case(string name);
        enter_reset();
        load_case(name);
        send_enable = 1'b1;
        leave_reset(RESET_CYCLES);
        wait_until_done();
        check_counts(name, 1'b1);
    endtask

    task automatic report_throughput();
        automatic int intervals = header_count - 3;
        automatic int figure;
        if (intervals < 3) begin
            miss($sformatf("only %0d SUBGRID headers were accepted", header_count));
            return;
        end
        figure = (header_cycle[header_count - 1] - header_cycle[2] + intervals / 2) / intervals;
        $display("FIGURE subgrid_cycles %0d", figure);
        $display("FIGURE measure_start_ns %0d", header_time[2]);
        $display("FIGURE measure_end_ns %0d", header_time[header_count - 1]);
        if (figure > SUBGRID_CYCLES)
            miss($sformatf("%0d cycles between subgrids, the specification allows %0d", figure, SUBGRID_CYCLES));
    endtask

    // Credits are withheld in stretches of each kind, and released at random otherwise
    task automatic stall_pattern();
        release_percent = 60;
        bubble_percent = 10;
        fork
            forever begin
                repeat ($urandom_range(3000, 1500)) @(negedge clk_core);
                update_hold = 1'b1;
                repeat ($urandom_range(900, 100)) @(negedge clk_core);
                update_hold = 1'b0;
            end
            // the third header then waits for a descriptor credit, not for the queue
            begin
                descriptor_hold = 1'b1;
                repeat (14000) @(negedge clk_core);
                descriptor_hold = 1'b0;
                forever begin
                    repeat ($urandom_range(9000, 5000)) @(negedge clk_core);
                    descriptor_hold = 1'b1;
                    repeat ($urandom_range(6000, 2000)) @(negedge clk_core);
                    descriptor_hold = 1'b0;
                end
            end
        join_none
    endtask

    task automatic reset_sequence();
        run_case_until_updates("reset0", 300);

        // reset while the second segment's last SUBGRID is half sent
        enter_reset();
        check_counts("reset0", 1'b0);
        load_case("reset1");
        send_enable = 1'b1;
        leave_reset(RESET_CYCLES);
        wait_until_done();

        enter_reset();
        check_counts("reset1", 1'b1);
        load_case("reset2");
        send_enable = 1'b1;
        leave_reset(RESET_CYCLES);
        wait_until_done();
        check_counts("reset2", 1'b1);

        reset_at_final_update();
    endtask

    // The subgrid's final update waits for its credit. Each step releases
    // that credit and starts the reset 0 to 5 edges after the design sees
    // it, so one of the steps cuts the transfer itself.
    task automatic reset_at_final_update();
        for (int delay = 0; delay <= 5; delay++) begin
            enter_reset();
            if (delay > 0)
                check_final_update(delay - 1);
            load_case("reset_final");
            update_credit_limit = update_total - UPDATE_CREDITS - 1;
            send_enable = 1'b1;
            leave_reset(RESET_CYCLES);
            while (update_index < update_total - 1)
                @(posedge clk_core);
            repeat (64) @(negedge clk_core);
            if (update_index != update_total - 1)
                miss($sformatf("reset_final: update %0d sent without its credit", update_index));
            update_credit_limit++;
            repeat (delay) @(negedge clk_core);
        end
        enter_reset();
        check_final_update(5);
        update_credit_limit = 1 << 30;
        repeat (8) @(negedge clk_core);
    endtask

    task automatic check_final_update(int delay);
        string name;
        name = $sformatf("reset_final, reset %0d edges after the credit", delay);
        check_counts(name, 1'b0);
        if (descriptor_index != descriptor_total || update_index < update_total - 1)
            miss($sformatf("%s: %0d descriptors and %0d updates before the reset", name,
                           descriptor_index, update_index));
    endtask

    // Stops with the subgrid in its row passes
    task automatic run_case_until_updates(string name, int updates);
        enter_reset();
        load_case(name);
        send_enable = 1'b1;
        leave_reset(RESET_CYCLES);
        while (beat_index < send_limit || update_index < updates)
            @(posedge clk_core);
        if (update_index >= update_total)
            miss($sformatf("%s: the subgrid finished before the reset", name));
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("test %s, seed %0d, period %0.3f ns", test, seed, period_ns);

        case (test)
            "workload": begin
                run_case("workload");
                report_throughput();
            end
            "scale_taper": run_case("scale_taper");
            "full_scale": run_case("full_scale");
            "framing": run_case("framing");
            "stall": begin
                stall_pattern();
                run_case("stall");
            end
            "reset": reset_sequence();
            default: miss($sformatf("unknown test %s", test));
        endcase

        if (misses != 0)
            fail($sformatf("%0d misses in test %s", misses, test));
        $display("BENCH PASS");
        $finish;
    end

endmodule
