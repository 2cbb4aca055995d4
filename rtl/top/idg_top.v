// Gianyar-IDG top: partitions, grid tile banks, ordering unit, update lane and tile port.
module idg_top (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_noc,
    input  wire         rst_noc_n,

    input  wire [63:0]  sg0_data,
    input  wire         sg0_valid,
    input  wire         sg0_last,
    output wire         sg0_ready,
    input  wire [63:0]  sg1_data,
    input  wire         sg1_valid,
    input  wire         sg1_last,
    output wire         sg1_ready,
    input  wire [63:0]  sg2_data,
    input  wire         sg2_valid,
    input  wire         sg2_last,
    output wire         sg2_ready,
    input  wire [63:0]  sg3_data,
    input  wire         sg3_valid,
    input  wire         sg3_last,
    output wire         sg3_ready,

    input  wire [255:0] tin_data,
    input  wire         tin_valid,
    input  wire         tin_last,
    output wire         tin_ready,
    output wire [255:0] tout_data,
    output wire         tout_valid,
    output wire         tout_last,
    input  wire         tout_ready,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [127:0] scan_in,
    output wire [127:0] scan_out
);

    // Resets
    // Each pin resets its own domain through a synchronizer and reaches the other
    // domain through a two-flop synchronizer for both edges. A tile port half is held
    // while either is seen.
    wire core_rst_n;
    wire noc_rst_n;
    wire noc_pin_seen_n;
    wire core_pin_seen_n;

    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_noc_reset_sync (
        .clk       (clk_noc),
        .rst_in_n  (rst_noc_n),
        .scan_mode (scan_mode),
        .rst_out_n (noc_rst_n)
    );

    sync_2ff u_noc_reset_seen (
        .clk (clk_core),
        .d   (rst_noc_n),
        .q   (noc_pin_seen_n)
    );

    sync_2ff u_core_reset_seen (
        .clk (clk_noc),
        .d   (rst_core_n),
        .q   (core_pin_seen_n)
    );

    wire noc_abort       = !noc_pin_seen_n;
    wire core_hold       = !core_rst_n || noc_abort;
    wire core_reset_seen = !core_pin_seen_n;
    wire noc_hold        = !noc_rst_n || core_reset_seen;

    reg  [3:0] part_rst_n;

    always @(posedge clk_core)
        part_rst_n <= {4{core_rst_n}};

    // Partitions
    wire [3:0]    desc_valid_out;
    wire [63:0]   desc_seq_out;
    wire [47:0]   desc_u_out;
    wire [47:0]   desc_v_out;
    wire [3:0]    desc_credit;
    wire [3:0]    update_valid;
    wire [1023:0] update_data;
    wire [15:0]   update_mask;
    wire [7:0]    update_pol;
    wire [51:0]   update_v;
    wire [43:0]   update_uword;
    wire [3:0]    update_last;
    wire [3:0]    update_credit;
    wire [3:0]    update_drop;
    wire [7:0]    update_sat;

    idg_part u_part0 (
        .clk_core        (clk_core),
        .rst_core_n      (part_rst_n[0]),
        .sg_data         (sg0_data),
        .sg_valid        (sg0_valid),
        .sg_last         (sg0_last),
        .sg_ready        (sg0_ready),
        .upd_desc_valid  (desc_valid_out[0]),
        .upd_desc_seq    (desc_seq_out[15:0]),
        .upd_desc_u      (desc_u_out[11:0]),
        .upd_desc_v      (desc_v_out[11:0]),
        .upd_desc_credit (desc_credit[0]),
        .upd_valid       (update_valid[0]),
        .upd_data        (update_data[255:0]),
        .upd_mask        (update_mask[3:0]),
        .upd_pol         (update_pol[1:0]),
        .upd_v           (update_v[12:0]),
        .upd_uword       (update_uword[10:0]),
        .upd_seq         (),
        .upd_last        (update_last[0]),
        .upd_credit      (update_credit[0]),
        .upd_drop        (update_drop[0]),
        .upd_sat         (update_sat[1:0]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[19:0]),
        .scan_out        (scan_out[19:0])
    );

    idg_part u_part1 (
        .clk_core        (clk_core),
        .rst_core_n      (part_rst_n[1]),
        .sg_data         (sg1_data),
        .sg_valid        (sg1_valid),
        .sg_last         (sg1_last),
        .sg_ready        (sg1_ready),
        .upd_desc_valid  (desc_valid_out[1]),
        .upd_desc_seq    (desc_seq_out[31:16]),
        .upd_desc_u      (desc_u_out[23:12]),
        .upd_desc_v      (desc_v_out[23:12]),
        .upd_desc_credit (desc_credit[1]),
        .upd_valid       (update_valid[1]),
        .upd_data        (update_data[511:256]),
        .upd_mask        (update_mask[7:4]),
        .upd_pol         (update_pol[3:2]),
        .upd_v           (update_v[25:13]),
        .upd_uword       (update_uword[21:11]),
        .upd_seq         (),
        .upd_last        (update_last[1]),
        .upd_credit      (update_credit[1]),
        .upd_drop        (update_drop[1]),
        .upd_sat         (update_sat[3:2]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[39:20]),
        .scan_out        (scan_out[39:20])
    );

    idg_part u_part2 (
        .clk_core        (clk_core),
        .rst_core_n      (part_rst_n[2]),
        .sg_data         (sg2_data),
        .sg_valid        (sg2_valid),
        .sg_last         (sg2_last),
        .sg_ready        (sg2_ready),
        .upd_desc_valid  (desc_valid_out[2]),
        .upd_desc_seq    (desc_seq_out[47:32]),
        .upd_desc_u      (desc_u_out[35:24]),
        .upd_desc_v      (desc_v_out[35:24]),
        .upd_desc_credit (desc_credit[2]),
        .upd_valid       (update_valid[2]),
        .upd_data        (update_data[767:512]),
        .upd_mask        (update_mask[11:8]),
        .upd_pol         (update_pol[5:4]),
        .upd_v           (update_v[38:26]),
        .upd_uword       (update_uword[32:22]),
        .upd_seq         (),
        .upd_last        (update_last[2]),
        .upd_credit      (update_credit[2]),
        .upd_drop        (update_drop[2]),
        .upd_sat         (update_sat[5:4]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[59:40]),
        .scan_out        (scan_out[59:40])
    );

    idg_part u_part3 (
        .clk_core        (clk_core),
        .rst_core_n      (part_rst_n[3]),
        .sg_data         (sg3_data),
        .sg_valid        (sg3_valid),
        .sg_last         (sg3_last),
        .sg_ready        (sg3_ready),
        .upd_desc_valid  (desc_valid_out[3]),
        .upd_desc_seq    (desc_seq_out[63:48]),
        .upd_desc_u      (desc_u_out[47:36]),
        .upd_desc_v      (desc_v_out[47:36]),
        .upd_desc_credit (desc_credit[3]),
        .upd_valid       (update_valid[3]),
        .upd_data        (update_data[1023:768]),
        .upd_mask        (update_mask[15:12]),
        .upd_pol         (update_pol[7:6]),
        .upd_v           (update_v[51:39]),
        .upd_uword       (update_uword[43:33]),
        .upd_seq         (),
        .upd_last        (update_last[3]),
        .upd_credit      (update_credit[3]),
        .upd_drop        (update_drop[3]),
        .upd_sat         (update_sat[7:6]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[79:60]),
        .scan_out        (scan_out[79:60])
    );

    // The top's own chains are stitched in the layout
    assign scan_out[127:80] = 48'd0;

    // Update ports
    wire [3:0]    desc_valid;
    wire [63:0]   desc_seq;
    wire [47:0]   desc_u;
    wire [47:0]   desc_v;
    wire [3:0]    desc_take;
    wire [3:0]    desc_arrived;
    wire [3:0]    head_valid;
    wire [1023:0] head_data;
    wire [15:0]   head_mask;
    wire [7:0]    head_pol;
    wire [51:0]   head_v;
    wire [43:0]   head_uword;
    wire [3:0]    head_last;
    wire [3:0]    head_pop;
    wire [3:0]    second_follows;
    wire [3:0]    part_drop;
    wire [7:0]    part_sat;

    top_part_link u_link0 (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .upd_desc_valid  (desc_valid_out[0]),
        .upd_desc_seq    (desc_seq_out[15:0]),
        .upd_desc_u      (desc_u_out[11:0]),
        .upd_desc_v      (desc_v_out[11:0]),
        .upd_desc_credit (desc_credit[0]),
        .upd_valid       (update_valid[0]),
        .upd_data        (update_data[255:0]),
        .upd_mask        (update_mask[3:0]),
        .upd_pol         (update_pol[1:0]),
        .upd_v           (update_v[12:0]),
        .upd_uword       (update_uword[10:0]),
        .upd_last        (update_last[0]),
        .upd_credit      (update_credit[0]),
        .upd_drop        (update_drop[0]),
        .upd_sat         (update_sat[1:0]),
        .desc_valid      (desc_valid[0]),
        .desc_seq        (desc_seq[15:0]),
        .desc_u          (desc_u[11:0]),
        .desc_v          (desc_v[11:0]),
        .desc_take       (desc_take[0]),
        .desc_arrived    (desc_arrived[0]),
        .head_valid      (head_valid[0]),
        .head_mask       (head_mask[3:0]),
        .head_pol        (head_pol[1:0]),
        .head_v          (head_v[12:0]),
        .head_uword      (head_uword[10:0]),
        .head_last       (head_last[0]),
        .head_pop        (head_pop[0]),
        .head_data       (head_data[255:0]),
        .second_follows  (second_follows[0]),
        .drop_pulse      (part_drop[0]),
        .sat_pulse       (part_sat[1:0])
    );

    top_part_link u_link1 (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .upd_desc_valid  (desc_valid_out[1]),
        .upd_desc_seq    (desc_seq_out[31:16]),
        .upd_desc_u      (desc_u_out[23:12]),
        .upd_desc_v      (desc_v_out[23:12]),
        .upd_desc_credit (desc_credit[1]),
        .upd_valid       (update_valid[1]),
        .upd_data        (update_data[511:256]),
        .upd_mask        (update_mask[7:4]),
        .upd_pol         (update_pol[3:2]),
        .upd_v           (update_v[25:13]),
        .upd_uword       (update_uword[21:11]),
        .upd_last        (update_last[1]),
        .upd_credit      (update_credit[1]),
        .upd_drop        (update_drop[1]),
        .upd_sat         (update_sat[3:2]),
        .desc_valid      (desc_valid[1]),
        .desc_seq        (desc_seq[31:16]),
        .desc_u          (desc_u[23:12]),
        .desc_v          (desc_v[23:12]),
        .desc_take       (desc_take[1]),
        .desc_arrived    (desc_arrived[1]),
        .head_valid      (head_valid[1]),
        .head_mask       (head_mask[7:4]),
        .head_pol        (head_pol[3:2]),
        .head_v          (head_v[25:13]),
        .head_uword      (head_uword[21:11]),
        .head_last       (head_last[1]),
        .head_pop        (head_pop[1]),
        .head_data       (head_data[511:256]),
        .second_follows  (second_follows[1]),
        .drop_pulse      (part_drop[1]),
        .sat_pulse       (part_sat[3:2])
    );

    top_part_link u_link2 (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .upd_desc_valid  (desc_valid_out[2]),
        .upd_desc_seq    (desc_seq_out[47:32]),
        .upd_desc_u      (desc_u_out[35:24]),
        .upd_desc_v      (desc_v_out[35:24]),
        .upd_desc_credit (desc_credit[2]),
        .upd_valid       (update_valid[2]),
        .upd_data        (update_data[767:512]),
        .upd_mask        (update_mask[11:8]),
        .upd_pol         (update_pol[5:4]),
        .upd_v           (update_v[38:26]),
        .upd_uword       (update_uword[32:22]),
        .upd_last        (update_last[2]),
        .upd_credit      (update_credit[2]),
        .upd_drop        (update_drop[2]),
        .upd_sat         (update_sat[5:4]),
        .desc_valid      (desc_valid[2]),
        .desc_seq        (desc_seq[47:32]),
        .desc_u          (desc_u[35:24]),
        .desc_v          (desc_v[35:24]),
        .desc_take       (desc_take[2]),
        .desc_arrived    (desc_arrived[2]),
        .head_valid      (head_valid[2]),
        .head_mask       (head_mask[11:8]),
        .head_pol        (head_pol[5:4]),
        .head_v          (head_v[38:26]),
        .head_uword      (head_uword[32:22]),
        .head_last       (head_last[2]),
        .head_pop        (head_pop[2]),
        .head_data       (head_data[767:512]),
        .second_follows  (second_follows[2]),
        .drop_pulse      (part_drop[2]),
        .sat_pulse       (part_sat[5:4])
    );

    top_part_link u_link3 (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .upd_desc_valid  (desc_valid_out[3]),
        .upd_desc_seq    (desc_seq_out[63:48]),
        .upd_desc_u      (desc_u_out[47:36]),
        .upd_desc_v      (desc_v_out[47:36]),
        .upd_desc_credit (desc_credit[3]),
        .upd_valid       (update_valid[3]),
        .upd_data        (update_data[1023:768]),
        .upd_mask        (update_mask[15:12]),
        .upd_pol         (update_pol[7:6]),
        .upd_v           (update_v[51:39]),
        .upd_uword       (update_uword[43:33]),
        .upd_last        (update_last[3]),
        .upd_credit      (update_credit[3]),
        .upd_drop        (update_drop[3]),
        .upd_sat         (update_sat[7:6]),
        .desc_valid      (desc_valid[3]),
        .desc_seq        (desc_seq[63:48]),
        .desc_u          (desc_u[47:36]),
        .desc_v          (desc_v[47:36]),
        .desc_take       (desc_take[3]),
        .desc_arrived    (desc_arrived[3]),
        .head_valid      (head_valid[3]),
        .head_mask       (head_mask[15:12]),
        .head_pol        (head_pol[7:6]),
        .head_v          (head_v[51:39]),
        .head_uword      (head_uword[43:33]),
        .head_last       (head_last[3]),
        .head_pop        (head_pop[3]),
        .head_data       (head_data[1023:768]),
        .second_follows  (second_follows[3]),
        .drop_pulse      (part_drop[3]),
        .sat_pulse       (part_sat[7:6])
    );

    // Ordering unit
    wire [3:0]   grant;
    wire [3:0]   data_select;
    wire         sweep_grant;
    wire         tile_current;
    wire         tile_aborted;
    wire [15:0]  tile_first;
    wire [15:0]  tile_last;
    wire [11:0]  tile_vt;
    wire [9:0]   tile_ut4;
    wire         origin_pending;
    wire         sweeping;
    wire [11:0]  sweep_word;
    wire         sweep_request;
    wire         sweep_start;
    wire [15:0]  sweep_first;
    wire         expected_past_last;
    wire         event_desc_drop;
    wire [3:0]   event_cut;
    wire         event_retire;
    wire [15:0]  event_skip;

    top_order_unit u_order (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .desc_valid         (desc_valid),
        .desc_seq           (desc_seq),
        .desc_u             (desc_u),
        .desc_v             (desc_v),
        .desc_arrived       (desc_arrived),
        .desc_take          (desc_take),
        .head_valid         (head_valid),
        .head_pol           (head_pol),
        .head_v             (head_v),
        .head_uword         (head_uword),
        .head_last          (head_last),
        .second_follows     (second_follows),
        .head_pop           (head_pop),
        .grant              (grant),
        .data_select        (data_select),
        .tile_current       (tile_current),
        .tile_aborted       (tile_aborted),
        .tile_first         (tile_first),
        .tile_last          (tile_last),
        .tile_vt            (tile_vt),
        .tile_ut4           (tile_ut4),
        .origin_pending     (origin_pending),
        .sweeping           (sweeping),
        .sweep_word         (sweep_word),
        .sweep_request      (sweep_request),
        .sweep_grant        (sweep_grant),
        .sweep_start        (sweep_start),
        .sweep_first        (sweep_first),
        .noc_abort          (noc_abort),
        .expected_past_last (expected_past_last),
        .event_desc_drop    (event_desc_drop),
        .event_cut          (event_cut),
        .event_retire       (event_retire),
        .event_skip         (event_skip)
    );

    // Tile sequencing
    wire [3:0]   tin_count;
    wire [258:0] tin_head;
    wire         tin_pop;
    wire [4:0]   tout_free;
    wire         tout_push;
    wire [256:0] tout_word;
    wire         slot_tout;
    wire         lane_busy;
    wire [2:0]   lane_tout_slots;
    wire         lane_s4_tout;
    wire         lane_s4_final;
    wire [255:0] lane_s4_word;
    wire         load_take;
    wire [2:0]   clip_points;
    wire [2:0]   sat_points;

    top_tile_control u_tile (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .noc_abort          (noc_abort),
        .tin_count          (tin_count),
        .tin_kind           (tin_head[258:257]),
        .tin_end            (tin_head[256]),
        .tin_origin         ({tin_head[231:178], tin_head[175]}),
        .tin_pop            (tin_pop),
        .tout_free          (tout_free),
        .tout_push          (tout_push),
        .tout_word          (tout_word),
        .tile_current       (tile_current),
        .tile_aborted       (tile_aborted),
        .tile_first         (tile_first),
        .tile_last          (tile_last),
        .tile_vt            (tile_vt),
        .tile_ut4           (tile_ut4),
        .origin_pending     (origin_pending),
        .sweeping           (sweeping),
        .sweep_word         (sweep_word),
        .sweep_request      (sweep_request),
        .sweep_grant        (sweep_grant),
        .sweep_start        (sweep_start),
        .sweep_first        (sweep_first),
        .expected_past_last (expected_past_last),
        .event_desc_drop    (event_desc_drop),
        .event_cut          (event_cut),
        .event_retire       (event_retire),
        .event_skip         (event_skip),
        .slot_tout          (slot_tout),
        .lane_busy          (lane_busy),
        .lane_tout_slots    (lane_tout_slots),
        .lane_s4_tout       (lane_s4_tout),
        .lane_s4_final      (lane_s4_final),
        .lane_s4_data       (lane_s4_word),
        .load_take          (load_take),
        .clip_points        (clip_points),
        .sat_points         (sat_points),
        .part_drop          (part_drop),
        .part_sat           (part_sat)
    );

    // Update lane
    wire [15:0]   bank_read;
    wire [15:0]   bank_write;
    wire [7:0]    read_address;
    wire [7:0]    write_address;
    wire [255:0]  write_data;
    wire [4095:0] bank_data;

    top_update_lane u_lane (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .grant         (grant),
        .data_select   (data_select),
        .head_data     (head_data),
        .head_mask     (head_mask),
        .head_pol      (head_pol),
        .head_v        (head_v),
        .head_uword    (head_uword),
        .sweep_grant   (sweep_grant),
        .slot_word     (sweep_word),
        .slot_tout     (slot_tout),
        .tile_vt       (tile_vt),
        .tile_ut4      (tile_ut4),
        .bank_read     (bank_read),
        .read_address  (read_address),
        .bank_write    (bank_write),
        .write_address (write_address),
        .write_data    (write_data),
        .bank_data     (bank_data),
        .busy          (lane_busy),
        .tout_slots    (lane_tout_slots),
        .s4_tout       (lane_s4_tout),
        .s4_final      (lane_s4_final),
        .s4_word       (lane_s4_word),
        .load_take     (load_take),
        .load_data     (tin_head[255:0]),
        .clip_points   (clip_points),
        .sat_points    (sat_points)
    );

    // Grid tile banks
    // Each bank takes the write address when it writes and the read address otherwise.

    sram_256x256 u_bank0 (
        .clk        (clk_core),
        .enable     (bank_read[0] || bank_write[0]),
        .write      (bank_write[0]),
        .address    (bank_write[0] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[255:0])
    );

    sram_256x256 u_bank1 (
        .clk        (clk_core),
        .enable     (bank_read[1] || bank_write[1]),
        .write      (bank_write[1]),
        .address    (bank_write[1] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[511:256])
    );

    sram_256x256 u_bank2 (
        .clk        (clk_core),
        .enable     (bank_read[2] || bank_write[2]),
        .write      (bank_write[2]),
        .address    (bank_write[2] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[767:512])
    );

    sram_256x256 u_bank3 (
        .clk        (clk_core),
        .enable     (bank_read[3] || bank_write[3]),
        .write      (bank_write[3]),
        .address    (bank_write[3] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[1023:768])
    );

    sram_256x256 u_bank4 (
        .clk        (clk_core),
        .enable     (bank_read[4] || bank_write[4]),
        .write      (bank_write[4]),
        .address    (bank_write[4] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[1279:1024])
    );

    sram_256x256 u_bank5 (
        .clk        (clk_core),
        .enable     (bank_read[5] || bank_write[5]),
        .write      (bank_write[5]),
        .address    (bank_write[5] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[1535:1280])
    );

    sram_256x256 u_bank6 (
        .clk        (clk_core),
        .enable     (bank_read[6] || bank_write[6]),
        .write      (bank_write[6]),
        .address    (bank_write[6] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[1791:1536])
    );

    sram_256x256 u_bank7 (
        .clk        (clk_core),
        .enable     (bank_read[7] || bank_write[7]),
        .write      (bank_write[7]),
        .address    (bank_write[7] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[2047:1792])
    );

    sram_256x256 u_bank8 (
        .clk        (clk_core),
        .enable     (bank_read[8] || bank_write[8]),
        .write      (bank_write[8]),
        .address    (bank_write[8] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[2303:2048])
    );

    sram_256x256 u_bank9 (
        .clk        (clk_core),
        .enable     (bank_read[9] || bank_write[9]),
        .write      (bank_write[9]),
        .address    (bank_write[9] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[2559:2304])
    );

    sram_256x256 u_bank10 (
        .clk        (clk_core),
        .enable     (bank_read[10] || bank_write[10]),
        .write      (bank_write[10]),
        .address    (bank_write[10] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[2815:2560])
    );

    sram_256x256 u_bank11 (
        .clk        (clk_core),
        .enable     (bank_read[11] || bank_write[11]),
        .write      (bank_write[11]),
        .address    (bank_write[11] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[3071:2816])
    );

    sram_256x256 u_bank12 (
        .clk        (clk_core),
        .enable     (bank_read[12] || bank_write[12]),
        .write      (bank_write[12]),
        .address    (bank_write[12] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[3327:3072])
    );

    sram_256x256 u_bank13 (
        .clk        (clk_core),
        .enable     (bank_read[13] || bank_write[13]),
        .write      (bank_write[13]),
        .address    (bank_write[13] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[3583:3328])
    );

    sram_256x256 u_bank14 (
        .clk        (clk_core),
        .enable     (bank_read[14] || bank_write[14]),
        .write      (bank_write[14]),
        .address    (bank_write[14] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[3839:3584])
    );

    sram_256x256 u_bank15 (
        .clk        (clk_core),
        .enable     (bank_read[15] || bank_write[15]),
        .write      (bank_write[15]),
        .address    (bank_write[15] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_data[4095:3840])
    );

    // Tile port
    wire         tin_write;
    wire [258:0] tin_word;
    wire [3:0]   tin_free;
    wire [4:0]   tout_count;
    wire [256:0] tout_head;
    wire         tout_read;

    top_tin_port u_tin_port (
        .clk         (clk_noc),
        .rst_pin_n   (rst_noc_n),
        .rst_n       (noc_rst_n),
        .hold        (noc_hold),
        .test_enable (scan_en),
        .tin_data    (tin_data),
        .tin_valid   (tin_valid),
        .tin_last    (tin_last),
        .tin_ready   (tin_ready),
        .fifo_write  (tin_write),
        .fifo_word   (tin_word),
        .fifo_free   (tin_free)
    );

    top_tile_fifo #(
        .WIDTH (259),
        .ADDR  (3)
    ) u_tin_fifo (
        .test_enable (scan_en),
        .wr_clk      (clk_noc),
        .wr_hold     (noc_hold),
        .wr_en       (tin_write),
        .wr_data     (tin_word),
        .wr_free     (tin_free),
        .rd_clk      (clk_core),
        .rd_hold     (core_hold),
        .rd_en       (tin_pop),
        .rd_data     (tin_head),
        .rd_count    (tin_count)
    );

    top_tile_fifo #(
        .WIDTH (257),
        .ADDR  (4)
    ) u_tout_fifo (
        .test_enable (scan_en),
        .wr_clk      (clk_core),
        .wr_hold     (core_hold),
        .wr_en       (tout_push),
        .wr_data     (tout_word),
        .wr_free     (tout_free),
        .rd_clk      (clk_noc),
        .rd_hold     (noc_hold),
        .rd_en       (tout_read),
        .rd_data     (tout_head),
        .rd_count    (tout_count)
    );

    top_tout_port u_tout_port (
        .clk             (clk_noc),
        .rst_pin_n       (rst_noc_n),
        .rst_n           (noc_rst_n),
        .hold            (noc_hold),
        .core_reset_seen (core_reset_seen),
        .test_enable     (scan_en),
        .fifo_count      (tout_count),
        .fifo_word       (tout_head),
        .fifo_read       (tout_read),
        .tout_data       (tout_data),
        .tout_valid      (tout_valid),
        .tout_last       (tout_last),
        .tout_ready      (tout_ready)
    );

endmodule
