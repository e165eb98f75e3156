// ===========================================================================
// top_testclk.v - test clock divider and clock multiplexers
// ===========================================================================

module top_testclk (
    input  wire       clk,
    input  wire       reg_clk,
    input  wire       test_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire [3:0] grain_clk,
    output wire       core_clk,
    output wire       port_clk
);

    wire       run_n;
    reg        shift_mode;
    reg  [2:0] hold;
    reg  [1:0] johnson;
    reg  [3:0] scan_clk;
    reg  [3:0] scan_clk_next;

    // -----------------------------------------------------------------------
    // Divider clear
    // -----------------------------------------------------------------------

    // The clear asserts at once when test_mode falls and releases on
    // test_clk. The wrapper's own test bypass is not wanted here, so it is
    // tied off. The divider's flops, these two included, are the only ones
    // outside every scan chain.
    fgs_reset_sync u_run_sync (
        .clk       (test_clk),
        .arst_n    (test_mode),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (1'b0),
        .rst_n     (run_n)
    );

    // -----------------------------------------------------------------------
    // Phase generation
    // -----------------------------------------------------------------------

    wire       mode_change = scan_en ^ shift_mode;
    wire       base_next   = ~johnson[1];
    wire [3:0] run_next    = shift_mode ? {scan_clk[2:0], base_next} : {4{base_next}};

    // On a change of scan_en a phase in the first cycle of its high time
    // keeps it for one more cycle, every other phase goes or stays low.
    always @(*) begin
        if (mode_change)
            scan_clk_next = run_next & scan_clk;
        else if (hold != 3'd0)
            scan_clk_next = 4'b0000;
        else
            scan_clk_next = run_next;
    end

    // The counter waits at 2'b11 through the hold, so that the new pattern
    // begins with two low cycles.
    always @(posedge test_clk or negedge run_n) begin
        if (!run_n) begin
            shift_mode <= 1'b0;
            hold       <= 3'd4;
            johnson    <= 2'b11;
            scan_clk   <= 4'b0000;
        end else begin
            shift_mode <= scan_en;
            scan_clk   <= scan_clk_next;
            if (mode_change) begin
                hold    <= 3'd4;
                johnson <= 2'b11;
            end else if (hold != 3'd0) begin
                hold    <= hold - 3'd1;
                johnson <= 2'b11;
            end else begin
                johnson <= {johnson[0], ~johnson[1]};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Pulse-width and hold-window assertions
    // -----------------------------------------------------------------------

    // The checker state is cleared with the divider. The checks themselves
    // have test_clk alone as their clock and start on the second edge after
    // the clear is released.
    reg [1:0] level_age [0:3];
    reg [2:0] since_change;
    reg       checking;
    integer   phase;
    integer   checked;

    always @(posedge test_clk or negedge run_n) begin
        if (!run_n) begin
            for (phase = 0; phase < 4; phase = phase + 1)
                level_age[phase] <= 2'd2;
            since_change <= 3'd0;
            checking     <= 1'b0;
        end else begin
            for (phase = 0; phase < 4; phase = phase + 1) begin
                if (scan_clk_next[phase] != scan_clk[phase])
                    level_age[phase] <= 2'd1;
                else if (level_age[phase] != 2'd2)
                    level_age[phase] <= level_age[phase] + 2'd1;
            end
            if (mode_change)
                since_change <= 3'd0;
            else if (since_change != 3'd7)
                since_change <= since_change + 3'd1;
            checking <= 1'b1;
        end
    end

    always @(posedge test_clk) begin
        if (checking) begin
            for (checked = 0; checked < 4; checked = checked + 1)
                if (scan_clk_next[checked] != scan_clk[checked])
                    assert (level_age[checked] >= 2'd2);
            if (mode_change)
                assert ((scan_clk_next & ~scan_clk) == 4'b0000);
            if (!mode_change && since_change < 3'd6)
                assert (scan_clk_next == 4'b0000);
            if (!mode_change && since_change == 3'd6)
                assert (scan_clk_next == (shift_mode ? 4'b0001 : 4'b1111));
        end
    end

    // -----------------------------------------------------------------------
    // Clock multiplexers
    // -----------------------------------------------------------------------

    fgs_clock_mux u_mux_grain0 (
        .clk0    (clk),
        .clk1    (scan_clk[0]),
        .select  (test_mode),
        .clk_out (grain_clk[0])
    );

    fgs_clock_mux u_mux_grain1 (
        .clk0    (clk),
        .clk1    (scan_clk[1]),
        .select  (test_mode),
        .clk_out (grain_clk[1])
    );

    fgs_clock_mux u_mux_grain2 (
        .clk0    (clk),
        .clk1    (scan_clk[2]),
        .select  (test_mode),
        .clk_out (grain_clk[2])
    );

    fgs_clock_mux u_mux_grain3 (
        .clk0    (clk),
        .clk1    (scan_clk[3]),
        .select  (test_mode),
        .clk_out (grain_clk[3])
    );

    fgs_clock_mux u_mux_core (
        .clk0    (clk),
        .clk1    (scan_clk[0]),
        .select  (test_mode),
        .clk_out (core_clk)
    );

    fgs_clock_mux u_mux_port (
        .clk0    (reg_clk),
        .clk1    (scan_clk[0]),
        .select  (test_mode),
        .clk_out (port_clk)
    );

endmodule
