// ===========================================================================
// grain_in.v - input skid, block sum and sample delay line
// ===========================================================================

module grain_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        pix_in_valid,
    output reg         pix_in_ready,
    input  wire        pix_in_sop,
    input  wire        pix_in_eos,
    input  wire        pix_in_eop,
    input  wire [1:0]  pix_in_comp,
    input  wire [79:0] pix_in_data,

    input  wire        out_hold,
    input  wire        head_open,
    input  wire        nxt_ready,
    output wire        adv,
    output wire        adv_back,
    output reg         pic_enter,
    output reg         eop_enter,
    output wire        take_req,

    output reg         blk_valid,
    output wire [9:0]  blk_mean,
    output reg  [1:0]  blk_comp,
    output reg         blk_sop,
    output reg         blk_end,
    output reg         blk_eop,

    output wire        row_valid,
    output wire [84:0] row_bits
);

    // Rows travel as {sop, eos, eop, comp, data}, and a row leaves the line
    // in step with its grain in the last multiply stage. The line's first
    // FRONT stages move with the input half of the pipe, the rest with the
    // output half, and a row in stage FRONT meets its grain row in the
    // grain register.
    localparam [4:0] DEPTH = 5'd23;
    localparam [4:0] FRONT = 5'd12;

    // -----------------------------------------------------------------------
    // Input register and skid entry
    // -----------------------------------------------------------------------

    reg         in_valid;
    reg  [85:0] in_bits;
    reg         skid_valid;
    reg  [85:0] skid_bits;
    reg  [2:0]  accept_row;
    reg         claimed;

    wire        accept     = pix_in_valid & pix_in_ready;
    wire        push_real  = adv & in_valid;
    wire        in_free    = ~in_valid | push_real;
    wire        load_skid  = accept & ~in_free;

    // The row registers' clock gates open whenever a row may arrive, not
    // only when one does, so that pix_in_valid, which reaches the pin late,
    // drives no gate enable. A row register loaded without a row holds
    // nothing that is used, since its valid flag stays low.
    wire        open_in    = in_free & (skid_valid | pix_in_ready);
    wire        open_skid  = pix_in_ready & ~in_free;

    // A picture's set is fixed as its first row enters: it is marked to
    // take the waiting set if that set is ready and no picture ahead of it
    // has been marked. The mark rides with the row to the block sum, and
    // leaves sop itself off the mark's logic, since it reaches the pin late.
    wire        take_mark  = (accept_row == 3'd0) & nxt_ready & ~claimed;
    wire        claim      = accept & pix_in_sop & take_mark;
    wire [85:0] pin_bits   = {take_mark, pix_in_sop, pix_in_eos, pix_in_eop, pix_in_comp, pix_in_data};
    wire        in_next    = ~in_free | skid_valid | accept;
    wire        skid_next  = skid_valid ? ~in_free : load_skid;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid     <= 1'b0;
            skid_valid   <= 1'b0;
            pix_in_ready <= 1'b0;
            accept_row   <= 3'd0;
            pic_enter    <= 1'b0;
            eop_enter    <= 1'b0;
            claimed      <= 1'b0;
        end else begin
            in_valid     <= in_next;
            skid_valid   <= skid_next;
            pix_in_ready <= ~(in_next & skid_next);
            accept_row   <= accept_row + {2'd0, accept};
            pic_enter    <= accept & pix_in_sop & (accept_row == 3'd0);
            eop_enter    <= accept & pix_in_eop & (accept_row == 3'd7);
            claimed      <= claim | (claimed & ~take_req);
        end
    end

    wire in_clk;
    wire skid_clk;

    fgs_clock_gate u_gate_in (
        .clk         (clk),
        .enable      (open_in),
        .test_enable (scan_en),
        .gclk        (in_clk)
    );

    fgs_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (open_skid),
        .test_enable (scan_en),
        .gclk        (skid_clk)
    );

    always @(posedge in_clk) begin
        in_bits <= skid_valid ? skid_bits : pin_bits;
    end

    always @(posedge skid_clk) begin
        skid_bits <= pin_bits;
    end

    // -----------------------------------------------------------------------
    // Advance
    // -----------------------------------------------------------------------

    // The input half runs on empty slots while no row waits, so that the
    // blocks ahead reach the lookup and the output without the rows behind
    // them. Inside a block the first push_row stages keep that block's rows
    // and the slot ahead of them takes the bubble, so that a block's rows
    // stay together and bubbles lie only between blocks. The output half
    // moves when the row at the line's FRONT stage comes with it, or, with
    // that stage empty, when the block at the deblock stage closes its
    // stripe and needs no neighbour. A bubble therefore enters the output
    // half only behind such a block, and the two blocks on either side of
    // an edge stay eight rows apart there.
    reg  [2:0]     push_row;
    reg  [4:0]     flush_count;
    reg  [DEPTH:1] line_valid;
    wire [FRONT:0] front_keep;

    wire       in_sop     = in_bits[84] & (push_row == 3'd0);
    wire       in_end     = (in_bits[83] | in_bits[82]) & (push_row == 3'd7);
    wire       in_eop     = in_bits[82] & (push_row == 3'd7);
    wire       block_open = ~in_valid & (push_row != 3'd0);
    wire       front_go   = in_valid | (flush_count != DEPTH);
    wire       tail_valid = line_valid[FRONT];
    wire       back_busy  = |line_valid[DEPTH:FRONT+1];
    wire       head_wait  = line_valid[FRONT+8] & head_open;

    assign adv_back = ~out_hold & (tail_valid ? front_go : (back_busy & ~head_wait));
    assign adv      = front_go & ~(tail_valid & out_hold);

    always @(posedge clk) begin
        if (!rst_n) begin
            push_row    <= 3'd0;
            flush_count <= DEPTH;
        end else if (adv) begin
            if (in_valid) begin
                push_row    <= push_row + 3'd1;
                flush_count <= 5'd0;
            end else begin
                flush_count <= flush_count + 5'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Row sum
    // -----------------------------------------------------------------------

    wire line_clk;

    fgs_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (adv),
        .test_enable (scan_en),
        .gclk        (line_clk)
    );

    reg  [12:0] row_sum;
    reg  [2:0]  sum_row;
    reg         sum_end;
    reg         sum_eop;
    reg         sum_valid;
    reg  [1:0]  sum_comp;
    reg         sum_sop;
    reg         sum_take;

    wire [12:0] pair_sum [0:3];

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            assign pair_sum[pair] = {3'd0, in_bits[20*pair +: 10]} + {3'd0, in_bits[20*pair+10 +: 10]};
        end
    endgenerate

    always @(posedge line_clk) begin
        row_sum <= (pair_sum[0] + pair_sum[1]) + (pair_sum[2] + pair_sum[3]);
        sum_row <= push_row;
        sum_end <= in_end;
        sum_eop <= in_eop;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else if (adv) begin
            sum_valid <= in_valid;
        end
    end

    // block fields come from row 0
    always @(posedge clk) begin
        if (push_real && push_row == 3'd0) begin
            sum_comp <= in_bits[81:80];
            sum_sop  <= in_sop;
            sum_take <= in_bits[85];
        end
    end

    // -----------------------------------------------------------------------
    // Block accumulate
    // -----------------------------------------------------------------------

    reg  [15:0] block_sum;
    wire        sum_last = sum_valid & (sum_row == 3'd7);

    assign take_req = adv & sum_last & sum_sop & sum_take;
    assign blk_mean = block_sum[15:6];

    always @(posedge clk) begin
        if (adv && sum_valid) begin
            block_sum <= (sum_row == 3'd0) ? {3'd0, row_sum} : block_sum + {3'd0, row_sum};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            blk_valid <= 1'b0;
        end else if (adv) begin
            blk_valid <= sum_last;
        end
    end

    always @(posedge clk) begin
        if (adv && sum_last) begin
            blk_comp <= sum_comp;
            blk_sop  <= sum_sop;
            blk_end  <= sum_end;
            blk_eop  <= sum_eop;
        end
    end

    // -----------------------------------------------------------------------
    // Sample delay line
    // -----------------------------------------------------------------------

    genvar stage;
    generate
        assign front_keep[0] = 1'b0;

        for (stage = 1; stage <= FRONT; stage = stage + 1) begin : g_keep
            if (stage <= 7) begin : g_block
                assign front_keep[stage] = block_open & (push_row >= stage);
            end else begin : g_free
                assign front_keep[stage] = 1'b0;
            end
        end

        for (stage = 1; stage <= DEPTH; stage = stage + 1) begin : g_line
            wire        stage_clk;
            reg  [84:0] bits;

            fgs_clock_gate u_gate (
                .clk         (clk),
                .enable      ((stage <= FRONT) ? adv & ~front_keep[stage] : adv_back),
                .test_enable (scan_en),
                .gclk        (stage_clk)
            );

            if (stage == 1) begin : g_head
                always @(posedge stage_clk) begin
                    bits <= in_bits[84:0];
                end
            end else begin : g_body
                always @(posedge stage_clk) begin
                    bits <= g_line[stage-1].bits;
                end
            end
        end
    endgenerate

    // a kept stage holds its row, and the stage ahead of the kept ones
    // takes the bubble
    wire [FRONT:1] front_shift = {line_valid[FRONT-1:1], in_valid};
    wire [FRONT:1] front_next  = (front_keep[FRONT:1] & line_valid[FRONT:1])
                               | (~front_keep[FRONT:1] & ~front_keep[FRONT-1:0] & front_shift);

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= {DEPTH{1'b0}};
        end else begin
            if (adv)
                line_valid[FRONT:1] <= front_next;
            if (adv_back)
                line_valid[DEPTH:FRONT+1] <= line_valid[DEPTH-1:FRONT];
        end
    end

    assign row_valid = line_valid[DEPTH];
    assign row_bits  = g_line[DEPTH].bits;

endmodule
