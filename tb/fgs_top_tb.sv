// ===========================================================================
// fgs_top_tb.sv - self-checking testbench of fgs_top
// ===========================================================================

`timescale 1ns/10fs

module fgs_top_tb;

    // =======================================================================
    // Limits
    // =======================================================================

    localparam int          PIPES         = 4;
    localparam int          MAX_ROWS      = 32768;
    localparam int          MAX_OPS       = 32768;
    localparam int          MAX_PICS      = 512;
    localparam int          MAX_BUILDS    = 16;
    localparam int          LATENCY_LIMIT = 28;
    localparam real         MIN_MSPS      = 10800.0;
    localparam longint      POLL_LIMIT    = 200000;
    localparam longint      ACK_LIMIT     = 200000;
    localparam logic [31:0] ID_VALUE      = 32'h4647_5331;
    // multiply lanes of the generator as built (+lanes=N for another)
    int                     lanes         = 28;

    // register map
    localparam logic [11:0] A_ID         = 12'h000;
    localparam logic [11:0] A_GAUSS_ADDR = 12'h001;
    localparam logic [11:0] A_GAUSS_DATA = 12'h002;
    localparam logic [11:0] A_STATUS     = 12'h003;
    localparam logic [11:0] W_CURRENT    = 12'h040;
    localparam logic [11:0] W_COMMIT     = 12'h080;
    localparam logic [11:0] W_STATUS     = 12'h081;
    localparam logic [11:0] W_TAKEN      = 12'h082;

    // =======================================================================
    // Ports
    // =======================================================================

    logic              clk;
    logic              rst_n;
    logic              reg_clk;
    logic              reg_rst_n;
    logic              test_clk;
    logic              test_mode;
    logic              scan_en;
    logic [67:0]       scan_in;
    wire  [67:0]       scan_out;

    logic              reg_req;
    logic              reg_write;
    logic [11:0]       reg_addr;
    logic [31:0]       reg_wdata;
    wire               reg_ack;
    wire  [31:0]       reg_rdata;

    logic [3:0]        in_valid;
    wire  [3:0]        in_ready;
    logic [3:0]        in_sop;
    logic [3:0]        in_eos;
    logic [3:0]        in_eop;
    logic [3:0][1:0]   in_comp;
    logic [3:0][79:0]  in_data;

    wire  [3:0]        out_valid;
    logic [3:0]        out_ready;
    wire  [3:0]        out_sop;
    wire  [3:0]        out_eos;
    wire  [3:0]        out_eop;
    wire  [3:0][1:0]   out_comp;
    wire  [3:0][79:0]  out_data;

    // Synchronous inputs reach the design a little after the edge that sets
    // them. Flops behind the design's clock gates are clocked a delta later
    // than clk, and in Verilator they would otherwise see the new values.
    localparam real SKEW_NS = 0.1;

    wire              dut_reg_req;
    wire              dut_reg_write;
    wire  [11:0]      dut_reg_addr;
    wire  [31:0]      dut_reg_wdata;
    wire  [3:0]       dut_in_valid;
    wire  [3:0]       dut_in_sop;
    wire  [3:0]       dut_in_eos;
    wire  [3:0]       dut_in_eop;
    wire  [3:0][1:0]  dut_in_comp;
    wire  [3:0][79:0] dut_in_data;
    wire  [3:0]       dut_out_ready;

    assign #(SKEW_NS) dut_reg_req   = reg_req;
    assign #(SKEW_NS) dut_reg_write = reg_write;
    assign #(SKEW_NS) dut_reg_addr  = reg_addr;
    assign #(SKEW_NS) dut_reg_wdata = reg_wdata;
    assign #(SKEW_NS) dut_in_valid  = in_valid;
    assign #(SKEW_NS) dut_in_sop    = in_sop;
    assign #(SKEW_NS) dut_in_eos    = in_eos;
    assign #(SKEW_NS) dut_in_eop    = in_eop;
    assign #(SKEW_NS) dut_in_comp   = in_comp;
    assign #(SKEW_NS) dut_in_data   = in_data;
    assign #(SKEW_NS) dut_out_ready = out_ready;

    fgs_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pix_in0_valid  (dut_in_valid[0]),
        .pix_in0_ready  (in_ready[0]),
        .pix_in0_sop    (dut_in_sop[0]),
        .pix_in0_eos    (dut_in_eos[0]),
        .pix_in0_eop    (dut_in_eop[0]),
        .pix_in0_comp   (dut_in_comp[0]),
        .pix_in0_data   (dut_in_data[0]),
        .pix_out0_valid (out_valid[0]),
        .pix_out0_ready (dut_out_ready[0]),
        .pix_out0_sop   (out_sop[0]),
        .pix_out0_eos   (out_eos[0]),
        .pix_out0_eop   (out_eop[0]),
        .pix_out0_comp  (out_comp[0]),
        .pix_out0_data  (out_data[0]),
        .pix_in1_valid  (dut_in_valid[1]),
        .pix_in1_ready  (in_ready[1]),
        .pix_in1_sop    (dut_in_sop[1]),
        .pix_in1_eos    (dut_in_eos[1]),
        .pix_in1_eop    (dut_in_eop[1]),
        .pix_in1_comp   (dut_in_comp[1]),
        .pix_in1_data   (dut_in_data[1]),
        .pix_out1_valid (out_valid[1]),
        .pix_out1_ready (dut_out_ready[1]),
        .pix_out1_sop   (out_sop[1]),
        .pix_out1_eos   (out_eos[1]),
        .pix_out1_eop   (out_eop[1]),
        .pix_out1_comp  (out_comp[1]),
        .pix_out1_data  (out_data[1]),
        .pix_in2_valid  (dut_in_valid[2]),
        .pix_in2_ready  (in_ready[2]),
        .pix_in2_sop    (dut_in_sop[2]),
        .pix_in2_eos    (dut_in_eos[2]),
        .pix_in2_eop    (dut_in_eop[2]),
        .pix_in2_comp   (dut_in_comp[2]),
        .pix_in2_data   (dut_in_data[2]),
        .pix_out2_valid (out_valid[2]),
        .pix_out2_ready (dut_out_ready[2]),
        .pix_out2_sop   (out_sop[2]),
        .pix_out2_eos   (out_eos[2]),
        .pix_out2_eop   (out_eop[2]),
        .pix_out2_comp  (out_comp[2]),
        .pix_out2_data  (out_data[2]),
        .pix_in3_valid  (dut_in_valid[3]),
        .pix_in3_ready  (in_ready[3]),
        .pix_in3_sop    (dut_in_sop[3]),
        .pix_in3_eos    (dut_in_eos[3]),
        .pix_in3_eop    (dut_in_eop[3]),
        .pix_in3_comp   (dut_in_comp[3]),
        .pix_in3_data   (dut_in_data[3]),
        .pix_out3_valid (out_valid[3]),
        .pix_out3_ready (dut_out_ready[3]),
        .pix_out3_sop   (out_sop[3]),
        .pix_out3_eos   (out_eos[3]),
        .pix_out3_eop   (out_eop[3]),
        .pix_out3_comp  (out_comp[3]),
        .pix_out3_data  (out_data[3]),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (dut_reg_req),
        .reg_ack        (reg_ack),
        .reg_write      (dut_reg_write),
        .reg_addr       (dut_reg_addr),
        .reg_wdata      (dut_reg_wdata),
        .reg_rdata      (reg_rdata),
        .test_clk       (test_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =======================================================================
    // Run settings
    // =======================================================================

    string   test_name;
    string   case_name;
    string   case_dir;
    string   cases_root;
    int      seed;
    real     period_ns;
    longint  max_cycles;

    int      fails     = 0;
    bit      finished  = 0;
    bit      stop_run  = 0;
    int      npipes;
    bit      xcheck_on = 0;
    bit      ports_on  = 0;

    // =======================================================================
    // Case storage
    // =======================================================================

    logic [79:0] script   [MAX_OPS];
    logic [87:0] in_rows  [PIPES*MAX_ROWS];
    logic [87:0] out_rows [PIPES*MAX_ROWS];
    logic [87:0] outb_rows[PIPES*MAX_ROWS];
    logic [31:0] set_words[2*64];

    int          ops_count;
    int          in_count  [PIPES];
    int          out_count [PIPES];
    int          pic_count [PIPES];
    int          pic_row   [PIPES*MAX_PICS];

    // =======================================================================
    // Stream state
    // =======================================================================

    longint      cycle;

    bit          src_on    [PIPES];
    int          src_mode;                  // 0 always valid, 1 gaps, 2 one pause
    int          snk_mode;                  // 0 always ready, 1 stalls, 2 one cycle in 7
    bit          race_hold;
    int          allow_pic [PIPES];
    longint      allow_at  [PIPES];
    int          stream_epoch;

    int          src_idx   [PIPES];
    int          src_gap_idx [PIPES];
    int          src_gap   [PIPES];
    int          moved     [PIPES];
    int          pic_moved [PIPES];
    longint      pic_move_cycle [PIPES*MAX_PICS];
    realtime     pic_move_time  [PIPES*MAX_PICS];
    longint      blk_in_cycle   [PIPES*MAX_ROWS/8];
    longint      blk_out_cycle  [PIPES*MAX_ROWS/8];
    longint      last_in_cycle  [PIPES];
    bit          src_hold  [PIPES*MAX_ROWS];
    int          pause_row [PIPES];
    int          pause_len [PIPES];

    int          snk_idx   [PIPES];
    int          snk_stall [PIPES];
    int          snk_mark  [PIPES];
    int          snk_pic   [PIPES];
    int          seen_epoch;

    bit          pair_check;                // commit_race: each row against set A and set B
    bit          lat_on;
    int          lat_max;
    int          lat_blocks;
    int          rate_lo   [PIPES];
    int          rate_hi   [PIPES];
    realtime     rate_t0   [PIPES];
    realtime     rate_t1   [PIPES];

    bit          pic_match  [2*PIPES*MAX_PICS];
    int          pic_bad_row[2*PIPES*MAX_PICS];
    logic [87:0] pic_bad_act[2*PIPES*MAX_PICS];
    int          pic_set    [PIPES*MAX_PICS];

    logic [31:0] rng [16];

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

    function automatic int rand_range(input int stream, input int lo, input int hi);
        return lo + int'(rand32(stream) % (hi - lo + 1));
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

    function automatic logic [11:0] window(input int p, input logic [11:0] offset);
        return 12'h100 * (p + 1) + offset;
    endfunction

    function automatic longint ceil_div(input longint a, input longint b);
        return (a + b - 1) / b;
    endfunction

    task automatic fail(input string msg);
        fails++;
        $display("BENCH FAIL %s: %s (%0.3f ns, cycle %0d)", test_name, msg, $realtime, cycle);
        if (fails >= 10)
            stop_run = 1;
    endtask

    // Ends the calling process; the stopper process closes the run.
    task automatic halt();
        stop_run = 1;
        wait (finished);
    endtask

    task automatic note(input string msg);
        $display("INFO %s: %s (%0.3f ns, cycle %0d)", test_name, msg, $realtime, cycle);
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

    task automatic clk_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_cycle(input longint target);
        while (cycle < target)
            @(posedge clk);
    endtask

    // =======================================================================
    // Clocks and watchdog
    // =======================================================================

    bit clk_run;
    bit reg_clk_run;

    task automatic run_core_clock();
        forever begin
            #(period_ns / 2.0) clk = clk_run;
            #(period_ns / 2.0) clk = 1'b0;
        end
    endtask

    // reg_clk starts at a fractional offset so that its edges drift against clk
    task automatic run_reg_clock();
        #1.3719;
        forever begin
            #2.5 reg_clk = reg_clk_run;
            #2.5 reg_clk = 1'b0;
        end
    endtask

    task automatic run_watchdog();
        #(period_ns * max_cycles);
        fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
        halt();
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // =======================================================================
    // Case loading
    // =======================================================================

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic load_stream(input string path, input int p, input int kind, output int count);
        count = -1;
        if (!file_exists(path)) begin
            fail($sformatf("case %s: missing %s", case_name, path));
            return;
        end
        for (int i = 0; i < MAX_ROWS; i++)
            case (kind)
                0:       in_rows  [p*MAX_ROWS + i] = 88'h1 << 87;
                1:       out_rows [p*MAX_ROWS + i] = 88'h1 << 87;
                default: outb_rows[p*MAX_ROWS + i] = 88'h1 << 87;
            endcase
        case (kind)
            0:       $readmemh(path, in_rows,   p*MAX_ROWS);
            1:       $readmemh(path, out_rows,  p*MAX_ROWS);
            default: $readmemh(path, outb_rows, p*MAX_ROWS);
        endcase
        for (int i = 0; i < MAX_ROWS; i++) begin
            logic marker;
            case (kind)
                0:       marker = in_rows  [p*MAX_ROWS + i][87];
                1:       marker = out_rows [p*MAX_ROWS + i][87];
                default: marker = outb_rows[p*MAX_ROWS + i][87];
            endcase
            if (marker === 1'b1) begin
                count = i;
                break;
            end
        end
        if (count < 0)
            fail($sformatf("case %s: %s has no end line within %0d rows", case_name, path, MAX_ROWS));
    endtask

    task automatic index_pictures(input int p);
        pic_count[p] = 0;
        for (int i = 0; i < in_count[p]; i += 8)
            if (in_rows[p*MAX_ROWS + i][84] === 1'b1) begin
                if (pic_count[p] < MAX_PICS)
                    pic_row[p*MAX_PICS + pic_count[p]] = i;
                pic_count[p]++;
            end
        if (pic_count[p] > MAX_PICS)
            fail($sformatf("case %s pipe %0d: %0d pictures, bench holds %0d", case_name, p,
                           pic_count[p], MAX_PICS));
    endtask

    task automatic load_case(input bit with_b);
        int count;
        string path;

        case_dir = {cases_root, "/", case_name};
        path = {case_dir, "/regs.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("case %s: missing %s", case_name, path));
            halt();
        end
        for (int i = 0; i < MAX_OPS; i++)
            script[i] = 80'hF << 76;
        $readmemh(path, script);
        ops_count = MAX_OPS;
        for (int i = 0; i < MAX_OPS; i++)
            if (script[i][79:76] === 4'hF) begin
                ops_count = i;
                break;
            end

        for (int p = 0; p < npipes; p++) begin
            load_stream($sformatf("%s/in%0d.hex", case_dir, p), p, 0, count);
            in_count[p] = count < 0 ? 0 : count;
            load_stream($sformatf("%s/out%0d.hex", case_dir, p), p, 1, count);
            out_count[p] = count < 0 ? 0 : count;
            if (in_count[p] != out_count[p])
                fail($sformatf("case %s pipe %0d: %0d input rows but %0d expected output rows",
                               case_name, p, in_count[p], out_count[p]));
            if (in_count[p] % 8 != 0)
                fail($sformatf("case %s pipe %0d: %0d input rows is not whole blocks",
                               case_name, p, in_count[p]));
            if (with_b && in_count[p] > 0) begin
                load_stream($sformatf("%s/outB%0d.hex", case_dir, p), p, 2, count);
                if (count != out_count[p])
                    fail($sformatf("case %s pipe %0d: outB has %0d rows, out has %0d",
                                   case_name, p, count, out_count[p]));
            end
            index_pictures(p);
        end

        if (with_b) begin
            logic [31:0] words [64];
            for (int s = 0; s < 2; s++) begin
                path = $sformatf("%s/set%s.hex", case_dir, s == 0 ? "A" : "B");
                if (!file_exists(path)) begin
                    fail($sformatf("case %s: missing %s", case_name, path));
                    continue;
                end
                for (int w = 0; w < 64; w++)
                    words[w] = 32'hx;
                $readmemh(path, words);
                for (int w = 0; w < 64; w++) begin
                    set_words[s*64 + w] = words[w];
                    if ($isunknown(words[w]))
                        fail($sformatf("case %s: %s has fewer than 64 words", case_name, path));
                end
            end
        end

        note($sformatf("case %s: %0d script lines, rows %0d %0d %0d %0d, pictures %0d %0d %0d %0d",
                       case_name, ops_count, in_count[0], in_count[1], in_count[2], in_count[3],
                       pic_count[0], pic_count[1], pic_count[2], pic_count[3]));
    endtask

    // Synthetic stream for runs that need no case: blocks of two-block stripes,
    // one picture, expected data 0 because the set after reset is all zero.
    task automatic make_synthetic(input int p, input int blocks);
        for (int b = 0; b < blocks; b++)
            for (int r = 0; r < 8; r++) begin
                logic [87:0] row;
                int i;
                i = 8*b + r;
                row = '0;
                for (int s = 0; s < 8; s++)
                    row[10*s +: 10] = 10'((i * 37 + s * 101 + p * 13) % 1024);
                row[81:80] = 2'((b / 2) % 3);
                row[82]    = (r == 7) && (b == blocks - 1);
                row[83]    = (r == 7) && (b % 2 == 1 || b == blocks - 1);
                row[84]    = (r == 0) && (b == 0);
                in_rows [p*MAX_ROWS + i] = row;
                out_rows[p*MAX_ROWS + i] = {row[87:80], 80'h0};
            end
        in_rows [p*MAX_ROWS + 8*blocks] = 88'h1 << 87;
        out_rows[p*MAX_ROWS + 8*blocks] = 88'h1 << 87;
        in_count[p]  = 8*blocks;
        out_count[p] = 8*blocks;
        index_pictures(p);
    endtask

    // =======================================================================
    // Pixel sources and sinks
    // =======================================================================

    function automatic int src_gap_len(input int p, input int idx);
        int blk;
        blk = idx / 8;
        if (src_mode == 0)
            return 0;
        if (src_mode == 2)
            return idx == pause_row[p] ? pause_len[p] : 0;
        if (blk < 32)
            return (idx % 8 == (blk + 3*p + 5) % 8) ? 1 + (blk * 11 + p * 5) % 30 : 0;
        case (rand32(8 + p) % 16)
            0, 1, 2: return rand_range(8 + p, 1, 3);
            3:       return rand_range(8 + p, 4, 30);
            default: return 0;
        endcase
    endfunction

    function automatic int snk_stall_len(input int p, input int idx);
        int blk;
        blk = idx / 8;
        if (snk_mode == 0)
            return 0;
        if (blk < 32)
            return (idx % 8 == (blk + p) % 8) ? 1 + (blk * 7 + p * 3) % 30 : 0;
        case (rand32(12 + p) % 16)
            0, 1, 2, 3: return 1;
            4:          return rand_range(12 + p, 2, 30);
            default:    return 0;
        endcase
    endfunction

    task automatic check_row(input int p, input int idx, input logic [87:0] actual);
        logic [87:0] expect_row;
        expect_row = out_rows[p*MAX_ROWS + idx];
        if (pair_check) begin
            for (int s = 0; s < 2; s++) begin
                int slot;
                logic [87:0] ref_row;
                ref_row = s == 0 ? out_rows[p*MAX_ROWS + idx] : outb_rows[p*MAX_ROWS + idx];
                slot = (s*PIPES + p) * MAX_PICS + snk_pic[p];
                if (snk_pic[p] < MAX_PICS && actual[84:0] !== ref_row[84:0] && pic_match[slot]) begin
                    pic_match[slot]   = 0;
                    pic_bad_row[slot] = idx;
                    pic_bad_act[slot] = actual;
                end
            end
        end else if (actual[84:0] !== expect_row[84:0]) begin
            fail($sformatf("case %s pipe %0d row %0d (block %0d row %0d): expected %s, got %s;%s",
                           case_name, p, idx, idx / 8, idx % 8, row_text(expect_row),
                           row_text(actual), sample_diff(expect_row[79:0], actual[79:0])));
        end
    endtask

    always @(posedge clk) begin : pixel_ports
        for (int p = 0; p < PIPES; p++) begin
            logic [87:0] row;
            bit          in_moved;
            bit          renew;
            int          gap;

            renew = stream_epoch != seen_epoch;
            if (renew) begin
                src_idx[p]     = 0;
                src_gap_idx[p] = -1;
                src_gap[p]     = 0;
                moved[p]       = 0;
                pic_moved[p]   = 0;
                snk_idx[p]     = 0;
                snk_stall[p]   = 0;
                snk_mark[p]    = -1;
                snk_pic[p]     = 0;
                if (p == PIPES - 1)
                    seen_epoch = stream_epoch;
            end

            // input side
            in_moved = in_valid[p] === 1'b1 && in_ready[p] === 1'b1 && !renew;
            if (renew && in_valid[p] === 1'b1 && in_ready[p] === 1'b1)
                fail($sformatf("pipe %0d: stream restarted while a row moved", p));
            if (in_moved) begin
                if (rst_n !== 1'b1)
                    fail($sformatf("pipe %0d: input row %0d moved while rst_n is low", p, src_idx[p]));
                if (src_idx[p] % 8 == 0 && src_idx[p] / 8 < MAX_ROWS / 8)
                    blk_in_cycle[p*(MAX_ROWS/8) + src_idx[p] / 8] = cycle;
                if (src_idx[p] % 8 == 0 && in_sop[p]) begin
                    if (pic_moved[p] < MAX_PICS) begin
                        pic_move_cycle[p*MAX_PICS + pic_moved[p]] = cycle;
                        pic_move_time [p*MAX_PICS + pic_moved[p]] = $realtime;
                    end
                    pic_moved[p]++;
                end
                src_idx[p]++;
                moved[p]++;
                last_in_cycle[p] = cycle;
            end

            if (in_valid[p] !== 1'b1 || in_moved || renew) begin
                bit present;
                present = src_on[p] && src_idx[p] < in_count[p];
                row = in_rows[p*MAX_ROWS + src_idx[p]];
                if (present && src_gap_idx[p] != src_idx[p]) begin
                    src_gap_idx[p] = src_idx[p];
                    src_gap[p]     = src_gap_len(p, src_idx[p]);
                end
                if (present && race_hold && src_idx[p] % 8 == 0 && row[84] === 1'b1 &&
                    (pic_moved[p] >= allow_pic[p] || cycle < allow_at[p]))
                    present = 0;
                if (present && src_hold[p*MAX_ROWS + src_idx[p]])
                    present = 0;
                if (present && src_gap[p] > 0) begin
                    src_gap[p]--;
                    present = 0;
                end
                in_valid[p] <= present;
                in_sop[p]   <= row[84];
                in_eos[p]   <= row[83];
                in_eop[p]   <= row[82];
                in_comp[p]  <= row[81:80];
                in_data[p]  <= row[79:0];
            end

            // output side
            if (out_valid[p] === 1'b1 && out_ready[p] === 1'b1 && !renew) begin
                int idx;
                idx = snk_idx[p];
                row = {3'b000, out_sop[p], out_eos[p], out_eop[p], out_comp[p], out_data[p]};
                if (rst_n !== 1'b1)
                    fail($sformatf("pipe %0d: output row %0d moved while rst_n is low", p, idx));
                if (idx >= out_count[p]) begin
                    fail($sformatf("case %s pipe %0d: unexpected output row %0d after the last (%0d rows): %s",
                                   case_name, p, idx, out_count[p], row_text(row)));
                end else begin
                    if (idx > 0 && idx % 8 == 0 && in_rows[p*MAX_ROWS + idx][84] === 1'b1)
                        snk_pic[p]++;
                    check_row(p, idx, row);
                    if (idx % 8 == 0)
                        blk_out_cycle[p*(MAX_ROWS/8) + idx / 8] = cycle;
                    if (lat_on && idx % 8 == 0) begin
                        int latency;
                        latency = int'(cycle - blk_in_cycle[p*(MAX_ROWS/8) + idx / 8]);
                        lat_blocks++;
                        if (latency > lat_max)
                            lat_max = latency;
                        if (latency > LATENCY_LIMIT)
                            fail($sformatf("case %s pipe %0d block %0d: latency %0d cycles, limit %0d",
                                           case_name, p, idx / 8, latency, LATENCY_LIMIT));
                    end
                    if (idx == rate_lo[p])
                        rate_t0[p] = $realtime;
                    if (idx == rate_hi[p])
                        rate_t1[p] = $realtime;
                end
                snk_idx[p]++;
            end

            if (!ports_on) begin
                out_ready[p] <= 1'b0;
            end else if (snk_mode == 0) begin
                out_ready[p] <= 1'b1;
            end else if (snk_mode == 2) begin
                out_ready[p] <= cycle % 7 == 0;
            end else if (snk_stall[p] > 0) begin
                snk_stall[p]--;
                out_ready[p] <= 1'b0;
            end else if (snk_mark[p] != snk_idx[p]) begin
                snk_mark[p] = snk_idx[p];
                gap = snk_stall_len(p, snk_idx[p]);
                snk_stall[p] = gap > 0 ? gap - 1 : 0;
                out_ready[p] <= gap == 0;
            end else begin
                out_ready[p] <= 1'b1;
            end
        end
    end

    task automatic start_streams();
        for (int p = 0; p < npipes; p++)
            src_on[p] = 1;
    endtask

    task automatic restart_streams();
        for (int p = 0; p < npipes; p++)
            src_on[p] = 0;
        stream_epoch++;
        @(posedge clk);
        #0;
    endtask

    function automatic bit outputs_done();
        for (int p = 0; p < npipes; p++)
            if (snk_idx[p] < out_count[p])
                return 0;
        return 1;
    endfunction

    task automatic wait_outputs(input longint limit, input string what);
        longint start;
        start = cycle;
        while (!outputs_done()) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("case %s: %s: outputs incomplete after %0d cycles, rows %0d/%0d %0d/%0d %0d/%0d %0d/%0d, inputs moved %0d %0d %0d %0d",
                               case_name, what, limit, snk_idx[0], out_count[0], snk_idx[1], out_count[1],
                               snk_idx[2], out_count[2], snk_idx[3], out_count[3],
                               moved[0], moved[1], moved[2], moved[3]));
                return;
            end
        end
    endtask

    // =======================================================================
    // Reset and X monitors
    // =======================================================================

    always @(posedge clk)
        if (xcheck_on && rst_n === 1'b1 && $isunknown({in_ready, out_valid}))
            fail($sformatf("unknown value on pixel handshake outputs: ready %b valid %b", in_ready, out_valid));

    always @(posedge reg_clk) begin
        if (xcheck_on && reg_rst_n === 1'b1 && $isunknown(reg_ack))
            fail("unknown value on reg_ack");
        if (xcheck_on && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
            fail("reg_ack high while reg_rst_n is low");
    end

    always @(posedge reg_ack)
        if (xcheck_on && reg_rst_n === 1'b0)
            fail("reg_ack rose while reg_rst_n is low");

    always @(negedge rst_n)
        if (xcheck_on) begin
            #(period_ns * 0.05);
            if (in_ready !== 4'b0000 || out_valid !== 4'b0000)
                fail($sformatf("rst_n asserted but ready %b valid %b did not fall at once", in_ready, out_valid));
        end

    always @(negedge reg_rst_n)
        if (xcheck_on) begin
            #0.05;
            if (reg_ack !== 1'b0)
                fail("reg_rst_n asserted but reg_ack did not fall at once");
        end

    // =======================================================================
    // Register port master
    // =======================================================================

    int          reg_ticket_next;
    int          reg_ticket_serving;
    realtime     reg_free_time;
    realtime     reg_edge_time;

    logic [31:0] next_mirror [PIPES*64];
    bit          next_known  [PIPES*64];
    logic [31:0] stage_mirror;
    longint      commit_latency;

    // build_time bookkeeping, one build.hex line a commit
    bit          bt_on;
    logic [19:0] bt_expect [MAX_BUILDS];
    int          bt_lines;
    int          bt_next;
    bit          bt_pending   [PIPES];
    longint      bt_commit_req[PIPES];
    longint      bt_commit_ack[PIPES];
    longint      bt_prev_req  [PIPES];
    longint      bt_base      [PIPES];
    int          bt_banks     [PIPES];
    logic [7:0]  bt_mask      [PIPES];
    int          bt_done;
    longint      bt_figure;
    longint      bt_eight_figure;
    int          bt_eight_done;
    int          bt_eight_due;

    task automatic reg_lock();
        int ticket;
        ticket = reg_ticket_next;
        reg_ticket_next++;
        if (!(reg_ticket_serving == ticket && $realtime == reg_free_time && reg_clk === 1'b1)) begin
            do
                @(posedge reg_clk);
            while (reg_ticket_serving != ticket || reg_rst_n !== 1'b1);
            reg_edge_time = $realtime;
        end
    endtask

    task automatic reg_unlock();
        reg_free_time = $realtime;
        reg_ticket_serving++;
    endtask

    // The access server owns the handshake, so that the four-phase sequence
    // exists once. A caller holds the port, posts a request and waits.
    bit          acc_go;
    bit          acc_write;
    logic [11:0] acc_addr;
    logic [31:0] acc_wdata;
    int          acc_hook_pipe;
    int          acc_hook_pic;
    longint      acc_hook_lead;
    bit          acc_track;
    logic [31:0] acc_rdata;
    bit          acc_cut;
    longint      acc_req_cycle;
    longint      acc_ack_cycle;
    realtime     acc_req_time;
    realtime     acc_ack_time;

    task automatic access_server();
        forever begin
            wait (acc_go);
            acc_cut   = 0;
            acc_rdata = 'x;
            if ($realtime != reg_edge_time)
                @(posedge reg_clk);
            reg_req   <= 1'b1;
            reg_write <= acc_write;
            reg_addr  <= acc_addr;
            reg_wdata <= acc_wdata;
            acc_req_cycle = cycle;
            acc_req_time  = $realtime;
            acc_ack_cycle = cycle;
            acc_ack_time  = $realtime;
            if (acc_hook_pipe >= 0) begin
                allow_at[acc_hook_pipe]  = cycle + acc_hook_lead;
                allow_pic[acc_hook_pipe] = acc_hook_pic;
            end

            // acknowledge
            forever begin
                @(posedge reg_clk or negedge reg_rst_n);
                if (reg_rst_n !== 1'b1) begin
                    reg_req = 1'b0;
                    acc_cut = 1;
                    break;
                end
                if (reg_ack === 1'b1)
                    break;
                if (cycle - acc_req_cycle > ACK_LIMIT) begin
                    fail($sformatf("register access (write %b) to 0x%03h not acknowledged after %0d cycles",
                                   acc_write, acc_addr, ACK_LIMIT));
                    halt();
                end
            end

            // release
            if (!acc_cut) begin
                acc_rdata     = reg_rdata;
                acc_ack_cycle = cycle;
                acc_ack_time  = $realtime;
                if (!acc_write && $isunknown(acc_rdata))
                    fail($sformatf("register read of 0x%03h returned unknown bits %h", acc_addr, acc_rdata));
                reg_req <= 1'b0;
                forever begin
                    @(posedge reg_clk or negedge reg_rst_n);
                    if (reg_rst_n !== 1'b1) begin
                        acc_cut = 1;
                        break;
                    end
                    if (reg_ack === 1'b0)
                        break;
                    if (cycle - acc_ack_cycle > ACK_LIMIT) begin
                        fail($sformatf("reg_ack stuck high after the access to 0x%03h", acc_addr));
                        halt();
                    end
                end
                if (!acc_cut)
                    reg_edge_time = $realtime;
            end

            if (acc_track) begin
                if (acc_cut)
                    fail($sformatf("register access to 0x%03h cut by reg_rst_n", acc_addr));
                else if (acc_write)
                    track_write(acc_addr, acc_wdata, acc_req_cycle, acc_ack_cycle);
            end
            acc_go = 0;
        end
    endtask

    // One four-phase access; the caller holds the port. A reg_rst_n assertion
    // cuts the access: req is dropped at once and cut is returned.
    task automatic reg_raw(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input int hook_pipe, input int hook_pic, input longint hook_lead,
                           output logic [31:0] rdata, output bit cut,
                           output longint req_cycle, output longint ack_cycle,
                           output realtime req_time, output realtime ack_time);
        acc_write     = write;
        acc_addr      = addr;
        acc_wdata     = wdata;
        acc_hook_pipe = hook_pipe;
        acc_hook_pic  = hook_pic;
        acc_hook_lead = hook_lead;
        acc_track     = 0;
        acc_go        = 1;
        wait (acc_go == 0);
        rdata     = acc_rdata;
        cut       = acc_cut;
        req_cycle = acc_req_cycle;
        ack_cycle = acc_ack_cycle;
        req_time  = acc_req_time;
        ack_time  = acc_ack_time;
    endtask

    task automatic reg_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input int hook_pipe, input int hook_pic, input longint hook_lead,
                            output logic [31:0] rdata,
                            output longint req_cycle, output longint ack_cycle,
                            output realtime req_time, output realtime ack_time);
        reg_lock();
        acc_write     = write;
        acc_addr      = addr;
        acc_wdata     = wdata;
        acc_hook_pipe = hook_pipe;
        acc_hook_pic  = hook_pic;
        acc_hook_lead = hook_lead;
        acc_track     = 1;
        acc_go        = 1;
        wait (acc_go == 0);
        rdata     = acc_rdata;
        req_cycle = acc_req_cycle;
        ack_cycle = acc_ack_cycle;
        req_time  = acc_req_time;
        ack_time  = acc_ack_time;
        reg_unlock();
    endtask

    task automatic reg_rd(input logic [11:0] addr, output logic [31:0] rdata);
        longint rc, ac;
        realtime rt, at;
        reg_xfer(0, addr, 0, -1, 0, 0, rdata, rc, ac, rt, at);
    endtask

    task automatic reg_wr(input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        longint rc, ac;
        realtime rt, at;
        reg_xfer(1, addr, wdata, -1, 0, 0, unused, rc, ac, rt, at);
    endtask

    // Mirror of the NEXT windows and the commit bookkeeping that build_time
    // and commit_race need.
    task automatic track_write(input logic [11:0] addr, input logic [31:0] wdata,
                               input longint req_cycle, input longint ack_cycle);
        int p;
        int offset;
        if (addr < 12'h100 || addr >= 12'h500)
            return;
        p = addr / 12'h100 - 1;
        offset = addr % 12'h100;
        if (offset < 12'h40) begin
            if (offset % 2 == 0) begin
                stage_mirror = wdata;
            end else begin
                next_mirror[p*64 + offset - 1] = stage_mirror;
                next_mirror[p*64 + offset]     = wdata;
                next_known [p*64 + offset - 1] = 1;
                next_known [p*64 + offset]     = 1;
            end
        end else if (offset == W_COMMIT && wdata[0]) begin
            commit_latency = ack_cycle - req_cycle;
            if (bt_on)
                start_build_measure(p, req_cycle, ack_cycle);
        end
    endtask

    // =======================================================================
    // Script runner
    // =======================================================================

    bit script_abort;
    bit script_running;
    bit streams_started;

    task automatic run_script(input bit replay);
        script_running = 1;
        for (int pc = 0; pc < ops_count && !script_abort; pc++) begin
            logic [79:0] line;
            logic [3:0]  op;
            logic [11:0] addr;
            logic [31:0] mask;
            logic [31:0] data;
            logic [31:0] value;
            longint      start;

            line = script[pc];
            op   = line[79:76];
            addr = line[75:64];
            mask = line[63:32];
            data = line[31:0];

            if (replay && (op == 1 || op == 2 || op == 3) && addr >= A_GAUSS_ADDR && addr <= A_STATUS)
                continue;

            case (op)
                4'd1: reg_wr(addr, data);
                4'd2: begin
                    reg_rd(addr, value);
                    if (!script_abort && (value & mask) !== (data & mask))
                        fail($sformatf("case %s script op %0d: read 0x%03h = 0x%08h, expected 0x%08h under mask 0x%08h",
                                       case_name, pc, addr, value, data, mask));
                end
                4'd3: begin
                    start = cycle;
                    forever begin
                        reg_rd(addr, value);
                        if ((value & mask) === (data & mask) || script_abort)
                            break;
                        if (cycle - start > POLL_LIMIT) begin
                            fail($sformatf("case %s script op %0d: poll of 0x%03h for 0x%08h under mask 0x%08h timed out, last 0x%08h",
                                           case_name, pc, addr, data, mask, value));
                            halt();
                        end
                    end
                end
                4'd4: repeat (data) @(posedge reg_clk);
                4'd5: begin
                    streams_started = 1;
                    start_streams();
                    if (test_name == "commit_race")
                        fork
                            run_race();
                        join_none
                end
                4'd6: begin
                    if (addr >= PIPES)
                        fail($sformatf("case %s script op %0d: no pipe %0d", case_name, pc, addr));
                    else
                        while (moved[addr] < data && !script_abort)
                            @(posedge clk);
                end
                4'd7: while (!outputs_done() && !script_abort)
                          @(posedge clk);
                default: fail($sformatf("case %s script op %0d: unknown op %0d", case_name, pc, op));
            endcase
        end
        script_running = 0;
    endtask

    // =======================================================================
    // Build time
    // =======================================================================

    task automatic start_build_measure(input int p, input longint req_cycle, input longint ack_cycle);
        logic [63:0] word28;
        longint base;
        int banks;

        word28 = {next_mirror[p*64 + 57], next_mirror[p*64 + 56]};
        base = 0;
        banks = 0;
        for (int b = 0; b < 8; b++)
            if (word28[35 + b]) begin
                logic [31:0] desc;
                longint h, v;
                desc = b % 2 == 0 ? next_mirror[p*64 + 48 + 2*(b/2)] : next_mirror[p*64 + 49 + 2*(b/2)];
                h = 4 * (desc[3:0] + 1);
                v = 4 * (desc[7:4] + 1);
                base += ceil_div(64 * h, lanes) * v + ceil_div(4096, lanes) * h;
                banks++;
            end
        if (bt_pending[p])
            fail($sformatf("pipe %0d: commit before the previous build was measured", p));
        if (!next_known[p*64 + 57] || !next_known[p*64 + 48] || !next_known[p*64 + 55]) begin
            fail($sformatf("pipe %0d: committed set was not written in full, build time unknown", p));
            return;
        end
        if (banks == 0)
            return;
        if (bt_next >= bt_lines) begin
            fail($sformatf("pipe %0d: commit with rebuild mask %08b beyond the %0d lines of build.hex",
                           p, word28[42:35], bt_lines));
        end else begin
            logic [19:0] line;
            line = bt_expect[bt_next];
            if (p != int'(line[19:16]) || word28[42:35] != line[15:8])
                fail($sformatf("pipe %0d: committed rebuild mask %08b differs from build.hex line %0d (pipe %0d, mask %08b)",
                               p, word28[42:35], bt_next, line[19:16], line[15:8]));
            for (int b = 0; b < 8; b++)
                if (line[8 + b]) begin
                    logic [31:0] desc;
                    desc = b % 2 == 0 ? next_mirror[p*64 + 48 + 2*(b/2)] : next_mirror[p*64 + 49 + 2*(b/2)];
                    if (desc[7:0] != line[7:0])
                        fail($sformatf("pipe %0d: bank %0d descriptor %02h differs from build.hex line %0d (%02h)",
                                       p, b, desc[7:0], bt_next, line[7:0]));
                end
        end
        bt_next++;
        bt_pending[p]    = 1;
        bt_commit_req[p] = req_cycle;
        bt_commit_ack[p] = ack_cycle;
        bt_prev_req[p]   = ack_cycle;
        bt_base[p]       = base;
        bt_banks[p]      = banks;
        bt_mask[p]       = word28[42:35];
        note($sformatf("pipe %0d: commit with rebuild mask %08b, %0d bank(s), %0d MAC cycles plus at most %0d",
                       p, bt_mask[p], banks, base, 64 * banks));
    endtask

    task automatic build_poller();
        forever begin
            bit any;
            any = 0;
            for (int p = 0; p < npipes; p++)
                if (bt_pending[p]) begin
                    logic [31:0] value;
                    longint rc, ac;
                    realtime rt, at;
                    any = 1;
                    reg_xfer(0, window(p, W_STATUS), 0, -1, 0, 0, value, rc, ac, rt, at);
                    if ((value[10:3] & bt_mask[p]) == bt_mask[p]) begin
                        longint measured;
                        longint lower;
                        longint upper;
                        measured = ac - bt_commit_ack[p];
                        lower = bt_base[p];
                        upper = bt_base[p] + 64 * bt_banks[p];
                        note($sformatf("pipe %0d: banks built %0d cycles after the commit acknowledge (polling resolution %0d), formula %0d to %0d",
                                       p, measured, ac - bt_prev_req[p], lower, upper));
                        if (ac - bt_commit_req[p] < lower)
                            fail($sformatf("pipe %0d: banks built %0d cycles after the COMMIT request, below the %0d MAC cycles",
                                           p, ac - bt_commit_req[p], lower));
                        if (bt_prev_req[p] - bt_commit_ack[p] > upper)
                            fail($sformatf("pipe %0d: banks still building %0d cycles after the acknowledge, limit %0d",
                                           p, bt_prev_req[p] - bt_commit_ack[p], upper));
                        if (bt_banks[p] == 8) begin
                            if (measured > bt_eight_figure)
                                bt_eight_figure = measured;
                            bt_eight_done++;
                        end else if (measured > bt_figure) begin
                            bt_figure = measured;
                        end
                        bt_done++;
                        bt_pending[p] = 0;
                    end else begin
                        bt_prev_req[p] = rc;
                        if (rc - bt_commit_ack[p] > POLL_LIMIT) begin
                            fail($sformatf("pipe %0d: banks %08b not built after %0d cycles, PIPE_STATUS 0x%08h",
                                           p, bt_mask[p], POLL_LIMIT, value));
                            bt_pending[p] = 0;
                        end
                    end
                end
            if (!any) begin
                if (!script_running)
                    break;
                @(posedge reg_clk);
            end
        end
    endtask

    // =======================================================================
    // Commit race
    // =======================================================================

    bit race_done;

    // Offset of a picture's first row from the expected acknowledge. Every
    // sixth race puts the row ahead of the COMMIT request instead.
    function automatic longint race_offset(input int k, input longint latency);
        if (k % 6 == 5)
            return -latency - 2 - k % 7;
        return -40 + (k * 29 + seed * 11) % 81;
    endfunction

    // The rebuild mask (set word 28, bits 42:35) decides builds, not the grain,
    // so it is left out when CURRENT is matched against the two sets.
    function automatic logic [31:0] setting_mask(input int half);
        return half == 57 ? ~32'h0000_07F8 : ~32'h0;
    endfunction

    task automatic read_status(input int p, output logic [31:0] value);
        reg_rd(window(p, W_STATUS), value);
    endtask

    task automatic wait_flag_clear(input int p);
        logic [31:0] value;
        longint start;
        start = cycle;
        forever begin
            read_status(p, value);
            if (value[0] == 1'b0)
                break;
            if (cycle - start > POLL_LIMIT) begin
                fail($sformatf("pipe %0d: next flag still set after %0d cycles", p, POLL_LIMIT));
                halt();
            end
        end
    endtask

    // Load set s into the NEXT window of pipe p, writing only the 64-bit words
    // that differ from what the window is known to hold.
    task automatic load_next(input int p, input int s);
        logic [31:0] value;
        for (int w = 0; w < 32; w++) begin
            logic [31:0] lo, hi;
            lo = set_words[s*64 + 2*w];
            hi = set_words[s*64 + 2*w + 1];
            if (next_known[p*64 + 2*w] && next_known[p*64 + 2*w + 1] &&
                next_mirror[p*64 + 2*w] === lo && next_mirror[p*64 + 2*w + 1] === hi)
                continue;
            reg_wr(window(p, 12'(2*w)), lo);
            reg_wr(window(p, 12'(2*w + 1)), hi);
        end
        read_status(p, value);
        if (value[16]) begin
            fail($sformatf("pipe %0d: NEXT writes for set %s refused (PIPE_STATUS 0x%08h)",
                           p, s == 0 ? "A" : "B", value));
            reg_wr(window(p, W_STATUS), 32'h0001_0000);
        end
    endtask

    task automatic wait_picture(input int p, input int j);
        longint start;
        start = cycle;
        while (pic_moved[p] <= j) begin
            @(posedge clk);
            if (cycle - start > POLL_LIMIT) begin
                fail($sformatf("case %s pipe %0d: picture %0d not admitted after %0d cycles",
                               case_name, p, j, POLL_LIMIT));
                halt();
            end
        end
        wait_cycle(pic_move_cycle[p*MAX_PICS + j] + 40);
    endtask

    task automatic read_taken(input int p, output logic [15:0] taken);
        logic [31:0] value;
        reg_rd(window(p, W_TAKEN), value);
        taken = value[15:0];
    endtask

    task automatic run_race();
        int          next_pic [PIPES];
        int          cur      [PIPES];
        int          races;
        int          diff [64];
        int          ndiff;
        bit          left;

        ndiff = 0;
        for (int w = 0; w < 64; w++)
            if ((set_words[w] & setting_mask(w)) !== (set_words[64 + w] & setting_mask(w))) begin
                diff[ndiff] = w;
                ndiff++;
            end
        if (ndiff == 0) begin
            fail($sformatf("case %s: set A and set B are equal", case_name));
            race_done = 1;
            return;
        end

        for (int p = 0; p < npipes; p++) begin
            logic [31:0] value;
            logic [15:0] taken;
            int          committed;
            bit          is_a, is_b;

            next_pic[p] = 0;
            cur[p]      = 0;
            if (pic_count[p] == 0)
                continue;
            is_a = 1;
            is_b = 1;
            for (int i = 0; i < ndiff; i++) begin
                reg_rd(window(p, W_CURRENT + 12'(diff[i])), value);
                if ((value & setting_mask(diff[i])) !== (set_words[diff[i]] & setting_mask(diff[i])))
                    is_a = 0;
                if ((value & setting_mask(diff[i])) !== (set_words[64 + diff[i]] & setting_mask(diff[i])))
                    is_b = 0;
            end
            if (is_a == is_b) begin
                fail($sformatf("case %s pipe %0d: CURRENT holds neither set A nor set B", case_name, p));
                halt();
            end
            committed = is_a ? 0 : 1;

            read_status(p, value);
            read_taken(p, taken);
            if (value[0]) begin
                logic [15:0] taken_new;
                allow_at[p]  = 0;
                allow_pic[p] = 1;
                wait_picture(p, 0);
                read_taken(p, taken_new);
                if (taken_new != taken + 16'd1)
                    fail($sformatf("case %s pipe %0d: first picture did not take the committed set (SETS_TAKEN %0d -> %0d)",
                                   case_name, p, taken, taken_new));
                pic_set[p*MAX_PICS] = committed;
                next_pic[p] = 1;
                wait_flag_clear(p);
            end else if (taken == 0) begin
                fail($sformatf("case %s pipe %0d: no set in force when the streams start", case_name, p));
                halt();
            end
            cur[p] = committed;
        end

        races = 0;
        do begin
            left = 0;
            for (int p = 0; p < npipes; p++) begin
                int          j;
                int          target;
                longint      lead;
                logic [15:0] taken_old, taken_new;
                logic [31:0] unused;
                longint      req_cycle, ack_cycle, start;
                realtime     req_time, ack_time, move_time;

                if (next_pic[p] >= pic_count[p])
                    continue;
                left = 1;
                j = next_pic[p];
                target = 1 - cur[p];

                wait_flag_clear(p);
                load_next(p, target);
                read_taken(p, taken_old);

                // hold at the picture's first row until every earlier row has moved
                start = cycle;
                while (src_idx[p] < pic_row[p*MAX_PICS + j] && cycle - start < POLL_LIMIT)
                    @(posedge clk);

                lead = commit_latency > 0 ? commit_latency : 60;
                lead += race_offset(races, lead);
                races++;
                if (lead >= 0) begin
                    reg_lock();
                    begin
                        bit cut;
                        reg_raw(1, window(p, W_COMMIT), 1, p, j + 1, lead, unused, cut,
                                req_cycle, ack_cycle, req_time, ack_time);
                        if (cut)
                            fail("COMMIT cut by reg_rst_n");
                    end
                    reg_unlock();
                end else begin
                    allow_at[p]  = cycle;
                    allow_pic[p] = j + 1;
                    wait_cycle(cycle - lead);
                    reg_lock();
                    begin
                        bit cut;
                        reg_raw(1, window(p, W_COMMIT), 1, -1, 0, 0, unused, cut,
                                req_cycle, ack_cycle, req_time, ack_time);
                        if (cut)
                            fail("COMMIT cut by reg_rst_n");
                    end
                    reg_unlock();
                end
                commit_latency = ack_cycle - req_cycle;

                wait_picture(p, j);
                read_taken(p, taken_new);
                move_time = pic_move_time[p*MAX_PICS + j];
                note($sformatf("pipe %0d picture %0d: commit of set %s, first row %0d cycles from the request (acknowledge at %0d), SETS_TAKEN %0d -> %0d",
                               p, j, target == 0 ? "A" : "B",
                               pic_move_cycle[p*MAX_PICS + j] - req_cycle, ack_cycle - req_cycle, taken_old, taken_new));

                if (taken_new == taken_old + 16'd1) begin
                    if (move_time < req_time)
                        fail($sformatf("case %s pipe %0d picture %0d: took the new set although its first row moved before the COMMIT request",
                                       case_name, p, j));
                    pic_set[p*MAX_PICS + j] = target;
                    next_pic[p] = j + 1;
                end else if (taken_new == taken_old) begin
                    if (move_time > ack_time)
                        fail($sformatf("case %s pipe %0d picture %0d: kept the old set although its first row moved after the acknowledge",
                                       case_name, p, j));
                    pic_set[p*MAX_PICS + j] = cur[p];
                    next_pic[p] = j + 1;
                    if (j + 1 < pic_count[p]) begin
                        logic [15:0] taken_next;
                        allow_at[p]  = cycle;
                        allow_pic[p] = j + 2;
                        wait_picture(p, j + 1);
                        read_taken(p, taken_next);
                        if (taken_next != taken_old + 16'd1)
                            fail($sformatf("case %s pipe %0d picture %0d: pending set not taken (SETS_TAKEN %0d -> %0d)",
                                           case_name, p, j + 1, taken_old, taken_next));
                        pic_set[p*MAX_PICS + j + 1] = target;
                        next_pic[p] = j + 2;
                    end
                end else begin
                    fail($sformatf("case %s pipe %0d picture %0d: SETS_TAKEN moved from %0d to %0d over one commit",
                                   case_name, p, j, taken_old, taken_new));
                    pic_set[p*MAX_PICS + j] = target;
                    next_pic[p] = j + 1;
                end
                cur[p] = target;
            end
        end while (left);

        for (int p = 0; p < npipes; p++) begin
            allow_at[p]  = 0;
            allow_pic[p] = MAX_PICS + 1;
        end
        note($sformatf("%0d commits raced against picture starts", races));
        race_done = 1;
    endtask

    task automatic check_race_pictures();
        for (int p = 0; p < npipes; p++)
            for (int j = 0; j < pic_count[p] && j < MAX_PICS; j++) begin
                int s;
                int slot;
                s = pic_set[p*MAX_PICS + j];
                if (s < 0) begin
                    fail($sformatf("case %s pipe %0d picture %0d: set in force never determined", case_name, p, j));
                    continue;
                end
                slot = (s*PIPES + p) * MAX_PICS + j;
                if (!pic_match[slot]) begin
                    int          idx;
                    logic [87:0] expect_row;
                    string       other;
                    other = "";
                    if (pic_match[((1-s)*PIPES + p) * MAX_PICS + j])
                        other = " (matches the other set)";
                    idx = pic_bad_row[slot];
                    expect_row = s == 0 ? out_rows[p*MAX_ROWS + idx] : outb_rows[p*MAX_ROWS + idx];
                    fail($sformatf("case %s pipe %0d picture %0d: differs from its set-%s version at row %0d (block %0d row %0d): expected %s, got %s;%s%s",
                                   case_name, p, j, s == 0 ? "A" : "B", idx, idx / 8, idx % 8,
                                   row_text(expect_row), row_text(pic_bad_act[slot]),
                                   sample_diff(expect_row[79:0], pic_bad_act[slot][79:0]), other));
                end
            end
    endtask

    // =======================================================================
    // Reset sequences
    // =======================================================================

    // The design's own assertions judge state that only reset defines, so
    // they are held off from a random start until the first reset has acted.
    task automatic power_up();
        $assertoff;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        fork
            begin
                clk_cycles(20);
                #(period_ns * 0.37);
                rst_n = 1'b1;
            end
            begin
                repeat (5) @(posedge reg_clk);
                #1.7;
                reg_rst_n = 1'b1;
            end
        join
        clk_cycles(8);
        $asserton;
        xcheck_on = 1;
        ports_on  = 1;
    endtask

    // Assert rst_n at a fraction of a clk cycle, hold it for the given number
    // of cycles and release it at another fraction.
    task automatic core_reset(input real frac, input int length);
        @(posedge clk);
        #(period_ns * frac);
        rst_n = 1'b0;
        #(period_ns * length);
        rst_n = 1'b1;
    endtask

    task automatic reg_port_reset(input real frac, input int length);
        @(posedge reg_clk);
        #(5.0 * frac);
        reg_rst_n = 1'b0;
        #(5.0 * length);
        reg_rst_n = 1'b1;
    endtask

    // =======================================================================
    // Reference model
    // =======================================================================

    // The function of the specification, section 2, for the runs that make
    // their own pictures and sets. Banks are built when a run says so, and
    // each picture blends with the set that the run names for it. Loops run
    // over flat indices with bounds that are not constants, because the
    // two-state build in Verilator copies the body of every loop that it
    // can count, and the copies of nested loops made the build many times
    // larger.
    localparam int MODEL_SETS = 4;

    localparam int COSINE [64] = '{
         0, 90, 90, 90, 90, 90, 90, 89, 89, 88, 88, 87, 87, 86, 85, 84,
        84, 83, 82, 81, 80, 79, 78, 76, 75, 74, 73, 71, 70, 69, 67, 66,
        64, 62, 61, 59, 57, 56, 54, 52, 50, 48, 47, 45, 43, 41, 39, 37,
        35, 33, 30, 28, 26, 24, 22, 20, 18, 15, 13, 11,  9,  7,  4,  2};

    logic [127:0] model_table   [256];
    logic [63:0]  model_sets    [MODEL_SETS*32];
    int           model_basis   [64*64];
    int           model_coef    [64*64];
    int           model_mid     [64*64];
    int           model_pattern [8*64*64];
    bit           model_built   [8];
    int           model_pic_set [MAX_PICS];

    int           stripe_len;
    int           stripe_first [64];
    int           stripe_comp  [64];
    int           stripe_scale [64];
    int           stripe_set   [64];
    int           stripe_bank  [64];
    logic [15:0]  stripe_area  [64];
    int           stripe_band  [64];
    int           stripe_grain [64*64];
    int           stripe_soft  [64*64];

    function automatic logic [15:0] model_step(input logic [15:0] state);
        return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
    endfunction

    function automatic logic [15:0] model_seed(input logic [15:0] seed_value);
        return seed_value == 16'h0 ? 16'h1 : seed_value;
    endfunction

    function automatic int round_shift(input int value, input int bits);
        return (value + (1 << (bits - 1))) >>> bits;
    endfunction

    function automatic int clip(input int value, input int low, input int high);
        return value < low ? low : value > high ? high : value;
    endfunction

    task automatic model_init();
        for (int index = 0; index < 64*64; index++) begin
            int k;
            int m;
            k = index / 64;
            m = (2 * (index % 64) + 1) * k % 256;
            if (k == 0)
                model_basis[index] = 64;
            else if (m < 64)
                model_basis[index] = COSINE[m];
            else if (m < 128)
                model_basis[index] = -COSINE[128 - m];
            else if (m < 192)
                model_basis[index] = -COSINE[m - 128];
            else
                model_basis[index] = COSINE[256 - m];
        end
        for (int w = 0; w < 256; w++)
            model_table[w] = 'x;
        for (int b = 0; b < 8; b++)
            model_built[b] = 0;
    endtask

    function automatic logic [31:0] set_half(input int s, input int half);
        logic [63:0] word;
        word = model_sets[s*32 + half / 2];
        return half % 2 == 0 ? word[31:0] : word[63:32];
    endfunction

    function automatic logic [31:0] descriptor(input int s, input int bank);
        return set_half(s, 48 + bank);
    endfunction

    task automatic model_build(input int bank, input logic [31:0] desc);
        int          horizontal;
        int          vertical;
        logic [15:0] state;
        bit          unknown;

        horizontal = 4 * (int'(desc[3:0]) + 1);
        vertical   = 4 * (int'(desc[7:4]) + 1);
        state      = model_seed(desc[23:8]);
        unknown    = 0;
        for (int h = 0; h < horizontal; h++) begin
            state = model_step(state);
            for (int v = 0; v < vertical; v++) begin
                int          index;
                logic [11:0] entry;
                index = (8 * int'(state[7:0]) + v) % 2048;
                entry = model_table[index / 8][16 * (index % 8) +: 12];
                if ($isunknown(entry))
                    unknown = 1;
                model_coef[64*v + h] = int'($signed(entry));
            end
        end
        model_coef[0] = 0;
        if (unknown)
            fail($sformatf("model: bank %0d reads a Gaussian word that the run did not write", bank));

        // vertical pass, then horizontal
        for (int index = 0; index < 64 * horizontal; index++) begin
            int y;
            int h;
            int sum;
            y   = index / horizontal;
            h   = index % horizontal;
            sum = 0;
            for (int v = 0; v < vertical; v++)
                sum += model_coef[64*v + h] * model_basis[64*v + y];
            model_mid[64*y + h] = round_shift(sum, 9);
        end
        for (int index = 0; index < 64*64; index++) begin
            int sum;
            sum = 0;
            for (int h = 0; h < horizontal; h++)
                sum += model_mid[64*(index / 64) + h] * model_basis[64*h + index % 64];
            model_pattern[4096*bank + index] = clip(round_shift(sum, 9), -128, 127);
        end
        model_built[bank] = 1;
    endtask

    // Scale and bank of the first interval that holds the mean; bank -1 for none
    task automatic model_lookup(input int s, input int comp, input int mean,
                                output int scale, output int bank);
        logic [63:0] control;
        int          count;
        control = model_sets[s*32 + 28];
        count   = int'(control[20 + 5*comp +: 5]);
        if (count > 16)
            count = 16;
        scale = 0;
        bank  = -1;
        for (int i = 0; i < count; i++) begin
            logic [31:0] interval;
            interval = set_half(s, 16*comp + i);
            if (mean >= int'(interval[9:0]) && mean <= int'(interval[19:10])) begin
                scale = int'(interval[27:20]);
                bank  = int'(interval[30:28]);
                break;
            end
        end
    endtask

    // Grain rows, deblock, scale and blend of the open stripe into out_rows
    // (kind 0) or outb_rows (kind 1)
    task automatic model_close_stripe(input int p, input int kind);
        for (int j = 0; j < 8 * stripe_len; j++) begin
            int k;
            int line;
            int group;
            k     = j / 8;
            line  = (int'(stripe_area[k][8:3]) + 8 * stripe_band[k] + j % 8) % 64;
            group = (int'(stripe_area[k][2:0]) + k % 4) % 8;
            for (int x = 0; x < 8; x++)
                stripe_grain[8*j + x] = stripe_bank[k] < 0 ? 0 :
                                        model_pattern[4096*stripe_bank[k] + 64*line + 8*group + x];
        end
        for (int j = 0; j < 64 * stripe_len; j++)
            stripe_soft[j] = stripe_grain[j];
        for (int j = 0; j < 8 * (stripe_len - 1); j++) begin
            int left;
            int right;
            int l1, l0, r0, r1;
            left  = 64 * (j / 8) + 8 * (j % 8);
            right = left + 64;
            l1 = stripe_grain[left + 6];
            l0 = stripe_grain[left + 7];
            r0 = stripe_grain[right];
            r1 = stripe_grain[right + 1];
            stripe_soft[left + 7] = (l1 + 2*l0 + r0 + 2) >>> 2;
            stripe_soft[right]    = (l0 + 2*r0 + r1 + 2) >>> 2;
        end
        for (int j = 0; j < 8 * stripe_len; j++) begin
            logic [63:0] control;
            logic [63:0] limits;
            logic [87:0] row;
            int          k;
            int          shift;
            int          rounding;
            int          low;
            int          high;
            k        = j / 8;
            control  = model_sets[stripe_set[k]*32 + 28];
            limits   = model_sets[stripe_set[k]*32 + 29];
            shift    = int'(control[19:16]);
            rounding = shift > 0 ? 1 << (shift - 1) : 0;
            low      = stripe_comp[k] == 0 ? int'(limits[9:0])   : int'(limits[29:20]);
            high     = stripe_comp[k] == 0 ? int'(limits[19:10]) : int'(limits[39:30]);
            row      = in_rows[p*MAX_ROWS + stripe_first[k] + j % 8];
            for (int x = 0; x < 8; x++) begin
                int noise;
                noise = (stripe_soft[8*j + x] * stripe_scale[k] + rounding) >>> shift;
                row[10*x +: 10] = 10'(clip(int'(row[10*x +: 10]) + noise, low, high));
            end
            if (kind == 0)
                out_rows [p*MAX_ROWS + stripe_first[k] + j % 8] = row;
            else
                outb_rows[p*MAX_ROWS + stripe_first[k] + j % 8] = row;
        end
        stripe_len = 0;
    endtask

    // Expected output of the stream of pipe p, picture j blending with set
    // model_pic_set[j]
    task automatic model_stream(input int p, input int kind);
        logic [15:0] state [3];
        logic [15:0] saved [3];
        int          stripes [3];
        logic [15:0] area;
        int          picture;
        int          s;
        int          comp;
        int          total;

        picture    = -1;
        s          = 0;
        area       = 0;
        comp       = 0;
        total      = 0;
        stripe_len = 0;
        for (int c = 0; c < 3; c++) begin
            state[c]   = 1;
            saved[c]   = 1;
            stripes[c] = 0;
        end
        for (int r = 0; r < in_count[p]; r++) begin
            logic [87:0] row;
            int          scale;
            int          bank;
            int          position;

            row = in_rows[p*MAX_ROWS + r];
            if (r % 8 == 0) begin
                if (row[84]) begin
                    logic [63:0] control;
                    picture++;
                    s = model_pic_set[picture];
                    control = model_sets[s*32 + 28];
                    for (int c = 0; c < 3; c++) begin
                        state[c]   = model_seed(control[15:0] ^ 16'(c << 14));
                        saved[c]   = state[c];
                        stripes[c] = 0;
                    end
                end
                comp  = row[81:80] == 2'd3 ? 2 : int'(row[81:80]);
                total = 0;
            end
            for (int x = 0; x < 8; x++)
                total += int'(row[10*x +: 10]);
            if (r % 8 != 7)
                continue;

            model_lookup(s, comp, total >> 6, scale, bank);
            position = stripe_len;
            if (position % 4 == 0) begin
                if (position == 0) begin
                    if (stripes[comp] == 0)
                        saved[comp] = state[comp];
                    else
                        state[comp] = saved[comp];
                end
                state[comp] = model_step(state[comp]);
                area = state[comp];
            end

            if (bank >= 0 && !model_built[bank])
                fail($sformatf("model: pipe %0d block %0d reads bank %0d, which the run did not build", p, r / 8, bank));
            stripe_bank[position]  = bank;
            stripe_area[position]  = area;
            stripe_band[position]  = stripes[comp];
            stripe_first[position] = r - 7;
            stripe_comp[position]  = comp;
            stripe_scale[position] = scale;
            stripe_set[position]   = s;
            stripe_len++;

            if (row[83]) begin
                model_close_stripe(p, kind);
                stripes[comp] = (stripes[comp] + 1) % 4;
            end
        end
    endtask

    // =======================================================================
    // Synthetic pictures and sets
    // =======================================================================

    task automatic clear_stream(input int p);
        in_count[p]  = 0;
        out_count[p] = 0;
        pic_count[p] = 0;
        for (int i = 0; i < MAX_ROWS; i++)
            src_hold[p*MAX_ROWS + i] = 0;
    endtask

    // Pictures of stripes of blocks around random levels, so that block
    // means fall on both sides of 512. With four stripes or more the last
    // two are Cb and Cr, and the others luma.
    task automatic add_pictures(input int p, input int pictures, input int stripes, input int blocks);
        int level;
        level = 0;
        for (int i = 0; i < 8 * blocks * stripes * pictures; i++) begin
            logic [87:0] row;
            int          stripe;
            bit          stripe_end;
            bit          picture_end;

            stripe      = i / (8 * blocks) % stripes;
            stripe_end  = i % (8 * blocks) == 8 * blocks - 1;
            picture_end = i % (8 * blocks * stripes) == 8 * blocks * stripes - 1;
            if (i % 8 == 0)
                level = rand_range(p, 40, 980);
            row = '0;
            for (int x = 0; x < 8; x++)
                row[10*x +: 10] = 10'(clip(level + rand_range(p, -60, 60), 0, 1023));
            row[81:80] = stripes < 4 || stripe < stripes - 2 ? 2'd0 : 2'(stripe - stripes + 3);
            row[84]    = i % (8 * blocks * stripes) == 0;
            row[83]    = stripe_end;
            row[82]    = picture_end;
            in_rows[p*MAX_ROWS + in_count[p]] = row;
            in_count[p]++;
        end
    endtask

    task automatic close_stream(input int p);
        in_rows [p*MAX_ROWS + in_count[p]] = 88'h1 << 87;
        out_rows[p*MAX_ROWS + in_count[p]] = 88'h1 << 87;
        out_count[p] = in_count[p];
        index_pictures(p);
    endtask

    // Set s: component c has intervals [0, 511] on bank low_bank and
    // [512, 1023] on bank high_bank; the slots past the count name bank 5.
    task automatic make_set(input int s, input int low_bank, input int high_bank,
                            input logic [7:0] mask, input logic [15:0] seed_value,
                            input int shift, input logic [63:0] limits);
        for (int c = 0; c < 3; c++)
            for (int w = 0; w < 8; w++) begin
                logic [31:0] halves [2];
                for (int h = 0; h < 2; h++) begin
                    int i;
                    i = 2*w + h;
                    halves[h] = 32'h0;
                    if (i == 0)
                        halves[h] = {1'b0, 3'(low_bank), 8'(40 + 30*c), 10'd511, 10'd0};
                    else if (i == 1)
                        halves[h] = {1'b0, 3'(high_bank), 8'(90 - 20*c), 10'd1023, 10'd512};
                    else
                        halves[h] = {1'b0, 3'd5, 8'(i), 10'd1023, 10'd0};
                end
                model_sets[s*32 + 8*c + w] = {halves[1], halves[0]};
            end
        for (int w = 0; w < 4; w++) begin
            logic [31:0] halves [2];
            for (int h = 0; h < 2; h++) begin
                int bank;
                bank = 2*w + h;
                // H = V = 8 keeps each build near 1,300 cycles
                halves[h] = {8'h00, 16'(16'h3A51 * (bank + 1) + 16'(s * 16'h1F3)), 4'd1, 4'd1};
            end
            model_sets[s*32 + 24 + w] = {halves[1], halves[0]};
        end
        model_sets[s*32 + 28] = {21'h0, mask, 5'd2, 5'd2, 5'd2, 4'(shift), seed_value};
        model_sets[s*32 + 29] = limits;
        model_sets[s*32 + 30] = 64'h0;
        model_sets[s*32 + 31] = 64'h0;
    endtask

    function automatic logic [63:0] pack_limits(input int luma_min, input int luma_max,
                                                input int chroma_min, input int chroma_max);
        return {24'h0, 10'(chroma_max), 10'(chroma_min), 10'(luma_max), 10'(luma_min)};
    endfunction

    // Gaussian words from a fixed sequence: entries within +-256, and the
    // four unused bits of each entry filled
    task automatic make_table();
        for (int w = 0; w < 256; w++)
            for (int k = 0; k < 8; k++) begin
                logic [15:0] entry;
                entry = 16'(rand32(15));
                entry[11:0] = 12'(int'(entry[11:0] % 513) - 256);
                model_table[w][16*k +: 16] = entry;
            end
    endtask

    // Write Gaussian words into the design: all 256, or those that the
    // builds of the banks in mask of set s read
    task automatic write_table(input bit every, input int s, input logic [7:0] mask);
        bit wanted [256];
        for (int w = 0; w < 256; w++)
            wanted[w] = every;
        for (int b = 0; b < 8; b++)
            if (mask[b]) begin
                logic [31:0] desc;
                logic [15:0] state;
                int          vertical;
                desc     = descriptor(s, b);
                vertical = 4 * (int'(desc[7:4]) + 1);
                state    = model_seed(desc[23:8]);
                for (int h = 0; h < 4 * (int'(desc[3:0]) + 1); h++) begin
                    state = model_step(state);
                    for (int v = 0; v < vertical; v += 8)
                        wanted[((8 * int'(state[7:0]) + v) % 2048) / 8] = 1;
                end
            end
        for (int w = 0; w < 256; w++)
            if (wanted[w]) begin
                if (w == 0 || !wanted[w - 1])
                    reg_wr(A_GAUSS_ADDR, 32'(w));
                for (int q = 0; q < 4; q++)
                    reg_wr(A_GAUSS_DATA, model_table[w][32*q +: 32]);
            end
    endtask

    task automatic write_set(input int p, input int s);
        for (int half = 0; half < 64; half++)
            reg_wr(window(p, 12'(half)), set_half(s, half));
    endtask

    task automatic commit_set(input int p, input string what);
        logic [31:0] value;
        reg_wr(window(p, W_COMMIT), 1);
        read_status(p, value);
        if (value[0] !== 1'b1 || value[16] !== 1'b0)
            fail($sformatf("pipe %0d: COMMIT of %s acknowledged, PIPE_STATUS 0x%08h (flag clear or refused)",
                           p, what, value));
    endtask

    // =======================================================================
    // Tests
    // =======================================================================

    task automatic end_of_stream_checks();
        int rows;
        rows = 0;
        for (int p = 0; p < npipes; p++)
            rows += out_count[p];
        if (lat_on && rows > 0) begin
            if (lat_blocks == 0)
                fail("no block latency measured");
            else
                $display("FIGURE block_latency_cycles %0d", lat_max);
        end
    endtask

    task automatic test_case();
        bit with_b;
        with_b = test_name == "commit_race";
        load_case(with_b);
        if (fails > 0)
            halt();

        src_mode   = test_name == "stalls" ? 1 : 0;
        snk_mode   = test_name == "stalls" ? 1 : 0;
        lat_on     = snk_mode == 0;
        pair_check = with_b;
        race_hold  = with_b;
        bt_on      = test_name == "build_time";
        // pipe 15 marks the lines that the file does not fill, since a
        // two-state simulator reads them as 0 and not as unknown
        for (int i = 0; i < MAX_BUILDS; i++)
            bt_expect[i] = '1;
        if (bt_on) begin
            string path;
            path = {case_dir, "/build.hex"};
            if (file_exists(path))
                $readmemh(path, bt_expect);
            else
                fail($sformatf("case %s: missing %s", case_name, path));
            while (bt_lines < MAX_BUILDS && bt_expect[bt_lines] !== '1)
                bt_lines++;
            for (int i = 0; i < bt_lines; i++)
                if (bt_expect[i][15:8] == 8'hFF)
                    bt_eight_due++;
        end
        for (int p = 0; p < npipes; p++) begin
            rate_lo[p] = out_count[p] / 8;
            rate_hi[p] = out_count[p] - out_count[p] / 8;
        end

        power_up();

        script_running = 1;
        if (bt_on)
            fork
                build_poller();
            join_none
        run_script(0);

        if (with_b && !streams_started) begin
            streams_started = 1;
            start_streams();
            run_race();
            while (!outputs_done())
                @(posedge clk);
        end
        if (!streams_started) begin
            for (int p = 0; p < npipes; p++)
                if (in_count[p] > 0)
                    fail($sformatf("case %s: script ended before the streams were started", case_name));
        end else begin
            wait_outputs(POLL_LIMIT, "end of script");
        end
        if (with_b) begin
            wait (race_done);
            check_race_pictures();
        end
        if (bt_on) begin
            while (bt_pending[0] || bt_pending[1] || bt_pending[2] || bt_pending[3])
                @(posedge reg_clk);
            if (bt_done != bt_lines)
                fail($sformatf("%0d build times measured, build.hex lists %0d commits", bt_done, bt_lines));
            if (bt_done - bt_eight_done == 0)
                fail("no build time of a single bank measured");
            else
                $display("FIGURE build_cycles %0d", bt_figure);
            if (bt_eight_done != bt_eight_due)
                fail($sformatf("%0d rebuilds of all eight banks measured, build.hex lists %0d",
                               bt_eight_done, bt_eight_due));
            else if (bt_eight_done > 0)
                $display("FIGURE eight_builds_cycles %0d", bt_eight_figure);
        end
        clk_cycles(64);

        end_of_stream_checks();
        if (test_name == "workload") begin
            real lowest;
            lowest = 1.0e9;
            for (int p = 0; p < npipes; p++) begin
                real msps;
                if (out_count[p] < 256) begin
                    fail($sformatf("case %s pipe %0d: %0d rows are too few for a rate window", case_name, p, out_count[p]));
                    continue;
                end
                msps = (rate_hi[p] - rate_lo[p]) * 8.0 * 1000.0 / (rate_t1[p] - rate_t0[p]);
                note($sformatf("pipe %0d: %0.1f Msamples/s over rows %0d to %0d", p, msps, rate_lo[p], rate_hi[p]));
                if (msps < lowest)
                    lowest = msps;
            end
            $display("FIGURE pipe_msps %0.1f", lowest);
            if (lowest < MIN_MSPS)
                fail($sformatf("lowest pipe rate %0.1f Msamples/s, limit %0.1f", lowest, MIN_MSPS));
        end
    endtask

    // Zero-set traffic on every pipe with a core reset in mid-stream. The
    // stream starts over during the reset, so its first row is offered in the
    // first cycle after the release, and every row must pass with data 0.
    task automatic reset_in_traffic(input real frac, input int length, input int at_rows,
                                    input bit with_reg_reset, input bit with_access);
        restart_streams();
        for (int p = 0; p < npipes; p++)
            make_synthetic(p, 24 + 4*p);
        start_streams();
        while (moved[0] < at_rows)
            @(posedge clk);
        fork
            core_reset(frac, length);
            begin
                wait (rst_n === 1'b0);
                clk_cycles(2);
                stream_epoch++;
            end
            if (with_reg_reset)
                begin
                    @(posedge clk);
                    #(period_ns * frac);
                    reg_rst_n = 1'b0;
                    #(5.0 * 4 + 0.9);
                    reg_rst_n = 1'b1;
                end
            if (with_access)
                begin
                    logic [31:0] value;
                    // With the port's own reset, the read waits for that pulse
                    // to end, since a read started with it is cut whatever the
                    // design does.
                    if (with_reg_reset) begin
                        wait (reg_rst_n === 1'b0);
                        wait (reg_rst_n === 1'b1);
                        @(posedge reg_clk);
                    end
                    reg_rd(A_ID, value);
                    if (value !== ID_VALUE)
                        fail($sformatf("ID read %s returned 0x%08h",
                                       with_reg_reset ? "after rst_n and reg_rst_n" : "across rst_n", value));
                end
        join
        begin
            logic [31:0] value;
            reg_rd(A_ID, value);
            if (value !== ID_VALUE)
                fail($sformatf("ID read after rst_n returned 0x%08h", value));
        end
        wait_outputs(20000, "zero-set stream after rst_n");
        clk_cycles(40);
    endtask

    // rst_n asserted k cycles into a register access that crosses between clocks
    task automatic reset_in_access(input int k, input bit is_read);
        logic [31:0] value;
        logic [31:0] stage_value;
        logic [31:0] data_value;
        longint      rc, ac;
        realtime     rt, at;
        real         frac;
        int          length;

        stage_value = 32'h5A00_0000 | k;
        data_value  = 32'hC300_0000 | (k << 4);
        frac   = 0.11 + 0.77 * ((k * 7) % 10) / 10.0;
        length = k % 3 == 0 ? 16 : 16 + 5 * (k % 4);
        if (!is_read)
            reg_wr(window(0, 12'h3C), stage_value);

        fork
            if (is_read)
                reg_xfer(0, A_ID, 0, -1, 0, 0, value, rc, ac, rt, at);
            else
                reg_xfer(1, window(0, 12'h3D), data_value, -1, 0, 0, value, rc, ac, rt, at);
            begin
                wait (reg_req === 1'b1);
                clk_cycles(k);
                #(period_ns * frac);
                rst_n = 1'b0;
                #(period_ns * length);
                rst_n = 1'b1;
            end
        join

        if (is_read) begin
            if (value !== ID_VALUE)
                fail($sformatf("ID read with rst_n %0d cycles into it returned 0x%08h", k, value));
        end else begin
            reg_rd(window(0, 12'h3D), value);
            if (value !== data_value)
                fail($sformatf("NEXT write with rst_n %0d cycles into it: upper half 0x%08h, expected 0x%08h",
                               k, value, data_value));
            reg_rd(window(0, 12'h3C), value);
            if (value !== stage_value && value !== 32'h0)
                fail($sformatf("NEXT write with rst_n %0d cycles into it: lower half 0x%08h, expected 0x%08h or 0",
                               k, value, stage_value));
        end
    endtask

    // reg_rst_n in one phase of a GAUSS_ADDR write: k reg_clk cycles after the
    // request (mode 0), with the acknowledge high (mode 1), or with the request
    // low and the acknowledge not yet low (mode 2). The cut write may or may
    // not land, and a read raised in the first cycle after the release must
    // return one of the two values.
    task automatic reg_reset_in_access(input int k, input int mode);
        logic [31:0] value;
        logic [7:0]  old_value;
        logic [7:0]  new_value;
        bit          cut;
        longint      rc, ac;
        realtime     rt, at;
        real         frac;
        int          length;

        old_value = 8'(8'h11 * (k % 15 + 1));
        new_value = ~old_value;
        frac   = 0.13 + 0.7 * ((k * 3 + mode) % 8) / 8.0;
        length = (k + mode) % 2 == 0 ? 4 : 7;
        reg_wr(A_GAUSS_ADDR, {24'h0, old_value});

        reg_lock();
        fork
            reg_raw(1, A_GAUSS_ADDR, {24'h0, new_value}, -1, 0, 0, value, cut, rc, ac, rt, at);
            begin
                case (mode)
                    0: begin
                        wait (reg_req === 1'b1);
                        repeat (k) @(posedge reg_clk);
                    end
                    1: wait (reg_ack === 1'b1);
                    default: begin
                        wait (reg_ack === 1'b1);
                        wait (reg_req === 1'b0);
                    end
                endcase
                #(mode == 0 ? 5.0 * frac : 0.6 * frac);
                if (mode == 2 && reg_ack !== 1'b1 && k == 0)
                    note("reg_ack falls with reg_req, so reg_rst_n meets the request's fall instead");
                reg_rst_n = 1'b0;
                #(5.0 * length);
                reg_rst_n = 1'b1;
            end
        join
        reg_raw(0, A_GAUSS_ADDR, 0, -1, 0, 0, value, cut, rc, ac, rt, at);
        reg_unlock();
        if (cut)
            fail("read after reg_rst_n cut");
        if (value[7:0] !== old_value && value[7:0] !== new_value)
            fail($sformatf("GAUSS_ADDR after a write cut by reg_rst_n (phase %0d, %0d cycles in): 0x%02h, expected 0x%02h or 0x%02h",
                           mode, k, value[7:0], old_value, new_value));
        reg_rd(A_ID, value);
        if (value !== ID_VALUE)
            fail($sformatf("ID read after reg_rst_n returned 0x%08h", value));
    endtask

    // A COMMIT cut by both resets in the middle of its copy. The interface
    // specification lets a cut access take effect or not, so every CURRENT
    // half must read its old or its new value. Pipe 1's set is copied last
    // before the cut, so that the copy register holds a word 31 that is
    // neither of pipe 2's.
    function automatic logic [31:0] commit_half(input int kind, input int h);
        logic [31:0] value;
        value = {8'(8'hA0 + kind), 8'(h), 8'(h * 37 + kind), 8'(h * 11 + 5 * kind)};
        // no rebuild, so that no build reads the unwritten table
        if (h == 57)
            value &= ~32'h0000_07F8;
        return value;
    endfunction

    task automatic write_next(input int p, input int kind);
        for (int h = 0; h < 64; h++)
            reg_wr(window(p, 12'(h)), commit_half(kind, h));
    endtask

    task automatic reset_in_commit();
        logic [31:0] value;
        logic [31:0] unused;
        bit          cut;
        int          fresh;
        longint      rc, ac;
        realtime     rt, at;

        write_next(2, 0);
        reg_wr(window(2, W_COMMIT), 1);
        write_next(1, 1);
        reg_wr(window(1, W_COMMIT), 1);
        core_reset(0.47, 16);
        clk_cycles(4);
        write_next(2, 2);
        reg_rd(window(2, W_STATUS), value);
        if (value[16] !== 1'b0)
            fail($sformatf("NEXT writes of pipe 2 refused after rst_n (PIPE_STATUS 0x%08h)", value));

        reg_lock();
        fork
            reg_raw(1, window(2, W_COMMIT), 1, -1, 0, 0, unused, cut, rc, ac, rt, at);
            begin
                wait (reg_req === 1'b1);
                clk_cycles(40);
                #(period_ns * 0.3);
                rst_n     = 1'b0;
                reg_rst_n = 1'b0;
                #(5.0 * 5);
                reg_rst_n = 1'b1;
                #(period_ns * 20);
                rst_n     = 1'b1;
            end
        join
        reg_unlock();
        if (!cut)
            fail("COMMIT meant to be cut by both resets was acknowledged");

        fresh = 0;
        for (int h = 0; h < 64; h++) begin
            reg_rd(window(2, W_CURRENT + 12'(h)), value);
            if (value === commit_half(2, h))
                fresh++;
            else if (value !== commit_half(0, h))
                fail($sformatf("CURRENT half %0d of pipe 2 after a COMMIT cut by both resets: 0x%08h, expected 0x%08h or 0x%08h",
                               h, value, commit_half(0, h), commit_half(2, h)));
        end
        note($sformatf("COMMIT cut by both resets: %0d of 64 CURRENT halves new", fresh));
    endtask

    task automatic test_resets();
        logic [31:0] value;
        int          sweep;
        int          busy;

        power_up();

        reg_rd(A_ID, value);
        if (value !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h", value));
        reg_wr(A_GAUSS_ADDR, 32'h5A);
        reg_rd(A_GAUSS_ADDR, value);
        if (value[7:0] !== 8'h5A)
            fail($sformatf("GAUSS_ADDR reads 0x%02h after writing 0x5a", value[7:0]));

        // reg_rst_n in each phase and cycle of a handshake
        sweep = 10;
        for (int k = 0; k < sweep; k++)
            reg_reset_in_access(k, 0);
        sweep = 2;
        for (int k = 0; k < sweep; k++) begin
            reg_reset_in_access(k, 1);
            reg_reset_in_access(k, 2);
        end
        note("reg_rst_n in each handshake phase done");

        // rst_n in each clk cycle of a register access
        sweep = 28;
        for (int k = 0; k < sweep; k++)
            reset_in_access(k, k % 2 == 1);
        note("rst_n in each cycle of a register access done");

        reset_in_commit();

        // an access raised during rst_n is carried out after the release
        reg_wr(A_GAUSS_ADDR, 32'h33);
        fork
            core_reset(0.58, 60);
            begin
                logic [31:0] seen;
                clk_cycles(6);
                reg_wr(A_GAUSS_ADDR, 32'h6C);
                if (rst_n !== 1'b1)
                    fail("register write raised during rst_n was acknowledged before the release");
                reg_rd(A_GAUSS_ADDR, seen);
                if (seen[7:0] !== 8'h6C)
                    fail($sformatf("GAUSS_ADDR write raised during rst_n was lost: reads 0x%02h", seen[7:0]));
            end
        join
        fork
            core_reset(0.21, 40);
            begin
                logic [31:0] seen;
                clk_cycles(3);
                reg_rd(A_GAUSS_ADDR, seen);
                if (rst_n !== 1'b1)
                    fail("register read raised during rst_n was acknowledged before the release");
                if (seen[7:0] !== 8'h00)
                    fail($sformatf("GAUSS_ADDR read raised during rst_n returned 0x%02h, expected the reset value 0", seen[7:0]));
            end
        join

        // resets in zero-set traffic: rst_n alone, both resets together, with accesses
        reset_in_traffic(0.13, 16, 37, 0, 0);
        reset_in_traffic(0.61, 16, 90, 1, 0);
        reset_in_traffic(0.87, 41, 61, 0, 1);
        reset_in_traffic(0.29, 16, 12, 1, 1);
        note("resets in zero-set traffic done");

        // the case with rst_n in its stream, then setup again and an exact run
        sweep = fails;
        load_case(0);
        if (fails > sweep)
            halt();
        busy = 0;
        for (int p = 1; p < npipes; p++)
            if (in_count[p] > in_count[busy])
                busy = p;
        restart_streams();
        fork
            run_script(0);
            begin
                while (moved[busy] < in_count[busy] / 3 || moved[busy] == 0)
                    @(posedge clk);
                script_abort = 1;
                core_reset(0.44, 23);
            end
        join
        note($sformatf("case %s cut by rst_n after %0d rows of pipe %0d", case_name, moved[busy], busy));
        script_abort = 0;
        restart_streams();
        lat_on = 1;
        fork
            run_script(1);
            begin
                // reg_rst_n alone while the pixels flow
                while (moved[busy] < in_count[busy] / 2)
                    @(posedge clk);
                reg_lock();
                #(5.0 * 0.31);
                reg_rst_n = 1'b0;
                #(5.0 * 4);
                reg_rst_n = 1'b1;
                begin
                    bit cut;
                    longint rc, ac;
                    realtime rt, at;
                    reg_raw(0, A_ID, 0, -1, 0, 0, value, cut, rc, ac, rt, at);
                end
                reg_unlock();
                if (value !== ID_VALUE)
                    fail($sformatf("ID read after reg_rst_n in traffic returned 0x%08h", value));
            end
        join
        wait_outputs(POLL_LIMIT, "case after rst_n and a second setup");
        clk_cycles(64);
        end_of_stream_checks();
    endtask

    task automatic test_clk_burst(input int n);
        repeat (n) begin
            #1.25 test_clk = 1'b1;
            #1.25 test_clk = 1'b0;
        end
    endtask

    task automatic check_quiet(input string where);
        if (reg_ack !== 1'b0 || out_valid !== 4'b0000 || $isunknown({in_ready, out_valid, reg_ack}))
            fail($sformatf("%s: reg_ack %b pix_out valid %b pix_in ready %b", where, reg_ack, out_valid, in_ready));
    endtask

    // Test mode with the functional clocks stopped. scan_en changes only while
    // test_clk is stopped, after every count of test_clk cycles from 0 to 13,
    // so each divider state meets a change in both directions. The interface
    // specification (section 1) gives the pixel and register outputs no
    // meaning in test mode, where they follow the data that the chains shift
    // and capture, so they are checked only once test mode has ended and
    // both resets have been applied.
    task automatic test_testclk();
        logic [31:0] value;
        int changes;

        power_up();
        reg_rd(A_ID, value);
        if (value !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h before test mode", value));

        // The design's own assertions describe functional operation, which
        // shifting the chains leaves, so they are off until both resets.
        @(posedge clk);
        clk_run     = 0;
        reg_clk_run = 0;
        #6.1;
        $assertoff(0, dut);
        test_mode = 1'b1;
        #5.3;
        changes = 0;
        for (int n = 0; n <= 13; n++)
            for (int dir = 0; dir < 2; dir++) begin
                scan_en = ~scan_en;
                changes++;
                #1.3;
                test_clk_burst(n);
                #1.1;
            end
        for (int dir = 0; dir < 2; dir++) begin
            scan_en = ~scan_en;
            changes++;
            #1.7;
            test_clk_burst(64);
            #1.2;
        end
        note($sformatf("%0d scan_en changes done", changes));

        // back to functional mode
        if (scan_en) begin
            scan_en = 1'b0;
            #1.3;
            test_clk_burst(12);
        end
        #2.9;
        test_mode = 1'b0;
        #4.1;
        clk_run     = 1;
        reg_clk_run = 1;
        fork
            core_reset(0.52, 16);
            reg_port_reset(0.35, 4);
        join
        $asserton(0, dut);
        clk_cycles(8);
        check_quiet("functional mode after reset");

        reg_rd(A_ID, value);
        if (value !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h after test mode", value));
        reg_wr(A_GAUSS_ADDR, 32'hA7);
        reg_rd(A_GAUSS_ADDR, value);
        if (value[7:0] !== 8'hA7)
            fail($sformatf("GAUSS_ADDR reads 0x%02h after writing 0xa7", value[7:0]));

        restart_streams();
        for (int p = 0; p < npipes; p++)
            make_synthetic(p, 12);
        start_streams();
        wait_outputs(20000, "zero-set stream after test mode");
        clk_cycles(32);

        capture_drain();

        // functional mode again
        #2.9;
        test_mode = 1'b0;
        #4.1;
        clk_run     = 1;
        reg_clk_run = 1;
        fork
            core_reset(0.27, 16);
            reg_port_reset(0.61, 4);
        join
        clk_cycles(8);
        check_quiet("functional mode after capture");
        restart_streams();
        for (int p = 0; p < npipes; p++)
            make_synthetic(p, 6);
        start_streams();
        wait_outputs(20000, "zero-set stream after capture");
        clk_cycles(32);
    endtask

    // Capture with scan_en low throughout and the functional clocks stopped.
    // Every register then takes its functional input on the aligned scan
    // phases, so the rows in flight when clk stopped must leave at the
    // phase rate, each pipe on its own partition's phase. With the sink
    // ready each row shows on four falling test_clk edges. The divider's
    // start after test_mode rises is not timed, so the run counts from the
    // first eos row after the row that waits at the pins.
    bit capture_watch;
    int capture_edge;
    int capture_mark   [PIPES];
    int capture_eop_at [PIPES];
    int capture_eop_on [PIPES];
    int capture_rows   [PIPES];

    always @(negedge test_clk)
        if (capture_watch) begin
            capture_edge++;
            for (int p = 0; p < PIPES; p++)
                if (out_valid[p] === 1'b1) begin
                    if (out_eos[p] === 1'b1 && out_eop[p] !== 1'b1 && capture_mark[p] < 0)
                        capture_mark[p] = capture_edge;
                    if (out_eop[p] === 1'b1) begin
                        if (capture_eop_at[p] < 0)
                            capture_eop_at[p] = capture_edge;
                        capture_eop_on[p]++;
                    end
                    if (out_data[p] !== 80'h0)
                        fail($sformatf("capture: pipe %0d output data %h, the zero set gives 0", p, out_data[p]));
                end
        end

    task automatic capture_drain();
        restart_streams();
        for (int p = 0; p < npipes; p++)
            make_synthetic(p, 4);
        start_streams();
        while (!(moved[0] == in_count[0] && moved[1] == in_count[1] &&
                 moved[2] == in_count[2] && moved[3] == in_count[3]))
            @(posedge clk);
        for (int p = 0; p < npipes; p++) begin
            int mark;
            mark = -1;
            for (int i = snk_idx[p] + 1; i < out_count[p] - 1 && mark < 0; i++)
                if (out_rows[p*MAX_ROWS + i][83] === 1'b1)
                    mark = i;
            if (mark < 0)
                fail($sformatf("capture: pipe %0d has no eos row in flight ahead of its last row when clk stops", p));
            capture_rows[p]   = out_count[p] - 1 - mark;
            capture_mark[p]   = -1;
            capture_eop_at[p] = -1;
            capture_eop_on[p] = 0;
        end

        clk_run     = 0;
        reg_clk_run = 0;
        #6.1;
        test_mode = 1'b1;
        #5.3;
        capture_edge  = 0;
        capture_watch = 1;
        test_clk_burst(200);
        #1.1;
        capture_watch = 0;
        for (int p = 0; p < npipes; p++) begin
            note($sformatf("capture: pipe %0d, eos row on edge %0d, eop row on edges %0d to %0d",
                           p, capture_mark[p], capture_eop_at[p], capture_eop_at[p] + capture_eop_on[p] - 1));
            if (capture_eop_at[p] < 0) begin
                fail($sformatf("capture: the last row of pipe %0d never left on the scan phases", p));
            end else begin
                if (capture_mark[p] < 0 || capture_eop_at[p] - capture_mark[p] != 4 * capture_rows[p])
                    fail($sformatf("capture: pipe %0d took %0d falling test_clk edges from its eos row to its eop row, %0d rows need %0d",
                                   p, capture_eop_at[p] - capture_mark[p], capture_rows[p], 4 * capture_rows[p]));
                if (capture_eop_on[p] != 4)
                    fail($sformatf("capture: pipe %0d showed its eop row on %0d falling test_clk edges, not 4",
                                   p, capture_eop_on[p]));
            end
            if (out_valid[p] !== 1'b0)
                fail($sformatf("capture: pipe %0d still holds a row after 50 phase periods", p));
        end
    endtask

    // =======================================================================
    // Sets, latency and cut accesses
    // =======================================================================

    // Set 0 names banks 0 and 3 in every component, and its rebuild mask
    // names bank 0 alone. After reset bank 3 is neither built nor queued,
    // so the pipe must build it from the set's own descriptor when the flag
    // rises, or the set holds the pipe for good.
    localparam longint BUILD_BOUND = 20000;

    task automatic test_unmasked_bank();
        logic [31:0] value;
        logic [15:0] taken;
        longint      start;

        model_init();
        make_table();
        make_set(0, 0, 3, 8'h01, 16'h5A5A, 6, pack_limits(16, 1000, 24, 1010));
        clear_stream(0);
        add_pictures(0, 2, 4, 6);
        close_stream(0);
        model_build(0, descriptor(0, 0));
        model_build(3, descriptor(0, 3));
        model_pic_set[0] = 0;
        model_pic_set[1] = 0;
        model_stream(0, 0);

        power_up();
        write_table(1, 0, 8'h00);
        write_set(0, 0);
        commit_set(0, "a set that uses bank 3 outside its rebuild mask");
        start = cycle;
        start_streams();
        while (!outputs_done() && cycle - start <= BUILD_BOUND)
            @(posedge clk);
        read_status(0, value);
        if (!outputs_done()) begin
            fail($sformatf("pipe 0: %0d of %0d output rows %0d cycles after the COMMIT acknowledge, %0d input rows moved, PIPE_STATUS 0x%08h (flag %b, pic_ready %b, built %08b)",
                           snk_idx[0], out_count[0], BUILD_BOUND, moved[0], value, value[0], value[2], value[10:3]));
        end else begin
            note($sformatf("pictures done %0d cycles after the COMMIT acknowledge, PIPE_STATUS 0x%08h",
                           cycle - start, value));
            if (value[10:3] !== 8'b0000_1001 || value[2] !== 1'b1 || value[0] !== 1'b0)
                fail($sformatf("pipe 0 after both pictures: PIPE_STATUS 0x%08h, expected built 00001001, pic_ready 1, flag 0",
                               value));
            read_taken(0, taken);
            if (taken !== 16'd1)
                fail($sformatf("pipe 0: SETS_TAKEN %0d after both pictures, expected 1", taken));
            clk_cycles(64);
        end
    endtask

    // A stripe of three luma blocks: blocks 0 and 1 back to back, a pause
    // of the source, then block 2 with eos and eop. Block 0 has its
    // neighbour in full, so its first output row may not wait for block 2.
    task automatic test_latency_gap();
        int pauses [5];

        pauses = '{1, 2, 7, 30, 360};
        model_init();
        make_table();
        make_set(0, 2, 2, 8'h04, 16'hC0DE, 5, pack_limits(0, 1023, 0, 1023));
        model_build(2, descriptor(0, 2));

        power_up();
        write_table(0, 0, 8'h04);
        write_set(0, 0);
        commit_set(0, "the latency set");

        src_mode = 2;
        foreach (pauses[n]) begin
            longint first [3];
            longint lead;
            longint tail;

            restart_streams();
            clear_stream(0);
            add_pictures(0, 1, 1, 3);
            close_stream(0);
            model_pic_set[0] = 0;
            model_stream(0, 0);
            pause_row[0] = 16;
            pause_len[0] = pauses[n];
            start_streams();
            wait_outputs(5000, $sformatf("stripe with a pause of %0d cycles", pauses[n]));

            for (int b = 0; b < 3; b++)
                first[b] = blk_in_cycle[b];
            if (first[1] - first[0] != 8 || first[2] - first[1] != 8 + pauses[n] ||
                last_in_cycle[0] - first[2] != 7)
                fail($sformatf("pause of %0d cycles: input blocks moved at +0, +%0d and +%0d, last row at +%0d, planned +8, +%0d and +%0d",
                               pauses[n], first[1] - first[0], first[2] - first[0],
                               last_in_cycle[0] - first[0], 8 + pauses[n], 15 + pauses[n]));
            lead = blk_out_cycle[0] - first[0];
            tail = blk_out_cycle[2] - first[2];
            note($sformatf("pause of %0d cycles: first output rows of blocks 0 and 2 after %0d and %0d cycles",
                           pauses[n], lead, tail));
            if (lead > LATENCY_LIMIT)
                fail($sformatf("pause of %0d cycles before block 2: block 0's first output row left %0d cycles after its first input row, limit %0d",
                               pauses[n], lead, LATENCY_LIMIT));
            if (tail > LATENCY_LIMIT)
                fail($sformatf("pause of %0d cycles before block 2: block 2's first output row left %0d cycles after its first input row, limit %0d",
                               pauses[n], tail, LATENCY_LIMIT));
        end
        src_mode = 0;
        clk_cycles(64);
    endtask

    // A pause of the source inside a block. Input A is a stripe of one
    // block followed by a stripe of two, input B two stripes of two or of
    // three blocks. The source stops for N cycles after the first k rows of
    // block 1 (A) or block 2 (B). A block whose own rows and those of its
    // neighbour in the stripe arrive unbroken, block 0 among them, must
    // still leave within LATENCY_LIMIT cycles.
    localparam int INSIDE_BOUND = 5000;

    task automatic test_latency_inside();
        string       layouts [3];
        int          pauses  [2];
        logic [31:0] value;
        longint      start;

        layouts = '{"input A", "input B with stripes of 2 blocks", "input B with stripes of 3 blocks"};
        pauses  = '{47, 300};
        model_init();
        make_table();
        make_set(0, 2, 2, 8'h04, 16'h51DE, 5, pack_limits(0, 1023, 0, 1023));
        model_build(2, descriptor(0, 2));

        power_up();
        write_table(0, 0, 8'h04);
        write_set(0, 0);
        commit_set(0, "the latency set");

        // bank 2 built
        start = cycle;
        do begin
            read_status(0, value);
            if (cycle - start > POLL_LIMIT) begin
                fail($sformatf("pipe 0: bank 2 not built after %0d cycles, PIPE_STATUS 0x%08h", POLL_LIMIT, value));
                halt();
            end
        end while (value[5] !== 1'b1);

        src_mode = 2;
        for (int k = 1; k < 8; k++)
            foreach (layouts[layout])
                foreach (pauses[n])
                    latency_inside(layouts[layout], layout, k, pauses[n]);
        src_mode     = 0;
        pause_row[0] = -1;
        pause_len[0] = 0;
        clk_cycles(64);
    endtask

    task automatic latency_inside(input string layout_name, input int layout, input int k, input int pause);
        longint row_cycle [64];
        string  name;
        string  figures;
        int     held;
        longint start;

        name = $sformatf("%s, k = %0d, N = %0d", layout_name, k, pause);
        restart_streams();
        clear_stream(0);
        if (layout == 0) begin
            add_pictures(0, 1, 1, 3);
            in_rows[7][83] = 1'b1;
        end else begin
            add_pictures(0, 1, 2, layout + 1);
        end
        close_stream(0);
        model_pic_set[0] = 0;
        model_stream(0, 0);
        held         = layout == 0 ? 1 : 2;
        pause_row[0] = 8 * held + k;
        pause_len[0] = pause;
        foreach (row_cycle[r])
            row_cycle[r] = -1;
        start_streams();

        // Rows are taken at the falling edge, where valid and ready stand
        // as the next rising edge will see them.
        start = cycle;
        while (moved[0] < in_count[0] && cycle - start <= INSIDE_BOUND) begin
            @(negedge clk);
            if (in_valid[0] === 1'b1 && in_ready[0] === 1'b1 && src_idx[0] < 64)
                row_cycle[src_idx[0]] = cycle;
        end
        wait_outputs(INSIDE_BOUND, name);
        if (!outputs_done())
            return;

        // input as planned
        for (int r = 0; r < in_count[0]; r++) begin
            longint planned;
            planned = r + (r >= pause_row[0] ? pause : 0);
            if (row_cycle[r] - row_cycle[0] != planned) begin
                fail($sformatf("%s: input row %0d (block %0d row %0d) moved at +%0d, planned +%0d",
                               name, r, r / 8, r % 8, row_cycle[r] - row_cycle[0], planned));
                break;
            end
        end

        // blocks clear of the pause
        figures = "";
        for (int b = 0; b < in_count[0] / 8; b++) begin
            longint latency;
            if (b == held || (in_rows[8*b + 7][83] !== 1'b1 && b + 1 == held))
                continue;
            latency = blk_out_cycle[b] - blk_in_cycle[b];
            figures = {figures, figures == "" ? "" : ", ", $sformatf("block %0d %0d", b, latency)};
            if (latency > LATENCY_LIMIT)
                fail($sformatf("%s: block %0d's first output row left %0d cycles after its first input row, limit %0d",
                               name, b, latency, LATENCY_LIMIT));
        end
        note($sformatf("%s: cycles to the first output row, %s", name, figures));
    endtask

    // Picture P's first row moves at the pins before the COMMIT of set 1,
    // so P must blend with set 0 and the picture after it with set 1. Set 1
    // is set 0 with no rebuild and every limit at 801, so that every sample
    // it blends is 801.
    localparam int BIND_LEVEL = 801;
    localparam int BIND_PAUSE = 300;

    task automatic test_commit_bind();
        model_init();
        make_table();
        make_set(0, 1, 2, 8'h06, 16'h1D2C, 6, pack_limits(4, 1019, 8, 1015));
        for (int w = 0; w < 32; w++)
            model_sets[32 + w] = model_sets[w];
        model_sets[32 + 28][42:35] = 8'h00;
        model_sets[32 + 29] = pack_limits(BIND_LEVEL, BIND_LEVEL, BIND_LEVEL, BIND_LEVEL);
        model_build(1, descriptor(0, 1));
        model_build(2, descriptor(0, 2));

        power_up();
        write_table(0, 0, 8'h06);
        for (int slow = 0; slow < 2; slow++)
            commit_bind(1 + slow, slow);
    endtask

    // Pictures 0, P and 2 on pipe p. Without slow, NEXT is written after
    // P's first row has moved, and the source pauses until BIND_PAUSE cycles
    // after the COMMIT request, so that the copy lands inside the pause
    // however long the writes take. With slow, the sink is ready one cycle
    // in seven and P's first row moves while the pipe is backed up, so NEXT
    // is written during picture 0 and the COMMIT follows P's first row at
    // once. Picture 2 waits at the pins until the acknowledge, so that only
    // P's set is open.
    task automatic commit_bind(input int p, input bit slow);
        string       name;
        int          expected [3];
        int          p_row;
        int          next_row;
        logic [15:0] taken_before;
        logic [15:0] taken_after;
        logic [31:0] value;
        longint      moved_at;
        longint      request_at;
        longint      ack_at;
        longint      start;

        name     = slow ? "slow sink" : "source pause";
        expected = '{0, 0, 1};
        restart_streams();
        for (int q = 0; q < npipes; q++)
            clear_stream(q);
        add_pictures(p, 3, 4, 6);
        close_stream(p);
        // kind 1 is P blended with set 1, for the report
        for (int kind = 0; kind < 2; kind++) begin
            for (int j = 0; j < 3; j++)
                model_pic_set[j] = kind == 1 && j == 1 ? 1 : expected[j];
            model_stream(p, kind);
        end
        for (int s = 0; s < 2; s++)
            for (int j = 0; j < 3; j++)
                pic_match[(s*PIPES + p) * MAX_PICS + j] = 1;
        pair_check = 1;

        write_set(p, 0);
        commit_set(p, "set 0");
        snk_mode = slow ? 2 : 0;
        p_row    = pic_row[p*MAX_PICS + 1];
        next_row = pic_row[p*MAX_PICS + 2];
        if (!slow)
            src_hold[p*MAX_ROWS + p_row + 1] = 1;
        src_hold[p*MAX_ROWS + next_row] = 1;
        start_streams();

        start = cycle;
        while (moved[p] < 64 && cycle - start <= POLL_LIMIT)
            @(posedge clk);
        read_taken(p, taken_before);
        if (slow) begin
            for (int half = 56; half < 60; half++)
                reg_wr(window(p, 12'(half)), set_half(1, half));
            if (pic_moved[p] >= 2)
                fail($sformatf("%s: P's first row moved before NEXT was written", name));
        end
        while (pic_moved[p] < 2 && cycle - start <= POLL_LIMIT)
            @(posedge clk);
        if (pic_moved[p] < 2) begin
            fail($sformatf("%s: first row of picture P on pipe %0d not moved after %0d cycles",
                           name, p, POLL_LIMIT));
            halt();
            return;
        end
        moved_at = pic_move_cycle[p*MAX_PICS + 1];

        request_at = -1;
        fork
            if (!slow) begin
                wait (request_at >= 0);
                wait_cycle(request_at + BIND_PAUSE);
                src_hold[p*MAX_ROWS + p_row + 1] = 0;
            end
            begin
                if (!slow)
                    for (int half = 56; half < 60; half++)
                        reg_wr(window(p, 12'(half)), set_half(1, half));
                request_at = cycle;
                reg_wr(window(p, W_COMMIT), 1);
                ack_at = cycle;
                src_hold[p*MAX_ROWS + next_row] = 0;
            end
        join
        note($sformatf("%s: pipe %0d, P's first row moved %0d cycles before the COMMIT request, acknowledge %0d cycles after it",
                       name, p, request_at - moved_at, ack_at - request_at));

        wait_outputs(POLL_LIMIT, name);
        read_taken(p, taken_after);
        read_status(p, value);
        if (taken_after !== taken_before + 16'd1)
            fail($sformatf("%s: pipe %0d SETS_TAKEN went from %0d to %0d over one COMMIT", name, p,
                           taken_before, taken_after));
        if (value[16] !== 1'b0)
            fail($sformatf("%s: pipe %0d refused a write (PIPE_STATUS 0x%08h)", name, p, value));

        for (int j = 0; j < 3; j++) begin
            int slot;
            slot = p * MAX_PICS + j;
            if (!pic_match[slot]) begin
                int          idx;
                logic [87:0] expect_row;
                idx = pic_bad_row[slot];
                expect_row = out_rows[p*MAX_ROWS + idx];
                fail($sformatf("%s: pipe %0d picture %0d%s differs from its blend with set %0d at row %0d (block %0d row %0d): expected %s, got %s;%s%s",
                               name, p, j, j == 1 ? " (P)" : "", expected[j], idx, idx / 8, idx % 8,
                               row_text(expect_row), row_text(pic_bad_act[slot]),
                               sample_diff(expect_row[79:0], pic_bad_act[slot][79:0]),
                               j == 1 && pic_match[(PIPES + p) * MAX_PICS + j] ? "; it matches its blend with set 1" : ""));
            end
        end
        pair_check = 0;
        snk_mode   = 0;
        clk_cycles(64);
    endtask

    // A GAUSS_ADDR write cut by reg_rst_n 0 to 2.5 ns after the reg_clk edge
    // that takes its request. The master is reset with the port: it drops
    // reg_req and from then on shows a write of another value, which is no
    // access. The register must read its old value or the cut write's.
    localparam int CUTS = 40;

    task automatic test_cut_write();
        logic [31:0] value;
        bit          cut;
        longint      rc, ac;
        realtime     rt, at;
        int          kept;
        int          landed;
        int          wrong;
        string       first_wrong;

        power_up();
        kept   = 0;
        landed = 0;
        wrong  = 0;
        for (int k = 0; k < CUTS; k++) begin
            real        after;
            logic [7:0] old_value;
            logic [7:0] new_value;
            logic [7:0] bus_value;

            after     = 2.5 * (k + 0.5) / CUTS;
            old_value = 8'(8'h11 * (k % 15 + 1)) ^ 8'(k / 15);
            new_value = ~old_value;
            bus_value = old_value ^ 8'h5A;
            reg_wr(A_GAUSS_ADDR, {24'h0, old_value});

            reg_lock();
            fork
                reg_raw(1, A_GAUSS_ADDR, {24'h0, new_value}, -1, 0, 0, value, cut, rc, ac, rt, at);
                begin
                    wait (reg_req === 1'b1);
                    @(posedge reg_clk);
                    #(after);
                    reg_rst_n = 1'b0;
                    reg_write = 1'b1;
                    reg_addr  = A_GAUSS_ADDR;
                    reg_wdata = {24'h0, bus_value};
                    #(5.0 * 4);
                    reg_rst_n = 1'b1;
                end
            join
            if (!cut)
                fail($sformatf("GAUSS_ADDR write meant to be cut %0.3f ns after its request edge was acknowledged", after));
            reg_raw(0, A_GAUSS_ADDR, 0, -1, 0, 0, value, cut, rc, ac, rt, at);
            reg_unlock();

            if (cut) begin
                fail("read after reg_rst_n cut");
            end else if (value[7:0] === old_value) begin
                kept++;
            end else if (value[7:0] === new_value) begin
                landed++;
            end else begin
                string text;
                text = $sformatf("write of 0x%02h cut %0.3f ns after its request edge reads 0x%02h%s, expected 0x%02h or 0x%02h",
                                 new_value, after, value[7:0],
                                 value[7:0] === bus_value ? " (the bus after the reset)" : "",
                                 old_value, new_value);
                note({"GAUSS_ADDR ", text});
                if (wrong == 0)
                    first_wrong = text;
                wrong++;
            end
        end
        note($sformatf("%0d cut writes: %0d kept the old value, %0d landed, %0d neither", CUTS, kept, landed, wrong));
        if (wrong > 0)
            fail($sformatf("GAUSS_ADDR after a write cut by reg_rst_n holds neither value in %0d of %0d cuts; first: %s",
                           wrong, CUTS, first_wrong));
        reg_rd(A_ID, value);
        if (value !== ID_VALUE)
            fail($sformatf("ID read after the cut writes returned 0x%08h", value));
    endtask

    // =======================================================================
    // Main
    // =======================================================================

    initial begin : main
        clk       = 1'b0;
        reg_clk   = 1'b0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        test_clk  = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
        in_valid  = '0;
        in_sop    = '0;
        in_eos    = '0;
        in_eop    = '0;
        in_comp   = '0;
        in_data   = '0;
        out_ready = '0;

        clk_run            = 1;
        reg_clk_run        = 1;
        cycle              = 0;
        npipes             = PIPES;
        xcheck_on          = 0;
        src_mode           = 0;
        snk_mode           = 0;
        race_hold          = 0;
        stream_epoch       = 1;
        seen_epoch         = 0;
        pair_check         = 0;
        lat_on             = 0;
        lat_max            = 0;
        lat_blocks         = 0;
        reg_ticket_next    = 0;
        reg_ticket_serving = 0;
        reg_free_time      = -1.0;
        reg_edge_time      = -1.0;
        acc_go             = 0;
        stage_mirror       = '0;
        commit_latency     = 0;
        bt_on              = 0;
        bt_done            = 0;
        bt_figure          = 0;
        bt_eight_figure    = 0;
        bt_eight_done      = 0;
        bt_eight_due       = 0;
        bt_lines           = 0;
        bt_next            = 0;
        script_abort       = 0;
        script_running     = 0;
        streams_started    = 0;
        race_done          = 0;
        capture_watch      = 0;
        for (int p = 0; p < npipes; p++) begin
            src_on[p]     = 0;
            allow_pic[p]  = 0;
            allow_at[p]   = 0;
            in_count[p]   = 0;
            out_count[p]  = 0;
            pic_count[p]  = 0;
            rate_lo[p]    = -1;
            rate_hi[p]    = -1;
            rate_t0[p]    = 0.0;
            rate_t1[p]    = 0.0;
            bt_pending[p] = 0;
            pause_row[p]  = -1;
            pause_len[p]  = 0;
        end
        for (int i = 0; i < PIPES*64; i++) begin
            next_mirror[i] = '0;
            next_known[i]  = 0;
        end
        for (int i = 0; i < PIPES*MAX_PICS; i++)
            pic_set[i] = -1;
        for (int i = 0; i < 2*PIPES*MAX_PICS; i++) begin
            pic_match[i]   = 1;
            pic_bad_row[i] = 0;
            pic_bad_act[i] = '0;
        end

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("case=%s", case_name))
            case_name = test_name == "resets" ? "stripes" : test_name;
        if (!$value$plusargs("cases=%s", cases_root))
            cases_root = "tests/cases";
        void'($value$plusargs("lanes=%d", lanes));
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.7407;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            case (test_name)
                "workload":   max_cycles = 500000;
                "build_time": max_cycles = 300000;
                "testclk":    max_cycles = 40000;
                default:      max_cycles = 250000;
            endcase
        for (int i = 0; i < 16; i++)
            rng[i] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (i * 32'h7F4A_7C15) | 32'h1;

        fork
            run_core_clock();
            run_reg_clock();
            run_watchdog();
            access_server();
            run_stopper();
        join_none

        note($sformatf("seed %0d, clk period %0.4f ns", seed, period_ns));
        case (test_name)
            "workload", "stalls", "pictures", "rebuild", "stripes", "admission",
            "regs", "build_time", "commit_race":
                test_case();
            "resets":
                test_resets();
            "testclk":
                test_testclk();
            "unmasked_bank":
                test_unmasked_bank();
            "latency_gap":
                test_latency_gap();
            "commit_bind":
                test_commit_bind();
            "cut_write":
                test_cut_write();
            "latency_inside":
                test_latency_inside();
            default:
                fail($sformatf("unknown test %s", test_name));
        endcase
        halt();
    end

endmodule
