// ===========================================================================
// top_regport.v - register port handshake and clock crossing
// ===========================================================================

module top_regport (
    input  wire        port_clk,
    input  wire        port_rst_n,
    input  wire        core_up,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output reg         access_start,
    output reg         access_write,
    output reg  [11:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

    reg  request;
    reg  done;
    wire request_seen;
    wire done_seen;

    // -----------------------------------------------------------------------
    // Port side
    // -----------------------------------------------------------------------

    reg        ack;
    reg [31:0] rdata;
    reg        port_write;
    reg [11:0] port_addr;
    reg [31:0] port_wdata;
    wire       rdata_clk;
    wire       fields_port_clk;
    wire       take_request = ~request & reg_req & ~ack & ~done_seen;
    wire       take_result  = request & done_seen & core_up;

    fgs_sync u_done_sync (
        .clk (port_clk),
        .d   (done),
        .q   (done_seen)
    );

    // A new request waits until the core has dropped done, which it does
    // only after finishing any access that a port reset cut short. core_up
    // is rst_n through two stages of port_clk. A done that was raised before
    // the port saw a core reset is not taken, and the core carries the
    // access out again.
    always @(posedge port_clk) begin
        if (!port_rst_n) begin
            request <= 1'b0;
            ack     <= 1'b0;
        end else begin
            if (request)
                request <= ~take_result;
            else
                request <= take_request;
            if (take_result)
                ack <= 1'b1;
            else if (!reg_req)
                ack <= 1'b0;
        end
    end

    // The fields are taken with the request, so that the core carries out
    // the access that the bus showed then, also after a port reset has
    // released the master from holding it.
    fgs_clock_gate u_fields_port_gate (
        .clk         (port_clk),
        .enable      (take_request),
        .test_enable (scan_en),
        .gclk        (fields_port_clk)
    );

    always @(posedge fields_port_clk) begin
        port_write <= reg_write;
        port_addr  <= reg_addr;
        port_wdata <= reg_wdata;
    end

    fgs_clock_gate u_rdata_gate (
        .clk         (port_clk),
        .enable      (take_result),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always @(posedge rdata_clk)
        rdata <= access_rdata;

    assign reg_ack   = ack & port_rst_n;
    assign reg_rdata = rdata;

    // -----------------------------------------------------------------------
    // Core side
    // -----------------------------------------------------------------------

    reg  busy;
    reg  cut;
    wire fields_clk;
    wire start = request_seen & ~busy & ~done;

    fgs_sync u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_seen)
    );

    // The port's fields change only as a request is taken, so they are
    // stable whenever start is asserted.
    fgs_clock_gate u_fields_gate (
        .clk         (core_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gclk        (fields_clk)
    );

    always @(posedge fields_clk) begin
        access_write <= port_write;
        access_addr  <= port_addr;
        access_wdata <= port_wdata;
    end

    // cut marks an access whose request fell before it finished (port
    // reset). It still completes, but raises no done. An access that meets
    // a core reset is started again once the reset is released.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            access_start <= 1'b0;
            busy         <= 1'b0;
            cut          <= 1'b0;
            done         <= 1'b0;
        end else begin
            done         <= request_seen & (done | (busy & access_done & ~cut));
            access_start <= start;
            if (start)
                busy <= 1'b1;
            else if (access_done)
                busy <= 1'b0;
            if (start)
                cut <= 1'b0;
            else if (!request_seen)
                cut <= 1'b1;
        end
    end

endmodule
