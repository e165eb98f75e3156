// ===========================================================================
// fgs_reset_sync.v - asynchronous-assert reset synchronizer
// ===========================================================================

module fgs_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    input  wire scan_en,
    input  wire scan_in,
    output wire rst_n
);

    wire clear_n;
    wire stage1_d;
    wire stage1_qn;
    wire stage2_d;
    wire stage2_qn;

    // The clear is held off in test mode so that both stages shift as part of
    // a scan chain. The first stage's mux takes the chain in place of the tie.
    assign clear_n  = arst_n | test_mode;
    assign stage1_d = scan_en ? scan_in : 1'b1;
    assign stage2_d = ~stage1_qn;

    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (stage1_d),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage2_d),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (stage2_qn)
    );

    assign rst_n = ~stage2_qn;

endmodule
