// ===========================================================================
// top_regs.v - register decode, status and commit sequencing
// ===========================================================================

module top_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        access_start,
    input  wire        access_write,
    input  wire [11:0] access_addr,
    input  wire        wdata_bit0,
    input  wire        wdata_bit16,
    output reg         access_done,
    output reg  [31:0] access_rdata,
    output wire        table_read,
    output wire        table_write,
    output wire        stage_write,
    output wire [7:0]  table_addr,
    input  wire [63:0] table_rdata,
    output wire        commit_start,
    input  wire        copy_busy,
    input  wire [3:0]  first_inside,
    output wire        gauss_addr_write,
    output wire        gauss_data_write,
    input  wire [7:0]  gauss_addr,
    input  wire        gauss_data_done,
    input  wire [3:0]  stat_next_valid,
    input  wire [3:0]  stat_pic_ready,
    input  wire [3:0]  stat_building,
    input  wire [31:0] stat_built,
    input  wire [63:0] stat_sets_taken
);

    localparam [31:0] ID_VALUE = 32'h4647_5331;

    // -----------------------------------------------------------------------
    // Partition status
    // -----------------------------------------------------------------------

    // Registered once here, since the partitions lie up to 600 um away.
    reg [3:0]  next_valid;
    reg [3:0]  pic_ready;
    reg [3:0]  building;
    reg [31:0] built;
    reg [63:0] sets_taken;

    always @(posedge clk) begin
        next_valid <= stat_next_valid;
        pic_ready  <= stat_pic_ready;
        building   <= stat_building;
        built      <= stat_built;
        sets_taken <= stat_sets_taken;
    end

    // -----------------------------------------------------------------------
    // Address decode
    // -----------------------------------------------------------------------

    wire [3:0] page   = access_addr[11:8];
    wire [7:0] offset = access_addr[7:0];
    wire [1:0] pipe   = page[1:0] - 2'd1;

    wire in_global  = page == 4'd0;
    wire in_window  = page >= 4'd1 && page <= 4'd4;

    wire is_id          = in_global && offset == 8'h00;
    wire is_gauss_addr  = in_global && offset == 8'h01;
    wire is_gauss_data  = in_global && offset == 8'h02;
    wire is_status      = in_global && offset == 8'h03;
    wire is_next        = in_window && offset[7:6] == 2'b00;
    wire is_current     = in_window && offset[7:6] == 2'b01;
    wire is_commit      = in_window && offset == 8'h80;
    wire is_pipe_status = in_window && offset == 8'h81;
    wire is_sets_taken  = in_window && offset == 8'h82;

    wire [7:0]  pipe_built = built[8*pipe +: 8];
    wire [15:0] pipe_sets  = sets_taken[16*pipe +: 16];

    // -----------------------------------------------------------------------
    // Access dispatch
    // -----------------------------------------------------------------------

    reg        table_wait;
    reg        gauss_wait;
    reg        commit_wait;
    reg        copy_pending;
    reg        gauss_refused;
    reg  [3:0] pipe_refused;

    wire write_start = access_start & access_write;
    wire read_start  = access_start & ~access_write;
    wire next_locked = next_valid[pipe];
    wire gauss_busy  = |building;

    wire next_write  = write_start & is_next;
    wire commit_req  = write_start & is_commit & wdata_bit0;
    wire gauss_write = write_start & is_gauss_data;
    wire pipe_refuse = (next_write | commit_req) & next_locked;
    wire commit_take = commit_req & ~next_locked;

    assign table_read       = read_start & (is_next | is_current);
    assign table_write      = next_write & access_addr[0] & ~next_locked;
    assign stage_write      = next_write & ~access_addr[0] & ~next_locked;
    assign table_addr       = {pipe, offset[6:1]};
    // the copy waits while a picture's first row is on its way to the partition
    assign commit_start     = copy_pending & ~first_inside[pipe];
    assign gauss_addr_write = write_start & is_gauss_addr;
    assign gauss_data_write = gauss_write & ~gauss_busy;

    wire wait_start  = table_read | commit_take | gauss_data_write;
    wire commit_done = commit_wait & ~copy_pending & ~copy_busy & next_valid[pipe];
    wire done_next   = (access_start & ~wait_start) | table_wait | (gauss_wait & gauss_data_done) | commit_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_done   <= 1'b0;
            table_wait    <= 1'b0;
            gauss_wait    <= 1'b0;
            commit_wait   <= 1'b0;
            copy_pending  <= 1'b0;
            gauss_refused <= 1'b0;
            pipe_refused  <= 4'b0000;
        end else begin
            access_done <= done_next;
            table_wait  <= table_read;
            if (gauss_data_write)
                gauss_wait <= 1'b1;
            else if (gauss_data_done)
                gauss_wait <= 1'b0;
            if (commit_take)
                commit_wait <= 1'b1;
            else if (commit_done)
                commit_wait <= 1'b0;
            if (commit_take)
                copy_pending <= 1'b1;
            else if (commit_start)
                copy_pending <= 1'b0;
            if (gauss_write & gauss_busy)
                gauss_refused <= 1'b1;
            else if (write_start & is_status & wdata_bit0)
                gauss_refused <= 1'b0;
            if (pipe_refuse)
                pipe_refused[pipe] <= 1'b1;
            else if (write_start & is_pipe_status & wdata_bit16)
                pipe_refused[pipe] <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    // The sources are exclusive, so they are merged without priority.
    wire [31:0] table_half  = access_addr[0] ? table_rdata[63:32] : table_rdata[31:0];
    wire [31:0] pipe_status = {15'd0, pipe_refused[pipe], 5'd0, pipe_built, pic_ready[pipe], building[pipe], next_valid[pipe]};
    wire        rdata_clk;

    wire [31:0] read_value = ({32{table_wait}}     & table_half)
                           | ({32{is_id}}          & ID_VALUE)
                           | ({32{is_gauss_addr}}  & {24'd0, gauss_addr})
                           | ({32{is_status}}      & {27'd0, building, gauss_refused})
                           | ({32{is_pipe_status}} & pipe_status)
                           | ({32{is_sets_taken}}  & {16'd0, pipe_sets});

    fgs_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (table_wait | (read_start & ~table_read)),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always @(posedge rdata_clk)
        access_rdata <= read_value;

endmodule
