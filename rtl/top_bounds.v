// ===========================================================================
// top_bounds.v - parameter table and commit copy to partitions
// ===========================================================================

module top_bounds (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         table_read,
    input  wire         table_write,
    input  wire         stage_write,
    input  wire [7:0]   table_addr,
    input  wire [31:0]  wdata,
    output wire [63:0]  table_rdata,
    input  wire         commit_start,
    output wire         copy_busy,
    output reg  [3:0]   param_valid,
    output wire [19:0]  param_addr,
    output wire [255:0] param_data
);

    // -----------------------------------------------------------------------
    // Low-half staging
    // -----------------------------------------------------------------------

    reg  [31:0] staging;
    wire        staging_clk;

    fgs_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (stage_write | ~rst_n),
        .test_enable (scan_en),
        .gclk        (staging_clk)
    );

    always @(posedge staging_clk)
        staging <= rst_n ? wdata : 32'd0;

    // -----------------------------------------------------------------------
    // Copy sequencer
    // -----------------------------------------------------------------------

    // Word w of NEXT is read in step 2w and written to CURRENT in step
    // 2w+3, so reads take the even steps and writes the odd ones.
    reg        copy_run;
    reg        copy_select;
    reg  [1:0] copy_pipe;
    reg  [6:0] copy_step;

    wire copy_read    = copy_run & ~copy_step[0] & ~copy_step[6];
    wire copy_write   = copy_run & copy_step[0] & (copy_step != 7'd1);
    wire copy_capture = copy_run & copy_step[0] & ~copy_step[6];
    wire copy_last    = copy_step == 7'd65;

    wire [4:0] read_word  = copy_step[5:1];
    wire [4:0] write_word = copy_step[5:1] - 5'd1;

    // copy_select is a copy of copy_run that drives only the 72 selects of
    // the table's address and data multiplexers.
    always @(posedge clk) begin
        if (!rst_n) begin
            copy_run    <= 1'b0;
            copy_select <= 1'b0;
            copy_step   <= 7'd0;
        end else if (commit_start) begin
            copy_run    <= 1'b1;
            copy_select <= 1'b1;
            copy_step   <= 7'd0;
        end else if (copy_run) begin
            copy_run    <= ~copy_last;
            copy_select <= ~copy_last;
            copy_step   <= copy_step + 7'd1;
        end
    end

    // The pipe is the window's, taken from the table address of the COMMIT
    // write and held for the whole copy.
    always @(posedge clk)
        if (commit_start)
            copy_pipe <= table_addr[7:6];

    assign copy_busy = copy_run;

    // -----------------------------------------------------------------------
    // Parameter table
    // -----------------------------------------------------------------------

    reg  [63:0] copy_data;
    reg  [4:0]  copy_word;
    reg         copy_valid;
    wire        copy_clk;

    // A copy is part of its COMMIT access, so no register access can meet
    // it and the copy alone selects the address and data.
    wire        ram_ce    = table_read | table_write | copy_read | copy_write;
    wire        ram_we    = table_write | copy_write;
    wire [4:0]  copy_addr = copy_step[0] ? write_word : read_word;
    wire [7:0]  ram_addr  = copy_select ? {copy_pipe, copy_step[0], copy_addr} : table_addr;
    wire [63:0] ram_wdata = copy_select ? copy_data : {wdata, staging};

    fgs_sram_256x64 u_bounds_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (table_rdata)
    );

    fgs_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_capture),
        .test_enable (scan_en),
        .gclk        (copy_clk)
    );

    always @(posedge copy_clk) begin
        copy_data <= table_rdata;
        copy_word <= copy_step[5:1];
    end

    always @(posedge clk) begin
        if (!rst_n)
            copy_valid <= 1'b0;
        else
            copy_valid <= copy_capture;
    end

    // -----------------------------------------------------------------------
    // Partition links
    // -----------------------------------------------------------------------

    // One stage near each partition takes the copy across the die.
    wire [3:0] link_load;
    wire [3:0] link_clk;

    assign link_load[0] = copy_valid & (copy_pipe == 2'd0);
    assign link_load[1] = copy_valid & (copy_pipe == 2'd1);
    assign link_load[2] = copy_valid & (copy_pipe == 2'd2);
    assign link_load[3] = copy_valid & (copy_pipe == 2'd3);

    always @(posedge clk) begin
        if (!rst_n)
            param_valid <= 4'b0000;
        else
            param_valid <= link_load;
    end

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            reg [4:0]  addr;
            reg [63:0] data;

            fgs_clock_gate u_link_gate (
                .clk         (clk),
                .enable      (link_load[link]),
                .test_enable (scan_en),
                .gclk        (link_clk[link])
            );

            always @(posedge link_clk[link]) begin
                addr <= copy_word;
                data <= copy_data;
            end

            assign param_addr[5*link +: 5]  = addr;
            assign param_data[64*link +: 64] = data;
        end
    endgenerate

endmodule
