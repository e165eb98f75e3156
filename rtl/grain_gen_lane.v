// ===========================================================================
// grain_gen_lane.v - one multiply-accumulate lane of the generator
// ===========================================================================

module grain_gen_lane #(
    parameter INDEX = 0
) (
    input  wire        clk_issue,
    input  wire        clk_read,
    input  wire        clk_mult,
    input  wire        clk_acc,
    input  wire [5:0]  base,
    input  wire        first_issue,
    input  wire        first_acc,
    input  wire [15:0] operand,
    output wire [15:0] q_value,
    output wire [7:0]  p_value
);

    localparam [5:0] OFFSET = INDEX[5:0];

    // Output position n within the line; the round's base holds from its
    // first issue to its last
    wire [5:0] position;

    assign position = base + OFFSET;

    // Phase m = (2n+1)k mod 256, stepped once per issued k
    reg [7:0] phase;

    always @(posedge clk_issue) begin
        if (first_issue)
            phase <= 8'd0;
        else
            phase <= phase + {1'b0, position, 1'b1};
    end

    // Transform entry
    wire [7:0] cosine_next;
    reg  [7:0] cosine;

    grain_gen_cosine u_cosine (
        .phase (phase),
        .value (cosine_next)
    );

    always @(posedge clk_read) begin
        cosine <= cosine_next;
    end

    // Product, within 22 bits because |Q| <= 23,040 and |T| <= 90
    wire signed [21:0] product_next;
    reg         [21:0] product;

    assign product_next = $signed(operand) * $signed(cosine);

    always @(posedge clk_mult) begin
        product <= product_next;
    end

    // Accumulate, seeded with the rounding constant of rs(x, 9)
    reg [27:0] sum;

    always @(posedge clk_acc) begin
        if (first_acc)
            sum <= 28'd256 + {{6{product[21]}}, product};
        else
            sum <= sum + {{6{product[21]}}, product};
    end

    // Results
    wire in_range;

    assign in_range = (sum[27:16] == 12'h000) | (sum[27:16] == 12'hfff);
    assign q_value  = sum[24:9];
    assign p_value  = in_range ? sum[16:9] : (sum[27] ? 8'h80 : 8'h7f);

endmodule
