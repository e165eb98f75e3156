// ===========================================================================
// fgs_grain_tb.sv - self-checking testbench of the fgs_grain partition
// ===========================================================================

`timescale 1ns/10fs

module fgs_grain_tb;

    // =======================================================================
    // Limits
    // =======================================================================

    localparam int     MAX_ROWS      = 32768;
    localparam int     MAX_PICTURES  = 256;
    localparam int     MAX_SETS      = 128;
    localparam int     LATENCY_LIMIT = 26;
    localparam real    MIN_MSPS      = 10800.0;
    localparam int     RATE_ROWS     = 256;
    localparam longint BUILD_LIMIT   = 100000;
    localparam longint HOLD_LIMIT    = 100000;
    localparam longint STALL_LIMIT   = 100000;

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
    logic [63:0]  params   [MAX_SETS*32];
    logic [39:0]  commits  [MAX_SETS];
    logic [127:0] gauss    [256];
    int           row_count;
    int           set_count;
    logic [7:0]   all_masks;

    // pictures: first row, first row of the last block, sets copied before it
    int           pic_count;
    int           pic_first [MAX_PICTURES+1];
    int           pic_last  [MAX_PICTURES];
    int           pic_due   [MAX_PICTURES];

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

    function automatic string status_text();
        return $sformatf("next %b pic_ready %b building %b built %08b taken %0d",
                         stat_next_valid, stat_pic_ready, stat_building, stat_built, stat_sets_taken);
    endfunction

    function automatic logic [7:0] set_mask(input int set);
        return params[32*set + 28][42:35];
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

    // data lines of a hex file, comment and empty lines aside
    function automatic int data_lines(input string path);
        int    fd;
        int    count;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        count = 0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            if (line.len() > 0 && line[0] != "/" && line[0] != "\n")
                count++;
        end
        $fclose(fd);
        return count;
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
    int          src_pic;
    longint      hold_start;
    int          snk_idx;
    int          snk_pic;
    longint      snk_cycle;
    int          copies_done;
    longint      blk_in_cycle [MAX_ROWS/8];
    int          lat_max;
    int          lat_blocks;
    int          rate_lo [MAX_PICTURES];
    int          rate_hi [MAX_PICTURES];
    realtime     rate_t0 [MAX_PICTURES];
    realtime     rate_t1 [MAX_PICTURES];

    always @(posedge clk) begin : pixel_ports
        logic [87:0] row;
        bit          moved_now;

        moved_now = in_valid === 1'b1 && in_ready === 1'b1;
        if (moved_now) begin
            if (src_idx % 8 == 0)
                blk_in_cycle[src_idx / 8] = cycle;
            if (src_pic < pic_count && src_idx == pic_first[src_pic])
                src_pic++;
            src_idx++;
        end

        // A picture's first row waits for the copies due before it and then
        // for pic_ready, as the top's input slice holds it.
        if (in_valid !== 1'b1 || moved_now) begin
            bit present;
            row = in_rows[src_idx];
            present = src_on && src_idx < row_count;
            if (present && src_pic < pic_count && src_idx == pic_first[src_pic]) begin
                if (copies_done < pic_due[src_pic] || stat_pic_ready !== 1'b1) begin
                    present = 0;
                    if (hold_start < 0)
                        hold_start = cycle;
                    else if (cycle - hold_start == HOLD_LIMIT) begin
                        fail($sformatf("case %s: picture %0d held for %0d cycles, %0d of %0d sets copied; %s",
                                       case_name, src_pic, HOLD_LIMIT, copies_done, pic_due[src_pic], status_text()));
                        stop_run = 1;
                    end
                end else begin
                    hold_start = -1;
                end
            end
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
            snk_cycle = cycle;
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
                if (snk_pic + 1 < pic_count && snk_idx == pic_first[snk_pic + 1])
                    snk_pic++;
                if (snk_idx == rate_lo[snk_pic])
                    rate_t0[snk_pic] = $realtime;
                if (snk_idx == rate_hi[snk_pic])
                    rate_t1[snk_pic] = $realtime;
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
        int    last_pic;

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

        path = {case_dir, "/commits.hex"};
        set_count = data_lines(path);
        if (set_count < 1 || set_count > MAX_SETS)
            fail($sformatf("case %s: %s holds %0d sets, 1 to %0d expected", case_name, path, set_count, MAX_SETS));
        else
            $readmemh(path, commits);

        path = {case_dir, "/param.hex"};
        if (data_lines(path) != 32 * set_count)
            fail($sformatf("case %s: %s holds %0d words, not %0d for %0d sets", case_name, path,
                           data_lines(path), 32 * set_count, set_count));
        else
            $readmemh(path, params);
        all_masks = '0;
        for (int k = 0; k < set_count; k++)
            all_masks |= set_mask(k);

        path = {case_dir, "/gauss.hex"};
        if (data_lines(path) != 256)
            fail($sformatf("case %s: %s holds %0d words, not 256", case_name, path, data_lines(path)));
        else
            $readmemh(path, gauss);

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

        // pictures start at a row 0 with sop and end at a row 7 with eop
        pic_count = 0;
        for (int i = 0; i < row_count; i += 8) begin
            if (in_rows[i][84] === 1'b1) begin
                if (pic_count == MAX_PICTURES) begin
                    fail($sformatf("case %s: more than %0d pictures", case_name, MAX_PICTURES));
                    break;
                end
                pic_first[pic_count] = i;
                pic_last[pic_count]  = -1;
                pic_count++;
            end
            if (pic_count > 0 && in_rows[i + 7][82] === 1'b1)
                pic_last[pic_count - 1] = i;
        end
        pic_first[pic_count] = row_count;
        if (pic_count == 0 || pic_first[0] != 0)
            fail($sformatf("case %s: in0.hex does not start with a picture", case_name));
        for (int p = 0; p < pic_count; p++) begin
            int rows;
            rows = pic_first[p + 1] - pic_first[p];
            rate_lo[p] = rows >= RATE_ROWS ? pic_first[p] + rows / 8 : -1;
            rate_hi[p] = rows >= RATE_ROWS ? pic_first[p + 1] - rows / 8 : -1;
            if (pic_last[p] < 0)
                fail($sformatf("case %s: picture %0d has no eop", case_name, p));
        end

        if (fails > 0)
            return;

        // set k is copied before picture commits[k][31:16], in order
        last_pic = 0;
        for (int k = 0; k < set_count; k++) begin
            int number;
            number = int'(commits[k][31:16]);
            if (k == 0 ? number != 0 : (number < last_pic || number == 0 || number >= pic_count))
                fail($sformatf("case %s: commits.hex line %0d names picture %0d", case_name, k, number));
            last_pic = number;
        end
        for (int p = 0; p < pic_count; p++) begin
            pic_due[p] = 0;
            for (int k = 0; k < set_count; k++)
                if (int'(commits[k][31:16]) <= p)
                    pic_due[p] = k + 1;
        end
        note($sformatf("case %s: %0d rows, %0d pictures, %0d sets", case_name, row_count, pic_count, set_count));
    endtask

    // =======================================================================
    // Set copies
    // =======================================================================

    bit quiet_on;
    int quiet_end;
    int quiet_set;

    // No build may start while the current set uses every bank that the new
    // set names, until the last block of the picture has entered.
    always @(posedge clk)
        if (quiet_on) begin
            if (src_idx > quiet_end)
                quiet_on = 0;
            else if (stat_building !== 1'b0) begin
                fail($sformatf("case %s: a build started after set %0d was copied, before the release of the picture in flight; %s",
                               case_name, quiet_set, status_text()));
                quiet_on = 0;
            end
        end

    task automatic copy_set(input int set);
        longint     start;
        logic [7:0] mask;
        int         number;

        mask   = set_mask(set);
        number = int'(commits[set][31:16]);
        start  = cycle;
        while (stat_next_valid !== 1'b0) begin
            @(posedge clk);
            if (cycle - start > HOLD_LIMIT) begin
                fail($sformatf("set %0d: stat_next_valid still high %0d cycles after the copy was due; %s",
                               set - 1, HOLD_LIMIT, status_text()));
                halt();
            end
        end
        if (stat_sets_taken !== 16'(set))
            fail($sformatf("stat_sets_taken %0d before the copy of set %0d", stat_sets_taken, set));

        for (int w = 0; w < 32; w++) begin
            if (random_flow)
                repeat (rand32(2) % 3) @(posedge clk);
            param_valid <= 1'b1;
            param_addr  <= 5'(w);
            param_data  <= params[32*set + w];
            @(posedge clk);
            param_valid <= 1'b0;
            param_addr  <= 5'(rand32(2));
            param_data  <= {rand32(2), rand32(2)};
        end
        start = cycle;
        while (stat_next_valid !== 1'b1) begin
            @(posedge clk);
            if (cycle - start > 16) begin
                fail($sformatf("set %0d: stat_next_valid not set within 16 cycles of the copy's last word", set));
                break;
            end
        end

        if (commits[set][34]) begin
            quiet_set = set;
            quiet_end = pic_last[number - 1];
            if (src_idx > quiet_end)
                fail($sformatf("set %0d: copy ended after the last block of picture %0d entered, so the release went unchecked",
                               set, number - 1));
            else
                quiet_on = 1;
        end

        repeat (4) @(posedge clk);
        if ((stat_built & mask) !== 8'd0)
            fail($sformatf("set %0d: banks %08b of the rebuild mask still built after the flag rose; %s",
                           set, stat_built & mask, status_text()));
        if (commits[set][32] && stat_pic_ready !== 1'b0)
            fail($sformatf("set %0d: stat_pic_ready high although the set uses banks of its rebuild mask %08b; %s",
                           set, mask, status_text()));
        if (commits[set][33] && stat_pic_ready !== 1'b1)
            fail($sformatf("set %0d: stat_pic_ready low although every bank the set uses is built; %s",
                           set, status_text()));
        copies_done = set + 1;
    endtask

    task automatic run_copies();
        for (int set = 1; set < set_count; set++) begin
            int number;
            int anchor;
            number = int'(commits[set][31:16]);
            anchor = int'(commits[set][15:0]);
            if (anchor == 16'hFFFF)
                wait (snk_idx >= pic_first[number]);
            else
                wait (src_idx >= pic_first[number - 1] + anchor);
            @(posedge clk);
            copy_set(set);
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    task automatic run_stream();
        longint start;
        real    msps;
        real    msps_min;

        src_on = 1;
        while (snk_idx < row_count) begin
            @(posedge clk);
            if (cycle - snk_cycle > STALL_LIMIT) begin
                fail($sformatf("case %s: no output row for %0d cycles, %0d of %0d received, %0d moved in; %s",
                               case_name, STALL_LIMIT, snk_idx, row_count, src_idx, status_text()));
                halt();
            end
        end
        repeat (64) @(posedge clk);

        start = cycle;
        while (!(stat_building === 1'b0 && stat_built === all_masks)) begin
            @(posedge clk);
            if (cycle - start > BUILD_LIMIT) begin
                fail($sformatf("banks %08b not built %0d cycles after the stream; %s",
                               all_masks, BUILD_LIMIT, status_text()));
                halt();
            end
        end
        repeat (16) @(posedge clk);
        if (stat_sets_taken !== 16'(set_count))
            fail($sformatf("stat_sets_taken %0d after %0d sets", stat_sets_taken, set_count));
        if (stat_next_valid !== 1'b0)
            fail("stat_next_valid still set after the stream");
        if (stat_pic_ready !== 1'b1 || stat_building !== 1'b0 || stat_built !== all_masks)
            fail($sformatf("status after the stream: %s, expected every bank of %08b built", status_text(), all_masks));
        note($sformatf("%0d table reads", gauss_reads));

        if (!random_flow) begin
            if (lat_blocks == 0)
                fail("no block latency measured");
            else
                $display("FIGURE block_latency_cycles %0d", lat_max);
            msps_min = -1.0;
            for (int p = 0; p < pic_count; p++)
                if (rate_lo[p] >= 0) begin
                    msps = (rate_hi[p] - rate_lo[p]) * 8.0 * 1000.0 / (rate_t1[p] - rate_t0[p]);
                    if (msps_min < 0.0 || msps < msps_min)
                        msps_min = msps;
                    if (msps < MIN_MSPS)
                        fail($sformatf("case %s picture %0d: rate %0.1f Msamples/s, limit %0.1f",
                                       case_name, p, msps, MIN_MSPS));
                end
            if (msps_min < 0.0)
                fail($sformatf("case %s: no picture of %0d rows or more for a rate window", case_name, RATE_ROWS));
            else
                $display("FIGURE pipe_msps %0.1f", msps_min);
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
        src_pic      = 0;
        hold_start   = -1;
        snk_idx      = 0;
        snk_pic      = 0;
        snk_cycle    = 0;
        copies_done  = 0;
        lat_max      = 0;
        lat_blocks   = 0;
        quiet_on     = 0;
        quiet_end    = 0;
        quiet_set    = 0;
        gauss_busy   = 0;
        gauss_wait   = 0;
        gauss_word   = '0;
        building_run = 0;
        gauss_reads  = 0;
        pic_count    = 0;
        for (int p = 0; p < MAX_PICTURES; p++) begin
            rate_lo[p] = -1;
            rate_hi[p] = -1;
            rate_t0[p] = 0.0;
            rate_t1[p] = 0.0;
        end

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
            max_cycles = 1500000;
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

        copy_set(0);
        snk_cycle = cycle;
        fork
            run_copies();
        join_none
        run_stream();
        halt();
    end

endmodule
