// ===========================================================================
// top_edge_slice.v - pixel row register slice with skid entry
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

    reg         head_valid;
    reg         skid_valid;
    reg  [1:0]  skid_select;
    reg         ready;
    reg  [84:0] head_row;
    reg  [84:0] skid_row;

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

    // Rows are held by multiplexers, not clock gates. Every register here
    // is a port register, which must stand within 30 ps of the mean clock
    // arrival, and in_valid and out_ready come from the far end of a link,
    // too late for a gate's enable.
    wire [84:0] head_next = {skid_select[1] ? skid_row[84:43] : in_row[84:43],
                             skid_select[0] ? skid_row[42:0]  : in_row[42:0]};

    // The sideband bits clear in reset, so that sop, eos and eop are known
    // from reset on and not only from the first row.
    always @(posedge clk) begin
        if (!rst_n)
            head_row[84:80] <= 5'd0;
        else if (head_load)
            head_row[84:80] <= head_next[84:80];
    end

    always @(posedge clk) begin
        if (head_load)
            head_row[79:0] <= head_next[79:0];
    end

    // The skid takes the pins whenever it could take a row, from registered
    // terms alone. ready is low while the skid holds a row, so a held row is
    // never overwritten, and a row taken without skid_load is never marked
    // valid.
    wire skid_open = ready & head_valid;

    always @(posedge clk) begin
        if (skid_open)
            skid_row <= in_row;
    end

endmodule
