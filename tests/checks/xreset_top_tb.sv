// ===========================================================================
// xreset_top_tb.sv - four-state reset check of the fgs_top RTL
// ===========================================================================

`timescale 1ns/10ps

module xreset_top_tb;

    localparam real         CLK_NS       = 0.7407;
    localparam real         REG_NS       = 5.0;
    localparam int          RST_CYCLES   = 16;
    localparam int          REG_CYCLES   = 4;
    localparam int          SETTLE       = 2;
    localparam int          WATCH        = 200;
    localparam int          ACK_LIMIT    = 100;
    localparam logic [31:0] ID_VALUE     = 32'h4647_5331;
    localparam int          CONTROLS     = 21;

    `include "top_dut.svh"

    initial begin
        clk     = 1'b0;
        reg_clk = 1'b0;
    end
    always #(CLK_NS / 2.0) clk = ~clk;
    always #(REG_NS / 2.0) reg_clk = ~reg_clk;

    // =======================================================================
    // Control outputs
    // =======================================================================

    wire [CONTROLS-1:0] controls = {reg_ack, out_eop, out_eos, out_sop, out_valid, in_ready};
    string              names [CONTROLS];

    initial begin
        for (int pipe = 0; pipe < 4; pipe++) begin
            names[pipe]      = $sformatf("pix_in%0d_ready", pipe);
            names[4 + pipe]  = $sformatf("pix_out%0d_valid", pipe);
            names[8 + pipe]  = $sformatf("pix_out%0d_sop", pipe);
            names[12 + pipe] = $sformatf("pix_out%0d_eos", pipe);
            names[16 + pipe] = $sformatf("pix_out%0d_eop", pipe);
        end
        names[20] = "reg_ack";
    end

    // =======================================================================
    // Monitors
    // =======================================================================

    bit      watching;
    bit      reading;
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

    bit      rdata_unknown;
    realtime rdata_first;

    always @(reg_rdata or reg_ack or reading) begin
        if (reading && reg_ack === 1'b1 && $isunknown(reg_rdata) && !rdata_unknown) begin
            rdata_unknown = 1'b1;
            rdata_first   = $realtime;
        end
    end

    // =======================================================================
    // Stimulus
    // =======================================================================

    // Payloads are unknown while their valid or request is low, as the
    // interface allows. The sinks hold ready low until half way through the
    // watch, so that a valid left unknown by its reset cannot clear itself
    // on ready.
    initial begin
        test_clk  = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        reg_write = 1'bx;
        reg_addr  = 'x;
        reg_wdata = 'x;
        in_valid  = '0;
        in_sop    = 'x;
        in_eos    = 'x;
        in_eop    = 'x;
        in_comp   = 'x;
        in_data   = 'x;
        out_ready = '0;
    end

    realtime released;
    realtime watch_start;
    realtime watch_end;

    initial begin
        fork
            #(RST_CYCLES * CLK_NS) rst_n = 1'b1;
            #(REG_CYCLES * REG_NS) reg_rst_n = 1'b1;
        join
        released = $realtime;
        #(SETTLE * CLK_NS);
        watching    = 1'b1;
        watch_start = $realtime;
        fork
            begin
                #(WATCH / 2 * CLK_NS) out_ready = '1;
                #(WATCH / 2 * CLK_NS);
                watching  = 1'b0;
                watch_end = $realtime;
            end
            read_id();
        join
        report();
        $finish;
    end

    logic [31:0] id_read;
    bit          id_done;

    task automatic read_id();
        @(posedge reg_clk);
        #1.0;
        reg_write = 1'b0;
        reg_addr  = 12'h000;
        reading   = 1'b1;
        reg_req   = 1'b1;
        for (int cycle = 0; cycle < ACK_LIMIT && !id_done; cycle++) begin
            @(posedge reg_clk);
            if (reg_ack === 1'b1) begin
                id_read = reg_rdata;
                id_done = 1'b1;
            end
        end
        #1.0;
        reg_req   = 1'b0;
        reg_write = 1'bx;
        reg_addr  = 'x;
        for (int cycle = 0; cycle < ACK_LIMIT && reg_ack !== 1'b0; cycle++)
            @(posedge reg_clk);
        reading = 1'b0;
    endtask

    // =======================================================================
    // Verdict
    // =======================================================================

    task automatic report();
        $display("resets released at %.3f ns, controls watched from %.3f to %.3f ns",
                 released, watch_start, watch_end);
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
            if (seen[bit_index]) begin
                $display("  %s unknown at %.3f ns%s", names[bit_index], first_seen[bit_index],
                         $isunknown(controls[bit_index]) ? ", and still at the end" : "");
                failures++;
            end
        end
        if (!id_done) begin
            $display("  no reg_ack within %0d reg_clk cycles of the ID read", ACK_LIMIT);
            failures++;
        end else if (rdata_unknown) begin
            $display("  reg_rdata unknown with reg_ack high at %.3f ns", rdata_first);
            failures++;
        end else if (id_read !== ID_VALUE) begin
            $display("  ID read 0x%h, expected 0x%h", id_read, ID_VALUE);
            failures++;
        end else begin
            $display("ID read 0x%h", id_read);
        end
        if (reading) begin
            $display("  reg_ack still high after the ID read");
            failures++;
        end
        if (failures == 0) begin
            $display("xreset check fgs_top: PASS, %0d controls known for %0d cycles", CONTROLS, WATCH);
        end else begin
            $display("xreset check fgs_top: FAIL, %0d failure%s", failures, failures == 1 ? "" : "s");
            $error("xreset check fgs_top failed");
        end
    endtask

endmodule
