// ===========================================================================
// grain_blend.v - pattern banks, deblock, scale, blend and output
// ===========================================================================

module grain_blend (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         adv,
    input  wire         adv_back,

    input  wire         cmp_valid,
    input  wire         cmp_any,
    input  wire         cmp_end,
    input  wire         cmp_eop,
    input  wire [5:0]   off_row,
    input  wire [1:0]   off_word,
    input  wire         off_half,
    input  wire         off_left,

    input  wire [7:0]   sel_scale,
    input  wire [2:0]   sel_bank,
    input  wire         sel_any,
    input  wire [3:0]   sel_shift,
    input  wire [9:0]   sel_low,
    input  wire [9:0]   sel_high,

    input  wire [7:0]   gen_owns,
    input  wire         pat_we,
    input  wire [2:0]   pat_bank,
    input  wire [7:0]   pat_addr,
    input  wire [127:0] pat_wdata,

    input  wire         row_valid,
    input  wire [84:0]  row_bits,

    output reg          out_hold,
    output wire         head_open,
    output reg          set_release,

    output reg          pix_out_valid,
    input  wire         pix_out_ready,
    output wire         pix_out_sop,
    output wire         pix_out_eos,
    output wire         pix_out_eop,
    output wire [1:0]   pix_out_comp,
    output wire [79:0]  pix_out_data
);

    // -----------------------------------------------------------------------
    // Read sequence
    // -----------------------------------------------------------------------

    // Row 0 of a block is read from all eight banks while its lookup is
    // registered, rows 1 to 7 from the chosen bank alone.
    reg        read_busy;
    reg  [2:0] read_row;
    reg  [5:0] read_line;
    reg  [1:0] read_word;
    reg        blk_half;
    reg        blk_left;
    reg        blk_end;
    reg        blk_eop;

    wire       read_last = read_busy & (read_row == 3'd7);
    wire [7:0] read_addr = cmp_valid ? {off_row, off_word} : {read_line, read_word};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_busy <= 1'b0;
            read_row  <= 3'd0;
        end else if (adv) begin
            if (cmp_valid) begin
                read_busy <= 1'b1;
                read_row  <= 3'd1;
            end else if (read_busy) begin
                read_busy <= ~read_last;
                read_row  <= read_row + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (adv) begin
            if (cmp_valid) begin
                read_line <= off_row + 6'd1;
                read_word <= off_word;
            end else if (read_busy) begin
                read_line <= read_line + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (adv && cmp_valid) begin
            blk_half <= off_half;
            blk_left <= off_left;
            blk_end  <= cmp_end;
            blk_eop  <= cmp_eop;
        end
    end

    // -----------------------------------------------------------------------
    // Pattern banks
    // -----------------------------------------------------------------------

    wire [7:0]   read_enable;
    wire [7:0]   gen_write;
    wire [7:0]   bank_ce;
    wire [7:0]   bank_we;
    wire [7:0]   bank_addr [0:7];
    wire [127:0] bank_rdata [0:7];

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_port
            localparam [2:0] BANK_ID = bank;

            // a bank that the generator owns takes its writes and no reads
            assign read_enable[bank] = adv & ~gen_owns[bank]
                                     & (cmp_valid ? cmp_any : (read_busy & sel_any & (sel_bank == BANK_ID)));
            assign gen_write[bank]   = pat_we & (pat_bank == BANK_ID);
            assign bank_we[bank]     = gen_write[bank] & gen_owns[bank];
            assign bank_ce[bank]     = read_enable[bank] | bank_we[bank];
            assign bank_addr[bank]   = gen_owns[bank] ? pat_addr : read_addr;
        end
    endgenerate

    fgs_sram_256x128 u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[0])
    );

    fgs_sram_256x128 u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[1])
    );

    fgs_sram_256x128 u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[2])
    );

    fgs_sram_256x128 u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[3])
    );

    fgs_sram_256x128 u_bank4 (
        .clk   (clk),
        .ce    (bank_ce[4]),
        .we    (bank_we[4]),
        .addr  (bank_addr[4]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[4])
    );

    fgs_sram_256x128 u_bank5 (
        .clk   (clk),
        .ce    (bank_ce[5]),
        .we    (bank_we[5]),
        .addr  (bank_addr[5]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[5])
    );

    fgs_sram_256x128 u_bank6 (
        .clk   (clk),
        .ce    (bank_ce[6]),
        .we    (bank_we[6]),
        .addr  (bank_addr[6]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[6])
    );

    fgs_sram_256x128 u_bank7 (
        .clk   (clk),
        .ce    (bank_ce[7]),
        .we    (bank_we[7]),
        .addr  (bank_addr[7]),
        .wdata (pat_wdata),
        .rdata (bank_rdata[7])
    );

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(|(gen_write & read_enable)))
                else $error("grain_blend: bank %b written by the generator while read", gen_write & read_enable);
            assert (!(adv && read_busy && sel_any && gen_owns[sel_bank]))
                else $error("grain_blend: block reads bank %0d that the generator owns", sel_bank);
        end
    end

    // -----------------------------------------------------------------------
    // Bank select and hold entry
    // -----------------------------------------------------------------------

    reg         fetch_valid;
    reg         fetch_first;
    reg         hold_full;
    reg  [63:0] hold_word;
    reg         release_read;

    wire [127:0] bank_word  = bank_rdata[sel_bank];
    wire [63:0]  half_word  = blk_half ? bank_word[127:64] : bank_word[63:0];
    wire [63:0]  fetch_word = half_word & {64{sel_any}};

    // The bank output is undefined after a cycle without a read, so the
    // first stall cycle after a read keeps it here.
    wire         load_hold  = ~adv & fetch_valid & ~hold_full;
    wire         hold_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            fetch_first  <= 1'b0;
            hold_full    <= 1'b0;
            release_read <= 1'b0;
            set_release  <= 1'b0;
        end else begin
            if (adv) begin
                fetch_valid <= cmp_valid | read_busy;
                fetch_first <= cmp_valid;
            end
            hold_full    <= ~adv & (hold_full | fetch_valid);
            release_read <= adv & read_last & blk_eop;
            set_release  <= release_read;
        end
    end

    fgs_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (load_hold),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_word <= fetch_word;
    end

    // -----------------------------------------------------------------------
    // Grain rows
    // -----------------------------------------------------------------------

    // The grain row register is followed by eight rows of delay, so that a
    // block's row meets the same row of the next block. A further eight
    // entries keep the last column for the block after. The grain register
    // belongs to the input half of the pipe, the delay rows and everything
    // behind them to the output half.
    wire        grain_clk;
    reg  [63:0] grain_word;
    reg         grain_first;
    reg  [6:0]  delay_first;

    fgs_clock_gate u_gate_grain (
        .clk         (clk),
        .enable      (adv),
        .test_enable (scan_en),
        .gclk        (grain_clk)
    );

    always @(posedge grain_clk) begin
        grain_word <= hold_full ? hold_word : fetch_word;
    end

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_delay
            wire        row_clk;
            reg  [63:0] word;
            reg  [7:0]  left;

            fgs_clock_gate u_gate (
                .clk         (clk),
                .enable      (adv_back),
                .test_enable (scan_en),
                .gclk        (row_clk)
            );

            if (row == 0) begin : g_head
                always @(posedge row_clk) begin
                    word <= grain_word;
                    left <= g_delay[7].word[63:56];
                end
            end else begin : g_body
                always @(posedge row_clk) begin
                    word <= g_delay[row-1].word;
                    left <= g_delay[row-1].left;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            grain_first <= 1'b0;
        end else if (adv) begin
            grain_first <= fetch_valid & fetch_first;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            delay_first <= 7'd0;
        end else if (adv_back) begin
            delay_first <= {delay_first[5:0], grain_first};
        end
    end

    // -----------------------------------------------------------------------
    // Block fields
    // -----------------------------------------------------------------------

    // next_fields follow the block whose row 0 last entered the grain
    // register, this_fields the block in the last delay entry
    localparam FIELDS = 34;

    wire [FIELDS-1:0] sel_fields = {sel_scale, sel_shift, sel_low, sel_high, blk_left, blk_end};
    reg  [FIELDS-1:0] next_fields;
    reg  [FIELDS-1:0] this_fields;
    wire              next_clk;
    wire              this_clk;

    fgs_clock_gate u_gate_next (
        .clk         (clk),
        .enable      (adv & fetch_valid & fetch_first),
        .test_enable (scan_en),
        .gclk        (next_clk)
    );

    fgs_clock_gate u_gate_this (
        .clk         (clk),
        .enable      (adv_back & delay_first[6]),
        .test_enable (scan_en),
        .gclk        (this_clk)
    );

    always @(posedge next_clk) begin
        next_fields <= sel_fields;
    end

    always @(posedge this_clk) begin
        this_fields <= next_fields;
    end

    wire [7:0] this_scale = this_fields[33:26];
    wire [3:0] this_shift = this_fields[25:22];
    wire [9:0] this_low   = this_fields[21:12];
    wire [9:0] this_high  = this_fields[11:2];
    wire       this_left  = this_fields[1];
    wire       this_end   = this_fields[0];
    wire       next_left  = next_fields[1];

    // the block at the deblock stage waits for its neighbour's grain
    assign head_open = ~this_end;

    // -----------------------------------------------------------------------
    // Deblock
    // -----------------------------------------------------------------------

    // an edge is filtered when neither side closes the stripe
    wire [63:0] center     = g_delay[7].word;
    wire [7:0]  left_in    = g_delay[7].left;
    wire        right_open = ~this_end & next_left;

    // (outer + 2 middle + inner + 2) >> 2 on signed samples
    function [7:0] smooth;
        input [7:0] outer;
        input [7:0] middle;
        input [7:0] inner;
        // verilator lint_off UNUSEDSIGNAL
        reg   [9:0] sum;
        // verilator lint_on UNUSEDSIGNAL
        begin
            sum    = {{2{outer[7]}}, outer} + {middle[7], middle, 1'b0} + {{2{inner[7]}}, inner} + 10'd2;
            smooth = sum[9:2];
        end
    endfunction

    wire [7:0] left_smooth  = smooth(left_in, center[7:0], center[15:8]);
    wire [7:0] right_smooth = smooth(grain_word[7:0], center[63:56], center[55:48]);

    wire [7:0] edge_first = this_left  ? left_smooth  : center[7:0];
    wire [7:0] edge_last  = right_open ? right_smooth : center[63:56];

    wire        filter_clk;
    reg  [63:0] filter_word;
    reg  [7:0]  filter_scale;
    reg  [3:0]  filter_shift;
    reg  [9:0]  filter_low;
    reg  [9:0]  filter_high;
    reg  [3:0]  scale_shift;
    reg  [14:0] scale_round;
    reg  [9:0]  scale_low;
    reg  [9:0]  scale_high;
    reg  [9:0]  noise_low;
    reg  [9:0]  noise_high;

    fgs_clock_gate u_gate_filter (
        .clk         (clk),
        .enable      (adv_back),
        .test_enable (scan_en),
        .gclk        (filter_clk)
    );

    always @(posedge filter_clk) begin
        filter_word  <= {edge_last, center[55:8], edge_first};
        filter_scale <= this_scale;
        filter_shift <= this_shift;
        filter_low   <= this_low;
        filter_high  <= this_high;
        scale_shift  <= filter_shift;
        scale_round  <= (filter_shift == 4'd0) ? 15'd0 : (15'd1 << (filter_shift - 4'd1));
        scale_low    <= filter_low;
        scale_high   <= filter_high;
        noise_low    <= scale_low;
        noise_high   <= scale_high;
    end

    // -----------------------------------------------------------------------
    // Scale, round, add and clip
    // -----------------------------------------------------------------------

    wire [79:0] blend_data;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            grain_blend_lane u_lane (
                .clk    (filter_clk),
                .grain  (filter_word[8*lane +: 8]),
                .scale  (filter_scale),
                .shift  (scale_shift),
                .round  (scale_round),
                .sample (row_bits[10*lane +: 10]),
                .low    (noise_low),
                .high   (noise_high),
                .result (blend_data[10*lane +: 10])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output register and spare entry
    // -----------------------------------------------------------------------

    // The spare entry keeps the advance free of pix_out_ready: a row that
    // meets a full output register waits there and holds the pipeline.
    reg  [84:0] out_bits;
    reg  [84:0] spare_bits;

    // pix_out_ready comes from the far end of a long top wire, so it drives
    // no gate enable. The output register holds through its own multiplexer
    // while its row waits, and the spare entry's gate opens whenever a new
    // row could meet a waiting one; a spare loaded without need is never
    // used, since out_hold stays low.
    wire        new_row    = adv_back & row_valid;
    wire [84:0] blend_bits = {row_bits[84:80], blend_data};
    wire        load_spare = new_row & pix_out_valid & ~pix_out_ready;
    wire        out_wait   = pix_out_valid & ~pix_out_ready;
    wire        open_out   = out_hold | new_row;
    wire        open_spare = new_row & pix_out_valid & ~out_hold;
    wire        out_clk;
    wire        spare_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            pix_out_valid <= 1'b0;
            out_hold      <= 1'b0;
        end else begin
            pix_out_valid <= out_hold | new_row | (pix_out_valid & ~pix_out_ready);
            out_hold      <= out_hold ? ~pix_out_ready : load_spare;
        end
    end

    fgs_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (open_out),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    fgs_clock_gate u_gate_spare (
        .clk         (clk),
        .enable      (open_spare),
        .test_enable (scan_en),
        .gclk        (spare_clk)
    );

    always @(posedge out_clk) begin
        if (!out_wait)
            out_bits <= out_hold ? spare_bits : blend_bits;
    end

    always @(posedge spare_clk) begin
        spare_bits <= blend_bits;
    end

    assign pix_out_sop  = out_bits[84];
    assign pix_out_eos  = out_bits[83];
    assign pix_out_eop  = out_bits[82];
    assign pix_out_comp = out_bits[81:80];
    assign pix_out_data = out_bits[79:0];

endmodule
