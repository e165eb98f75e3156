// ===========================================================================
// grain_lookup.v - interval compare and scale and bank select
// ===========================================================================

module grain_lookup (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          adv,

    input  wire          blk_valid,
    input  wire [9:0]    blk_mean,
    input  wire [1:0]    blk_comp,
    input  wire          blk_end,
    input  wire          blk_eop,

    input  wire [1487:0] cur_bounds,
    input  wire [14:0]   cur_count,
    input  wire [3:0]    cur_shift,
    input  wire [39:0]   cur_limits,

    output reg           cmp_valid,
    output wire          cmp_any,
    output reg           cmp_end,
    output reg           cmp_eop,

    output reg  [7:0]    sel_scale,
    output reg  [2:0]    sel_bank,
    output reg           sel_any,
    output reg  [3:0]    sel_shift,
    output reg  [9:0]    sel_low,
    output reg  [9:0]    sel_high
);

    // -----------------------------------------------------------------------
    // Interval compare
    // -----------------------------------------------------------------------

    // component 3 is handled as 2
    wire [1:0]  comp  = blk_comp[1] ? 2'd2 : blk_comp;
    wire [4:0]  count = comp[1] ? cur_count[14:10] : (comp[0] ? cur_count[9:5] : cur_count[4:0]);
    wire [15:0] match;

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_compare
            localparam [4:0] INDEX = slot;

            wire [19:0] range_0 = cur_bounds[31*slot      +: 20];
            wire [19:0] range_1 = cur_bounds[31*(16+slot) +: 20];
            wire [19:0] range_2 = cur_bounds[31*(32+slot) +: 20];
            wire [19:0] range_c = comp[1] ? range_2 : (comp[0] ? range_1 : range_0);
            wire [9:0]  lower   = range_c[9:0];
            wire [9:0]  upper   = range_c[19:10];

            assign match[slot] = (count > INDEX) & (lower <= blk_mean) & (blk_mean <= upper);
        end
    endgenerate

    reg [15:0] cmp_match;
    reg [1:0]  cmp_comp;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmp_valid <= 1'b0;
        end else if (adv) begin
            cmp_valid <= blk_valid;
        end
    end

    always @(posedge clk) begin
        if (adv && blk_valid) begin
            cmp_match <= match;
            cmp_comp  <= comp;
            cmp_end   <= blk_end;
            cmp_eop   <= blk_eop;
        end
    end

    assign cmp_any = |cmp_match;

    // -----------------------------------------------------------------------
    // Scale and bank select
    // -----------------------------------------------------------------------

    // The set cannot change between the compare and this stage: the next
    // picture's first block is at least eight pushes behind.
    wire [15:0] lowest = cmp_match & ~(cmp_match - 16'd1);
    wire [10:0] field  [0:15];
    wire [10:0] picked [0:16];

    assign picked[0] = 11'd0;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_pick
            wire [10:0] field_0 = cur_bounds[31*slot      + 20 +: 11];
            wire [10:0] field_1 = cur_bounds[31*(16+slot) + 20 +: 11];
            wire [10:0] field_2 = cur_bounds[31*(32+slot) + 20 +: 11];
            wire [10:0] field_c = cmp_comp[1] ? field_2 : (cmp_comp[0] ? field_1 : field_0);

            assign field[slot]    = field_c & {11{lowest[slot]}};
            assign picked[slot+1] = picked[slot] | field[slot];
        end
    endgenerate

    wire sel_clk;

    fgs_clock_gate u_gate_sel (
        .clk         (clk),
        .enable      (adv & cmp_valid),
        .test_enable (scan_en),
        .gclk        (sel_clk)
    );

    always @(posedge sel_clk) begin
        sel_scale <= picked[16][7:0];
        sel_bank  <= picked[16][10:8];
        sel_any   <= cmp_any;
        sel_shift <= cur_shift;
        sel_low   <= (cmp_comp == 2'd0) ? cur_limits[9:0]   : cur_limits[29:20];
        sel_high  <= (cmp_comp == 2'd0) ? cur_limits[19:10] : cur_limits[39:30];
    end

endmodule
