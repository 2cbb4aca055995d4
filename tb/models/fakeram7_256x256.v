// Simulation model of the 256x256 SRAM macro: synchronous read, plain write
module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

    // Chip-enable rule of the grid tile banks
    // The bench may not reach inside the design, so the banks' own model checks
    // their enable. Every read must be written back to the same address four
    // edges later, and every write must have had that read. A core reset may
    // cut the lane between the two, so a read that is never written back is
    // allowed only where the bank then stays idle, as it does through a reset.
    // In scan shift the lane's registers hold shifted patterns, so the
    // simulation of that mode turns the rule off with +no_bank_enable_rule.
    localparam integer TURN = 4;
    localparam integer QUIET = 12;

    reg rule_on = 1'b1;
    initial begin
        if ($test$plusargs("no_bank_enable_rule"))
            rule_on = 1'b0;
    end

    integer edges = 0;
    integer quiet_until = -1;
    reg [TURN-1:0] read_history = {TURN{1'b0}};
    reg [8*TURN-1:0] address_history = {8*TURN{1'b0}};

    always @(posedge clk) begin : enable_rule
        reg access;
        reg write;
        reg written_back;
        access = ce_in === 1'b1;
        write = access && we_in === 1'b1;
        written_back = write && addr_in === address_history[8*TURN-1 -: 8];
        edges = edges + 1;

        // The first edges have no history, and a random start may write there
        if (rule_on && write && edges > TURN && !(read_history[TURN-1] && written_back))
            $fatal(1, "%m wrote address %h without reading it %0d edges before", addr_in, TURN);

        if (read_history[TURN-1] && !written_back)
            quiet_until = edges + QUIET;
        if (rule_on && access && edges <= quiet_until)
            $fatal(1, "%m enabled within %0d edges of a read that was not written back", QUIET);

        read_history = {read_history[TURN-2:0], access && !write};
        address_history = {address_history[8*TURN-9:0], addr_in};
    end

endmodule
