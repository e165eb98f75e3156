// ===========================================================================
// grain_stub.v - fgs_grain as one register a chain, for top checks
// ===========================================================================

`timescale 1ns/1ps

// Every output but scan_out is unknown, as a black box's would be. Each
// chain is one register, clocked 665 ps after the clk pin. In the placed
// netlist the pin still hangs on the phase's mux, and in the routed top the
// partition's registers take the phase about that much after the mux, so a
// chain input that changes at the phase's edge reaches the register in the
// same cycle unless a lockup latch holds it.
module fgs_grain #(
    parameter real INSERTION_NS = 0.665
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         pix_in_valid,
    output wire         pix_in_ready,
    input  wire         pix_in_sop,
    input  wire         pix_in_eos,
    input  wire         pix_in_eop,
    input  wire [1:0]   pix_in_comp,
    input  wire [79:0]  pix_in_data,
    output wire         pix_out_valid,
    input  wire         pix_out_ready,
    output wire         pix_out_sop,
    output wire         pix_out_eos,
    output wire         pix_out_eop,
    output wire [1:0]   pix_out_comp,
    output wire [79:0]  pix_out_data,
    output wire         gauss_req,
    output wire [7:0]   gauss_addr,
    input  wire         gauss_rvalid,
    input  wire [127:0] gauss_rdata,
    input  wire         param_valid,
    input  wire [4:0]   param_addr,
    input  wire [63:0]  param_data,
    output wire         stat_next_valid,
    output wire         stat_pic_ready,
    output wire         stat_building,
    output wire [7:0]   stat_built,
    output wire [15:0]  stat_sets_taken
);

    wire        chain_clk;
    reg  [15:0] chain_bits;

    assign #(INSERTION_NS) chain_clk = clk;

    always @(posedge chain_clk)
        chain_bits <= scan_in;

    assign scan_out        = chain_bits;
    assign pix_in_ready    = 1'bx;
    assign pix_out_valid   = 1'bx;
    assign pix_out_sop     = 1'bx;
    assign pix_out_eos     = 1'bx;
    assign pix_out_eop     = 1'bx;
    assign pix_out_comp    = 'x;
    assign pix_out_data    = 'x;
    assign gauss_req       = 1'bx;
    assign gauss_addr      = 'x;
    assign stat_next_valid = 1'bx;
    assign stat_pic_ready  = 1'bx;
    assign stat_building   = 1'bx;
    assign stat_built      = 'x;
    assign stat_sets_taken = 'x;

endmodule
