// ===========================================================================
// fgs_top.v - Midzor-FGS top level with four grain partitions
// ===========================================================================

module fgs_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pix_in0_valid,
    output wire        pix_in0_ready,
    input  wire        pix_in0_sop,
    input  wire        pix_in0_eos,
    input  wire        pix_in0_eop,
    input  wire [1:0]  pix_in0_comp,
    input  wire [79:0] pix_in0_data,
    input  wire        pix_in1_valid,
    output wire        pix_in1_ready,
    input  wire        pix_in1_sop,
    input  wire        pix_in1_eos,
    input  wire        pix_in1_eop,
    input  wire [1:0]  pix_in1_comp,
    input  wire [79:0] pix_in1_data,
    input  wire        pix_in2_valid,
    output wire        pix_in2_ready,
    input  wire        pix_in2_sop,
    input  wire        pix_in2_eos,
    input  wire        pix_in2_eop,
    input  wire [1:0]  pix_in2_comp,
    input  wire [79:0] pix_in2_data,
    input  wire        pix_in3_valid,
    output wire        pix_in3_ready,
    input  wire        pix_in3_sop,
    input  wire        pix_in3_eos,
    input  wire        pix_in3_eop,
    input  wire [1:0]  pix_in3_comp,
    input  wire [79:0] pix_in3_data,
    output wire        pix_out0_valid,
    input  wire        pix_out0_ready,
    output wire        pix_out0_sop,
    output wire        pix_out0_eos,
    output wire        pix_out0_eop,
    output wire [1:0]  pix_out0_comp,
    output wire [79:0] pix_out0_data,
    output wire        pix_out1_valid,
    input  wire        pix_out1_ready,
    output wire        pix_out1_sop,
    output wire        pix_out1_eos,
    output wire        pix_out1_eop,
    output wire [1:0]  pix_out1_comp,
    output wire [79:0] pix_out1_data,
    output wire        pix_out2_valid,
    input  wire        pix_out2_ready,
    output wire        pix_out2_sop,
    output wire        pix_out2_eos,
    output wire        pix_out2_eop,
    output wire [1:0]  pix_out2_comp,
    output wire [79:0] pix_out2_data,
    output wire        pix_out3_valid,
    input  wire        pix_out3_ready,
    output wire        pix_out3_sop,
    output wire        pix_out3_eos,
    output wire        pix_out3_eop,
    output wire [1:0]  pix_out3_comp,
    output wire [79:0] pix_out3_data,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    input  wire        test_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    // scan_in[67:64] and scan_out[67:64] belong to the top's own chains,
    // which the flow stitches.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [67:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [67:0] scan_out
);

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    wire [3:0] grain_clk;
    wire       core_clk;
    wire       port_clk;
    wire       pin_in_sync_n;
    wire       pin_out_sync_n;
    wire       port_sync_n;
    wire       core_port_sync_n;
    wire       core_rst_n;
    wire [3:0] grain_rst_n;

    top_testclk u_testclk (
        .clk       (clk),
        .reg_clk   (reg_clk),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .grain_clk (grain_clk),
        .core_clk  (core_clk),
        .port_clk  (port_clk)
    );

    top_reset u_reset (
        .core_clk         (core_clk),
        .port_clk         (port_clk),
        .rst_n            (rst_n),
        .reg_rst_n        (reg_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .pin_in_sync_n    (pin_in_sync_n),
        .pin_out_sync_n   (pin_out_sync_n),
        .port_sync_n      (port_sync_n),
        .core_port_sync_n (core_port_sync_n),
        .core_rst_n       (core_rst_n),
        .grain_rst_n      (grain_rst_n)
    );

    // -----------------------------------------------------------------------
    // Register port, register file and tables
    // -----------------------------------------------------------------------

    wire [3:0]   param_valid;
    wire [19:0]  param_addr;
    wire [255:0] param_data;
    wire [3:0]   gauss_req;
    wire [31:0]  gauss_addr;
    wire [3:0]   gauss_rvalid;
    wire [511:0] gauss_rdata;
    wire [3:0]   stat_next_valid;
    wire [3:0]   stat_pic_ready;
    wire [3:0]   first_inside;
    wire [3:0]   stat_building;
    wire [31:0]  stat_built;
    wire [63:0]  stat_sets_taken;

    wire        access_start;
    wire        access_write;
    wire [11:0] access_addr;
    wire [31:0] access_wdata;
    wire        access_done;
    wire [31:0] access_rdata;
    wire        table_read;
    wire        table_write;
    wire        stage_write;
    wire [7:0]  table_addr;
    wire [63:0] table_rdata;
    wire        commit_start;
    wire        copy_busy;
    wire        gauss_addr_write;
    wire        gauss_data_write;
    wire [7:0]  gauss_table_addr;
    wire        gauss_data_done;

    top_regport u_regport (
        .port_clk     (port_clk),
        .port_rst_n   (port_sync_n),
        .core_up      (core_port_sync_n),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    top_regs u_regs (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .access_start     (access_start),
        .access_write     (access_write),
        .access_addr      (access_addr),
        .wdata_bit0       (access_wdata[0]),
        .wdata_bit16      (access_wdata[16]),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .table_read       (table_read),
        .table_write      (table_write),
        .stage_write      (stage_write),
        .table_addr       (table_addr),
        .table_rdata      (table_rdata),
        .commit_start     (commit_start),
        .copy_busy        (copy_busy),
        .first_inside     (first_inside),
        .gauss_addr_write (gauss_addr_write),
        .gauss_data_write (gauss_data_write),
        .gauss_addr       (gauss_table_addr),
        .gauss_data_done  (gauss_data_done),
        .stat_next_valid  (stat_next_valid),
        .stat_pic_ready   (stat_pic_ready),
        .stat_building    (stat_building),
        .stat_built       (stat_built),
        .stat_sets_taken  (stat_sets_taken)
    );

    top_bounds u_bounds (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .table_read   (table_read),
        .table_write  (table_write),
        .stage_write  (stage_write),
        .table_addr   (table_addr),
        .wdata        (access_wdata),
        .table_rdata  (table_rdata),
        .commit_start (commit_start),
        .copy_busy    (copy_busy),
        .param_valid  (param_valid),
        .param_addr   (param_addr),
        .param_data   (param_data)
    );

    top_gauss u_gauss (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .addr_write   (gauss_addr_write),
        .data_write   (gauss_data_write),
        .wdata        (access_wdata),
        .table_addr   (gauss_table_addr),
        .data_done    (gauss_data_done),
        .gauss_req    (gauss_req),
        .gauss_addr   (gauss_addr),
        .gauss_rvalid (gauss_rvalid),
        .gauss_rdata  (gauss_rdata)
    );

    // -----------------------------------------------------------------------
    // Pixel slices
    // -----------------------------------------------------------------------

    wire [3:0]   grain_in_valid;
    wire [3:0]   grain_in_ready;
    wire [3:0]   grain_in_sop;
    wire [3:0]   grain_in_eos;
    wire [3:0]   grain_in_eop;
    wire [7:0]   grain_in_comp;
    wire [319:0] grain_in_data;
    wire [3:0]   grain_out_valid;
    wire [3:0]   grain_out_ready;
    wire [3:0]   grain_out_sop;
    wire [3:0]   grain_out_eos;
    wire [3:0]   grain_out_eop;
    wire [7:0]   grain_out_comp;
    wire [319:0] grain_out_data;

    top_edge u_edge0 (
        .clk             (core_clk),
        .rst_n           (grain_rst_n[0]),
        .in_sync_n       (pin_in_sync_n),
        .out_sync_n      (pin_out_sync_n),
        .pin_in_valid    (pix_in0_valid),
        .pin_in_ready    (pix_in0_ready),
        .pin_in_sop      (pix_in0_sop),
        .pin_in_eos      (pix_in0_eos),
        .pin_in_eop      (pix_in0_eop),
        .pin_in_comp     (pix_in0_comp),
        .pin_in_data     (pix_in0_data),
        .pin_out_valid   (pix_out0_valid),
        .pin_out_ready   (pix_out0_ready),
        .pin_out_sop     (pix_out0_sop),
        .pin_out_eos     (pix_out0_eos),
        .pin_out_eop     (pix_out0_eop),
        .pin_out_comp    (pix_out0_comp),
        .pin_out_data    (pix_out0_data),
        .grain_in_valid  (grain_in_valid[0]),
        .grain_in_ready  (grain_in_ready[0]),
        .grain_in_sop    (grain_in_sop[0]),
        .grain_in_eos    (grain_in_eos[0]),
        .grain_in_eop    (grain_in_eop[0]),
        .grain_in_comp   (grain_in_comp[1:0]),
        .grain_in_data   (grain_in_data[79:0]),
        .grain_out_valid (grain_out_valid[0]),
        .grain_out_ready (grain_out_ready[0]),
        .grain_out_sop   (grain_out_sop[0]),
        .grain_out_eos   (grain_out_eos[0]),
        .grain_out_eop   (grain_out_eop[0]),
        .grain_out_comp  (grain_out_comp[1:0]),
        .grain_out_data  (grain_out_data[79:0]),
        .pic_ready       (stat_pic_ready[0]),
        .first_inside    (first_inside[0])
    );

    top_edge u_edge1 (
        .clk             (core_clk),
        .rst_n           (grain_rst_n[1]),
        .in_sync_n       (pin_in_sync_n),
        .out_sync_n      (pin_out_sync_n),
        .pin_in_valid    (pix_in1_valid),
        .pin_in_ready    (pix_in1_ready),
        .pin_in_sop      (pix_in1_sop),
        .pin_in_eos      (pix_in1_eos),
        .pin_in_eop      (pix_in1_eop),
        .pin_in_comp     (pix_in1_comp),
        .pin_in_data     (pix_in1_data),
        .pin_out_valid   (pix_out1_valid),
        .pin_out_ready   (pix_out1_ready),
        .pin_out_sop     (pix_out1_sop),
        .pin_out_eos     (pix_out1_eos),
        .pin_out_eop     (pix_out1_eop),
        .pin_out_comp    (pix_out1_comp),
        .pin_out_data    (pix_out1_data),
        .grain_in_valid  (grain_in_valid[1]),
        .grain_in_ready  (grain_in_ready[1]),
        .grain_in_sop    (grain_in_sop[1]),
        .grain_in_eos    (grain_in_eos[1]),
        .grain_in_eop    (grain_in_eop[1]),
        .grain_in_comp   (grain_in_comp[3:2]),
        .grain_in_data   (grain_in_data[159:80]),
        .grain_out_valid (grain_out_valid[1]),
        .grain_out_ready (grain_out_ready[1]),
        .grain_out_sop   (grain_out_sop[1]),
        .grain_out_eos   (grain_out_eos[1]),
        .grain_out_eop   (grain_out_eop[1]),
        .grain_out_comp  (grain_out_comp[3:2]),
        .grain_out_data  (grain_out_data[159:80]),
        .pic_ready       (stat_pic_ready[1]),
        .first_inside    (first_inside[1])
    );

    top_edge u_edge2 (
        .clk             (core_clk),
        .rst_n           (grain_rst_n[2]),
        .in_sync_n       (pin_in_sync_n),
        .out_sync_n      (pin_out_sync_n),
        .pin_in_valid    (pix_in2_valid),
        .pin_in_ready    (pix_in2_ready),
        .pin_in_sop      (pix_in2_sop),
        .pin_in_eos      (pix_in2_eos),
        .pin_in_eop      (pix_in2_eop),
        .pin_in_comp     (pix_in2_comp),
        .pin_in_data     (pix_in2_data),
        .pin_out_valid   (pix_out2_valid),
        .pin_out_ready   (pix_out2_ready),
        .pin_out_sop     (pix_out2_sop),
        .pin_out_eos     (pix_out2_eos),
        .pin_out_eop     (pix_out2_eop),
        .pin_out_comp    (pix_out2_comp),
        .pin_out_data    (pix_out2_data),
        .grain_in_valid  (grain_in_valid[2]),
        .grain_in_ready  (grain_in_ready[2]),
        .grain_in_sop    (grain_in_sop[2]),
        .grain_in_eos    (grain_in_eos[2]),
        .grain_in_eop    (grain_in_eop[2]),
        .grain_in_comp   (grain_in_comp[5:4]),
        .grain_in_data   (grain_in_data[239:160]),
        .grain_out_valid (grain_out_valid[2]),
        .grain_out_ready (grain_out_ready[2]),
        .grain_out_sop   (grain_out_sop[2]),
        .grain_out_eos   (grain_out_eos[2]),
        .grain_out_eop   (grain_out_eop[2]),
        .grain_out_comp  (grain_out_comp[5:4]),
        .grain_out_data  (grain_out_data[239:160]),
        .pic_ready       (stat_pic_ready[2]),
        .first_inside    (first_inside[2])
    );

    top_edge u_edge3 (
        .clk             (core_clk),
        .rst_n           (grain_rst_n[3]),
        .in_sync_n       (pin_in_sync_n),
        .out_sync_n      (pin_out_sync_n),
        .pin_in_valid    (pix_in3_valid),
        .pin_in_ready    (pix_in3_ready),
        .pin_in_sop      (pix_in3_sop),
        .pin_in_eos      (pix_in3_eos),
        .pin_in_eop      (pix_in3_eop),
        .pin_in_comp     (pix_in3_comp),
        .pin_in_data     (pix_in3_data),
        .pin_out_valid   (pix_out3_valid),
        .pin_out_ready   (pix_out3_ready),
        .pin_out_sop     (pix_out3_sop),
        .pin_out_eos     (pix_out3_eos),
        .pin_out_eop     (pix_out3_eop),
        .pin_out_comp    (pix_out3_comp),
        .pin_out_data    (pix_out3_data),
        .grain_in_valid  (grain_in_valid[3]),
        .grain_in_ready  (grain_in_ready[3]),
        .grain_in_sop    (grain_in_sop[3]),
        .grain_in_eos    (grain_in_eos[3]),
        .grain_in_eop    (grain_in_eop[3]),
        .grain_in_comp   (grain_in_comp[7:6]),
        .grain_in_data   (grain_in_data[319:240]),
        .grain_out_valid (grain_out_valid[3]),
        .grain_out_ready (grain_out_ready[3]),
        .grain_out_sop   (grain_out_sop[3]),
        .grain_out_eos   (grain_out_eos[3]),
        .grain_out_eop   (grain_out_eop[3]),
        .grain_out_comp  (grain_out_comp[7:6]),
        .grain_out_data  (grain_out_data[319:240]),
        .pic_ready       (stat_pic_ready[3]),
        .first_inside    (first_inside[3])
    );

    // -----------------------------------------------------------------------
    // Partitions
    // -----------------------------------------------------------------------

    fgs_grain u_grain0 (
        .clk             (grain_clk[0]),
        .rst_n           (grain_rst_n[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:0]),
        .scan_out        (scan_out[15:0]),
        .pix_in_valid    (grain_in_valid[0]),
        .pix_in_ready    (grain_in_ready[0]),
        .pix_in_sop      (grain_in_sop[0]),
        .pix_in_eos      (grain_in_eos[0]),
        .pix_in_eop      (grain_in_eop[0]),
        .pix_in_comp     (grain_in_comp[1:0]),
        .pix_in_data     (grain_in_data[79:0]),
        .pix_out_valid   (grain_out_valid[0]),
        .pix_out_ready   (grain_out_ready[0]),
        .pix_out_sop     (grain_out_sop[0]),
        .pix_out_eos     (grain_out_eos[0]),
        .pix_out_eop     (grain_out_eop[0]),
        .pix_out_comp    (grain_out_comp[1:0]),
        .pix_out_data    (grain_out_data[79:0]),
        .gauss_req       (gauss_req[0]),
        .gauss_addr      (gauss_addr[7:0]),
        .gauss_rvalid    (gauss_rvalid[0]),
        .gauss_rdata     (gauss_rdata[127:0]),
        .param_valid     (param_valid[0]),
        .param_addr      (param_addr[4:0]),
        .param_data      (param_data[63:0]),
        .stat_next_valid (stat_next_valid[0]),
        .stat_pic_ready  (stat_pic_ready[0]),
        .stat_building   (stat_building[0]),
        .stat_built      (stat_built[7:0]),
        .stat_sets_taken (stat_sets_taken[15:0])
    );

    fgs_grain u_grain1 (
        .clk             (grain_clk[1]),
        .rst_n           (grain_rst_n[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:16]),
        .scan_out        (scan_out[31:16]),
        .pix_in_valid    (grain_in_valid[1]),
        .pix_in_ready    (grain_in_ready[1]),
        .pix_in_sop      (grain_in_sop[1]),
        .pix_in_eos      (grain_in_eos[1]),
        .pix_in_eop      (grain_in_eop[1]),
        .pix_in_comp     (grain_in_comp[3:2]),
        .pix_in_data     (grain_in_data[159:80]),
        .pix_out_valid   (grain_out_valid[1]),
        .pix_out_ready   (grain_out_ready[1]),
        .pix_out_sop     (grain_out_sop[1]),
        .pix_out_eos     (grain_out_eos[1]),
        .pix_out_eop     (grain_out_eop[1]),
        .pix_out_comp    (grain_out_comp[3:2]),
        .pix_out_data    (grain_out_data[159:80]),
        .gauss_req       (gauss_req[1]),
        .gauss_addr      (gauss_addr[15:8]),
        .gauss_rvalid    (gauss_rvalid[1]),
        .gauss_rdata     (gauss_rdata[255:128]),
        .param_valid     (param_valid[1]),
        .param_addr      (param_addr[9:5]),
        .param_data      (param_data[127:64]),
        .stat_next_valid (stat_next_valid[1]),
        .stat_pic_ready  (stat_pic_ready[1]),
        .stat_building   (stat_building[1]),
        .stat_built      (stat_built[15:8]),
        .stat_sets_taken (stat_sets_taken[31:16])
    );

    fgs_grain u_grain2 (
        .clk             (grain_clk[2]),
        .rst_n           (grain_rst_n[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[47:32]),
        .scan_out        (scan_out[47:32]),
        .pix_in_valid    (grain_in_valid[2]),
        .pix_in_ready    (grain_in_ready[2]),
        .pix_in_sop      (grain_in_sop[2]),
        .pix_in_eos      (grain_in_eos[2]),
        .pix_in_eop      (grain_in_eop[2]),
        .pix_in_comp     (grain_in_comp[5:4]),
        .pix_in_data     (grain_in_data[239:160]),
        .pix_out_valid   (grain_out_valid[2]),
        .pix_out_ready   (grain_out_ready[2]),
        .pix_out_sop     (grain_out_sop[2]),
        .pix_out_eos     (grain_out_eos[2]),
        .pix_out_eop     (grain_out_eop[2]),
        .pix_out_comp    (grain_out_comp[5:4]),
        .pix_out_data    (grain_out_data[239:160]),
        .gauss_req       (gauss_req[2]),
        .gauss_addr      (gauss_addr[23:16]),
        .gauss_rvalid    (gauss_rvalid[2]),
        .gauss_rdata     (gauss_rdata[383:256]),
        .param_valid     (param_valid[2]),
        .param_addr      (param_addr[14:10]),
        .param_data      (param_data[191:128]),
        .stat_next_valid (stat_next_valid[2]),
        .stat_pic_ready  (stat_pic_ready[2]),
        .stat_building   (stat_building[2]),
        .stat_built      (stat_built[23:16]),
        .stat_sets_taken (stat_sets_taken[47:32])
    );

    fgs_grain u_grain3 (
        .clk             (grain_clk[3]),
        .rst_n           (grain_rst_n[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[63:48]),
        .scan_out        (scan_out[63:48]),
        .pix_in_valid    (grain_in_valid[3]),
        .pix_in_ready    (grain_in_ready[3]),
        .pix_in_sop      (grain_in_sop[3]),
        .pix_in_eos      (grain_in_eos[3]),
        .pix_in_eop      (grain_in_eop[3]),
        .pix_in_comp     (grain_in_comp[7:6]),
        .pix_in_data     (grain_in_data[319:240]),
        .pix_out_valid   (grain_out_valid[3]),
        .pix_out_ready   (grain_out_ready[3]),
        .pix_out_sop     (grain_out_sop[3]),
        .pix_out_eos     (grain_out_eos[3]),
        .pix_out_eop     (grain_out_eop[3]),
        .pix_out_comp    (grain_out_comp[7:6]),
        .pix_out_data    (grain_out_data[319:240]),
        .gauss_req       (gauss_req[3]),
        .gauss_addr      (gauss_addr[31:24]),
        .gauss_rvalid    (gauss_rvalid[3]),
        .gauss_rdata     (gauss_rdata[511:384]),
        .param_valid     (param_valid[3]),
        .param_addr      (param_addr[19:15]),
        .param_data      (param_data[255:192]),
        .stat_next_valid (stat_next_valid[3]),
        .stat_pic_ready  (stat_pic_ready[3]),
        .stat_building   (stat_building[3]),
        .stat_built      (stat_built[31:24]),
        .stat_sets_taken (stat_sets_taken[63:48])
    );

    assign scan_out[67:64] = 4'b0000;

endmodule
