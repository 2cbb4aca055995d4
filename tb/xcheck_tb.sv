// Four-state reset check of the partition and the top, on RTL or netlist
`timescale 1ns / 1ps

module xcheck_part_tb;

    localparam real    PERIOD = 0.937;
    localparam integer RESET_CYCLES = 19;
    localparam integer IDLE_CYCLES = 300;
    localparam integer TAIL_CYCLES = 400;

    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;
    logic [63:0] sg_data = 'x;
    logic sg_valid = 1'b0;
    logic sg_last = 1'b0;
    logic upd_desc_credit = 1'b0;
    logic upd_credit = 1'b0;

    wire sg_ready;
    wire upd_desc_valid;
    wire upd_valid;
    wire upd_last;
    wire upd_drop;
    wire [1:0] upd_sat;

    idg_part dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .sg_data         (sg_data),
        .sg_valid        (sg_valid),
        .sg_last         (sg_last),
        .sg_ready        (sg_ready),
        .upd_desc_valid  (upd_desc_valid),
        .upd_desc_seq    (),
        .upd_desc_u      (),
        .upd_desc_v      (),
        .upd_desc_credit (upd_desc_credit),
        .upd_valid       (upd_valid),
        .upd_data        (),
        .upd_mask        (),
        .upd_pol         (),
        .upd_v           (),
        .upd_uword       (),
        .upd_seq         (),
        .upd_last        (upd_last),
        .upd_credit      (upd_credit),
        .upd_drop        (upd_drop),
        .upd_sat         (upd_sat),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (20'd0),
        .scan_out        ()
    );

    always #(PERIOD / 2) clk_core = ~clk_core;

    // Credits come back one cycle after each transfer, as the top's queues would
    always @(posedge clk_core) begin
        upd_desc_credit <= rst_core_n && upd_desc_valid === 1'b1;
        upd_credit <= rst_core_n && upd_valid === 1'b1;
    end

    // Control outputs
    bit checking = 1'b0;
    integer unknown = 0;
    integer samples = 0;
    integer drops = 0;
    integer descriptors = 0;

    always @(negedge clk_core) begin
        if (checking) begin
            samples++;
            if ($isunknown({sg_ready, upd_desc_valid, upd_valid, upd_last, upd_drop, upd_sat})) begin
                if (unknown < 5)
                    $display("UNKNOWN at %0t: sg_ready %b upd_desc_valid %b upd_valid %b upd_last %b upd_drop %b upd_sat %b",
                             $time, sg_ready, upd_desc_valid, upd_valid, upd_last, upd_drop, upd_sat);
                unknown++;
            end
            drops += upd_drop === 1'b1;
            descriptors += upd_desc_valid === 1'b1;
        end
    end

    // One beat, held until taken, with unknown data between beats
    task automatic send(input logic [63:0] data, input logic last);
        sg_data <= data;
        sg_valid <= 1'b1;
        sg_last <= last;
        @(posedge clk_core);
        while (sg_ready !== 1'b1)
            @(posedge clk_core);
        sg_data <= 'x;
        sg_valid <= 1'b0;
        sg_last <= 1'b0;
    endtask

    initial begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        rst_core_n <= 1'b1;
        checking = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // Resynchronizing beat, SCALE, TAPER and a short SUBGRID
        send({8'h7f, 16'd0, 40'd0}, 1'b1);
        send({8'h03, 16'd0, 34'd0, 6'd2}, 1'b1);
        send({8'h02, 16'd8, 40'd0}, 1'b0);
        for (int beat = 0; beat < 8; beat++)
            send({4{16'h7000 + 16'(beat)}}, beat == 7);
        send({8'h01, 16'd2048, 16'd0, 12'd0, 12'd0}, 1'b0);
        for (int beat = 0; beat < 200; beat++)
            send({16'(beat), 16'(3 * beat), 16'(beat + 7), 16'(5 * beat)}, beat == 199);
        repeat (TAIL_CYCLES) @(posedge clk_core);

        $display("xcheck idg_part: %0d cycles checked, %0d unknown, %0d descriptors, %0d drops",
                 samples, unknown, descriptors, drops);
        if (unknown == 0 && descriptors == 1 && drops == 1)
            $display("XCHECK PASS");
        else
            $error("XCHECK FAIL");
        $finish;
    end

endmodule

module xcheck_top_tb;

    localparam real    CORE_PERIOD = 0.937;
    localparam real    NOC_PERIOD = 1.111;
    localparam real    RESET_NS = 17.8;
    localparam integer IDLE_CYCLES = 300;
    localparam integer TAIL_CYCLES = 400;

    logic clk_core = 1'b0;
    logic clk_noc = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_noc_n = 1'b0;
    logic [63:0] sg_data [0:3];
    logic [3:0] sg_valid = '0;
    logic [3:0] sg_last = '0;
    wire [3:0] sg_ready;
    logic [255:0] tin_data = 'x;
    logic tin_valid = 1'b0;
    logic tin_last = 1'b0;
    wire tin_ready;
    wire tout_valid;
    wire tout_last;

    initial begin
        for (int n = 0; n < 4; n++)
            sg_data[n] = 'x;
    end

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
        .tout_data  (),
        .tout_valid (tout_valid),
        .tout_last  (tout_last),
        .tout_ready (1'b1),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (128'd0),
        .scan_out   ()
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #(NOC_PERIOD / 3);
        forever #(NOC_PERIOD / 2) clk_noc = ~clk_noc;
    end

    // Control outputs, each sampled in its own domain
    bit checking = 1'b0;
    integer unknown = 0;
    integer samples = 0;
    integer tout_words = 0;

    always @(negedge clk_core) begin
        if (checking) begin
            samples++;
            if ($isunknown(sg_ready)) begin
                if (unknown < 5)
                    $display("UNKNOWN at %0t: sg_ready %b", $time, sg_ready);
                unknown++;
            end
        end
    end

    always @(negedge clk_noc) begin
        if (checking) begin
            samples++;
            if ($isunknown({tin_ready, tout_valid, tout_last})) begin
                if (unknown < 5)
                    $display("UNKNOWN at %0t: tin_ready %b tout_valid %b tout_last %b", $time, tin_ready, tout_valid, tout_last);
                unknown++;
            end
            tout_words += tout_valid === 1'b1;
        end
    end

    task automatic send_subgrid(input integer stream, input logic [63:0] data, input logic last);
        sg_data[stream] <= data;
        sg_valid[stream] <= 1'b1;
        sg_last[stream] <= last;
        @(posedge clk_core);
        while (sg_ready[stream] !== 1'b1)
            @(posedge clk_core);
        sg_data[stream] <= 'x;
        sg_valid[stream] <= 1'b0;
        sg_last[stream] <= 1'b0;
    endtask

    task automatic send_tile(input logic [255:0] data, input logic last);
        tin_data <= data;
        tin_valid <= 1'b1;
        tin_last <= last;
        @(posedge clk_noc);
        while (tin_ready !== 1'b1)
            @(posedge clk_noc);
        tin_data <= 'x;
        tin_valid <= 1'b0;
        tin_last <= 1'b0;
    endtask

    // Both resets together, at the specification's minimum length
    initial begin
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_noc_n = 1'b1;
        checking = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // ORIGIN without LOAD for sequences 0 to 15, then one short subgrid per stream
        send_tile({8'h10, 16'd0, 16'd0, 16'd15, 12'd0, 12'd0, 1'b0, 175'd0}, 1'b1);
        for (int stream = 0; stream < 4; stream++) begin
            send_subgrid(stream, {8'h7f, 16'd0, 40'd0}, 1'b1);
            send_subgrid(stream, {8'h01, 16'd2048, 16'(stream), 12'd0, 12'd0}, 1'b0);
            for (int beat = 0; beat < 40; beat++)
                send_subgrid(stream, {16'(beat), 16'(stream), 16'(beat + 3), 16'(7 * beat)}, beat == 39);
        end
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // A core reset alone, which must be followed by exactly one STATUS word
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        repeat (TAIL_CYCLES) @(posedge clk_core);

        $display("xcheck idg_top: %0d samples checked, %0d unknown, %0d tile-out words",
                 samples, unknown, tout_words);
        if (unknown == 0 && tout_words == 1)
            $display("XCHECK PASS");
        else
            $error("XCHECK FAIL");
        $finish;
    end

endmodule
