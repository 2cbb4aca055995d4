// Register values after each reset of the top bench
`timescale 1ns/1ps

// Sign-off's bench may not reach inside the design, so this module runs as a
// second top beside idg_top_tb, in the project's own simulator runs only.
module idg_top_registers;

    bit core_in_noc_reset = 1'b0;
    bit noc_in_core_reset = 1'b0;

    task automatic expect_zero(string name, logic [11:0] value, string after);
        if (value !== '0)
            $fatal(1, "%s is %h after %s, expected 0", name, value, after);
    endtask

    always @(negedge idg_top_tb.rst_noc_n) begin
        core_in_noc_reset = !idg_top_tb.rst_core_n;
        noc_in_core_reset = 1'b1;
    end

    always @(negedge idg_top_tb.rst_core_n) begin
        noc_in_core_reset = !idg_top_tb.rst_noc_n;
        core_in_noc_reset = 1'b1;
    end

    // NoC reset, alone or together with the core reset
    always @(posedge idg_top_tb.rst_noc_n) begin
        string after;
        after = core_in_noc_reset ? "both resets" : "a NoC reset alone";
        expect_zero("u_tin_port.in_packet", 12'(idg_top_tb.dut.u_tin_port.in_packet), after);
        expect_zero("u_tin_port.loading", 12'(idg_top_tb.dut.u_tin_port.loading), after);
        expect_zero("u_tin_port.counted", 12'(idg_top_tb.dut.u_tin_port.counted), after);
        expect_zero("u_tin_port.load_count", idg_top_tb.dut.u_tin_port.load_count, after);
        $display("INFO registers at reset values after %s, %0.3f ns", after, $realtime);
    end

    // Core reset alone, which keeps the packet framing
    always @(posedge idg_top_tb.rst_core_n) begin
        if (!noc_in_core_reset) begin
            expect_zero("u_tin_port.loading", 12'(idg_top_tb.dut.u_tin_port.loading), "a core reset alone");
            expect_zero("u_tin_port.counted", 12'(idg_top_tb.dut.u_tin_port.counted), "a core reset alone");
            $display("INFO registers at reset values after a core reset alone, %0.3f ns", $realtime);
        end
    end

endmodule
