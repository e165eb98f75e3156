// ===========================================================================
// top_edge_slice.v - pixel row register slice with skid entry
// ===========================================================================

module top_edge_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_enable,
    input  wire        out_enable,
    input  wire        scan_en,
    input  wire        admit,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [84:0] in_row,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [84:0] out_row
);

    reg         head_valid;
    reg         skid_valid;
    reg  [1:0]  skid_select;
    reg         ready;
    wire [84:0] head_row;
    wire [84:0] skid_row;
    reg  [4:0]  head_side;
    reg  [4:0]  skid_side;
    wire [8:0]  head_clk;
    wire [8:0]  skid_clk;

    // The enable of a pin side is low from the moment a reset asserts, so
    // that nothing moves there in the cycles before the pipelined reset
    // arrives. The partition side is reset by the same pipeline as the
    // slice and needs no gate.
    assign in_ready  = ready & in_enable;
    assign out_valid = head_valid & out_enable;
    assign out_row   = head_row;

    wire push      = in_valid & in_ready;
    wire pop       = out_valid & out_ready;
    wire head_free = ~head_valid | pop;
    wire head_load = head_free & (skid_valid | push);
    wire skid_load = push & ~head_free;

    // ready is registered, so it is cleared one row before the slice is
    // full. The skid entry takes the row that moves in that cycle.
    wire skid_next = skid_valid ? ~head_free : skid_load;

    // skid_select holds two copies of skid_valid, each driving the head
    // multiplexer of one half of the row, which keeps that load off the
    // enable paths.
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            skid_valid  <= 1'b0;
            skid_select <= 2'b00;
            ready       <= 1'b0;
        end else begin
            head_valid  <= ~head_free | skid_valid | push;
            skid_valid  <= skid_next;
            skid_select <= {2{skid_next}};
            ready       <= ~skid_next & admit;
        end
    end

    // Each pin group (ten data bits, or the five sideband bits) has gates of
    // its own. The pins of a slice are interleaved with the other pipes'
    // over 300 um, and one gate for the whole row sat a subtree of four or
    // five levels above its registers, clocked over 200 ps before them.
    // The head also opens in reset, which clears its sideband bits, so that
    // sop, eos and eop are known from reset on and not only from the first
    // row.
    wire [84:0] head_next = {skid_select[1] ? skid_row[84:43] : in_row[84:43],
                             skid_select[0] ? skid_row[42:0]  : in_row[42:0]};

    genvar group;
    generate
        for (group = 0; group < 9; group = group + 1) begin : g_group
            fgs_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (head_load | ~rst_n),
                .test_enable (scan_en),
                .gclk        (head_clk[group])
            );

            fgs_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (skid_load),
                .test_enable (scan_en),
                .gclk        (skid_clk[group])
            );
        end

        for (group = 0; group < 8; group = group + 1) begin : g_data
            reg [9:0] head_bits;
            reg [9:0] skid_bits;

            always @(posedge head_clk[group])
                head_bits <= head_next[10 * group +: 10];

            always @(posedge skid_clk[group])
                skid_bits <= in_row[10 * group +: 10];

            assign head_row[10 * group +: 10] = head_bits;
            assign skid_row[10 * group +: 10] = skid_bits;
        end
    endgenerate

    always @(posedge head_clk[8]) begin
        if (!rst_n)
            head_side <= 5'd0;
        else
            head_side <= head_next[84:80];
    end

    always @(posedge skid_clk[8])
        skid_side <= in_row[84:80];

    assign head_row[84:80] = head_side;
    assign skid_row[84:80] = skid_side;

endmodule
