// ===========================================================================
// grain_params.v - current and next parameter sets of a pipe
// ===========================================================================

module grain_params (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          param_valid,
    input  wire [4:0]    param_addr,
    input  wire [63:0]   param_data,
    input  wire          take_req,
    input  wire [7:0]    bank_ready,
    output wire          nxt_valid,
    output wire          nxt_rise,
    output wire          nxt_ready,
    output wire [7:0]    nxt_used,
    output wire [7:0]    nxt_mask,
    output wire [191:0]  nxt_desc,
    output wire          take,
    output wire [15:0]   sets_taken,
    output wire [7:0]    cur_used,
    output wire [1487:0] cur_bounds,
    output wire [14:0]   cur_count,
    output wire [15:0]   cur_seed,
    output wire [3:0]    cur_shift,
    output wire [39:0]   cur_limits
);

    // -----------------------------------------------------------------------
    // Copy word decode
    // -----------------------------------------------------------------------

    wire [29:0] word_load;
    wire [29:0] word_clk;
    wire        word_last;

    genvar word;
    generate
        for (word = 0; word < 30; word = word + 1) begin : g_word
            localparam [4:0] ADDR = word;

            assign word_load[word] = param_valid & (param_addr == ADDR);

            fgs_clock_gate u_gate (
                .clk         (clk),
                .enable      (word_load[word]),
                .test_enable (scan_en),
                .gclk        (word_clk[word])
            );
        end
    endgenerate

    assign word_last = param_valid & (param_addr == 5'd31);

    // bit 63 is reserved in every word
    wire unused_reserved = param_data[63];

    // -----------------------------------------------------------------------
    // Next set
    // -----------------------------------------------------------------------

    wire [1487:0] next_bounds;
    wire [191:0]  next_desc;
    reg  [15:0]   next_seed;
    reg  [3:0]    next_shift;
    reg  [14:0]   next_count;
    reg  [7:0]    next_mask;
    reg  [39:0]   next_limits;
    wire [14:0]   count_limited;

    // intervals 2w and 2w+1 of the flat 48-entry list sit in word w
    generate
        for (word = 0; word < 24; word = word + 1) begin : g_next_bounds
            reg [61:0] pair;

            always @(posedge word_clk[word]) begin
                pair <= {param_data[62:32], param_data[30:0]};
            end

            assign next_bounds[62*word +: 62] = pair;
        end

        for (word = 24; word < 28; word = word + 1) begin : g_next_desc
            reg [47:0] pair;

            always @(posedge word_clk[word]) begin
                pair <= {param_data[55:32], param_data[23:0]};
            end

            assign next_desc[48*(word-24) +: 48] = pair;
        end
    endgenerate

    // counts above 16 are stored as 16
    genvar comp;
    generate
        for (comp = 0; comp < 3; comp = comp + 1) begin : g_count
            wire [4:0] count_word = param_data[20+5*comp +: 5];

            assign count_limited[5*comp +: 5] = {count_word[4], count_word[3:0] & {4{~count_word[4]}}};
        end
    endgenerate

    always @(posedge word_clk[28]) begin
        next_seed  <= param_data[15:0];
        next_shift <= param_data[19:16];
        next_count <= count_limited;
        next_mask  <= param_data[42:35];
    end

    always @(posedge word_clk[29]) begin
        next_limits <= param_data[39:0];
    end

    // -----------------------------------------------------------------------
    // Banks used by the next set
    // -----------------------------------------------------------------------

    wire [7:0] used_comb;
    reg  [7:0] next_used;

    genvar bank;
    genvar index;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_used
            localparam [2:0] BANK_ID = bank;
            wire [47:0] names_bank;

            for (comp = 0; comp < 3; comp = comp + 1) begin : g_comp
                for (index = 0; index < 16; index = index + 1) begin : g_index
                    localparam [4:0] INDEX = index;
                    localparam       SLOT  = 16 * comp + index;

                    assign names_bank[SLOT] = (next_count[5*comp +: 5] > INDEX)
                                            & (next_bounds[31*SLOT+28 +: 3] == BANK_ID);
                end
            end

            assign used_comb[bank] = |names_bank;
        end
    endgenerate

    // Registered off the take path. Word 28 lands at least three cycles
    // before word 31, so the value is settled when the flag rises.
    always @(posedge clk) begin
        next_used <= used_comb;
    end

    // -----------------------------------------------------------------------
    // Flag and take
    // -----------------------------------------------------------------------

    reg  valid_q;
    reg  rise_q;
    reg  take_q;
    wire ready_now;
    wire take_now;

    // take_req comes only from a picture that was marked at its first row
    // while ready_now was high, and no bank of the set loses its built flag
    // until the take, so the take does not fail.
    assign ready_now = valid_q & ~|(next_used & ~bank_ready);
    assign take_now  = take_req & ready_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            rise_q  <= 1'b0;
            take_q  <= 1'b0;
        end else begin
            valid_q <= (valid_q & ~take_now & ~word_load[0]) | word_last;
            rise_q  <= word_last;
            take_q  <= take_now;
        end
    end

    // -----------------------------------------------------------------------
    // Current set
    // -----------------------------------------------------------------------

    // The gates also open in reset, so that the synchronous clear reaches
    // every register behind them.
    wire        current_enable = take_now | ~rst_n;
    wire [24:0] current_clk;

    wire [1487:0] current_bounds;
    reg  [14:0]   current_count;
    reg  [15:0]   current_seed;
    reg  [3:0]    current_shift;
    reg  [39:0]   current_limits;
    reg  [7:0]    current_used;
    reg  [15:0]   taken_count;

    genvar group;
    generate
        for (group = 0; group < 25; group = group + 1) begin : g_current_gate
            fgs_clock_gate u_gate (
                .clk         (clk),
                .enable      (current_enable),
                .test_enable (scan_en),
                .gclk        (current_clk[group])
            );
        end

        for (word = 0; word < 24; word = word + 1) begin : g_current_bounds
            reg [61:0] pair;

            always @(posedge current_clk[word]) begin
                if (!rst_n)
                    pair <= 62'd0;
                else
                    pair <= next_bounds[62*word +: 62];
            end

            assign current_bounds[62*word +: 62] = pair;
        end
    endgenerate

    always @(posedge current_clk[24]) begin
        if (!rst_n) begin
            current_count  <= 15'd0;
            current_seed   <= 16'd0;
            current_shift  <= 4'd0;
            current_limits <= 40'd0;
            current_used   <= 8'd0;
            taken_count    <= 16'd0;
        end else begin
            current_count  <= next_count;
            current_seed   <= next_seed;
            current_shift  <= next_shift;
            current_limits <= next_limits;
            current_used   <= next_used;
            taken_count    <= taken_count + 16'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    assign nxt_valid  = valid_q;
    assign nxt_rise   = rise_q;
    assign nxt_ready  = ready_now;
    assign nxt_used   = next_used;
    assign nxt_mask   = next_mask;
    assign nxt_desc   = next_desc;
    assign take       = take_q;
    assign sets_taken = taken_count;
    assign cur_used   = current_used;
    assign cur_bounds = current_bounds;
    assign cur_count  = current_count;
    assign cur_seed   = current_seed;
    assign cur_shift  = current_shift;
    assign cur_limits = current_limits;

endmodule
