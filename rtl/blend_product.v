module blend_product (
    input  wire [9:0] current,
    input  wire [9:0] neighbor,
    input  wire [6:0] mask,
    output wire [15:0] sum,
    output wire [15:0] carry
);

    // mask * current + (64 - mask) * neighbor + 32, with 64 - mask taken as
    // ~mask[5:0] + 1 for masks below 64; a mask of 64 leaves 64 * current
    wire [14*16-1:0] terms;
    wire [10*16-1:0] level1;
    wire [7*16-1:0] level2;
    wire [5*16-1:0] level3;
    wire [4*16-1:0] level4;
    wire [3*16-1:0] level5;
    wire [2*16-1:0] level6;
    wire neighbor_on;

    assign neighbor_on = ~mask[6];

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : mask_bit
            assign terms[b*16 +: 16] = mask[b] ? ({6'd0, current} << b) : 16'd0;
            assign terms[(6+b)*16 +: 16] = (neighbor_on & ~mask[b]) ? ({6'd0, neighbor} << b) : 16'd0;
        end
    endgenerate

    assign terms[12*16 +: 16] = mask[6] ? {current, 6'd0} : {6'd0, neighbor};
    assign terms[13*16 +: 16] = 16'd32;

    carry_save_level #(.WIDTH(16), .ROWS(14)) u_level1 (.rows_in(terms), .rows_out(level1));
    carry_save_level #(.WIDTH(16), .ROWS(10)) u_level2 (.rows_in(level1), .rows_out(level2));
    carry_save_level #(.WIDTH(16), .ROWS(7)) u_level3 (.rows_in(level2), .rows_out(level3));
    carry_save_level #(.WIDTH(16), .ROWS(5)) u_level4 (.rows_in(level3), .rows_out(level4));
    carry_save_level #(.WIDTH(16), .ROWS(4)) u_level5 (.rows_in(level4), .rows_out(level5));
    carry_save_level #(.WIDTH(16), .ROWS(3)) u_level6 (.rows_in(level5), .rows_out(level6));

    assign sum = level6[0 +: 16];
    assign carry = level6[16 +: 16];

endmodule
