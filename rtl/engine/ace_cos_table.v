// Cosine of 2*pi*k/128 scaled by 1024 and rounded, as sign and magnitude from a quarter-wave table.
module ace_cos_table (
    input  wire [6:0]  index,
    output wire        negative,
    output reg  [10:0] magnitude
);

    wire [1:0]  quadrant = index[6:5];
    wire [4:0]  offset   = index[4:0];
    wire [5:0]  point    = quadrant[0] ? (6'd32 - {1'b0, offset}) : {1'b0, offset};

    // QUARTER WAVE
    always @(*) begin
        case (point)
            6'd0:  magnitude = 11'd1024;
            6'd1:  magnitude = 11'd1023;
            6'd2:  magnitude = 11'd1019;
            6'd3:  magnitude = 11'd1013;
            6'd4:  magnitude = 11'd1004;
            6'd5:  magnitude = 11'd993;
            6'd6:  magnitude = 11'd980;
            6'd7:  magnitude = 11'd964;
            6'd8:  magnitude = 11'd946;
            6'd9:  magnitude = 11'd926;
            6'd10: magnitude = 11'd903;
            6'd11: magnitude = 11'd878;
            6'd12: magnitude = 11'd851;
            6'd13: magnitude = 11'd822;
            6'd14: magnitude = 11'd792;
            6'd15: magnitude = 11'd759;
            6'd16: magnitude = 11'd724;
            6'd17: magnitude = 11'd688;
            6'd18: magnitude = 11'd650;
            6'd19: magnitude = 11'd610;
            6'd20: magnitude = 11'd569;
            6'd21: magnitude = 11'd526;
            6'd22: magnitude = 11'd483;
            6'd23: magnitude = 11'd438;
            6'd24: magnitude = 11'd392;
            6'd25: magnitude = 11'd345;
            6'd26: magnitude = 11'd297;
            6'd27: magnitude = 11'd249;
            6'd28: magnitude = 11'd200;
            6'd29: magnitude = 11'd150;
            6'd30: magnitude = 11'd100;
            6'd31: magnitude = 11'd50;
            6'd32: magnitude = 11'd0;
            default: magnitude = 11'd0;
        endcase
    end

    assign negative = quadrant[1] ^ quadrant[0];

endmodule
