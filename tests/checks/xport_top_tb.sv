// ===========================================================================
// xport_top_tb.sv - four-state rst_n at a register result of fgs_top
// ===========================================================================

`timescale 1ns/10ps

// A synchronizer's first stage that takes an unknown value settles to 0 or 1
// on silicon within the cycle. The four-state simulator would carry the X on,
// so the check draws the settled value after each clock edge.
module xport_settle (
    input wire clk
);

    always @(posedge clk) begin
        #0.01;
        if ($isunknown(fgs_sync.stage1)) begin
            fgs_sync.stage1 = 1'($urandom % 2);
            xport_top_tb.settled++;
        end
    end

endmodule

module xport_top_tb;

    localparam real         CLK_NS      = 0.7407;
    localparam real         REG_NS      = 5.0;
    localparam int          RST_CYCLES  = 16;
    localparam real         X_BEFORE    = 0.15;
    localparam real         X_AFTER     = 0.15;
    localparam real         REQ_DELAY   = 1.0;
    localparam int          ACK_LIMIT   = 200;
    localparam int          TAIL        = 40;
    localparam logic [11:0] GAUSS_ADDR  = 12'h001;
    localparam logic [31:0] WRITTEN     = 32'h0000_005A;
    localparam logic [31:0] RESET_VALUE = 32'h0000_0000;
    localparam int          PHASES      = 6;
    localparam int          EARLY       = 3;
    localparam int          LATE        = 1;

    `include "top_dut.svh"

    bind fgs_sync xport_settle u_settle (.clk(clk));

    // =======================================================================
    // Clocks
    // =======================================================================

    // Both clocks stop low between trials and start again with a fixed
    // phase, so that a trial repeats its calibration up to the X window.
    int clock_run;

    task automatic reg_clock(input int run);
        while (clock_run == run) begin
            #(REG_NS / 2.0) reg_clk = 1'b1;
            #(REG_NS / 2.0) reg_clk = 1'b0;
        end
    endtask

    task automatic core_clock(input int run, input real phase);
        #(phase);
        while (clock_run == run) begin
            #(CLK_NS / 2.0) clk = 1'b1;
            #(CLK_NS / 2.0) clk = 1'b0;
        end
    endtask

    task automatic start_clocks(input real phase);
        int run;
        run = clock_run;
        fork
            reg_clock(run);
            core_clock(run, phase);
        join_none
    endtask

    task automatic stop_clocks();
        clock_run++;
        #(REG_NS + 1.0);
    endtask

    // =======================================================================
    // Monitors
    // =======================================================================

    wire port_request = dut.u_regport.request;
    wire port_ack     = dut.u_regport.ack;

    bit      watching;
    int      settled;
    int      ack_rises;
    logic    ack_last;
    realtime reg_edge;
    string   faults;

    always @(posedge reg_clk)
        reg_edge = $realtime;

    task automatic fault(input string text);
        if (faults == "")
            faults = text;
    endtask

    always @(reg_ack) begin
        if (watching) begin
            if ($isunknown(reg_ack))
                fault($sformatf("reg_ack unknown at %.3f ns", $realtime));
            else if (reg_rst_n === 1'b1 && $realtime != reg_edge)
                fault($sformatf("reg_ack changed at %.3f ns, between reg_clk edges", $realtime));
            if (reg_ack === 1'b1 && ack_last !== 1'b1)
                ack_rises++;
        end
        ack_last = reg_ack;
    end

    always @(reg_rdata or reg_ack)
        if (watching && reg_ack === 1'b1 && $isunknown(reg_rdata))
            fault($sformatf("reg_rdata unknown with reg_ack high at %.3f ns", $realtime));

    always @(port_request or port_ack)
        if (watching && $isunknown({port_request, port_ack}))
            fault($sformatf("port request %b and acknowledge %b at %.3f ns",
                            port_request, port_ack, $realtime));

    // =======================================================================
    // Stimulus
    // =======================================================================

    initial begin
        clk       = 1'b0;
        reg_clk   = 1'b0;
        clock_run = 0;
        test_clk  = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
        in_valid  = '0;
        in_sop    = 'x;
        in_eos    = 'x;
        in_eop    = 'x;
        in_comp   = 'x;
        in_data   = 'x;
        out_ready = '1;
    end

    // One four-phase access; returns the read data, the number of reg_clk
    // edges from the request edge to the acknowledge, and whether it ended
    task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int ack_edge, output bit done);
        @(posedge reg_clk);
        #(REQ_DELAY);
        reg_write = write;
        reg_addr  = addr;
        reg_wdata = wdata;
        reg_req   = 1'b1;
        done      = 0;
        ack_edge  = -1;
        rdata     = 'x;
        for (int edge_count = 0; edge_count < ACK_LIMIT; edge_count++) begin
            @(posedge reg_clk);
            #0.02;
            if (reg_ack === 1'b1) begin
                ack_edge = edge_count;
                rdata    = reg_rdata;
                done     = 1;
                break;
            end
        end
        #1.0;
        reg_req = 1'b0;
        for (int edge_count = 0; edge_count < ACK_LIMIT && reg_ack !== 1'b0; edge_count++)
            @(posedge reg_clk);
        if (reg_ack !== 1'b0)
            done = 0;
    endtask

    // Both resets with the clocks stopped, then a GAUSS_ADDR write and a read
    // of it. With x_edge -1 the read is clean. Otherwise rst_n is unknown
    // from X_BEFORE ns before reg_clk edge x_edge of the read (edge 0 takes
    // the request) to X_AFTER ns after it, then low for RST_CYCLES cycles of
    // clk, then high. start returns the request's time from the clock start.
    task automatic trial(input real phase, input int x_edge,
                         output logic [31:0] rdata, output int ack_edge, output bit done,
                         output int rises, output realtime start);
        logic [31:0] unused;
        int          write_edge;
        bit          write_done;
        realtime     started;

        stop_clocks();
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        #1.0;
        started = $realtime;
        start_clocks(phase);
        fork
            #(6 * REG_NS + 1.0) reg_rst_n = 1'b1;
            #(40 * CLK_NS + 0.3) rst_n = 1'b1;
        join
        #(4 * REG_NS);
        access(1, GAUSS_ADDR, WRITTEN, unused, write_edge, write_done);

        ack_rises = 0;
        faults    = "";
        watching  = 1;
        fork
            access(0, GAUSS_ADDR, 32'h0, rdata, ack_edge, done);
            begin
                @(posedge reg_req);
                start = $realtime - started;
                if (x_edge >= 0) begin
                    #((x_edge + 1) * REG_NS - REQ_DELAY - X_BEFORE);
                    rst_n = 1'bx;
                    #(X_BEFORE + X_AFTER);
                    rst_n = 1'b0;
                    #(RST_CYCLES * CLK_NS);
                    rst_n = 1'b1;
                end
            end
        join
        repeat (TAIL) @(posedge reg_clk);
        watching = 0;
        rises    = ack_rises;
        if (!write_done)
            fault("GAUSS_ADDR write before the read not acknowledged");
    endtask

    // =======================================================================
    // Sweep and verdict
    // =======================================================================

    initial begin
        int failures;
        int windows;
        int hits;

        failures = 0;
        windows  = 0;
        hits     = 0;
        settled  = 0;
        #0.5;
        for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
            real         phase;
            logic [31:0] rdata;
            int          ack_edge;
            int          take_edge;
            bit          done;
            int          rises;
            realtime     clean_start;
            realtime     start;

            phase = CLK_NS * (phase_index + 0.3) / PHASES;
            trial(phase, -1, rdata, take_edge, done, rises, clean_start);
            if (!done || rises != 1 || rdata !== WRITTEN || faults != "") begin
                $display("  phase %.3f ns, clean read: %s%s, %0d reg_ack rise(s), read 0x%h",
                         phase, done ? "ended" : "did not end", faults == "" ? "" : {", ", faults},
                         rises, rdata);
                failures++;
                continue;
            end

            // The take edge is the one after which reg_ack is seen high
            for (int shift = -EARLY; shift <= LATE; shift++) begin
                int    x_edge;
                string result;

                x_edge = take_edge + shift;
                trial(phase, x_edge, rdata, ack_edge, done, rises, start);
                windows++;
                if (shift == 0)
                    hits++;
                if (start != clean_start)
                    fault($sformatf("request raised %.3f ns after the clock start, %.3f ns in the clean read",
                                    start, clean_start));
                else if (!done)
                    fault("the read did not end");
                else if (rises != 1)
                    fault($sformatf("%0d reg_ack rises", rises));
                else if ($isunknown(rdata) || (rdata !== WRITTEN && rdata !== RESET_VALUE))
                    fault($sformatf("read 0x%h, expected 0x%h or 0x%h", rdata, WRITTEN, RESET_VALUE));
                result = faults == "" ? $sformatf("pass, read 0x%h after %0d edges", rdata, ack_edge) : faults;
                $display("  phase %.3f ns, X at edge %0d of the read (take edge %s%0d): %s",
                         phase, x_edge, shift < 0 ? "" : "+", shift, result);
                if (faults != "")
                    failures++;
            end
        end

        if (hits == 0) begin
            $display("  no X window met a take edge");
            failures++;
        end
        if (failures == 0) begin
            $display("xport check fgs_top: PASS, %0d X windows, %0d at the take edge, %0d unknown first stages settled",
                     windows, hits, settled);
        end else begin
            $display("xport check fgs_top: FAIL, %0d failure%s in %0d X windows", failures,
                     failures == 1 ? "" : "s", windows);
            $error("xport check fgs_top failed");
        end
        $finish;
    end

endmodule
