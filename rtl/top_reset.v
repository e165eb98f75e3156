// ===========================================================================
// top_reset.v - reset synchronizers and partition reset pipelines
// ===========================================================================

module top_reset (
    input  wire       core_clk,
    input  wire       port_clk,
    input  wire       rst_n,
    input  wire       reg_rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire       pin_in_sync_n,
    output wire       pin_out_sync_n,
    output wire       port_sync_n,
    output wire       core_port_sync_n,
    output wire       core_rst_n,
    output wire [3:0] grain_rst_n
);

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    wire core_sync_n;

    // scan_in of every synchronizer is tied low here. The flow connects each
    // to its point on a top-level scan chain.
    fgs_reset_sync u_core_sync (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (1'b0),
        .rst_n     (core_sync_n)
    );

    // Copies for the ready and valid gates at the pins. The input and output
    // pins lie at opposite ends of the die, and each copy stands next to its
    // pins; the two may leave reset a cycle apart, which the pipeline between
    // them absorbs.
    fgs_reset_sync u_pin_in_sync (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (1'b0),
        .rst_n     (pin_in_sync_n)
    );

    fgs_reset_sync u_pin_out_sync (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (1'b0),
        .rst_n     (pin_out_sync_n)
    );

    fgs_reset_sync u_port_sync (
        .clk       (port_clk),
        .arst_n    (reg_rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (1'b0),
        .rst_n     (port_sync_n)
    );

    // rst_n in the port domain. The port uses it as data, so both of its
    // edges pass two stages: an asynchronous clear here would meet the
    // port's registers at any point of a reg_clk cycle. test_mode holds it
    // high, so that rst_n reaches no register in test mode.
    wire core_port_raw_n = rst_n | test_mode;

    fgs_sync u_core_port_sync (
        .clk (port_clk),
        .d   (core_port_raw_n),
        .q   (core_port_sync_n)
    );

    // -----------------------------------------------------------------------
    // Core reset pipelines
    // -----------------------------------------------------------------------

    // Every copy has the same two stages, so the top's own logic and the
    // four partitions leave reset on the same clock edge.
    reg       core_stage1;
    reg       core_stage2;
    reg [3:0] grain_stage1;
    reg [3:0] grain_stage2;

    always @(posedge core_clk) begin
        core_stage1  <= core_sync_n;
        core_stage2  <= core_stage1;
        grain_stage1 <= {4{core_sync_n}};
        grain_stage2 <= grain_stage1;
    end

    assign core_rst_n  = core_stage2;
    assign grain_rst_n = grain_stage2;

endmodule
