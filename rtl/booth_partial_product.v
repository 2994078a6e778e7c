module booth_partial_product #(
    parameter IN_WIDTH = 11,
    parameter WIDTH = 19,
    parameter SHIFT = 0,
    parameter NEGATIVE = 1,
    parameter SIGN_VARIES = 1
) (
    input  wire [IN_WIDTH-1:0] multiplicand,
    input  wire [2:0] digit,
    output wire [WIDTH-1:0] row,
    output wire negate
);

    localparam SIGN_POSITION = SHIFT + IN_WIDTH;

    wire one;
    wire two;
    wire [IN_WIDTH:0] magnitude;
    wire [IN_WIDTH:0] selected;

    // radix-4 digit from multiplier bits 2k+1, 2k, 2k-1
    assign one = digit[1] ^ digit[0];
    assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);

    // a digit that the tables never make negative has its sign logic dropped
    generate
        if (NEGATIVE) begin : signed_digit
            assign negate = digit[2] & ~(digit[1] & digit[0]);
        end else begin : positive_digit
            assign negate = 1'b0;
        end
    endgenerate

    assign magnitude = two ? {multiplicand, 1'b0} : (one ? {multiplicand[IN_WIDTH-1], multiplicand} : {(IN_WIDTH+1){1'b0}});

    // ones' complement here, the +1 goes into a free bit of another row
    assign selected = magnitude ^ {(IN_WIDTH+1){negate}};

    // the sign is carried as its inverse at the top of the row instead of an
    // extension, and the parent adds the matching constant once per lane
    generate
        if (SIGN_VARIES && SIGN_POSITION < WIDTH) begin : inverted_sign
            wire [WIDTH-1:0] compact;
            assign compact = {{(WIDTH-IN_WIDTH-1){1'b0}}, ~selected[IN_WIDTH], selected[IN_WIDTH-1:0]};
            assign row = compact << SHIFT;
        end else begin : plain
            wire [WIDTH+IN_WIDTH:0] wide;
            assign wide = {{WIDTH{1'b0}}, selected} << SHIFT;
            assign row = wide[WIDTH-1:0];
        end
    endgenerate

endmodule
