// ===========================================================================
// grain_gen_pack.v - lane results packed into whole memory words
// ===========================================================================

module grain_gen_pack #(
    parameter LANES = 24
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 clear,
    input  wire                 horizontal,
    input  wire [8:0]           last_index,
    input  wire                 capture,
    input  wire [16*LANES-1:0]  q_values,
    input  wire [8*LANES-1:0]   p_values,
    output wire                 pattern_write,
    output wire                 buffer_write,
    output wire                 word_last,
    output wire [8:0]           word_index,
    output wire [127:0]         word_data
);

    localparam WIDTH = 16 * LANES;

    // Results are counted in units of ALIGN bytes, the largest power of two
    // (up to 16) that divides LANES. Every round fills whole units.
    localparam ALIGN = (LANES % 16 == 0) ? 16 : (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
    localparam SHIFT = (ALIGN == 16) ? 4 : (ALIGN == 8) ? 3 : (ALIGN == 4) ? 2 : (ALIGN == 2) ? 1 : 0;
    localparam UNIT  = 8 * ALIGN;

    localparam integer WORD_UNITS = 16 / ALIGN;
    localparam integer P_UNITS    = LANES / ALIGN;
    localparam integer Q_UNITS    = 2 * LANES / ALIGN;

    // =======================================================================
    // Result register
    // =======================================================================

    // Results form one bit stream in output order, 16 bits per output in
    // the vertical pass and 8 in the horizontal one. It drains 128 bits a
    // cycle.
    reg  [WIDTH-1:0] results;
    reg  [5:0]       remaining;

    wire             draining;
    wire [WIDTH-1:0] captured;
    wire             results_clk;

    assign draining = remaining != 6'd0;
    assign captured = horizontal ? {q_values[WIDTH-1:8*LANES], p_values} : q_values;

    fgs_clock_gate u_results_gate (
        .clk         (clk),
        .enable      (capture | draining),
        .test_enable (scan_en),
        .gclk        (results_clk)
    );

    always @(posedge results_clk) begin
        if (capture)
            results <= captured;
        else
            results <= results >> 128;
    end

    // =======================================================================
    // Word assembly
    // =======================================================================

    reg  [9:0]   count;

    wire [5:0]   chunk;
    wire         full;
    wire [127:0] merged;
    wire         complete;

    assign chunk    = (remaining > WORD_UNITS[5:0]) ? WORD_UNITS[5:0] : remaining;
    assign complete = draining & full & (count <= {1'b0, last_index});

    always @(posedge clk) begin
        if (!rst_n) begin
            remaining <= 6'd0;
        end else if (clear) begin
            remaining <= 6'd0;
        end else if (capture) begin
            remaining <= horizontal ? P_UNITS[5:0] : Q_UNITS[5:0];
        end else if (draining) begin
            remaining <= remaining - chunk;
        end
    end

    always @(posedge clk) begin
        if (clear)
            count <= 10'd0;
        else if (complete)
            count <= count + 10'd1;
    end

    genvar u;
    generate
        if (ALIGN == 16) begin : g_whole
            // Every chunk is one whole word
            assign full   = 1'b1;
            assign merged = results[127:0];
        end else begin : g_split
            // offset counts the units of the next word already held in
            // partial. Unit u of the word takes stream unit u-offset of this
            // chunk, or the unit held from the chunk before.
            localparam OFFSET_BITS = 4 - SHIFT;

            reg  [OFFSET_BITS-1:0] offset;
            wire [OFFSET_BITS:0]   total;
            wire [127:0]           rotated;
            wire                   gclk;

            assign total = {1'b0, offset} + chunk[OFFSET_BITS:0];
            assign full  = total[OFFSET_BITS];

            always @(posedge clk) begin
                if (clear)
                    offset <= {OFFSET_BITS{1'b0}};
                else if (draining)
                    offset <= total[OFFSET_BITS-1:0];
            end

            fgs_clock_gate u_gate (
                .clk         (clk),
                .enable      (draining),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            for (u = 0; u < WORD_UNITS; u = u + 1) begin : g_unit
                localparam [OFFSET_BITS-1:0] POSITION = u;

                wire [OFFSET_BITS-1:0] source;

                assign source                   = POSITION - offset;
                assign rotated[UNIT*u+UNIT-1:UNIT*u] = results[UNIT*source +: UNIT];

                if (u < WORD_UNITS - 1) begin : g_held
                    reg [UNIT-1:0] partial;

                    assign merged[UNIT*u+UNIT-1:UNIT*u] = (offset > POSITION) ? partial : rotated[UNIT*u+UNIT-1:UNIT*u];

                    always @(posedge gclk) begin
                        if (full)
                            partial <= rotated[UNIT*u+UNIT-1:UNIT*u];
                        else
                            partial <= merged[UNIT*u+UNIT-1:UNIT*u];
                    end
                end else begin : g_last
                    assign merged[UNIT*u+UNIT-1:UNIT*u] = rotated[UNIT*u+UNIT-1:UNIT*u];
                end
            end
        end
    endgenerate

    // =======================================================================
    // Write stage
    // =======================================================================

    reg         pattern_write_r;
    reg         buffer_write_r;
    reg         last_r;
    reg [8:0]   index_r;
    reg [127:0] data_r;

    always @(posedge clk) begin
        if (!rst_n) begin
            pattern_write_r <= 1'b0;
            buffer_write_r  <= 1'b0;
        end else begin
            pattern_write_r <= complete & horizontal;
            buffer_write_r  <= complete & ~horizontal;
        end
    end

    wire data_clk;

    fgs_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge data_clk) begin
        data_r  <= merged;
        index_r <= count[8:0];
        last_r  <= count[8:0] == last_index;
    end

    assign pattern_write = pattern_write_r;
    assign buffer_write  = buffer_write_r;
    assign word_last     = last_r;
    assign word_index    = index_r;
    assign word_data     = data_r;

endmodule
