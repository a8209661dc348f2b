// Second difference COS[k] - 2 COS[k-1] + COS[k-2] of the cosine table, as sign and magnitude.
module ace_cos_curve (
    input  wire [6:0] index,
    output wire       negative,
    output wire [1:0] magnitude
);

    reg [2:0] half;

    // HALF WAVE
    // The second half of the table is the first one negated.
    always @(*) begin
        case (index[5:0])
            6'd0:  half = 3'b111;
            6'd1:  half = 3'b110;
            6'd2:  half = 3'b111;
            6'd3:  half = 3'b110;
            6'd4:  half = 3'b111;
            6'd5:  half = 3'b110;
            6'd6:  half = 3'b110;
            6'd7:  half = 3'b111;
            6'd8:  half = 3'b110;
            6'd9:  half = 3'b110;
            6'd10: half = 3'b111;
            6'd11: half = 3'b110;
            6'd12: half = 3'b110;
            6'd13: half = 3'b110;
            6'd14: half = 3'b101;
            6'd15: half = 3'b111;
            6'd16: half = 3'b110;
            6'd17: half = 3'b101;
            6'd18: half = 3'b110;
            6'd19: half = 3'b110;
            6'd20: half = 3'b101;
            6'd21: half = 3'b110;
            6'd22: half = 3'b000;
            6'd23: half = 3'b110;
            6'd24: half = 3'b101;
            6'd25: half = 3'b101;
            6'd26: half = 3'b101;
            6'd27: half = 3'b000;
            6'd28: half = 3'b101;
            6'd29: half = 3'b101;
            6'd30: half = 3'b000;
            6'd31: half = 3'b000;
            6'd32: half = 3'b000;
            6'd33: half = 3'b000;
            6'd34: half = 3'b000;
            6'd35: half = 3'b000;
            6'd36: half = 3'b000;
            6'd37: half = 3'b001;
            6'd38: half = 3'b001;
            6'd39: half = 3'b000;
            6'd40: half = 3'b001;
            6'd41: half = 3'b001;
            6'd42: half = 3'b001;
            6'd43: half = 3'b010;
            6'd44: half = 3'b000;
            6'd45: half = 3'b010;
            6'd46: half = 3'b001;
            6'd47: half = 3'b010;
            6'd48: half = 3'b010;
            6'd49: half = 3'b001;
            6'd50: half = 3'b010;
            6'd51: half = 3'b011;
            6'd52: half = 3'b001;
            6'd53: half = 3'b010;
            6'd54: half = 3'b010;
            6'd55: half = 3'b010;
            6'd56: half = 3'b011;
            6'd57: half = 3'b010;
            6'd58: half = 3'b010;
            6'd59: half = 3'b011;
            6'd60: half = 3'b010;
            6'd61: half = 3'b010;
            6'd62: half = 3'b011;
            6'd63: half = 3'b010;
            default: half = 3'b000;
        endcase
    end

    assign negative = (half[1:0] != 2'd0) & (half[2] ^ index[6]);
    assign magnitude = half[1:0];

endmodule
