// ===========================================================================
// fgs_grain.v - one film grain pipe, the hardened partition
// ===========================================================================

module fgs_grain #(
    parameter LANES = 28
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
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

    // chains are stitched after placement
    assign scan_out = 16'd0;

    // -----------------------------------------------------------------------
    // Nets
    // -----------------------------------------------------------------------

    wire          adv;
    wire          adv_back;
    wire          out_hold;
    wire          head_open;
    wire          nxt_ready;
    wire          take_req;
    wire          pic_enter;
    wire          eop_enter;
    wire          set_release;

    wire          blk_valid;
    wire [9:0]    blk_mean;
    wire [1:0]    blk_comp;
    wire          blk_sop;
    wire          blk_end;
    wire          blk_eop;
    wire          row_valid;
    wire [84:0]   row_bits;

    wire          cmp_valid;
    wire          cmp_any;
    wire          cmp_end;
    wire          cmp_eop;
    wire [7:0]    sel_scale;
    wire [2:0]    sel_bank;
    wire          sel_any;
    wire [3:0]    sel_shift;
    wire [9:0]    sel_low;
    wire [9:0]    sel_high;

    wire [5:0]    off_row;
    wire [1:0]    off_word;
    wire          off_half;
    wire          off_left;

    wire          nxt_valid;
    wire          nxt_rise;
    wire [7:0]    nxt_used;
    wire [7:0]    nxt_mask;
    wire [191:0]  nxt_desc;
    wire          take;
    wire [7:0]    cur_used;
    wire [1487:0] cur_bounds;
    wire [14:0]   cur_count;
    wire [15:0]   cur_seed;
    wire [3:0]    cur_shift;
    wire [39:0]   cur_limits;
    wire [7:0]    bank_ready;
    wire [7:0]    gen_owns;

    wire          gen_start;
    wire [2:0]    gen_bank;
    wire [3:0]    gen_hcode;
    wire [3:0]    gen_vcode;
    wire [15:0]   gen_seed;
    wire          gen_busy;
    wire          gen_done;
    wire          pat_we;
    wire [2:0]    pat_bank;
    wire [7:0]    pat_addr;
    wire [127:0]  pat_wdata;

    // -----------------------------------------------------------------------
    // Pixel pipeline
    // -----------------------------------------------------------------------

    grain_in u_in (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .pix_in_valid (pix_in_valid),
        .pix_in_ready (pix_in_ready),
        .pix_in_sop   (pix_in_sop),
        .pix_in_eos   (pix_in_eos),
        .pix_in_eop   (pix_in_eop),
        .pix_in_comp  (pix_in_comp),
        .pix_in_data  (pix_in_data),
        .out_hold     (out_hold),
        .head_open    (head_open),
        .nxt_ready    (nxt_ready),
        .adv          (adv),
        .adv_back     (adv_back),
        .pic_enter    (pic_enter),
        .eop_enter    (eop_enter),
        .take_req     (take_req),
        .blk_valid    (blk_valid),
        .blk_mean     (blk_mean),
        .blk_comp     (blk_comp),
        .blk_sop      (blk_sop),
        .blk_end      (blk_end),
        .blk_eop      (blk_eop),
        .row_valid    (row_valid),
        .row_bits     (row_bits)
    );

    grain_lookup u_lookup (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .adv          (adv),
        .blk_valid    (blk_valid),
        .blk_mean     (blk_mean),
        .blk_comp     (blk_comp),
        .blk_end      (blk_end),
        .blk_eop      (blk_eop),
        .cur_bounds   (cur_bounds),
        .cur_count    (cur_count),
        .cur_shift    (cur_shift),
        .cur_limits   (cur_limits),
        .cmp_valid    (cmp_valid),
        .cmp_any      (cmp_any),
        .cmp_end      (cmp_end),
        .cmp_eop      (cmp_eop),
        .sel_scale    (sel_scale),
        .sel_bank     (sel_bank),
        .sel_any      (sel_any),
        .sel_shift    (sel_shift),
        .sel_low      (sel_low),
        .sel_high     (sel_high)
    );

    grain_offset u_offset (
        .clk          (clk),
        .rst_n        (rst_n),
        .adv          (adv),
        .blk_valid    (blk_valid),
        .blk_comp     (blk_comp),
        .blk_sop      (blk_sop),
        .blk_end      (blk_end),
        .cur_seed     (cur_seed),
        .off_row      (off_row),
        .off_word     (off_word),
        .off_half     (off_half),
        .off_left     (off_left)
    );

    grain_blend u_blend (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .adv           (adv),
        .adv_back      (adv_back),
        .cmp_valid     (cmp_valid),
        .cmp_any       (cmp_any),
        .cmp_end       (cmp_end),
        .cmp_eop       (cmp_eop),
        .off_row       (off_row),
        .off_word      (off_word),
        .off_half      (off_half),
        .off_left      (off_left),
        .sel_scale     (sel_scale),
        .sel_bank      (sel_bank),
        .sel_any       (sel_any),
        .sel_shift     (sel_shift),
        .sel_low       (sel_low),
        .sel_high      (sel_high),
        .gen_owns      (gen_owns),
        .pat_we        (pat_we),
        .pat_bank      (pat_bank),
        .pat_addr      (pat_addr),
        .pat_wdata     (pat_wdata),
        .row_valid     (row_valid),
        .row_bits      (row_bits),
        .out_hold      (out_hold),
        .head_open     (head_open),
        .set_release   (set_release),
        .pix_out_valid (pix_out_valid),
        .pix_out_ready (pix_out_ready),
        .pix_out_sop   (pix_out_sop),
        .pix_out_eos   (pix_out_eos),
        .pix_out_eop   (pix_out_eop),
        .pix_out_comp  (pix_out_comp),
        .pix_out_data  (pix_out_data)
    );

    // -----------------------------------------------------------------------
    // Parameter sets, rebuild control and pattern generator
    // -----------------------------------------------------------------------

    // -----------------------------------------------------------------------
    // Parameter link register
    // -----------------------------------------------------------------------

    // The copy words are registered at the pins before they reach the 55
    // word gates of the next set, since the link leaves too little of the
    // cycle for the address decode and the gate enables. A copy takes one
    // cycle longer, which the commit's acknowledge follows.
    reg         param_valid_q;
    reg  [4:0]  param_addr_q;
    reg  [63:0] param_data_q;

    always @(posedge clk) begin
        if (!rst_n)
            param_valid_q <= 1'b0;
        else
            param_valid_q <= param_valid;
        param_addr_q <= param_addr;
        param_data_q <= param_data;
    end

    grain_params u_params (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .param_valid  (param_valid_q),
        .param_addr   (param_addr_q),
        .param_data   (param_data_q),
        .take_req     (take_req),
        .bank_ready   (bank_ready),
        .nxt_valid    (nxt_valid),
        .nxt_rise     (nxt_rise),
        .nxt_ready    (nxt_ready),
        .nxt_used     (nxt_used),
        .nxt_mask     (nxt_mask),
        .nxt_desc     (nxt_desc),
        .take         (take),
        .sets_taken   (stat_sets_taken),
        .cur_used     (cur_used),
        .cur_bounds   (cur_bounds),
        .cur_count    (cur_count),
        .cur_seed     (cur_seed),
        .cur_shift    (cur_shift),
        .cur_limits   (cur_limits)
    );

    grain_ctrl u_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .nxt_valid      (nxt_valid),
        .nxt_rise       (nxt_rise),
        .nxt_mask       (nxt_mask),
        .nxt_desc       (nxt_desc),
        .nxt_used       (nxt_used),
        .cur_used       (cur_used),
        .take           (take),
        .\release       (set_release),
        .pic_enter      (pic_enter),
        .eop_enter      (eop_enter),
        .gen_start      (gen_start),
        .gen_bank       (gen_bank),
        .gen_hcode      (gen_hcode),
        .gen_vcode      (gen_vcode),
        .gen_seed       (gen_seed),
        .gen_busy       (gen_busy),
        .gen_done       (gen_done),
        .bank_ready     (bank_ready),
        .gen_owns       (gen_owns),
        .stat_building  (stat_building),
        .stat_pic_ready (stat_pic_ready),
        .stat_built     (stat_built)
    );

    grain_gen #(
        .LANES (LANES)
    ) u_gen (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (gen_start),
        .start_bank   (gen_bank),
        .start_hcode  (gen_hcode),
        .start_vcode  (gen_vcode),
        .start_seed   (gen_seed),
        .busy         (gen_busy),
        .done         (gen_done),
        .gauss_req    (gauss_req),
        .gauss_addr   (gauss_addr),
        .gauss_rvalid (gauss_rvalid),
        .gauss_rdata  (gauss_rdata),
        .pat_we       (pat_we),
        .pat_bank     (pat_bank),
        .pat_addr     (pat_addr),
        .pat_wdata    (pat_wdata)
    );

    // nxt_valid and sets_taken come straight from registers
    assign stat_next_valid = nxt_valid;

endmodule
