// ===========================================================================
// grain_dut.svh - fgs_grain ports and instance for the check benches
// ===========================================================================

    logic                clk;
    logic                rst_n;
    logic                scan_en;
    logic [15:0]         scan_in;
    wire  [15:0]         scan_out;

    logic                pix_in_valid;
    wire                 pix_in_ready;
    logic                pix_in_sop;
    logic                pix_in_eos;
    logic                pix_in_eop;
    logic [1:0]          pix_in_comp;
    logic [79:0]         pix_in_data;
    wire                 pix_out_valid;
    logic                pix_out_ready;
    wire                 pix_out_sop;
    wire                 pix_out_eos;
    wire                 pix_out_eop;
    wire  [1:0]          pix_out_comp;
    wire  [79:0]         pix_out_data;
    wire                 gauss_req;
    wire  [7:0]          gauss_addr;
    logic                gauss_rvalid;
    logic [127:0]        gauss_rdata;
    logic                param_valid;
    logic [4:0]          param_addr;
    logic [63:0]         param_data;
    wire                 stat_next_valid;
    wire                 stat_pic_ready;
    wire                 stat_building;
    wire  [7:0]          stat_built;
    wire  [15:0]         stat_sets_taken;

    fgs_grain dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .pix_in_valid    (pix_in_valid),
        .pix_in_ready    (pix_in_ready),
        .pix_in_sop      (pix_in_sop),
        .pix_in_eos      (pix_in_eos),
        .pix_in_eop      (pix_in_eop),
        .pix_in_comp     (pix_in_comp),
        .pix_in_data     (pix_in_data),
        .pix_out_valid   (pix_out_valid),
        .pix_out_ready   (pix_out_ready),
        .pix_out_sop     (pix_out_sop),
        .pix_out_eos     (pix_out_eos),
        .pix_out_eop     (pix_out_eop),
        .pix_out_comp    (pix_out_comp),
        .pix_out_data    (pix_out_data),
        .gauss_req       (gauss_req),
        .gauss_addr      (gauss_addr),
        .gauss_rvalid    (gauss_rvalid),
        .gauss_rdata     (gauss_rdata),
        .param_valid     (param_valid),
        .param_addr      (param_addr),
        .param_data      (param_data),
        .stat_next_valid (stat_next_valid),
        .stat_pic_ready  (stat_pic_ready),
        .stat_building   (stat_building),
        .stat_built      (stat_built),
        .stat_sets_taken (stat_sets_taken)
    );
