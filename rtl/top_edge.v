// ===========================================================================
// top_edge.v - pixel input and output slices of one pipe
// ===========================================================================

module top_edge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_sync_n,
    input  wire        out_sync_n,
    input  wire        pin_in_valid,
    output wire        pin_in_ready,
    input  wire        pin_in_sop,
    input  wire        pin_in_eos,
    input  wire        pin_in_eop,
    input  wire [1:0]  pin_in_comp,
    input  wire [79:0] pin_in_data,
    output wire        pin_out_valid,
    input  wire        pin_out_ready,
    output wire        pin_out_sop,
    output wire        pin_out_eos,
    output wire        pin_out_eop,
    output wire [1:0]  pin_out_comp,
    output wire [79:0] pin_out_data,
    output wire        grain_in_valid,
    input  wire        grain_in_ready,
    output wire        grain_in_sop,
    output wire        grain_in_eos,
    output wire        grain_in_eop,
    output wire [1:0]  grain_in_comp,
    output wire [79:0] grain_in_data,
    input  wire        grain_out_valid,
    output wire        grain_out_ready,
    input  wire        grain_out_sop,
    input  wire        grain_out_eos,
    input  wire        grain_out_eop,
    input  wire [1:0]  grain_out_comp,
    input  wire [79:0] grain_out_data,
    input  wire        pic_ready,
    output wire        first_inside
);

    // -----------------------------------------------------------------------
    // Picture admission
    // -----------------------------------------------------------------------

    // Rows are counted modulo 8 as the partition counts them, so sop and
    // eop act here only on the rows where the partition honours them.
    reg  [2:0] row;
    reg        between;
    wire       accept = pin_in_valid & pin_in_ready;

    wire picture_end   = accept & pin_in_eop & (row == 3'd7);
    wire picture_start = accept & pin_in_sop & (row == 3'd0);
    wire between_next  = picture_end | (between & ~picture_start);

    always @(posedge clk) begin
        if (!rst_n) begin
            row     <= 3'd0;
            between <= 1'b1;
        end else begin
            if (accept)
                row <= row + 3'd1;
            between <= between_next;
        end
    end

    // -----------------------------------------------------------------------
    // First row in transit
    // -----------------------------------------------------------------------

    // A picture's set is fixed when its first row enters the partition, so
    // a commit's copy waits while a first row that has moved at the pins is
    // still in the slice or the row register. Rows of one picture are at
    // least eight apart, and the path holds three, so one count serves.
    reg  [1:0] transit;
    reg  [1:0] first_left;
    wire       enter = grain_in_valid & grain_in_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            transit    <= 2'd0;
            first_left <= 2'd0;
        end else begin
            transit <= transit + {1'b0, accept} - {1'b0, enter};
            if (picture_start)
                first_left <= transit + 2'd1 - {1'b0, enter};
            else if (enter && first_left != 2'd0)
                first_left <= first_left - 2'd1;
        end
    end

    assign first_inside = first_left != 2'd0;

    // -----------------------------------------------------------------------
    // Slices
    // -----------------------------------------------------------------------

    // The input slice stands by the pins, and a row register by the
    // partition, so that neither crosses the die in the cycle of a late
    // valid or ready.
    wire        staged_valid;
    wire        staged_ready;
    wire [84:0] staged_row;

    top_edge_slice u_in (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_enable  (in_sync_n),
        .out_enable (1'b1),
        .admit     (~between_next | pic_ready),
        .in_valid  (pin_in_valid),
        .in_ready  (pin_in_ready),
        .in_row    ({pin_in_sop, pin_in_eos, pin_in_eop, pin_in_comp, pin_in_data}),
        .out_valid (staged_valid),
        .out_ready (staged_ready),
        .out_row   (staged_row)
    );

    top_edge_stage u_in_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (staged_valid),
        .in_ready  (staged_ready),
        .in_row    (staged_row),
        .out_valid (grain_in_valid),
        .out_ready (grain_in_ready),
        .out_row   ({grain_in_sop, grain_in_eos, grain_in_eop, grain_in_comp, grain_in_data})
    );

    top_edge_slice u_out (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_enable  (1'b1),
        .out_enable (out_sync_n),
        .admit     (1'b1),
        .in_valid  (grain_out_valid),
        .in_ready  (grain_out_ready),
        .in_row    ({grain_out_sop, grain_out_eos, grain_out_eop, grain_out_comp, grain_out_data}),
        .out_valid (pin_out_valid),
        .out_ready (pin_out_ready),
        .out_row   ({pin_out_sop, pin_out_eos, pin_out_eop, pin_out_comp, pin_out_data})
    );

endmodule
