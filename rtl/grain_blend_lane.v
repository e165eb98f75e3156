// ===========================================================================
// grain_blend_lane.v - grain scale, round and sample clip
// ===========================================================================

module grain_blend_lane (
    input  wire        clk,
    input  wire [7:0]  grain,
    input  wire [7:0]  scale,
    input  wire [3:0]  shift,
    input  wire [14:0] round,
    input  wire [9:0]  sample,
    input  wire [9:0]  low,
    input  wire [9:0]  high,
    output wire [9:0]  result
);

    // -----------------------------------------------------------------------
    // Multiply, first stage
    // -----------------------------------------------------------------------

    // grain (signed) times each half of the unsigned scale
    wire signed [7:0]  grain_signed = grain;
    wire signed [4:0]  scale_low    = {1'b0, scale[3:0]};
    wire signed [4:0]  scale_high   = {1'b0, scale[7:4]};

    reg  signed [11:0] product_low;
    reg  signed [11:0] product_high;

    always @(posedge clk) begin
        product_low  <= grain_signed * scale_low;
        product_high <= grain_signed * scale_high;
    end

    // -----------------------------------------------------------------------
    // Multiply, second stage, with rounding shift
    // -----------------------------------------------------------------------

    wire signed [16:0] rounded = {product_high[11], product_high, 4'd0}
                               + {{5{product_low[11]}}, product_low}
                               + {2'd0, round};

    reg  signed [16:0] noise;

    always @(posedge clk) begin
        noise <= rounded >>> shift;
    end

    // -----------------------------------------------------------------------
    // Add and clip
    // -----------------------------------------------------------------------

    wire signed [17:0] total     = {8'd0, sample} + {noise[16], noise};
    wire signed [17:0] low_wide  = {8'd0, low};
    wire signed [17:0] high_wide = {8'd0, high};

    // min(max(total, low), high), also for low above high
    wire below      = total < low_wide;
    wire above      = total > high_wide;
    wire low_over   = low > high;

    assign result = below ? (low_over ? high : low) : (above ? high : total[9:0]);

endmodule
