// ===========================================================================
// grain_gen_cosine.v - transform matrix entry from its phase
// ===========================================================================

module grain_gen_cosine (
    input  wire [7:0] phase,
    output wire [7:0] value
);

    // Quadrant fold
    wire [5:0] index;
    wire       negative;

    assign index    = phase[6] ? (6'd0 - phase[5:0]) : phase[5:0];
    assign negative = phase[7] ^ phase[6];

    // Magnitude table. Entry 0 serves phase 0, which only k = 0 gives.
    reg [6:0] magnitude;

    always @(*) begin
        case (index)
            6'd0:    magnitude = 7'd64;
            6'd1:    magnitude = 7'd90;
            6'd2:    magnitude = 7'd90;
            6'd3:    magnitude = 7'd90;
            6'd4:    magnitude = 7'd90;
            6'd5:    magnitude = 7'd90;
            6'd6:    magnitude = 7'd90;
            6'd7:    magnitude = 7'd89;
            6'd8:    magnitude = 7'd89;
            6'd9:    magnitude = 7'd88;
            6'd10:   magnitude = 7'd88;
            6'd11:   magnitude = 7'd87;
            6'd12:   magnitude = 7'd87;
            6'd13:   magnitude = 7'd86;
            6'd14:   magnitude = 7'd85;
            6'd15:   magnitude = 7'd84;
            6'd16:   magnitude = 7'd84;
            6'd17:   magnitude = 7'd83;
            6'd18:   magnitude = 7'd82;
            6'd19:   magnitude = 7'd81;
            6'd20:   magnitude = 7'd80;
            6'd21:   magnitude = 7'd79;
            6'd22:   magnitude = 7'd78;
            6'd23:   magnitude = 7'd76;
            6'd24:   magnitude = 7'd75;
            6'd25:   magnitude = 7'd74;
            6'd26:   magnitude = 7'd73;
            6'd27:   magnitude = 7'd71;
            6'd28:   magnitude = 7'd70;
            6'd29:   magnitude = 7'd69;
            6'd30:   magnitude = 7'd67;
            6'd31:   magnitude = 7'd66;
            6'd32:   magnitude = 7'd64;
            6'd33:   magnitude = 7'd62;
            6'd34:   magnitude = 7'd61;
            6'd35:   magnitude = 7'd59;
            6'd36:   magnitude = 7'd57;
            6'd37:   magnitude = 7'd56;
            6'd38:   magnitude = 7'd54;
            6'd39:   magnitude = 7'd52;
            6'd40:   magnitude = 7'd50;
            6'd41:   magnitude = 7'd48;
            6'd42:   magnitude = 7'd47;
            6'd43:   magnitude = 7'd45;
            6'd44:   magnitude = 7'd43;
            6'd45:   magnitude = 7'd41;
            6'd46:   magnitude = 7'd39;
            6'd47:   magnitude = 7'd37;
            6'd48:   magnitude = 7'd35;
            6'd49:   magnitude = 7'd33;
            6'd50:   magnitude = 7'd30;
            6'd51:   magnitude = 7'd28;
            6'd52:   magnitude = 7'd26;
            6'd53:   magnitude = 7'd24;
            6'd54:   magnitude = 7'd22;
            6'd55:   magnitude = 7'd20;
            6'd56:   magnitude = 7'd18;
            6'd57:   magnitude = 7'd15;
            6'd58:   magnitude = 7'd13;
            6'd59:   magnitude = 7'd11;
            6'd60:   magnitude = 7'd9;
            6'd61:   magnitude = 7'd7;
            6'd62:   magnitude = 7'd4;
            default: magnitude = 7'd2;
        endcase
    end

    // Sign
    assign value = negative ? (8'd0 - {1'b0, magnitude}) : {1'b0, magnitude};

endmodule
