// ===========================================================================
// top_edge_stage.v - row register in front of a partition input
// ===========================================================================

module top_edge_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [84:0] in_row,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [84:0] out_row
);

    reg         valid;
    reg  [84:0] row;

    // The register takes a row whenever it is empty or its row leaves.
    // out_ready is a register of the partition a short wire away, so the
    // enable meets the cycle, and the row reaches the partition straight
    // from a register.
    assign in_ready  = ~valid | out_ready;
    assign out_valid = valid;
    assign out_row   = row;

    always @(posedge clk) begin
        if (!rst_n)
            valid <= 1'b0;
        else if (in_ready)
            valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_ready)
            row <= in_row;
    end

endmodule
