// ===========================================================================
// grain_ctrl.v - pattern bank rebuild queue and release control
// ===========================================================================

module grain_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         nxt_valid,
    input  wire         nxt_rise,
    input  wire [7:0]   nxt_mask,
    input  wire [191:0] nxt_desc,
    input  wire [7:0]   nxt_used,
    input  wire [7:0]   cur_used,
    input  wire         take,
    input  wire         \release ,
    input  wire         pic_enter,
    input  wire         eop_enter,
    output wire         gen_start,
    output wire [2:0]   gen_bank,
    output wire [3:0]   gen_hcode,
    output wire [3:0]   gen_vcode,
    output wire [15:0]  gen_seed,
    input  wire         gen_busy,
    input  wire         gen_done,
    output wire [7:0]   bank_ready,
    output wire [7:0]   gen_owns,
    output wire         stat_building,
    output wire         stat_pic_ready,
    output wire [7:0]   stat_built
);

    // -----------------------------------------------------------------------
    // Release and hold-off window
    // -----------------------------------------------------------------------

    reg        released;
    reg  [1:0] eops_open;
    reg        sop_open;
    reg  [7:0] used_before;
    reg  [7:0] old_used;
    reg  [2:0] quiet;
    wire [1:0] eops_next;
    wire       sop_next;
    wire       window_event;
    wire       window_open;

    // The set is released once every block carrying eop has done its last
    // read and no picture has started since the last eop entered. Counting
    // eop blocks, not pictures, lets a picture that lacks its eop recover at
    // the next one.
    assign eops_next = eops_open + {1'b0, eop_enter} - {1'b0, \release };
    assign sop_next  = (sop_open | pic_enter) & ~eop_enter;

    // A start also waits after a take, so that the previous picture's last
    // block has finished its reads of banks that only the old set uses.
    assign window_event = \release | nxt_rise | take;
    assign window_open  = (quiet == 3'd0) & ~window_event;

    // A start decided in cycle t is seen in t+1, so a reload of 6 puts the
    // earliest start eight cycles after the event.
    always @(posedge clk) begin
        if (!rst_n) begin
            released    <= 1'b1;
            eops_open   <= 2'd0;
            sop_open    <= 1'b0;
            used_before <= 8'd0;
            old_used    <= 8'd0;
            quiet       <= 3'd0;
        end else begin
            eops_open   <= eops_next;
            sop_open    <= sop_next;
            released    <= (eops_next == 2'd0) & ~sop_next;
            used_before <= cur_used;

            // blocks of the previous set may still read its banks after a take
            if (take & (eops_next != 2'd0))
                old_used <= old_used | used_before;
            else if (eops_next == 2'd0)
                old_used <= 8'd0;

            if (window_event)
                quiet <= 3'd6;
            else if (quiet != 3'd0)
                quiet <= quiet - 3'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Start selection
    // -----------------------------------------------------------------------

    reg  [7:0] queued;
    reg        owning;
    wire [7:0] startable;
    wire       launch;
    reg  [2:0] pick;

    assign startable = queued & ((~cur_used & ~old_used & ~used_before) | {8{released & ~pic_enter & ~eop_enter}});
    assign launch    = window_open & ~owning & ~gen_busy & (|startable);

    // lowest startable bank
    integer bank;
    always @(*) begin
        pick = 3'd0;
        for (bank = 7; bank >= 0; bank = bank - 1) begin
            if (startable[bank])
                pick = bank[2:0];
        end
    end

    // -----------------------------------------------------------------------
    // Bank state
    // -----------------------------------------------------------------------

    reg  [7:0]   built;
    reg  [191:0] desc;
    reg  [2:0]   build_bank;
    wire [7:0]   remarked;
    wire [7:0]   missing;
    wire [7:0]   marked;
    wire [7:0]   launched;
    wire [7:0]   owned;
    wire [7:0]   finished;

    // A used bank that is neither built, queued nor being built would hold
    // the set for good, so it joins the rebuild mask at the flag rise.
    assign remarked = nxt_mask & {8{nxt_rise}};
    assign missing  = nxt_used & ~built & ~queued & ~owned & {8{nxt_rise}};
    assign marked   = remarked | missing;
    assign launched = (8'd1 << pick) & {8{launch}};
    assign owned    = (8'd1 << build_bank) & {8{owning}};
    assign finished = (8'd1 << build_bank) & {8{gen_done}};

    // A bank marked again during its own build stays unbuilt at done and
    // stays queued, so that it is built once more with the new descriptor.
    always @(posedge clk) begin
        if (!rst_n) begin
            queued <= 8'd0;
            built  <= 8'd0;
        end else begin
            queued <= marked | (queued & ~launched);
            built  <= ~marked & (built | (finished & ~queued));
        end
    end

    integer slot;
    always @(posedge clk) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (marked[slot])
                desc[24*slot +: 24] <= nxt_desc[24*slot +: 24];
        end
    end

    // -----------------------------------------------------------------------
    // Generator command
    // -----------------------------------------------------------------------

    reg        start_q;
    reg [15:0] seed_q;
    reg [3:0]  vcode_q;
    reg [3:0]  hcode_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            owning  <= 1'b0;
        end else begin
            start_q <= launch;
            owning  <= launch | (owning & ~gen_done);
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            build_bank <= pick;
            seed_q     <= desc[24*pick+8 +: 16];
            vcode_q    <= desc[24*pick+4 +: 4];
            hcode_q    <= desc[24*pick +: 4];
        end
    end

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------

    reg        building_q;
    reg        pic_ready_q;
    wire [7:0] needed;

    assign needed = nxt_valid ? nxt_used : cur_used;

    always @(posedge clk) begin
        if (!rst_n) begin
            building_q  <= 1'b0;
            pic_ready_q <= 1'b0;
        end else begin
            building_q  <= owning & ~gen_done;
            pic_ready_q <= ~|(needed & ~bank_ready);
        end
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    // banks marked in this cycle already count as queued
    assign bank_ready     = built & ~remarked;
    assign gen_start      = start_q;
    assign gen_bank       = build_bank;
    assign gen_seed       = seed_q;
    assign gen_vcode      = vcode_q;
    assign gen_hcode      = hcode_q;
    assign gen_owns       = owned;
    assign stat_building  = building_q;
    assign stat_pic_ready = pic_ready_q;
    assign stat_built     = built;

endmodule
