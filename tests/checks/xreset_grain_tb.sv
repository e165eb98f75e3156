// ===========================================================================
// xreset_grain_tb.sv - four-state reset check of the fgs_grain RTL
// ===========================================================================

`timescale 1ns/10ps

module xreset_grain_tb;

    localparam real CLK_NS     = 0.7407;
    localparam int  RST_CYCLES = 16;
    localparam int  SETTLE     = 2;
    localparam int  WATCH      = 200;
    localparam int  CONTROLS   = 30;

    `include "grain_dut.svh"

    initial clk = 1'b0;
    always #(CLK_NS / 2.0) clk = ~clk;

    // =======================================================================
    // Control outputs
    // =======================================================================

    wire [CONTROLS-1:0] controls = {stat_sets_taken, stat_built, stat_building, stat_pic_ready,
                                    stat_next_valid, gauss_req, pix_out_valid, pix_in_ready};
    string              names [CONTROLS];

    initial begin
        names[0] = "pix_in_ready";
        names[1] = "pix_out_valid";
        names[2] = "gauss_req";
        names[3] = "stat_next_valid";
        names[4] = "stat_pic_ready";
        names[5] = "stat_building";
        for (int bank = 0; bank < 8; bank++)
            names[6 + bank] = $sformatf("stat_built[%0d]", bank);
        for (int count_bit = 0; count_bit < 16; count_bit++)
            names[14 + count_bit] = $sformatf("stat_sets_taken[%0d]", count_bit);
    end

    // =======================================================================
    // Monitor
    // =======================================================================

    bit      watching;
    int      failures;
    bit      seen [CONTROLS];
    realtime first_seen [CONTROLS];

    always @(controls or watching) begin
        if (watching) begin
            for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
                if ($isunknown(controls[bit_index]) && !seen[bit_index]) begin
                    seen[bit_index]       = 1'b1;
                    first_seen[bit_index] = $realtime;
                end
            end
        end
    end

    // =======================================================================
    // Stimulus
    // =======================================================================

    // Payloads are unknown while their valid is low, as the interface
    // allows. The sink holds ready low until half way through the watch, so
    // that a valid left unknown by its reset cannot clear itself on ready.
    initial begin
        rst_n         = 1'b0;
        scan_en       = 1'b0;
        scan_in       = '0;
        pix_in_valid  = 1'b0;
        pix_in_sop    = 1'bx;
        pix_in_eos    = 1'bx;
        pix_in_eop    = 1'bx;
        pix_in_comp   = 'x;
        pix_in_data   = 'x;
        pix_out_ready = 1'b0;
        gauss_rvalid  = 1'b0;
        gauss_rdata   = 'x;
        param_valid   = 1'b0;
        param_addr    = 'x;
        param_data    = 'x;
    end

    realtime released;
    realtime watch_start;
    realtime watch_end;

    initial begin
        #(RST_CYCLES * CLK_NS) rst_n = 1'b1;
        released = $realtime;
        #(SETTLE * CLK_NS);
        watching    = 1'b1;
        watch_start = $realtime;
        #(WATCH / 2 * CLK_NS) pix_out_ready = 1'b1;
        #(WATCH / 2 * CLK_NS);
        watching  = 1'b0;
        watch_end = $realtime;
        report();
        $finish;
    end

    // =======================================================================
    // Verdict
    // =======================================================================

    task automatic report();
        $display("reset released at %.3f ns, controls watched from %.3f to %.3f ns",
                 released, watch_start, watch_end);
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
            if (seen[bit_index]) begin
                $display("  %s unknown at %.3f ns%s", names[bit_index], first_seen[bit_index],
                         $isunknown(controls[bit_index]) ? ", and still at the end" : "");
                failures++;
            end
        end
        if (failures == 0) begin
            $display("xreset check fgs_grain: PASS, %0d controls known for %0d cycles", CONTROLS, WATCH);
        end else begin
            $display("xreset check fgs_grain: FAIL, %0d failure%s", failures, failures == 1 ? "" : "s");
            $error("xreset check fgs_grain failed");
        end
    endtask

endmodule
