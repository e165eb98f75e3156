// ===========================================================================
// grain_ctrl_props.sv - safety properties of the rebuild control
// ===========================================================================

module grain_ctrl_props (
    input wire          clk,
    input wire          rst_n,
    input wire          nxt_valid,
    input wire          nxt_rise,
    input wire [7:0]    nxt_mask,
    input wire [191:0]  nxt_desc,
    input wire [7:0]    nxt_used,
    input wire [7:0]    cur_used,
    input wire          take,
    input wire          \release ,
    input wire          pic_enter,
    input wire          eop_enter,
    input wire          gen_start,
    input wire [2:0]    gen_bank,
    input wire [3:0]    gen_hcode,
    input wire [3:0]    gen_vcode,
    input wire [15:0]   gen_seed,
    input wire          gen_busy,
    input wire          gen_done,
    input wire [7:0]    bank_ready,
    input wire [7:0]    gen_owns,
    input wire          stat_building,
    input wire          stat_pic_ready,
    input wire [7:0]    stat_built,
    input wire          released,
    input wire [7:0]    old_used,
    input wire [1:0]    eops_open,
    input wire          sop_open,
    input wire [7:0]    used_before,
    input wire [2:0]    quiet,
    input wire [7:0]    queued,
    input wire [7:0]    built,
    input wire [191:0]  desc,
    input wire          owning
);

    // -----------------------------------------------------------------------
    // Reference state
    // -----------------------------------------------------------------------

    reg            first = 1'b1;
    reg            past_rst_n;
    reg            past_nxt_valid;
    reg  [7:0]     past_nxt_used;
    reg  [7:0]     past_nxt_mask;
    reg  [7:0]     past_cur_used;
    reg  [7:0]     past_bank_ready;
    reg  [7:0]     past_built;
    reg            past_ready;
    reg  [7:0]     past_startable;
    reg            past_done;
    reg  [2:0]     past_bank;
    reg  [7:0]     past_marked;
    reg  [7:0]     past_queued;
    reg  [191:0]   past_ref_desc;
    reg  [23:0]    past_command;
    reg            past_busy;
    reg            past_start;

    reg            ref_released;
    reg  [1:0]     ref_eops;
    reg            ref_sop_open;
    reg  [7:0]     ref_old_used;
    reg  [7:0]     ref_used_before;
    reg            build_open;
    reg  [3:0]     since_event;
    reg            entered_in_build;
    reg  [191:0]   ref_desc;

    wire [7:0]     needed    = nxt_valid ? nxt_used : cur_used;
    wire [7:0]     missing   = nxt_used & ~built & ~queued & ~gen_owns;
    wire [7:0]     marked    = (nxt_mask | missing) & {8{nxt_rise}};
    wire [1:0]     eops_next = ref_eops + {1'b0, eop_enter} - {1'b0, \release };
    wire           sop_next  = (ref_sop_open | pic_enter) & ~eop_enter;
    wire [7:0]     protect   = cur_used | ref_old_used | ref_used_before;
    wire [7:0]     startable = queued & (~protect | {8{ref_released & ~pic_enter & ~eop_enter}});
    wire [7:0]     start_bit = 8'd1 << gen_bank;
    wire [23:0]    command   = {gen_seed, gen_vcode, gen_hcode};

    always @(posedge clk) begin
        first           <= 1'b0;
        past_rst_n      <= rst_n;
        past_nxt_valid  <= nxt_valid;
        past_nxt_used   <= nxt_used;
        past_nxt_mask   <= nxt_mask;
        past_cur_used   <= cur_used;
        past_bank_ready <= bank_ready;
        past_built      <= stat_built;
        past_ready      <= rst_n & ~|(needed & ~bank_ready);
        past_startable  <= startable;
        past_done       <= gen_done;
        past_bank       <= gen_bank;
        past_marked     <= marked;
        past_queued     <= queued;
        past_ref_desc   <= ref_desc;
        past_command    <= command;
        past_busy       <= gen_busy;
        past_start      <= gen_start;
    end

    integer slot;
    always @(posedge clk) begin
        for (slot = 0; slot < 8; slot = slot + 1)
            if (marked[slot])
                ref_desc[24*slot +: 24] <= nxt_desc[24*slot +: 24];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ref_released     <= 1'b1;
            ref_eops         <= 2'd0;
            ref_sop_open     <= 1'b0;
            ref_old_used     <= 8'd0;
            ref_used_before  <= 8'd0;
            build_open       <= 1'b0;
            since_event      <= 4'd15;
            entered_in_build <= 1'b0;
        end else begin
            ref_eops         <= eops_next;
            ref_sop_open     <= sop_next;
            ref_released     <= (eops_next == 2'd0) & ~sop_next;
            ref_used_before  <= cur_used;
            if (take && eops_next != 2'd0)
                ref_old_used <= ref_old_used | ref_used_before;
            else if (eops_next == 2'd0)
                ref_old_used <= 8'd0;
            build_open       <= (gen_start | build_open) & ~gen_done;
            entered_in_build <= pic_enter | eop_enter | (entered_in_build & ~gen_start);

            if (\release | nxt_rise | take)
                since_event <= 4'd1;
            else if (since_event != 4'd15)
                since_event <= since_event + 4'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Neighbour protocols
    // -----------------------------------------------------------------------

    // descriptors are not reset, so the reference starts from the design's
    always @(*) begin
        if (first) begin
            assume (!rst_n);
            assume (ref_desc == desc);
        end
    end

    // parameter registers: reset, flag, take and the sets it moves
    always @(*) begin
        if (!first && !past_rst_n) begin
            assume (!nxt_valid);
            assume (!nxt_rise);
            assume (!take);
            assume (cur_used == 8'd0);
        end

        if (!first && past_rst_n) begin
            assume (nxt_rise == (nxt_valid & ~past_nxt_valid));

            if (nxt_valid && past_nxt_valid) begin
                assume (nxt_used == past_nxt_used);
                assume (nxt_mask == past_nxt_mask);
            end

            if (!nxt_valid && past_nxt_valid)
                assume (take);

            if (take) begin
                assume (past_nxt_valid);
                assume (!nxt_valid);
                assume (cur_used == past_nxt_used);
                assume ((past_nxt_used & ~past_bank_ready) == 8'd0);
            end else begin
                assume (cur_used == past_cur_used);
            end
        end
    end

    // pipeline: a release follows each eop block, at most two in flight,
    // and sop and eop never mark the same row
    always @(*) begin
        if (\release )
            assume (ref_eops != 2'd0 || eop_enter);
        assume (ref_eops != 2'd3);
        assume (!(pic_enter && eop_enter));
        if (!first && !past_rst_n) begin
            assume (!\release );
        end
    end

    // Generator: done only after a start, busy from the cycle after it
    // until done. Busy may stay high for a while after done.
    always @(*) begin
        if (gen_done)
            assume (build_open);
        if (build_open && !gen_done)
            assume (gen_busy);
        if (!first && gen_busy && !past_busy)
            assume (past_start);
        if (!first && !past_rst_n)
            assume (!gen_busy);
    end

    // -----------------------------------------------------------------------
    // Safety properties
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!first) begin
            // one build at a time
            assert ((gen_owns & (gen_owns - 8'd1)) == 8'd0);
            assert ((gen_owns != 8'd0) == (gen_start | build_open));

            // start handshake
            if (gen_start)
                assert (!gen_busy);

            // a bank the current set uses starts only in a released window
            if (gen_start) begin
                assert (since_event >= 4'd8);
                if (protect[gen_bank])
                    assert (ref_released);
            end

            // it stays owned outside the window only after traffic entered
            if (((gen_owns & protect) != 8'd0) && !ref_released)
                assert (entered_in_build);

            // ready banks are neither queued (marked ones included) nor being built
            assert ((bank_ready & (queued | marked | gen_owns)) == 8'd0);

            // picture admission, one cycle behind the banks it needs
            assert (stat_pic_ready == past_ready);
        end

        if (!first && past_rst_n) begin
            // lowest startable bank first
            if (gen_start) begin
                assert ((past_startable & start_bit) != 8'd0);
                assert ((past_startable & (start_bit - 8'd1)) == 8'd0);
            end

            // built flags rise only at the done of that bank
            assert ((stat_built & ~past_built & ~({8{past_done}} & (8'd1 << past_bank))) == 8'd0);
            if (past_done)
                assert (stat_built[past_bank] == ~(past_marked[past_bank] | past_queued[past_bank]));

            // building status
            assert (stat_building == build_open);

            // the build takes the descriptor latched at the bank's last mark
            // and holds it until done
            if (gen_start)
                assert (command == past_ref_desc[24*gen_bank +: 24]);
            if (build_open)
                assert (command == past_command);
        end
    end

    // -----------------------------------------------------------------------
    // Design state against the reference
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!first) begin
            assert (released == ref_released);
            assert (old_used == ref_old_used);
            assert (eops_open == ref_eops);
            assert (sop_open == ref_sop_open);
            assert (used_before == ref_used_before);
            assert (owning == (gen_start | build_open));
            assert ((built & (queued | gen_owns)) == 8'd0);
            assert (stat_built == built);
            assert (desc == ref_desc);

            // while the flag stands, nothing that the set uses is left unbuilt
            // with no build to come
            if (nxt_valid && !nxt_rise)
                assert ((nxt_used & ~(built | queued | gen_owns)) == 8'd0);

            if (quiet != 3'd0)
                assert ({1'b0, quiet} + since_event == 4'd7);
            else
                assert (since_event >= 4'd7);
        end
    end

    // -----------------------------------------------------------------------
    // Reachability
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!first && rst_n) begin
            cover (gen_start && cur_used[gen_bank]);
            cover (gen_done && stat_building && queued[gen_bank]);
            cover (take && stat_pic_ready && past_nxt_used != 8'd0);
            cover ((gen_owns & cur_used) != 8'd0 && !ref_released);
            cover (nxt_rise && (nxt_used & ~nxt_mask & ~built & ~queued & ~gen_owns) != 8'd0);
        end
    end

endmodule

bind grain_ctrl grain_ctrl_props u_props (.*);
