// ===========================================================================
// top_edge_slice.v - two-entry pixel row slice between pins and partition
// ===========================================================================

module top_edge_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_enable,
    input  wire        out_enable,
    input  wire        admit,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [84:0] in_row,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [84:0] out_row
);

    reg         ready;
    reg         head_valid;
    reg  [1:0]  entry_valid;
    reg         full;
    reg         single;
    reg         write_pointer;
    reg         read_pointer;
    reg  [8:0]  read_select;
    reg  [1:0]  entry0_open;
    reg  [1:0]  entry1_open;
    reg  [84:0] entry0_row;
    reg  [84:0] entry1_row;

    // The enable of a pin side is low from the moment a reset asserts, so
    // that nothing moves there in the cycles before the pipelined reset
    // arrives. The partition side is reset by the same pipeline as the
    // slice and needs no gate.
    assign in_ready  = ready & in_enable;
    assign out_valid = head_valid & out_enable;

    // Handshake
    wire push = in_valid & in_ready;
    wire pop  = out_valid & out_ready;

    wire [1:0] entry_push   = {push & write_pointer, push & ~write_pointer};
    wire [1:0] entry_pop    = {pop & read_pointer, pop & ~read_pointer};
    wire [1:0] valid_next   = (entry_valid & ~entry_pop) | entry_push;
    wire       pointer_next = read_pointer ^ pop;

    // ready is registered and low while both entries hold a row. The entry
    // that the write pointer names is then always free, and no row is
    // pushed into a full slice. The fill flags give ready the shortest
    // logic behind the late in_valid.
    wire full_next   = ~pop & (full | (single & push));
    wire single_next = (single & ~(push ^ pop)) | (full & pop) | (~full & ~single & push);
    always @(posedge clk) begin
        if (!rst_n) begin
            ready         <= 1'b0;
            head_valid    <= 1'b0;
            entry_valid   <= 2'b00;
            full          <= 1'b0;
            single        <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            read_select   <= 9'd0;
            entry0_open   <= 2'b11;
            entry1_open   <= 2'b11;
        end else begin
            ready         <= ~full_next & admit;
            head_valid    <= full_next | single_next;
            entry_valid   <= valid_next;
            full          <= full_next;
            single        <= single_next;
            write_pointer <= write_pointer ^ push;
            read_pointer  <= pointer_next;
            read_select   <= {9{pointer_next}};
            entry0_open   <= {2{~valid_next[0]}};
            entry1_open   <= {2{~valid_next[1]}};
        end
    end

    // Rows
    // An empty entry takes the pins in every cycle, so its load enable is a
    // register of its own and never waits for in_valid or out_ready, which
    // come from the far end of a link. Each half of a row has its own copy
    // of the enables.
    always @(posedge clk) begin
        if (entry0_open[1])
            entry0_row[84:40] <= in_row[84:40];
    end

    always @(posedge clk) begin
        if (entry0_open[0])
            entry0_row[39:0] <= in_row[39:0];
    end

    always @(posedge clk) begin
        if (entry1_open[1])
            entry1_row[84:40] <= in_row[84:40];
    end

    always @(posedge clk) begin
        if (entry1_open[0])
            entry1_row[39:0] <= in_row[39:0];
    end

    // Read select
    // Each group of ten data bits has its own copy of the read select,
    // placed among its multiplexers. The sideband is low while the slice
    // holds no row, so that sop, eos, eop and comp are known from reset on
    // although an empty entry takes whatever the pins carry.
    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            assign out_row[group * 10 +: 10] = read_select[group] ? entry1_row[group * 10 +: 10]
                                                                  : entry0_row[group * 10 +: 10];
        end
    endgenerate

    wire [4:0] side_row = read_select[8] ? entry1_row[84:80] : entry0_row[84:80];

    assign out_row[84:80] = side_row & {5{head_valid}};

endmodule
