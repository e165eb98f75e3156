// ===========================================================================
// grain_offset.v - per-component offset generators and band state
// ===========================================================================

module grain_offset (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adv,

    input  wire        blk_valid,
    input  wire [1:0]  blk_comp,
    input  wire        blk_sop,
    input  wire        blk_end,
    input  wire [15:0] cur_seed,

    output reg  [5:0]  off_row,
    output reg  [1:0]  off_word,
    output reg         off_half,
    output reg         off_left
);

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    reg  [15:0] state   [0:2];
    reg  [15:0] band    [0:2];
    reg  [1:0]  stripe  [0:2];
    reg  [15:0] area_word;
    reg  [1:0]  block_k;
    reg         stripe_start;

    wire [1:0]  comp  = blk_comp[1] ? 2'd2 : blk_comp;
    wire        start = stripe_start | blk_sop;
    wire [1:0]  k     = start ? 2'd0 : block_k;

    // -----------------------------------------------------------------------
    // Picture seeds
    // -----------------------------------------------------------------------

    wire [15:0] seed_word  [0:2];
    wire [15:0] state_now  [0:2];
    wire [15:0] band_now   [0:2];
    wire [1:0]  stripe_now [0:2];

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_seed
            localparam [1:0] COMP = index;

            wire [15:0] mixed = cur_seed ^ {COMP, 14'd0};

            // a zero seed is loaded as 1
            assign seed_word[index]  = (mixed == 16'd0) ? 16'd1 : mixed;
            assign state_now[index]  = blk_sop ? seed_word[index] : state[index];
            assign band_now[index]   = blk_sop ? seed_word[index] : band[index];
            assign stripe_now[index] = blk_sop ? 2'd0 : stripe[index];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Step of the block's component
    // -----------------------------------------------------------------------

    wire [15:0] state_sel  = comp[1] ? state_now[2]  : (comp[0] ? state_now[1]  : state_now[0]);
    wire [15:0] band_sel   = comp[1] ? band_now[2]   : (comp[0] ? band_now[1]   : band_now[0]);
    wire [1:0]  stripe_sel = comp[1] ? stripe_now[2] : (comp[0] ? stripe_now[1] : stripe_now[0]);

    // band start saves the state, later stripes of the band restore it
    wire        restore    = start & (stripe_sel != 2'd0);
    wire [15:0] state_base = restore ? band_sel : state_sel;
    wire [15:0] band_next  = (start & ~restore) ? state_sel : band_sel;
    wire [15:0] stepped    = {state_base[14:0], state_base[15] ^ state_base[14] ^ state_base[12] ^ state_base[3]};
    wire        new_area   = (k == 2'd0);
    wire [15:0] word       = new_area ? stepped : area_word;
    wire [2:0]  column     = word[2:0] + {1'b0, k};

    always @(posedge clk) begin
        if (!rst_n) begin
            stripe_start <= 1'b1;
        end else if (adv && blk_valid) begin
            stripe_start <= blk_end;
        end
    end

    generate
        for (index = 0; index < 3; index = index + 1) begin : g_state
            localparam [1:0] COMP = index;

            always @(posedge clk) begin
                if (adv && blk_valid) begin
                    if (comp == COMP) begin
                        state[index]  <= new_area ? stepped : state_base;
                        band[index]   <= band_next;
                        stripe[index] <= stripe_sel + {1'b0, blk_end};
                    end else if (blk_sop) begin
                        state[index]  <= seed_word[index];
                        band[index]   <= seed_word[index];
                        stripe[index] <= 2'd0;
                    end
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Block offset
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (adv && blk_valid) begin
            area_word <= word;
            block_k   <= k + 2'd1;
            off_row   <= word[8:3] + {stripe_sel, 3'd0};
            off_word  <= column[2:1];
            off_half  <= column[0];
            off_left  <= ~start;
        end
    end

endmodule
