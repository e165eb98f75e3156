// ===========================================================================
// scan_grain_tb.sv - scan shift through the placed partition
// ===========================================================================

`timescale 1ns/10ps

module scan_grain_tb;

    localparam int  CHAINS    = 16;
    localparam int  MAX_CHAIN = 1200;
    localparam int  WINDOW    = 64;
    localparam int  SHIFTS    = MAX_CHAIN + WINDOW;
    localparam real PERIOD_NS = 10.0;

    `include "grain_dut.svh"

    initial clk = 1'b0;
    always #(PERIOD_NS / 2.0) clk = ~clk;

    // =======================================================================
    // Inputs
    // =======================================================================

    // Functional inputs stay unknown, so that any path from them into a
    // chain shows as X at its output.
    initial begin
        rst_n         = 1'bx;
        scan_en       = 1'b1;
        scan_in       = '0;
        pix_in_valid  = 1'bx;
        pix_in_sop    = 1'bx;
        pix_in_eos    = 1'bx;
        pix_in_eop    = 1'bx;
        pix_in_comp   = 'x;
        pix_in_data   = 'x;
        pix_out_ready = 1'bx;
        gauss_rvalid  = 1'bx;
        gauss_rdata   = 'x;
        param_valid   = 1'bx;
        param_addr    = 'x;
        param_data    = 'x;
    end

    // =======================================================================
    // Shift
    // =======================================================================

    logic [31:0] pattern [CHAINS];

    // One line a shift on the falling edge: scan_out as the last rising
    // edge left it, then the scan_in bits for the next one.
    initial begin
        $display("SCAN first=0 chains=%0d shifts=%0d", CHAINS, SHIFTS);
        for (int chain = 0; chain < CHAINS; chain++)
            pattern[chain] = 32'h1234_5679 + 32'h9E37_79B9 * chain;
        @(negedge clk);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain] ^= pattern[chain] << 13;
                pattern[chain] ^= pattern[chain] >> 17;
                pattern[chain] ^= pattern[chain] << 5;
                scan_in[chain] = pattern[chain][0];
            end
            $display("SHIFT %0d %b %b", shift, scan_out, scan_in);
            @(negedge clk);
        end
        $display("SCAN END");
        $finish;
    end

endmodule
