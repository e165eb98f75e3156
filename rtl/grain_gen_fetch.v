// ===========================================================================
// grain_gen_fetch.v - coefficient fetch and column store
// ===========================================================================

module grain_gen_fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [15:0]  start_seed,
    input  wire [3:0]   hcode,
    input  wire [2:0]   word_last,
    output wire         gauss_req,
    output wire [7:0]   gauss_addr,
    input  wire         gauss_rvalid,
    input  wire [127:0] gauss_rdata,
    input  wire         issue,
    input  wire [5:0]   issue_step,
    input  wire         issue_odd,
    input  wire         issue_pair,
    input  wire         retire,
    output wire         ready,
    output wire [11:0]  coef0,
    output wire [11:0]  coef1
);

    // =======================================================================
    // Table requests
    // =======================================================================

    reg         fetching;
    reg  [2:0]  hold;
    reg         pending;
    reg         pending_odd;
    reg         pending_zero;
    reg         req_r;
    reg  [7:0]  addr_r;
    reg  [15:0] state;
    reg  [5:0]  column;
    reg  [2:0]  word;

    // Column store pointers, counted in words of each bank
    reg  [4:0]  fill0;
    reg  [4:0]  fill1;
    reg  [4:0]  base0;
    reg  [4:0]  base1;

    wire [15:0] seed_state;
    wire [15:0] seed_next;
    wire [15:0] state_next;

    assign seed_state = (start_seed == 16'd0) ? 16'd1 : start_seed;
    assign seed_next  = {seed_state[14:0], seed_state[15] ^ seed_state[14] ^ seed_state[12] ^ seed_state[3]};
    assign state_next = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};

    // Room in the target bank, counting the word in flight
    wire [4:0] used0;
    wire [4:0] used1;
    wire       room;
    wire       request;

    assign used0   = fill0 - base0 + {4'd0, pending & ~pending_odd};
    assign used1   = fill1 - base1 + {4'd0, pending & pending_odd};
    assign room    = column[0] ? (used1 < 5'd8) : (used0 < 5'd8);
    assign request = fetching & (hold == 3'd0) & (~pending | gauss_rvalid) & room;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetching <= 1'b0;
            hold     <= 3'd0;
            pending  <= 1'b0;
            req_r    <= 1'b0;
        end else begin
            req_r <= request;

            if (start)
                fetching <= 1'b1;
            else if (request && word == word_last && column == {hcode, 2'b11})
                fetching <= 1'b0;

            // First request no earlier than six cycles after start
            if (start)
                hold <= 3'd4;
            else if (hold != 3'd0)
                hold <= hold - 3'd1;

            if (request)
                pending <= 1'b1;
            else if (gauss_rvalid)
                pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && gauss_rvalid)
            assert (pending) else $error("grain_gen_fetch: table answer without a request");
    end

    always @(posedge clk) begin
        if (start) begin
            state  <= seed_next;
            column <= 6'd0;
            word   <= 3'd0;
        end else if (request) begin
            if (word == word_last) begin
                state  <= state_next;
                column <= column + 6'd1;
                word   <= 3'd0;
            end else begin
                word <= word + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (request) begin
            addr_r       <= state[7:0] + {5'd0, word};
            pending_odd  <= column[0];
            pending_zero <= (column == 6'd0) & (word == 3'd0);
        end
    end

    assign gauss_req  = req_r;
    assign gauss_addr = addr_r;

    // =======================================================================
    // Column store
    // =======================================================================

    // Bank 0 holds even columns and bank 1 odd ones, each as a ring of
    // eight table words. A column takes word_last+1 consecutive words.
    wire       arrive;
    wire [4:0] words_per_column;

    assign arrive           = gauss_rvalid & pending;
    assign words_per_column = {2'd0, word_last} + 5'd1;

    always @(posedge clk) begin
        if (start) begin
            fill0 <= 5'd0;
            fill1 <= 5'd0;
            base0 <= 5'd0;
            base1 <= 5'd0;
        end else begin
            if (arrive && !pending_odd)
                fill0 <= fill0 + 5'd1;
            if (arrive && pending_odd)
                fill1 <= fill1 + 5'd1;
            if (retire && !issue_odd)
                base0 <= base0 + words_per_column;
            if (retire && issue_odd)
                base1 <= base1 + words_per_column;
        end
    end

    // 12-bit entries of the arriving word, with C[0][0] forced to zero
    wire [95:0] entries;
    wire [7:0]  unused_entry_bits;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            assign unused_entry_bits[e] = ^gauss_rdata[16*e+15:16*e+12];

            if (e == 0) begin : g_first
                assign entries[11:0] = pending_zero ? 12'd0 : gauss_rdata[11:0];
            end else begin : g_other
                assign entries[12*e+11:12*e] = gauss_rdata[16*e+11:16*e];
            end
        end
    endgenerate

    wire [16*96-1:0] slots;

    genvar bank;
    genvar s;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire [2:0] fill;

            assign fill = (bank == 0) ? fill0[2:0] : fill1[2:0];

            for (s = 0; s < 8; s = s + 1) begin : g_slot
                localparam [2:0] SLOT = s;

                wire       write;
                wire       gclk;
                reg [95:0] data;

                assign write = arrive & (pending_odd == bank) & (fill == SLOT);

                fgs_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write),
                    .test_enable (scan_en),
                    .gclk        (gclk)
                );

                always @(posedge gclk) begin
                    data <= entries;
                end

                assign slots[96*(8*bank+s)+95:96*(8*bank+s)] = data;
            end
        end
    endgenerate

    // =======================================================================
    // Operand read
    // =======================================================================

    // Word k/8 of the round's columns must have arrived
    wire [2:0] need;
    wire [4:0] have0;
    wire [4:0] have1;
    wire       ready0;
    wire       ready1;

    assign need   = issue_step[5:3];
    assign have0  = fill0 - base0;
    assign have1  = fill1 - base1;
    assign ready0 = have0 > {2'd0, need};
    assign ready1 = have1 > {2'd0, need};
    assign ready  = issue_odd ? (ready1 & (~issue_pair | ready0)) : (ready0 & (~issue_pair | ready1));

    reg [2:0] slot0_r;
    reg [2:0] slot1_r;
    reg [2:0] entry_r;
    reg       swap_r;

    always @(posedge clk) begin
        if (issue) begin
            slot0_r <= base0[2:0] + need;
            slot1_r <= base1[2:0] + need;
            entry_r <= issue_step[2:0];
            swap_r  <= issue_odd;
        end
    end

    wire [95:0] word0;
    wire [95:0] word1;
    wire [11:0] even;
    wire [11:0] odd;

    assign word0 = slots[96*{1'b0, slot0_r} +: 96];
    assign word1 = slots[96*{1'b1, slot1_r} +: 96];
    assign even  = word0[12*entry_r +: 12];
    assign odd   = word1[12*entry_r +: 12];
    assign coef0 = swap_r ? odd : even;
    assign coef1 = swap_r ? even : odd;

endmodule
