// ===========================================================================
// top_dut.svh - fgs_top ports and instance for the check benches
// ===========================================================================

    logic              clk;
    logic              rst_n;
    logic              reg_clk;
    logic              reg_rst_n;
    logic              test_clk;
    logic              test_mode;
    logic              scan_en;
    logic [67:0]       scan_in;
    wire  [67:0]       scan_out;

    logic              reg_req;
    logic              reg_write;
    logic [11:0]       reg_addr;
    logic [31:0]       reg_wdata;
    wire               reg_ack;
    wire  [31:0]       reg_rdata;

    logic [3:0]        in_valid;
    wire  [3:0]        in_ready;
    logic [3:0]        in_sop;
    logic [3:0]        in_eos;
    logic [3:0]        in_eop;
    logic [3:0][1:0]   in_comp;
    logic [3:0][79:0]  in_data;

    wire  [3:0]        out_valid;
    logic [3:0]        out_ready;
    wire  [3:0]        out_sop;
    wire  [3:0]        out_eos;
    wire  [3:0]        out_eop;
    wire  [3:0][1:0]   out_comp;
    wire  [3:0][79:0]  out_data;

    fgs_top dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .pix_in0_valid    (in_valid[0]),
        .pix_in0_ready    (in_ready[0]),
        .pix_in0_sop      (in_sop[0]),
        .pix_in0_eos      (in_eos[0]),
        .pix_in0_eop      (in_eop[0]),
        .pix_in0_comp     (in_comp[0]),
        .pix_in0_data     (in_data[0]),
        .pix_out0_valid   (out_valid[0]),
        .pix_out0_ready   (out_ready[0]),
        .pix_out0_sop     (out_sop[0]),
        .pix_out0_eos     (out_eos[0]),
        .pix_out0_eop     (out_eop[0]),
        .pix_out0_comp    (out_comp[0]),
        .pix_out0_data    (out_data[0]),
        .pix_in1_valid    (in_valid[1]),
        .pix_in1_ready    (in_ready[1]),
        .pix_in1_sop      (in_sop[1]),
        .pix_in1_eos      (in_eos[1]),
        .pix_in1_eop      (in_eop[1]),
        .pix_in1_comp     (in_comp[1]),
        .pix_in1_data     (in_data[1]),
        .pix_out1_valid   (out_valid[1]),
        .pix_out1_ready   (out_ready[1]),
        .pix_out1_sop     (out_sop[1]),
        .pix_out1_eos     (out_eos[1]),
        .pix_out1_eop     (out_eop[1]),
        .pix_out1_comp    (out_comp[1]),
        .pix_out1_data    (out_data[1]),
        .pix_in2_valid    (in_valid[2]),
        .pix_in2_ready    (in_ready[2]),
        .pix_in2_sop      (in_sop[2]),
        .pix_in2_eos      (in_eos[2]),
        .pix_in2_eop      (in_eop[2]),
        .pix_in2_comp     (in_comp[2]),
        .pix_in2_data     (in_data[2]),
        .pix_out2_valid   (out_valid[2]),
        .pix_out2_ready   (out_ready[2]),
        .pix_out2_sop     (out_sop[2]),
        .pix_out2_eos     (out_eos[2]),
        .pix_out2_eop     (out_eop[2]),
        .pix_out2_comp    (out_comp[2]),
        .pix_out2_data    (out_data[2]),
        .pix_in3_valid    (in_valid[3]),
        .pix_in3_ready    (in_ready[3]),
        .pix_in3_sop      (in_sop[3]),
        .pix_in3_eos      (in_eos[3]),
        .pix_in3_eop      (in_eop[3]),
        .pix_in3_comp     (in_comp[3]),
        .pix_in3_data     (in_data[3]),
        .pix_out3_valid   (out_valid[3]),
        .pix_out3_ready   (out_ready[3]),
        .pix_out3_sop     (out_sop[3]),
        .pix_out3_eos     (out_eos[3]),
        .pix_out3_eop     (out_eop[3]),
        .pix_out3_comp    (out_comp[3]),
        .pix_out3_data    (out_data[3]),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .reg_req          (reg_req),
        .reg_ack          (reg_ack),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .test_clk         (test_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
