// Read-modify-write lane of the grid tile, one slot per cycle, written six cycles after acceptance.
// A slot is an update, which is added, or a sweep word, which is cleared or loaded and
// whose old value leaves for the TILE at edge 5. The bank is read at edge 2 and the word
// returns through two registered 4:1 crossbar levels. LOAD words ride in the update data
// registers, and updates outside the tile pass without a bank access.
module top_update_lane (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,

    // acceptance
    input  wire [3:0]    grant,
    input  wire [3:0]    data_select,
    input  wire [1023:0] head_data,
    input  wire [15:0]   head_mask,
    input  wire [7:0]    head_pol,
    input  wire [51:0]   head_v,
    input  wire [43:0]   head_uword,
    input  wire          sweep_grant,
    input  wire [11:0]   slot_word,
    input  wire          slot_tout,
    input  wire [11:0]   tile_vt,
    input  wire [9:0]    tile_ut4,

    // bank rows
    output reg  [15:0]   bank_read,
    output reg  [7:0]    read_address,
    output reg  [15:0]   bank_write,
    output reg  [7:0]    write_address,
    output wire [255:0]  write_data,
    input  wire [4095:0] bank_data,

    // tile port side
    output wire          busy,
    output wire [2:0]    tout_slots,
    output wire          s4_tout,
    output wire          s4_final,
    output wire [255:0]  s4_word,
    input  wire          load_take,
    input  wire [255:0]  load_data,

    // counter events
    output reg  [2:0]    clip_points,
    output wire [2:0]    sat_points
);

    integer h;
    integer k;

    function [2:0] count_ones;
        input [3:0] bits;
        begin
            count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
        end
    endfunction

    // Edge 0: acceptance register
    reg          a0_update;
    reg          a0_sweep;
    reg  [1:0]   a0_pol;
    reg  [12:0]  a0_v;
    reg  [10:0]  a0_uword;
    reg  [3:0]   a0_mask;
    reg  [11:0]  a0_word;
    reg          a0_loaded;
    reg          a0_tout;
    wire [255:0] a0_data;

    // The data register loads only at a grant or a LOAD word, and a sweep slot takes
    // no grant, so its data are picked by the heads' arbitration and the sweep grant
    // alone, without waiting for the grants that these two make.
    reg  [255:0] grant_data;
    reg  [1:0]   grant_pol;
    reg  [12:0]  grant_v;
    reg  [10:0]  grant_uword;
    reg  [3:0]   grant_mask;

    always @(*) begin
        grant_data  = 256'd0;
        grant_pol   = 2'd0;
        grant_v     = 13'd0;
        grant_uword = 11'd0;
        grant_mask  = 4'd0;
        for (h = 0; h < 4; h = h + 1) begin
            if (data_select[h])
                grant_data = grant_data | head_data[256*h +: 256];
            if (grant[h]) begin
                grant_pol   = grant_pol | head_pol[2*h +: 2];
                grant_v     = grant_v | head_v[13*h +: 13];
                grant_uword = grant_uword | head_uword[11*h +: 11];
                grant_mask  = grant_mask | head_mask[4*h +: 4];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            a0_update <= 1'b0;
            a0_sweep  <= 1'b0;
            a0_loaded <= 1'b0;
            a0_tout   <= 1'b0;
        end else begin
            a0_update <= |grant;
            a0_sweep  <= sweep_grant;
            a0_loaded <= load_take;
            a0_tout   <= sweep_grant && slot_tout;
        end
        a0_pol   <= grant_pol;
        a0_v     <= grant_v;
        a0_uword <= grant_uword;
        a0_mask  <= grant_mask;
        a0_word  <= slot_word;
    end

    top_gated_register #(
        .WIDTH (256)
    ) u_a0_data (
        .clk         (clk),
        .enable      (|grant || load_take),
        .test_enable (test_enable),
        .d           (sweep_grant ? load_data : grant_data),
        .q           (a0_data)
    );

    // Edge 1: bank and read address at the bank rows
    wire [13:0] tile_dv = {1'b0, a0_v} - {2'b00, tile_vt};
    wire [11:0] tile_du = {1'b0, a0_uword} - {2'b00, tile_ut4};
    wire        in_tile  = tile_dv < 14'd64 && tile_du < 12'd16;
    wire        a0_add  = a0_update && in_tile;
    wire [3:0]  a0_bank = a0_sweep ? a0_word[3:0] : tile_du[3:0];
    wire [7:0]  a0_row  = a0_sweep ? a0_word[11:4] : {a0_pol, tile_dv[5:0]};

    reg          s1_add;
    reg          s1_sweep;
    reg          s1_loaded;
    reg          s1_tout;
    reg          s1_final;
    reg  [3:0]   s1_bank;
    wire [255:0] s1_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_add      <= 1'b0;
            s1_sweep    <= 1'b0;
            s1_loaded   <= 1'b0;
            s1_tout     <= 1'b0;
            bank_read   <= 16'd0;
            clip_points <= 3'd0;
        end else begin
            s1_add      <= a0_add;
            s1_sweep    <= a0_sweep;
            s1_loaded   <= a0_loaded;
            s1_tout     <= a0_tout;
            bank_read   <= (a0_add || a0_sweep) ? 16'd1 << a0_bank : 16'd0;
            clip_points <= (a0_update && !in_tile) ? count_ones(a0_mask) : 3'd0;
        end
        s1_final     <= a0_word == 12'hFFF;
        s1_bank      <= a0_bank;
        read_address <= a0_row;
    end

    top_gated_register #(
        .WIDTH (256)
    ) u_s1_data (
        .clk         (clk),
        .enable      (a0_add || a0_loaded),
        .test_enable (test_enable),
        .d           (a0_data),
        .q           (s1_data)
    );

    // Edge 2: bank read
    reg          s2_add;
    reg          s2_sweep;
    reg          s2_loaded;
    reg          s2_tout;
    reg          s2_final;
    reg  [3:0]   s2_bank;
    reg  [7:0]   s2_row;
    wire [255:0] s2_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_add   <= 1'b0;
            s2_sweep <= 1'b0;
            s2_loaded <= 1'b0;
            s2_tout  <= 1'b0;
        end else begin
            s2_add   <= s1_add;
            s2_sweep <= s1_sweep;
            s2_loaded <= s1_loaded;
            s2_tout  <= s1_tout;
        end
        s2_final <= s1_final;
        s2_bank  <= s1_bank;
        s2_row   <= read_address;
    end

    top_gated_register #(
        .WIDTH (256)
    ) u_s2_data (
        .clk         (clk),
        .enable      (s1_add || s1_loaded),
        .test_enable (test_enable),
        .d           (s1_data),
        .q           (s2_data)
    );

    // Edge 3: crossbar level 1, one 4:1 per group of four banks
    reg          s3_add;
    reg          s3_sweep;
    reg          s3_loaded;
    reg          s3_tout;
    reg          s3_final;
    reg  [3:0]   s3_bank;
    reg  [7:0]   s3_row;
    wire [255:0] s3_data;
    wire [255:0] group_word [0:3];

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            top_gated_register #(
                .WIDTH (256)
            ) u_level1 (
                .clk         (clk),
                .enable      ((s2_add || s2_sweep) && s2_bank[3:2] == group),
                .test_enable (test_enable),
                .d           (bank_data[1024*group + 256*s2_bank[1:0] +: 256]),
                .q           (group_word[group])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_add   <= 1'b0;
            s3_sweep <= 1'b0;
            s3_loaded <= 1'b0;
            s3_tout  <= 1'b0;
        end else begin
            s3_add   <= s2_add;
            s3_sweep <= s2_sweep;
            s3_loaded <= s2_loaded;
            s3_tout  <= s2_tout;
        end
        s3_final <= s2_final;
        s3_bank  <= s2_bank;
        s3_row   <= s2_row;
    end

    top_gated_register #(
        .WIDTH (256)
    ) u_s3_data (
        .clk         (clk),
        .enable      (s2_add || s2_loaded),
        .test_enable (test_enable),
        .d           (s2_data),
        .q           (s3_data)
    );

    // Edge 4: crossbar level 2
    reg          s4_add;
    reg          s4_sweep;
    reg          s4_loaded;
    reg          s4_tout_q;
    reg          s4_final_q;
    reg  [3:0]   s4_bank;
    reg  [7:0]   s4_row;
    wire [255:0] s4_data;
    wire [255:0] s4_old;

    top_gated_register #(
        .WIDTH (256)
    ) u_level2 (
        .clk         (clk),
        .enable      (s3_add || s3_sweep),
        .test_enable (test_enable),
        .d           (group_word[s3_bank[3:2]]),
        .q           (s4_old)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_add    <= 1'b0;
            s4_sweep  <= 1'b0;
            s4_loaded <= 1'b0;
            s4_tout_q <= 1'b0;
        end else begin
            s4_add    <= s3_add;
            s4_sweep  <= s3_sweep;
            s4_loaded <= s3_loaded;
            s4_tout_q <= s3_tout;
        end
        s4_final_q <= s3_final && s3_sweep;
        s4_bank    <= s3_bank;
        s4_row     <= s3_row;
    end

    top_gated_register #(
        .WIDTH (256)
    ) u_s4_data (
        .clk         (clk),
        .enable      (s3_add || s3_loaded),
        .test_enable (test_enable),
        .d           (s3_data),
        .q           (s4_data)
    );

    assign s4_tout  = s4_tout_q;
    assign s4_final = s4_final_q && s4_sweep;
    assign s4_word  = s4_old;

    // Edge 5: saturating add, or the sweep's loaded word or zero
    reg  [255:0] sum;
    reg  [3:0]   sum_saturated;
    reg  [32:0]  part_sum;
    reg  [7:0]   part_saturated;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            part_sum = {s4_old[32*k + 31], s4_old[32*k +: 32]} + {s4_data[32*k + 31], s4_data[32*k +: 32]};
            part_saturated[k] = part_sum[32] != part_sum[31];
            if (part_saturated[k])
                sum[32*k +: 32] = part_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
            else
                sum[32*k +: 32] = part_sum[31:0];
        end
        for (k = 0; k < 4; k = k + 1)
            sum_saturated[k] = part_saturated[2*k] || part_saturated[2*k + 1];
    end

    wire [255:0] next_write = (s4_add || s4_loaded) ? (s4_add ? sum : s4_data) : 256'd0;
    reg  [3:0]   saturated_q;

    top_gated_register #(
        .WIDTH (256)
    ) u_write_data (
        .clk         (clk),
        .enable      (s4_add || s4_sweep),
        .test_enable (test_enable),
        .d           (next_write),
        .q           (write_data)
    );

    reg s5_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_write  <= 16'd0;
            saturated_q <= 4'd0;
            s5_busy     <= 1'b0;
        end else begin
            bank_write  <= (s4_add || s4_sweep) ? 16'd1 << s4_bank : 16'd0;
            saturated_q <= s4_add ? sum_saturated : 4'd0;
            s5_busy     <= s4_add || s4_sweep;
        end
        write_address <= s4_row;
    end

    assign sat_points = count_ones(saturated_q);

    // Occupancy seen by the sweep and the tile port
    wire a0_busy = a0_update || a0_sweep;
    wire s1_busy = s1_add || s1_sweep;
    wire s2_busy = s2_add || s2_sweep;
    wire s3_busy = s3_add || s3_sweep;
    wire s4_busy = s4_add || s4_sweep;

    // A clipped update still has its points to count at edge 1
    assign busy       = a0_busy || s1_busy || s2_busy || s3_busy || s4_busy || s5_busy
                        || clip_points != 3'd0;
    assign tout_slots = count_ones({a0_tout, s1_tout, s2_tout, s3_tout}) + {2'b00, s4_tout_q};

    // No bank is read and written at one edge (rule d)
    assert property (@(posedge clk) disable iff (!rst_n)
        (bank_read & bank_write) == 16'd0);

    // No word is read while an earlier slot still has to write it (rules b and c)
    assert property (@(posedge clk) disable iff (!rst_n)
        !(|bank_read
          && ((s2_busy && s2_bank == s1_bank && s2_row == read_address)
              || (s3_busy && s3_bank == s1_bank && s3_row == read_address)
              || (s4_busy && s4_bank == s1_bank && s4_row == read_address))));

endmodule
