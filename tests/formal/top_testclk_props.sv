// ===========================================================================
// top_testclk_props.sv - formal properties of the test clock divider
// ===========================================================================

// Every step of the proof is one rising edge of test_clk. A change of
// scan_en between two steps stands for a change while test_clk is stopped.

module top_testclk_props (
    input wire test_clk,
    input wire test_mode,
    input wire scan_en,
    input wire clk,
    input wire reg_clk
);

    wire [3:0] grain_clk;
    wire       core_clk;
    wire       port_clk;

    top_testclk dut (
        .clk       (clk),
        .reg_clk   (reg_clk),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .grain_clk (grain_clk),
        .core_clk  (core_clk),
        .port_clk  (port_clk)
    );

    // -----------------------------------------------------------------------
    // Environment
    // -----------------------------------------------------------------------

    // test_mode starts low, rises once and then stays high.
    reg started   = 1'b0;
    reg test_seen = 1'b0;

    always @(posedge test_clk) begin
        started <= 1'b1;
        if (test_mode)
            test_seen <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (!test_mode);
        if (test_seen)
            assume (test_mode);
    end

    // -----------------------------------------------------------------------
    // Observers
    // -----------------------------------------------------------------------

    wire [3:0] phase = grain_clk;

    reg  [3:0]        phase_prev  = 4'b0000;
    reg  [3:0]        phase_prev2 = 4'b0000;
    reg               scan_prev   = 1'b0;
    reg  signed [5:0] since       = 6'sd31;
    reg               from_change = 1'b0;
    reg               was_running = 1'b0;
    reg               running     = 1'b0;
    reg               shift_mode  = 1'b0;
    reg               releasing   = 1'b0;

    // The clear is released through two test_clk stages, and the divider
    // leaves it in capture. A change of scan_en counts from the release on.
    wire change = test_seen && !releasing && scan_en != scan_prev;
    wire rising = test_mode && !test_seen;
    wire rose   = test_seen && (phase & ~phase_prev) != 4'b0000;

    // since counts edges from the one that sees a change (since 1 is the
    // first state after it). A clear counts from the rise of test_mode.
    always @(posedge test_clk) begin
        phase_prev  <= phase;
        phase_prev2 <= phase_prev;
        scan_prev   <= scan_en & test_seen & ~releasing;
        releasing   <= rising;
        if (rising) begin
            since       <= 6'sd0;
            from_change <= 1'b0;
            running     <= 1'b0;
            shift_mode  <= 1'b0;
        end else if (change) begin
            since       <= 6'sd1;
            from_change <= 1'b1;
            was_running <= running;
            running     <= 1'b0;
            shift_mode  <= scan_en;
        end else begin
            if (since != 6'sd31)
                since <= since + 6'sd1;
            if (rose)
                running <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Properties
    // -----------------------------------------------------------------------

    // every level lasts two test_clk cycles or more
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_phase
            reg [2:0] level_age = 3'd2;

            always @(posedge test_clk) begin
                if (!test_seen)
                    level_age <= 3'd2;
                else if (phase[k] != phase_prev[k])
                    level_age <= 3'd1;
                else if (level_age != 3'd7)
                    level_age <= level_age + 3'd1;
            end

            always @(*)
                if (test_seen && phase[k] != phase_prev[k])
                    assert (level_age >= 3'd2);
        end
    endgenerate

    always @(*) begin
        if (test_seen) begin
            // the top's domains run on phase 0
            assert (core_clk == phase[0]);
            assert (port_clk == phase[0]);

            // nothing rises for six edges after a change or a clear, and at
            // the first edge a phase can only finish its high time
            if (since <= 6'sd6)
                assert (!rose);

            // then all four are low for the hold and a full low phase
            if (from_change && since >= 6'sd2 && since <= 6'sd6)
                assert (phase == 4'b0000);

            // a running pattern gives way to the new one on the eighth edge
            if (from_change && was_running && since == 6'sd7)
                assert (phase == 4'b0000);
            if (from_change && was_running && since == 6'sd8)
                assert (phase == (shift_mode ? 4'b0001 : 4'b1111));

            // otherwise the new pattern starts by the eighth edge after a
            // change and by the ninth after a clear
            if (from_change && since == 6'sd8)
                assert (phase[0]);
            if (!from_change && since == 6'sd9)
                assert (phase[0]);

            // steady patterns
            if (running && since >= 6'sd9 && !shift_mode)
                assert (phase == {4{phase[0]}});
            if (running && since >= 6'sd9 && shift_mode)
                assert (phase[3:1] == phase_prev[2:0]);
            if (running && since >= 6'sd10)
                assert (phase[0] == !phase_prev2[0]);
        end
    end

    // -----------------------------------------------------------------------
    // Coverage of the change points
    // -----------------------------------------------------------------------

    // A change at each state of a running pattern, in both directions, and
    // at each edge of the hold window.
    always @(*) begin
        if (test_seen) begin
            cover (change && !scan_en && running && phase == 4'b0011);
            cover (change && !scan_en && running && phase == 4'b0110);
            cover (change && !scan_en && running && phase == 4'b1100);
            cover (change && !scan_en && running && phase == 4'b1001);
            cover (change && scan_en && running && phase == 4'b1111 && phase_prev == 4'b0000);
            cover (change && scan_en && running && phase == 4'b1111 && phase_prev == 4'b1111);
            cover (change && scan_en && running && phase == 4'b0000 && phase_prev == 4'b1111);
            cover (change && scan_en && running && phase == 4'b0000 && phase_prev == 4'b0000);
            cover (change && from_change && since == 6'sd1);
            cover (change && from_change && since == 6'sd2);
            cover (change && from_change && since == 6'sd3);
            cover (change && from_change && since == 6'sd4);
            cover (change && from_change && since == 6'sd5);
            cover (change && from_change && since == 6'sd6);
            cover (change && from_change && since == 6'sd7);
            cover (change && from_change && since == 6'sd8);
        end
    end

endmodule
