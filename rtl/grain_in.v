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
    output wire        adv,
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

    // Rows travel as {sop, eos, eop, comp, data}. A row leaves the line in
    // step with its grain in the last multiply stage, and the last row pushed
    // reaches the output register after as many empty pushes.
    localparam [4:0] DEPTH = 5'd23;

    // -----------------------------------------------------------------------
    // Input register and skid entry
    // -----------------------------------------------------------------------

    reg         in_valid;
    reg  [84:0] in_bits;
    reg         skid_valid;
    reg  [84:0] skid_bits;
    reg  [2:0]  accept_row;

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
    wire [84:0] pin_bits   = {pix_in_sop, pix_in_eos, pix_in_eop, pix_in_comp, pix_in_data};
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
        end else begin
            in_valid     <= in_next;
            skid_valid   <= skid_next;
            pix_in_ready <= ~(in_next & skid_next);
            accept_row   <= accept_row + {2'd0, accept};
            pic_enter    <= accept & pix_in_sop & (accept_row == 3'd0);
            eop_enter    <= accept & pix_in_eop & (accept_row == 3'd7);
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

    // With no row waiting, the pipeline may only run on empty slots once the
    // last block pushed has closed its stripe. Inside a stripe every block
    // waits for its right-hand neighbour.
    reg  [2:0] push_row;
    reg        stripe_closed;
    reg  [4:0] flush_count;

    wire       in_sop   = in_bits[84] & (push_row == 3'd0);
    wire       in_end   = (in_bits[83] | in_bits[82]) & (push_row == 3'd7);
    wire       in_eop   = in_bits[82] & (push_row == 3'd7);
    wire       drain_ok = stripe_closed & (push_row == 3'd0) & (flush_count != DEPTH);

    assign adv = ~out_hold & (in_valid | drain_ok);

    always @(posedge clk) begin
        if (!rst_n) begin
            push_row      <= 3'd0;
            stripe_closed <= 1'b1;
            flush_count   <= DEPTH;
        end else if (adv) begin
            if (in_valid) begin
                push_row    <= push_row + 3'd1;
                flush_count <= 5'd0;
            end else begin
                flush_count <= flush_count + 5'd1;
            end
            if (in_valid && push_row == 3'd7) begin
                stripe_closed <= in_end;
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
        end
    end

    // -----------------------------------------------------------------------
    // Block accumulate
    // -----------------------------------------------------------------------

    reg  [15:0] block_sum;
    wire        sum_last = sum_valid & (sum_row == 3'd7);

    assign take_req = adv & sum_last & sum_sop;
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

    reg  [DEPTH:1] line_valid;

    genvar stage;
    generate
        for (stage = 1; stage <= DEPTH; stage = stage + 1) begin : g_line
            wire        stage_clk;
            reg  [84:0] bits;

            fgs_clock_gate u_gate (
                .clk         (clk),
                .enable      (adv),
                .test_enable (scan_en),
                .gclk        (stage_clk)
            );

            if (stage == 1) begin : g_head
                always @(posedge stage_clk) begin
                    bits <= in_bits;
                end
            end else begin : g_body
                always @(posedge stage_clk) begin
                    bits <= g_line[stage-1].bits;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= {DEPTH{1'b0}};
        end else if (adv) begin
            line_valid <= {line_valid[DEPTH-1:1], in_valid};
        end
    end

    assign row_valid = line_valid[DEPTH];
    assign row_bits  = g_line[DEPTH].bits;

endmodule
