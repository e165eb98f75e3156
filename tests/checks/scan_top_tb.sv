// ===========================================================================
// scan_top_tb.sv - scan shift through every chain of the top
// ===========================================================================

`timescale 1ns/10ps

module scan_top_tb;

    localparam int  CHAINS       = 68;
    localparam int  GRAIN_CHAINS = 16;
    localparam int  TOP_FIRST    = 64;
    localparam int  MAX_CHAIN    = 1200;
    localparam int  WINDOW       = 64;
    localparam int  SHIFTS       = MAX_CHAIN + WINDOW;
    localparam real TEST_NS      = 2.5;
    localparam int  TEST_CYCLES  = 4;
    localparam real EDGE_NS      = 0.05;
    localparam real SAMPLE_NS    = 1.25;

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

    logic [31:0]       pattern [CHAINS];
    logic [CHAINS-1:0] sent    [SHIFTS];
    logic [CHAINS-1:0] seen    [SHIFTS];

    // Each phase as it reaches its partition's clock pin, which in the
    // placed netlist is its mux output
    wire [3:1] phase_at_pin = {dut.u_grain3.clk, dut.u_grain2.clk, dut.u_grain1.clk};

    function automatic logic next_bit(int chain);
        pattern[chain] ^= pattern[chain] << 13;
        pattern[chain] ^= pattern[chain] >> 17;
        pattern[chain] ^= pattern[chain] << 5;
        return pattern[chain][0];
    endfunction

    function automatic logic on_phase(int chain, int phase);
        if (chain >= TOP_FIRST)
            return phase == 0;
        return chain / GRAIN_CHAINS == phase;
    endfunction

    // The top's chains and partition 0 count from scan_clk0 at the top's
    // registers. The divider's clear holds while test_mode is low. After
    // test_mode rises, rising test_clk edges 1 and 2 release the clear, edge
    // 3 sees the change to shift and starts four cycles of hold, and
    // scan_clk[0] first rises on edge 10 and then every fourth edge. These
    // chains shift on the falling edge after edge 8 + 4k, away from every
    // scan clock edge, and are read just before.
    task automatic shift_phase0();
        repeat (8) @(posedge test_clk);
        @(negedge test_clk);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!on_phase(chain, 0))
                    continue;
                seen[shift][chain] = scan_out[chain];
                scan_in[chain]     = next_bit(chain);
                sent[shift][chain] = scan_in[chain];
            end
            repeat (TEST_CYCLES) @(negedge test_clk);
        end
    endtask

    // Partitions 1 to 3 count from their phase at the lockup latches, which
    // share the partition's clock net in the placed netlist, and their
    // budget lets the chain inputs change with the edge itself. They change
    // 50 ps after it, clear of the simulator's ordering at the edge, and are
    // read 1.25 ns after it, once the partition has taken the edge.
    task automatic shift_phase(int phase);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            @(posedge phase_at_pin[phase]);
            #(EDGE_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!on_phase(chain, phase))
                    continue;
                scan_in[chain]     = next_bit(chain);
                sent[shift][chain] = scan_in[chain];
            end
            #(SAMPLE_NS - EDGE_NS);
            for (int chain = 0; chain < CHAINS; chain++)
                if (on_phase(chain, phase))
                    seen[shift][chain] = scan_out[chain];
        end
    endtask

    initial begin
        $display("SCAN first=0 chains=%0d shifts=%0d", CHAINS, SHIFTS);
        for (int chain = 0; chain < CHAINS; chain++)
            pattern[chain] = 32'h1234_5679 + 32'h9E37_79B9 * chain;
        repeat (4) @(negedge test_clk);
        test_mode = 1'b1;
        fork
            shift_phase0();
            shift_phase(1);
            shift_phase(2);
            shift_phase(3);
        join
        for (int shift = 0; shift < SHIFTS; shift++)
            $display("SHIFT %0d %b %b", shift, seen[shift], sent[shift]);
        $display("SCAN END");
        $finish;
    end

endmodule
