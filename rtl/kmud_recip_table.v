// Reciprocal mantissas, round(2^19 / (32 + i)) for i = 0 to 31
module kmud_recip_table (
    input  wire [4:0]  index,
    output wire [14:0] value
);

    // Entry 0 is the least significant
    localparam [479:0] ENTRIES = {
        15'd8322,  15'd8456,  15'd8595,  15'd8738,  15'd8886,  15'd9039,  15'd9198,  15'd9362,
        15'd9533,  15'd9709,  15'd9892,  15'd10082, 15'd10280, 15'd10486, 15'd10700, 15'd10923,
        15'd11155, 15'd11398, 15'd11651, 15'd11916, 15'd12193, 15'd12483, 15'd12788, 15'd13107,
        15'd13443, 15'd13797, 15'd14170, 15'd14564, 15'd14980, 15'd15420, 15'd15888, 15'd16384
    };

    assign value = ENTRIES[15 * index +: 15];

endmodule
