// Top side of one partition's update port: descriptor queue, receive queue and credits.
// The queue entries are the top's port registers, written straight from the partition's
// output flops, so a credit loop of four cycles still carries one update per cycle.
module top_part_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // partition side
    input  wire         upd_desc_valid,
    input  wire [15:0]  upd_desc_seq,
    input  wire [11:0]  upd_desc_u,
    input  wire [11:0]  upd_desc_v,
    output reg          upd_desc_credit,
    input  wire         upd_valid,
    input  wire [255:0] upd_data,
    input  wire [3:0]   upd_mask,
    input  wire [1:0]   upd_pol,
    input  wire [12:0]  upd_v,
    input  wire [10:0]  upd_uword,
    input  wire         upd_last,
    output reg          upd_credit,
    input  wire         upd_drop,
    input  wire [1:0]   upd_sat,

    // descriptor queue head
    output wire         desc_valid,
    output wire [15:0]  desc_seq,
    output wire [11:0]  desc_u,
    output wire [11:0]  desc_v,
    input  wire         desc_take,
    output reg          desc_arrived,

    // receive queue head
    output wire         head_valid,
    output wire [255:0] head_data,
    output wire [3:0]   head_mask,
    output wire [1:0]   head_pol,
    output wire [12:0]  head_v,
    output wire [10:0]  head_uword,
    output wire         head_last,
    input  wire         head_pop,

    // the entry behind the head is the next word of the head's row
    output wire         second_follows,

    // event pulses, registered
    output reg          drop_pulse,
    output reg  [1:0]   sat_pulse
);

    // Descriptor queue
    reg  [39:0] desc_entry [0:1];
    reg         desc_write_slot;
    reg         desc_read_slot;
    reg  [1:0]  desc_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_write_slot <= 1'b0;
            desc_read_slot  <= 1'b0;
            desc_count      <= 2'd0;
            desc_arrived    <= 1'b0;
            upd_desc_credit <= 1'b0;
        end else begin
            if (upd_desc_valid)
                desc_write_slot <= !desc_write_slot;
            if (desc_take)
                desc_read_slot <= !desc_read_slot;
            desc_count      <= desc_count + {1'b0, upd_desc_valid} - {1'b0, desc_take};
            desc_arrived    <= upd_desc_valid;
            upd_desc_credit <= desc_take;
        end
    end

    always @(posedge clk) begin
        if (upd_desc_valid)
            desc_entry[desc_write_slot] <= {upd_desc_seq, upd_desc_v, upd_desc_u};
    end

    assign desc_valid   = desc_count != 2'd0;
    assign desc_seq     = desc_entry[desc_read_slot][39:24];
    assign desc_v       = desc_entry[desc_read_slot][23:12];
    assign desc_u       = desc_entry[desc_read_slot][11:0];

    // Receive queue
    // Points outside the mask are zeroed on entry, so the lane adds them as zero.
    wire [255:0] masked_data = upd_data & {{64{upd_mask[3]}}, {64{upd_mask[2]}},
                                           {64{upd_mask[1]}}, {64{upd_mask[0]}}};
    wire [286:0] write_entry = {upd_last, upd_uword, upd_v, upd_pol, upd_mask, masked_data};

    reg  [1:0]  write_slot;
    reg  [1:0]  read_slot;
    reg  [2:0]  count;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot  <= 2'd0;
            count      <= 3'd0;
            upd_credit <= 1'b0;
        end else begin
            if (upd_valid)
                write_slot <= write_slot + 1'b1;
            if (head_pop)
                read_slot <= read_slot + 2'd1;
            count      <= count + {2'b00, upd_valid} - {2'b00, head_pop};
            upd_credit <= head_pop;
        end
    end

    wire [286:0] entry_data [0:3];

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            top_gated_register #(
                .WIDTH (287)
            ) u_slot (
                .clk         (clk),
                .enable      (upd_valid && write_slot == slot),
                .test_enable (test_enable),
                .d           (write_entry),
                .q           (entry_data[slot])
            );
        end
    endgenerate

    wire [259:0] head_entry = entry_data[read_slot][259:0];

    assign head_valid = count != 3'd0;
    assign head_data  = head_entry[255:0];
    assign head_mask  = head_entry[259:256];

    // Word address of the next head, kept in flops for the ordering unit's compares
    // Both candidates are ready before the pop arrives, which only picks one.
    wire [1:0]  slot_after   = read_slot + 2'd1;
    wire [26:0] keep_address = (upd_valid && write_slot == read_slot)
                               ? write_entry[286:260] : entry_data[read_slot][286:260];
    wire [26:0] next_address = (upd_valid && write_slot == slot_after)
                               ? write_entry[286:260] : entry_data[slot_after][286:260];
    reg  [26:0] head_address;

    always @(posedge clk)
        head_address <= head_pop ? next_address : keep_address;

    assign head_pol   = head_address[1:0];
    assign head_v     = head_address[14:2];
    assign head_uword = head_address[25:15];
    assign head_last  = head_address[26];

    // Whether the entry behind the head is the next word of the head's row
    // The ordering unit judges that entry a cycle ahead where it is, so that a
    // backlogged queue can be served in successive cycles. The answer is taken before
    // the flops for both heads that the pop can leave, and the pop picks one after
    // them, which keeps the pop's fan-out small.
    wire [1:0]  slot_later    = read_slot + 2'd2;
    wire [25:0] later_address = (upd_valid && write_slot == slot_later)
                                ? write_entry[285:260] : entry_data[slot_later][285:260];
    wire [2:0]  count_in      = count + {2'b00, upd_valid};
    wire        keep_follows  = count_in >= 3'd2 && next_address[14:0] == keep_address[14:0]
                                && next_address[25:15] == keep_address[25:15] + 11'd1;
    wire        pop_follows   = count_in >= 3'd3 && later_address[14:0] == next_address[14:0]
                                && later_address[25:15] == next_address[25:15] + 11'd1;
    reg  [1:0]  follows_q;
    reg         popped;

    always @(posedge clk) begin
        if (!rst_n) begin
            follows_q <= 2'b00;
            popped    <= 1'b0;
        end else begin
            follows_q <= {pop_follows, keep_follows};
            popped    <= head_pop;
        end
    end

    assign second_follows = follows_q[popped];

    // Event pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_pulse <= 1'b0;
            sat_pulse  <= 2'b00;
        end else begin
            drop_pulse <= upd_drop;
            sat_pulse  <= upd_sat;
        end
    end

endmodule
