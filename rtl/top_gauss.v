// ===========================================================================
// top_gauss.v - Gaussian table with register writes and shared reads
// ===========================================================================

module top_gauss (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         addr_write,
    input  wire         data_write,
    input  wire [31:0]  wdata,
    output reg  [7:0]   table_addr,
    output reg          data_done,
    input  wire [3:0]   gauss_req,
    input  wire [31:0]  gauss_addr,
    output reg  [3:0]   gauss_rvalid,
    output wire [511:0] gauss_rdata
);

    // -----------------------------------------------------------------------
    // Register writes
    // -----------------------------------------------------------------------

    reg  [1:0]  quarter;
    wire [95:0] staging;
    reg         write_pending;
    wire [2:0]  staging_clk;
    wire        read_issue;

    // The fourth quarter is written in the next cycle without a partition
    // read, so reads keep their latency.
    wire quarter_write = data_write & (quarter != 2'd3);
    wire table_write   = write_pending & ~read_issue;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_addr    <= 8'd0;
            quarter       <= 2'd0;
            write_pending <= 1'b0;
            data_done     <= 1'b0;
        end else begin
            data_done <= quarter_write | table_write;
            if (addr_write) begin
                table_addr <= wdata[7:0];
                quarter    <= 2'd0;
            end else if (quarter_write) begin
                quarter <= quarter + 2'd1;
            end else if (table_write) begin
                table_addr <= table_addr + 8'd1;
                quarter    <= 2'd0;
            end
            if (data_write & (quarter == 2'd3))
                write_pending <= 1'b1;
            else if (table_write)
                write_pending <= 1'b0;
        end
    end

    genvar part;
    generate
        for (part = 0; part < 3; part = part + 1) begin : g_staging
            reg [31:0] word;

            fgs_clock_gate u_staging_gate (
                .clk         (clk),
                .enable      (quarter_write & (quarter == part)),
                .test_enable (scan_en),
                .gclk        (staging_clk[part])
            );

            always @(posedge staging_clk[part])
                word <= wdata;

            assign staging[32*part +: 32] = word;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Read requests
    // -----------------------------------------------------------------------

    reg [3:0]  pending;
    reg [31:0] pending_addr;
    reg [1:0]  last_grant;
    reg [1:0]  grant;
    reg [1:0]  candidate;
    integer    step;

    // Round robin, starting after the pipe served last.
    always @(*) begin
        grant = last_grant;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last_grant + step[1:0];
            if (pending[candidate])
                grant = candidate;
        end
    end

    assign read_issue = |pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending    <= 4'b0000;
            last_grant <= 2'd0;
        end else begin
            pending <= gauss_req | (pending & ~({3'b000, read_issue} << grant));
            if (read_issue)
                last_grant <= grant;
        end
    end

    always @(posedge clk) begin
        if (gauss_req[0])
            pending_addr[7:0] <= gauss_addr[7:0];
        if (gauss_req[1])
            pending_addr[15:8] <= gauss_addr[15:8];
        if (gauss_req[2])
            pending_addr[23:16] <= gauss_addr[23:16];
        if (gauss_req[3])
            pending_addr[31:24] <= gauss_addr[31:24];
    end

    // -----------------------------------------------------------------------
    // Gaussian table
    // -----------------------------------------------------------------------

    wire [127:0] ram_rdata;
    wire [7:0]   ram_addr = read_issue ? pending_addr[8*grant +: 8] : table_addr;

    fgs_sram_256x128 u_gauss_ram (
        .clk   (clk),
        .ce    (read_issue | table_write),
        .we    (table_write),
        .addr  (ram_addr),
        .wdata ({wdata, staging}),
        .rdata (ram_rdata)
    );

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------

    reg          read_valid;
    reg  [1:0]   read_pipe;
    reg          return_valid;
    reg  [1:0]   return_pipe;
    reg  [127:0] return_data;
    wire         return_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            return_valid <= 1'b0;
            gauss_rvalid <= 4'b0000;
        end else begin
            read_valid   <= read_issue;
            return_valid <= read_valid;
            gauss_rvalid <= {3'b000, return_valid} << return_pipe;
        end
    end

    always @(posedge clk) begin
        read_pipe   <= grant;
        return_pipe <= read_pipe;
    end

    fgs_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gclk        (return_clk)
    );

    always @(posedge return_clk)
        return_data <= ram_rdata;

    // One stage near each partition takes the word across the die.
    wire [3:0] link_clk;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_link
            reg [127:0] data;

            fgs_clock_gate u_link_gate (
                .clk         (clk),
                .enable      (return_valid & (return_pipe == part)),
                .test_enable (scan_en),
                .gclk        (link_clk[part])
            );

            always @(posedge link_clk[part])
                data <= return_data;

            assign gauss_rdata[128*part +: 128] = data;
        end
    endgenerate

endmodule
