// ============================================================================
// scan_tb.sv
// Scan shift testbench for one stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int CYCLES = `SCAN_CYCLES;

    logic              core_clk = 1'b0;
    logic              ring_clk = 1'b0;
    logic              scan_en  = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    `include "scan_dut.svh"

    // Stimulus generator
    logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

    function automatic logic next_bit();
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state[0];
    endfunction

    // Clock pattern
    // With SCAN_SPLIT set, every fourth cycle pulses one clock alone, which
    // shows a chain that shifts on a clock other than the one it is listed on.
    function automatic logic [1:0] pulses(int cycle);
        if (`SCAN_SPLIT && cycle % 8 == 3)
            return 2'b01;
        if (`SCAN_SPLIT && cycle % 8 == 7)
            return 2'b10;
        return 2'b11;
    endfunction

    // Shift
    int trace;
    logic [1:0] mask;

    initial begin
        trace = $fopen(`SCAN_TRACE, "w");
        if (trace == 0) begin
            $display("scan_tb: cannot open %s", `SCAN_TRACE);
            $fatal(1);
        end
        scan_en = 1'b1;
        #10;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = next_bit();
            mask = pulses(cycle);
            #1;
            $fwrite(trace, "%b %h %h\n", mask, scan_in, scan_out);
            #4;
            core_clk = mask[0];
            ring_clk = mask[1];
            #5;
            core_clk = 1'b0;
            ring_clk = 1'b0;
        end

        $fwrite(trace, "end %0d\n", CYCLES);
        $fclose(trace);
        $finish;
    end

endmodule
