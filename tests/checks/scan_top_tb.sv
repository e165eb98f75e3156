// ===========================================================================
// scan_top_tb.sv - scan shift through the top's own chains
// ===========================================================================

`timescale 1ns/10ps

module scan_top_tb;

    localparam int  FIRST        = 64;
    localparam int  CHAINS       = 4;
    localparam int  MAX_CHAIN    = 1200;
    localparam int  WINDOW       = 64;
    localparam int  SHIFTS       = MAX_CHAIN + WINDOW;
    localparam real TEST_NS      = 2.5;
    localparam int  TEST_CYCLES  = 4;

    `include "top_dut.svh"

    initial test_clk = 1'b0;
    always #(TEST_NS / 2.0) test_clk = ~test_clk;

    // =======================================================================
    // Inputs
    // =======================================================================

    // Both resets stay asserted, so that the shift also shows test_mode
    // holding the synchronizers' clears off. Functional inputs stay unknown.
    initial begin
        clk       = 1'b0;
        reg_clk   = 1'b0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b1;
        scan_in   = '0;
        reg_req   = 1'bx;
        reg_write = 1'bx;
        reg_addr  = 'x;
        reg_wdata = 'x;
        in_valid  = 'x;
        in_sop    = 'x;
        in_eos    = 'x;
        in_eop    = 'x;
        in_comp   = 'x;
        in_data   = 'x;
        out_ready = 'x;
    end

    // =======================================================================
    // Shift
    // =======================================================================

    logic [31:0] pattern [CHAINS];

    // The divider's clear holds while test_mode is low. After test_mode
    // rises, rising test_clk edges 1 and 2 release the clear, edge 3 sees
    // the change to shift and starts four cycles of hold, and scan_clk[0]
    // first rises on edge 10 and then every fourth edge. Each shift acts on
    // the falling edge after edge 8 + 4k, away from every scan clock edge.
    initial begin
        $display("SCAN first=%0d chains=%0d shifts=%0d", FIRST, CHAINS, SHIFTS);
        for (int chain = 0; chain < CHAINS; chain++)
            pattern[chain] = 32'h1234_5679 + 32'h9E37_79B9 * (FIRST + chain);
        repeat (4) @(negedge test_clk);
        test_mode = 1'b1;
        repeat (8) @(posedge test_clk);
        @(negedge test_clk);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain] ^= pattern[chain] << 13;
                pattern[chain] ^= pattern[chain] >> 17;
                pattern[chain] ^= pattern[chain] << 5;
                scan_in[FIRST + chain] = pattern[chain][0];
            end
            $display("SHIFT %0d %b %b", shift, scan_out[FIRST +: CHAINS], scan_in[FIRST +: CHAINS]);
            repeat (TEST_CYCLES) @(negedge test_clk);
        end
        $display("SCAN END");
        $finish;
    end

endmodule
