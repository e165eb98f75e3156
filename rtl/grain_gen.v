// ===========================================================================
// grain_gen.v - pattern generator with lanes and transpose buffer
// ===========================================================================

module grain_gen #(
    parameter LANES = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [2:0]   start_bank,
    input  wire [3:0]   start_hcode,
    input  wire [3:0]   start_vcode,
    input  wire [15:0]  start_seed,
    output wire         busy,
    output wire         done,
    output wire         gauss_req,
    output wire [7:0]   gauss_addr,
    input  wire         gauss_rvalid,
    input  wire [127:0] gauss_rdata,
    output wire         pat_we,
    output wire [2:0]   pat_bank,
    output wire [7:0]   pat_addr,
    output wire [127:0] pat_wdata
);

    // Round bases are counted in units of ALIGN outputs, the largest power
    // of two (up to 16) that divides LANES. Lanes of one unit group share
    // their operand, since they always fall on the same line.
    localparam ALIGN  = (LANES % 16 == 0) ? 16 : (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
    localparam SHIFT  = (ALIGN == 16) ? 4 : (ALIGN == 8) ? 3 : (ALIGN == 4) ? 2 : (ALIGN == 2) ? 1 : 0;
    localparam GROUPS = LANES / ALIGN;
    localparam UNITS  = 12 - SHIFT;

    localparam integer STRIDE        = LANES / ALIGN;
    localparam integer LINE_UNITS    = 64 / ALIGN;
    localparam integer PATTERN_UNITS = 4096 / ALIGN;

    // =======================================================================
    // Build control
    // =======================================================================

    reg         busy_r;
    reg         done_r;
    reg         horizontal;
    reg         issuing;
    reg  [2:0]  bank_r;
    reg  [3:0]  hcode_r;
    reg  [3:0]  vcode_r;

    // Round sequencer: round is the round's first output in units of ALIGN,
    // in pass order (column-major in the vertical pass, row-major in the
    // horizontal one), and step is the coefficient index k
    reg  [UNITS-1:0] round;
    reg  [5:0]       step;
    reg              step_first;
    reg              step_last;

    wire             fetch_ready;
    wire             issue;
    wire [5:0]       line;
    wire [5-SHIFT:0] round_offset;
    wire [5:0]       offset;
    wire             pair;
    wire [5:0]       step_max;
    wire [UNITS:0]   round_next;
    wire [UNITS:0]   column_total;
    wire [UNITS:0]   round_total;
    wire             final_round;
    wire             switch_pass;
    wire             finish;
    wire             final_write;
    wire             buffer_write;
    wire             pattern_write;
    wire             word_last;

    assign line         = round[UNITS-1:UNITS-6];
    assign round_offset = round[5-SHIFT:0];
    assign pair         = {1'b0, round_offset} + STRIDE[6-SHIFT:0] > LINE_UNITS[6-SHIFT:0];
    assign step_max     = horizontal ? {hcode_r, 2'b11} : {vcode_r, 2'b11};
    assign round_next   = {1'b0, round} + STRIDE[UNITS:0];
    assign column_total = {{(UNITS-4){1'b0}}, {1'b0, hcode_r} + 5'd1} << (8 - SHIFT);
    assign round_total  = horizontal ? PATTERN_UNITS[UNITS:0] : column_total;
    assign final_round  = round_next >= round_total;
    assign issue        = issuing & (horizontal | fetch_ready);
    assign final_write  = (buffer_write | pattern_write) & word_last;
    assign switch_pass  = busy_r & final_write & ~horizontal;
    assign finish       = busy_r & final_write & horizontal;

    generate
        if (SHIFT == 0) begin : g_offset
            assign offset = round_offset;
        end else begin : g_offset_units
            assign offset = {round_offset, {SHIFT{1'b0}}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_r     <= 1'b0;
            done_r     <= 1'b0;
            horizontal <= 1'b0;
            issuing    <= 1'b0;
        end else begin
            done_r <= finish;

            if (start)
                busy_r <= 1'b1;
            else if (finish)
                busy_r <= 1'b0;

            if (start)
                horizontal <= 1'b0;
            else if (switch_pass)
                horizontal <= 1'b1;

            if (start || switch_pass)
                issuing <= 1'b1;
            else if (issue && step_last && final_round)
                issuing <= 1'b0;
        end
    end

    // A build runs to its end
    always @(posedge clk) begin
        if (rst_n && start)
            assert (!busy_r) else $error("grain_gen: start while busy");
    end

    always @(posedge clk) begin
        if (start) begin
            bank_r  <= start_bank;
            hcode_r <= start_hcode;
            vcode_r <= start_vcode;
        end
    end

    always @(posedge clk) begin
        if (start || switch_pass) begin
            round      <= {UNITS{1'b0}};
            step       <= 6'd0;
            step_first <= 1'b1;
            step_last  <= 1'b0;
        end else if (issue) begin
            if (step_last) begin
                round      <= round_next[UNITS-1:0];
                step       <= 6'd0;
                step_first <= 1'b1;
                step_last  <= 1'b0;
            end else begin
                step       <= step + 6'd1;
                step_first <= 1'b0;
                step_last  <= (step + 6'd1) == step_max;
            end
        end
    end

    // =======================================================================
    // Coefficients
    // =======================================================================

    // A column retires after the last issue of its last round
    wire        retire;
    wire        column_pair;
    wire [11:0] coef0;
    wire [11:0] coef1;

    assign retire      = issue & step_last & ~horizontal & (round_next[UNITS-1:UNITS-6] != line);
    assign column_pair = pair & (line != {hcode_r, 2'b11});

    grain_gen_fetch u_fetch (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .start_seed   (start_seed),
        .hcode        (hcode_r),
        .word_last    (vcode_r[3:1]),
        .gauss_req    (gauss_req),
        .gauss_addr   (gauss_addr),
        .gauss_rvalid (gauss_rvalid),
        .gauss_rdata  (gauss_rdata),
        .issue        (issue & ~horizontal),
        .issue_step   (step),
        .issue_odd    (line[0]),
        .issue_pair   (column_pair),
        .retire       (retire),
        .ready        (fetch_ready),
        .coef0        (coef0),
        .coef1        (coef1)
    );

    // =======================================================================
    // Transpose buffer
    // =======================================================================

    // Word (g, h) holds Q[8g+e][h] in entry e. Even groups g sit in
    // u_tbuf0 and odd ones in u_tbuf1 at address {g[2:1], h}, so the two
    // rows of a horizontal round never meet on one port. A round that
    // crosses from an even group into the next odd one reads the same
    // address in both.
    wire [8:0]   word_index;
    wire [127:0] word_data;
    wire [127:0] tbuf_rdata0;
    wire [127:0] tbuf_rdata1;

    wire [2:0] group0;
    wire [1:0] group_next;
    wire       straddle;
    wire       read0;
    wire       read1;
    wire [7:0] read_addr0;
    wire [7:0] read_addr1;
    wire [7:0] write_addr;
    wire       write0;
    wire       write1;

    assign group0     = line[5:3];
    assign group_next = group0[2:1] + 2'd1;
    assign straddle   = pair & (line[2:0] == 3'd7);
    assign read0      = issue & horizontal & (~group0[0] | straddle);
    assign read1      = issue & horizontal & (group0[0] | straddle);
    assign read_addr0 = group0[0] ? {group_next, step} : {group0[2:1], step};
    assign read_addr1 = {group0[2:1], step};
    assign write_addr = {word_index[2:1], word_index[8:3]};
    assign write0     = buffer_write & ~word_index[0];
    assign write1     = buffer_write & word_index[0];

    fgs_sram_256x128 u_tbuf0 (
        .clk   (clk),
        .ce    (read0 | write0),
        .we    (write0),
        .addr  (write0 ? write_addr : read_addr0),
        .wdata (word_data),
        .rdata (tbuf_rdata0)
    );

    fgs_sram_256x128 u_tbuf1 (
        .clk   (clk),
        .ce    (read1 | write1),
        .we    (write1),
        .addr  (write1 ? write_addr : read_addr1),
        .wdata (word_data),
        .rdata (tbuf_rdata1)
    );

    // =======================================================================
    // Operand pipeline
    // =======================================================================

    reg       valid_read;
    reg       valid_mult;
    reg       valid_acc;
    reg       capture;
    reg       first_read;
    reg       first_mult;
    reg       first_acc;
    reg       last_read;
    reg       last_mult;
    reg       last_acc;
    reg [3:0] line_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_read <= 1'b0;
            valid_mult <= 1'b0;
            valid_acc  <= 1'b0;
            capture    <= 1'b0;
        end else begin
            valid_read <= issue;
            valid_mult <= valid_read;
            valid_acc  <= valid_mult;
            capture    <= valid_acc & last_acc;
        end
    end

    always @(posedge clk) begin
        first_read <= step_first;
        first_mult <= first_read;
        first_acc  <= first_mult;
        last_read  <= step_last;
        last_mult  <= last_read;
        last_acc   <= last_mult;
    end

    always @(posedge clk) begin
        if (issue) begin
            line_read <= line[3:0];
        end
    end

    // Q entries of rows y0 and y0+1 from the transpose buffer
    wire [3:0]   line1_read;
    wire [127:0] row0_word;
    wire [127:0] row1_word;
    wire [15:0]  q0;
    wire [15:0]  q1;

    assign line1_read = line_read + 4'd1;
    assign row0_word  = line_read[3] ? tbuf_rdata1 : tbuf_rdata0;
    assign row1_word  = line1_read[3] ? tbuf_rdata1 : tbuf_rdata0;
    assign q0         = row0_word[16*line_read[2:0] +: 16];
    assign q1         = row1_word[16*line1_read[2:0] +: 16];

    // Operands of line y0 (or column h0) and the next one
    wire [15:0] operand0;
    wire [15:0] operand1;

    assign operand0 = horizontal ? q0 : {{4{coef0[11]}}, coef0};
    assign operand1 = horizontal ? q1 : {{4{coef1[11]}}, coef1};

    // One operand register for each lane group. Group 0 never reaches the
    // next line, and a later group takes it once its first output does.
    wire                read_clk;
    wire [16*GROUPS-1:0] group_operands;

    fgs_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (valid_read),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            reg [15:0] operand;

            if (group == 0) begin : g_first
                always @(posedge read_clk) begin
                    operand <= operand0;
                end
            end else begin : g_later
                localparam integer START = group * ALIGN;

                reg second;

                always @(posedge clk) begin
                    if (issue && step_first)
                        second <= {1'b0, offset} + START[6:0] > 7'd63;
                end

                always @(posedge read_clk) begin
                    operand <= second ? operand1 : operand0;
                end
            end

            assign group_operands[16*group+15:16*group] = operand;
        end

        // With LANES a divisor of 64 no round crosses a line
        if (GROUPS == 1) begin : g_one_line
            wire unused_operand1;

            assign unused_operand1 = ^operand1;
        end
    endgenerate

    // =======================================================================
    // Lanes
    // =======================================================================

    wire issue_clk;
    wire mult_clk;
    wire acc_clk;

    fgs_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (issue_clk)
    );

    fgs_clock_gate u_mult_gate (
        .clk         (clk),
        .enable      (valid_mult),
        .test_enable (scan_en),
        .gclk        (mult_clk)
    );

    fgs_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (valid_acc),
        .test_enable (scan_en),
        .gclk        (acc_clk)
    );

    wire [16*LANES-1:0] q_values;
    wire [8*LANES-1:0]  p_values;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            grain_gen_lane #(
                .INDEX (lane)
            ) u_lane (
                .clk_issue   (issue_clk),
                .clk_read    (read_clk),
                .clk_mult    (mult_clk),
                .clk_acc     (acc_clk),
                .base        (offset),
                .first_issue (step_first),
                .first_acc   (first_acc),
                .operand     (group_operands[16*(lane/ALIGN)+15:16*(lane/ALIGN)]),
                .q_value     (q_values[16*lane+15:16*lane]),
                .p_value     (p_values[8*lane+7:8*lane])
            );
        end
    endgenerate

    // =======================================================================
    // Result packing and pattern writes
    // =======================================================================

    grain_gen_pack #(
        .LANES (LANES)
    ) u_pack (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .clear         (start | switch_pass),
        .horizontal    (horizontal),
        .last_index    (horizontal ? 9'd255 : {hcode_r, 5'b11111}),
        .capture       (capture),
        .q_values      (q_values),
        .p_values      (p_values),
        .pattern_write (pattern_write),
        .buffer_write  (buffer_write),
        .word_last     (word_last),
        .word_index    (word_index),
        .word_data     (word_data)
    );

    assign busy      = busy_r;
    assign done      = done_r;
    assign pat_we    = pattern_write;
    assign pat_bank  = bank_r;
    assign pat_addr  = word_index[7:0];
    assign pat_wdata = word_data;

endmodule
