// ===========================================================================
// fgs_grain_tb.sv - self-checking testbench of the fgs_grain partition
// ===========================================================================

`timescale 1ns/10fs

module fgs_grain_tb;

    // =======================================================================
    // Limits
    // =======================================================================

    localparam int     MAX_ROWS      = 32768;
    localparam int     LATENCY_LIMIT = 26;
    localparam real    MIN_MSPS      = 10800.0;
    localparam longint BUILD_LIMIT   = 400000;
    localparam longint STREAM_LIMIT  = 200000;

    // =======================================================================
    // Ports
    // =======================================================================

    logic          clk;
    logic          rst_n;
    logic          scan_en;
    logic [15:0]   scan_in;
    wire  [15:0]   scan_out;

    logic          in_valid;
    wire           in_ready;
    logic          in_sop;
    logic          in_eos;
    logic          in_eop;
    logic [1:0]    in_comp;
    logic [79:0]   in_data;

    wire           out_valid;
    logic          out_ready;
    wire           out_sop;
    wire           out_eos;
    wire           out_eop;
    wire  [1:0]    out_comp;
    wire  [79:0]   out_data;

    wire           gauss_req;
    wire  [7:0]    gauss_addr;
    logic          gauss_rvalid;
    logic [127:0]  gauss_rdata;

    logic          param_valid;
    logic [4:0]    param_addr;
    logic [63:0]   param_data;

    wire           stat_next_valid;
    wire           stat_pic_ready;
    wire           stat_building;
    wire  [7:0]    stat_built;
    wire  [15:0]   stat_sets_taken;

    // Synchronous inputs reach the design a little after the edge that sets
    // them. Flops behind the design's clock gates are clocked a delta later
    // than clk, and in Verilator they would otherwise see the new values.
    localparam real SKEW_NS = 0.1;

    wire           dut_rst_n;
    wire           dut_in_valid;
    wire           dut_in_sop;
    wire           dut_in_eos;
    wire           dut_in_eop;
    wire  [1:0]    dut_in_comp;
    wire  [79:0]   dut_in_data;
    wire           dut_out_ready;
    wire           dut_gauss_rvalid;
    wire  [127:0]  dut_gauss_rdata;
    wire           dut_param_valid;
    wire  [4:0]    dut_param_addr;
    wire  [63:0]   dut_param_data;

    assign #(SKEW_NS) dut_rst_n        = rst_n;
    assign #(SKEW_NS) dut_in_valid     = in_valid;
    assign #(SKEW_NS) dut_in_sop       = in_sop;
    assign #(SKEW_NS) dut_in_eos       = in_eos;
    assign #(SKEW_NS) dut_in_eop       = in_eop;
    assign #(SKEW_NS) dut_in_comp      = in_comp;
    assign #(SKEW_NS) dut_in_data      = in_data;
    assign #(SKEW_NS) dut_out_ready    = out_ready;
    assign #(SKEW_NS) dut_gauss_rvalid = gauss_rvalid;
    assign #(SKEW_NS) dut_gauss_rdata  = gauss_rdata;
    assign #(SKEW_NS) dut_param_valid  = param_valid;
    assign #(SKEW_NS) dut_param_addr   = param_addr;
    assign #(SKEW_NS) dut_param_data   = param_data;

    fgs_grain dut (
        .clk             (clk),
        .rst_n           (dut_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .pix_in_valid    (dut_in_valid),
        .pix_in_ready    (in_ready),
        .pix_in_sop      (dut_in_sop),
        .pix_in_eos      (dut_in_eos),
        .pix_in_eop      (dut_in_eop),
        .pix_in_comp     (dut_in_comp),
        .pix_in_data     (dut_in_data),
        .pix_out_valid   (out_valid),
        .pix_out_ready   (dut_out_ready),
        .pix_out_sop     (out_sop),
        .pix_out_eos     (out_eos),
        .pix_out_eop     (out_eop),
        .pix_out_comp    (out_comp),
        .pix_out_data    (out_data),
        .gauss_req       (gauss_req),
        .gauss_addr      (gauss_addr),
        .gauss_rvalid    (dut_gauss_rvalid),
        .gauss_rdata     (dut_gauss_rdata),
        .param_valid     (dut_param_valid),
        .param_addr      (dut_param_addr),
        .param_data      (dut_param_data),
        .stat_next_valid (stat_next_valid),
        .stat_pic_ready  (stat_pic_ready),
        .stat_building   (stat_building),
        .stat_built      (stat_built),
        .stat_sets_taken (stat_sets_taken)
    );

    // =======================================================================
    // Run settings and case storage
    // =======================================================================

    string        test_name;
    string        case_name;
    string        case_dir;
    string        cases_root;
    int           seed;
    real          period_ns;
    longint       max_cycles;
    bit           random_flow;

    int           fails     = 0;
    bit           finished  = 0;
    bit           stop_run  = 0;
    bit           xcheck_on = 0;

    logic [87:0]  in_rows  [MAX_ROWS];
    logic [87:0]  out_rows [MAX_ROWS];
    logic [63:0]  params   [32];
    logic [127:0] gauss    [256];
    int           row_count;

    logic [31:0]  rng [4];
    longint       cycle;

    // =======================================================================
    // Helpers
    // =======================================================================

    function automatic logic [31:0] rand32(input int stream);
        logic [31:0] x;
        x = rng[stream];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        rng[stream] = x;
        return x;
    endfunction

    function automatic string row_text(input logic [87:0] row);
        return $sformatf("sop=%b eos=%b eop=%b comp=%0d data=%h",
                         row[84], row[83], row[82], row[81:80], row[79:0]);
    endfunction

    function automatic string sample_diff(input logic [79:0] expect_data, input logic [79:0] actual);
        string text;
        text = "";
        for (int s = 0; s < 8; s++)
            if (expect_data[10*s +: 10] !== actual[10*s +: 10])
                text = {text, $sformatf(" s%0d exp %0d got %0d", s,
                                        expect_data[10*s +: 10], actual[10*s +: 10])};
        return text;
    endfunction

    task automatic fail(input string msg);
        fails++;
        $display("BENCH FAIL %s: %s (%0.3f ns, cycle %0d)", test_name, msg, $realtime, cycle);
        if (fails >= 10)
            stop_run = 1;
    endtask

    task automatic halt();
        stop_run = 1;
        wait (finished);
    endtask

    task automatic note(input string msg);
        $display("INFO %s: %s (%0.3f ns, cycle %0d)", test_name, msg, $realtime, cycle);
    endtask

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    // =======================================================================
    // Clock, watchdog and stopper
    // =======================================================================

    task automatic run_clock();
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    endtask

    task automatic run_watchdog();
        #(period_ns * max_cycles);
        fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
        stop_run = 1;
    endtask

    task automatic run_stopper();
        wait (stop_run);
        finished = 1;
        $display("FIGURE cycles %0d", cycle);
        if (fails == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failure(s)", test_name, fails);
        $finish;
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk)
        if (xcheck_on && $isunknown({in_ready, out_valid, gauss_req, stat_next_valid, stat_pic_ready,
                                     stat_building, stat_built, stat_sets_taken}))
            fail($sformatf("unknown value on control outputs: ready %b valid %b gauss_req %b next %b pic_ready %b building %b built %b",
                           in_ready, out_valid, gauss_req, stat_next_valid, stat_pic_ready, stat_building, stat_built));

    // =======================================================================
    // Gaussian table server
    // =======================================================================

    bit          gauss_busy;
    int          gauss_wait;
    logic [7:0]  gauss_word;
    int          building_run;
    int          gauss_reads;

    always @(posedge clk) begin : gauss_server
        if (rst_n !== 1'b1) begin
            gauss_busy   = 0;
            building_run = 0;
            gauss_rvalid <= 1'b0;
        end else begin
            if (gauss_req === 1'b1) begin
                if (gauss_busy)
                    fail($sformatf("gauss_req for word %0d while the read of word %0d is outstanding",
                                   gauss_addr, gauss_word));
                if (building_run < 4)
                    fail($sformatf("gauss_req with stat_building high for only %0d cycles before it", building_run));
                if ($isunknown(gauss_addr))
                    fail("gauss_req with an unknown address");
                gauss_busy = 1;
                gauss_word = gauss_addr;
                gauss_wait = 3 + int'(rand32(0) % 6);
                gauss_reads++;
            end
            building_run = stat_building === 1'b1 ? building_run + 1 : 0;

            // the strobe is seen by the partition gauss_wait cycles after the request
            if (gauss_busy && gauss_wait == 1) begin
                gauss_rvalid <= 1'b1;
                gauss_rdata  <= gauss[gauss_word];
                gauss_busy = 0;
            end else begin
                gauss_rvalid <= 1'b0;
                gauss_rdata  <= {rand32(1), rand32(1), rand32(1), rand32(1)};
            end
            if (gauss_busy)
                gauss_wait--;
        end
    end

    // =======================================================================
    // Pixel source and sink
    // =======================================================================

    bit          src_on;
    int          src_idx;
    int          src_gap;
    int          snk_idx;
    longint      blk_in_cycle [MAX_ROWS/8];
    int          lat_max;
    int          lat_blocks;
    int          rate_lo;
    int          rate_hi;
    realtime     rate_t0;
    realtime     rate_t1;

    always @(posedge clk) begin : pixel_ports
        logic [87:0] row;
        bit          moved_now;

        moved_now = in_valid === 1'b1 && in_ready === 1'b1;
        if (moved_now) begin
            if (src_idx % 8 == 0)
                blk_in_cycle[src_idx / 8] = cycle;
            src_idx++;
        end

        // a picture's first row waits for pic_ready, as the top's input slice does
        if (in_valid !== 1'b1 || moved_now) begin
            bit present;
            row = in_rows[src_idx];
            present = src_on && src_idx < row_count;
            if (present && src_idx % 8 == 0 && row[84] === 1'b1 && stat_pic_ready !== 1'b1)
                present = 0;
            if (present && src_gap > 0) begin
                src_gap--;
                present = 0;
            end else if (present && random_flow && rand32(2) % 4 == 0) begin
                src_gap = int'(rand32(2) % 4);
                present = 0;
            end
            in_valid <= present;
            in_sop   <= row[84];
            in_eos   <= row[83];
            in_eop   <= row[82];
            in_comp  <= row[81:80];
            in_data  <= row[79:0];
        end

        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            logic [87:0] expect_row;
            row = {3'b000, out_sop, out_eos, out_eop, out_comp, out_data};
            if (snk_idx >= row_count) begin
                fail($sformatf("case %s: unexpected output row %0d after the last (%0d rows): %s",
                               case_name, snk_idx, row_count, row_text(row)));
            end else begin
                expect_row = out_rows[snk_idx];
                if (row[84:0] !== expect_row[84:0])
                    fail($sformatf("case %s row %0d (block %0d row %0d): expected %s, got %s;%s",
                                   case_name, snk_idx, snk_idx / 8, snk_idx % 8, row_text(expect_row),
                                   row_text(row), sample_diff(expect_row[79:0], row[79:0])));
                if (!random_flow && snk_idx % 8 == 0) begin
                    int latency;
                    latency = int'(cycle - blk_in_cycle[snk_idx / 8]);
                    lat_blocks++;
                    if (latency > lat_max)
                        lat_max = latency;
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("case %s block %0d: latency %0d cycles, limit %0d",
                                       case_name, snk_idx / 8, latency, LATENCY_LIMIT));
                end
                if (snk_idx == rate_lo)
                    rate_t0 = $realtime;
                if (snk_idx == rate_hi)
                    rate_t1 = $realtime;
            end
            snk_idx++;
        end

        if (!xcheck_on)
            out_ready <= 1'b0;
        else if (!random_flow)
            out_ready <= 1'b1;
        else
            case (rand32(3) % 8)
                0, 1:    out_ready <= 1'b0;
                2:       out_ready <= snk_idx % 3 == 0;
                default: out_ready <= 1'b1;
            endcase
    end

    // =======================================================================
    // Case loading
    // =======================================================================

    task automatic load_case();
        string path;

        case_dir = {cases_root, "/", case_name};
        path = {case_dir, "/in0.hex"};
        for (int i = 0; i < MAX_ROWS; i++) begin
            in_rows[i]  = 88'h1 << 87;
            out_rows[i] = 88'h1 << 87;
        end
        if (file_exists(path))
            $readmemh(path, in_rows);
        else
            fail($sformatf("case %s: missing %s", case_name, path));
        path = {case_dir, "/out0.hex"};
        if (file_exists(path))
            $readmemh(path, out_rows);
        else
            fail($sformatf("case %s: missing %s", case_name, path));

        for (int i = 0; i < 32; i++)
            params[i] = 'x;
        path = {case_dir, "/param.hex"};
        if (file_exists(path))
            $readmemh(path, params);
        else
            fail($sformatf("case %s: missing %s", case_name, path));
        for (int i = 0; i < 32; i++)
            if ($isunknown(params[i])) begin
                fail($sformatf("case %s: param.hex has fewer than 32 words", case_name));
                break;
            end

        for (int i = 0; i < 256; i++)
            gauss[i] = 'x;
        path = {case_dir, "/gauss.hex"};
        if (file_exists(path))
            $readmemh(path, gauss);
        else
            fail($sformatf("case %s: missing %s", case_name, path));
        for (int i = 0; i < 256; i++)
            if ($isunknown(gauss[i])) begin
                fail($sformatf("case %s: gauss.hex has fewer than 256 words", case_name));
                break;
            end

        row_count = -1;
        for (int i = 0; i < MAX_ROWS; i++)
            if (in_rows[i][87] === 1'b1) begin
                row_count = i;
                break;
            end
        for (int i = 0; i <= row_count; i++)
            if (i == row_count ? out_rows[i][87] !== 1'b1 : out_rows[i][87] !== 1'b0) begin
                fail($sformatf("case %s: out0.hex and in0.hex differ in length (row %0d)", case_name, i));
                break;
            end
        if (row_count < 0 || row_count % 8 != 0)
            fail($sformatf("case %s: in0.hex needs an end line after whole blocks (%0d rows)", case_name, row_count));
        note($sformatf("case %s: %0d rows", case_name, row_count));
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    task automatic copy_params();
        longint start;
        start = cycle;
        while (stat_next_valid !== 1'b0) begin
            @(posedge clk);
            if (cycle - start > 1000) begin
                fail("stat_next_valid not low before the copy");
                halt();
            end
        end
        for (int w = 0; w < 32; w++) begin
            if (random_flow)
                repeat (rand32(2) % 3) @(posedge clk);
            param_valid <= 1'b1;
            param_addr  <= 5'(w);
            param_data  <= params[w];
            @(posedge clk);
            param_valid <= 1'b0;
            param_addr  <= 5'(rand32(2));
            param_data  <= {rand32(2), rand32(2)};
        end
        start = cycle;
        while (stat_next_valid !== 1'b1) begin
            @(posedge clk);
            if (cycle - start > 16) begin
                fail("stat_next_valid not set within 16 cycles of the copy's last word");
                break;
            end
        end
    endtask

    task automatic wait_built();
        logic [7:0] mask;
        longint     start;
        mask = params[28][42:35];
        start = cycle;
        while (!((stat_built & mask) === mask && stat_pic_ready === 1'b1 && stat_building === 1'b0)) begin
            @(posedge clk);
            if (cycle - start > BUILD_LIMIT) begin
                fail($sformatf("banks %08b not built after %0d cycles: built %08b building %b pic_ready %b",
                               mask, BUILD_LIMIT, stat_built, stat_building, stat_pic_ready));
                halt();
            end
        end
        note($sformatf("banks %08b built after %0d cycles, %0d table reads", mask, cycle - start, gauss_reads));
    endtask

    task automatic run_stream();
        longint start;
        rate_lo = row_count / 8;
        rate_hi = row_count - row_count / 8;
        src_on = 1;
        start = cycle;
        while (snk_idx < row_count) begin
            @(posedge clk);
            if (cycle - start > STREAM_LIMIT) begin
                fail($sformatf("case %s: %0d of %0d output rows after %0d cycles, %0d rows moved in",
                               case_name, snk_idx, row_count, STREAM_LIMIT, src_idx));
                halt();
            end
        end
        repeat (64) @(posedge clk);

        if (stat_sets_taken !== 16'd1)
            fail($sformatf("stat_sets_taken %0d after one copied set", stat_sets_taken));
        if (stat_next_valid !== 1'b0)
            fail("stat_next_valid still set after the stream");

        if (!random_flow) begin
            real msps;
            if (lat_blocks == 0)
                fail("no block latency measured");
            else
                $display("FIGURE block_latency_cycles %0d", lat_max);
            if (row_count < 256) begin
                fail($sformatf("case %s: %0d rows are too few for a rate window", case_name, row_count));
            end else begin
                msps = (rate_hi - rate_lo) * 8.0 * 1000.0 / (rate_t1 - rate_t0);
                $display("FIGURE pipe_msps %0.1f", msps);
                if (msps < MIN_MSPS)
                    fail($sformatf("rate %0.1f Msamples/s, limit %0.1f", msps, MIN_MSPS));
            end
        end
    endtask

    initial begin : main
        clk          = 1'b0;
        rst_n        = 1'b0;
        scan_en      = 1'b0;
        scan_in      = '0;
        in_valid     = 1'b0;
        in_sop       = 1'b0;
        in_eos       = 1'b0;
        in_eop       = 1'b0;
        in_comp      = '0;
        in_data      = '0;
        out_ready    = 1'b0;
        gauss_rvalid = 1'b0;
        gauss_rdata  = '0;
        param_valid  = 1'b0;
        param_addr   = '0;
        param_data   = '0;
        cycle        = 0;
        src_on       = 0;
        src_idx      = 0;
        src_gap      = 0;
        snk_idx      = 0;
        lat_max      = 0;
        lat_blocks   = 0;
        rate_lo      = -1;
        rate_hi      = -1;
        rate_t0      = 0.0;
        rate_t1      = 0.0;
        gauss_busy   = 0;
        gauss_wait   = 0;
        gauss_word   = '0;
        building_run = 0;
        gauss_reads  = 0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "full";
        if (!$value$plusargs("case=%s", case_name))
            case_name = "grain";
        if (!$value$plusargs("cases=%s", cases_root))
            cases_root = "tests/cases";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.7407;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 600000;
        for (int i = 0; i < 4; i++)
            rng[i] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (i * 32'h7F4A_7C15) | 32'h1;

        fork
            run_clock();
            run_watchdog();
            run_stopper();
        join_none

        case (test_name)
            "full":         random_flow = 0;
            "backpressure": random_flow = 1;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                halt();
            end
        endcase
        note($sformatf("seed %0d, clk period %0.4f ns", seed, period_ns));
        load_case();
        if (fails > 0)
            halt();

        // synchronous reset, as the top's reset pipeline drives it
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        xcheck_on = 1;

        copy_params();
        wait_built();
        run_stream();
        halt();
    end

endmodule
