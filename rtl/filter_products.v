module filter_products #(
    parameter SAMPLE_WIDTH = 10,
    parameter SAMPLE_SIGNED = 0,
    parameter WIDTH = 19
) (
    input  wire [8*SAMPLE_WIDTH-1:0] samples,
    input  wire [71:0] coeff,
    output wire [27*WIDTH-1:0] rows,
    output wire [WIDTH-1:0] offset
);

    localparam IN_WIDTH = SAMPLE_SIGNED ? SAMPLE_WIDTH : SAMPLE_WIDTH + 1;

    // radix-4 digits per tap, from the tap ranges of the filter tables:
    // taps 0 and 7 lie in [-4, 0], taps 1 and 6 in [-4, 12], taps 2 and 5
    // in [-24, 32], tap 3 in [8, 128] and tap 4 in [0, 127]
    function integer digits;
        input integer tap;
        begin
            case (tap)
                0: digits = 2;
                1: digits = 3;
                2: digits = 4;
                3: digits = 5;
                4: digits = 4;
                5: digits = 4;
                6: digits = 3;
                default: digits = 2;
            endcase
        end
    endfunction

    // rows are ordered by weight so that each adder level sees rows of one span
    function integer row_index;
        input integer tap;
        input integer digit;
        integer t;
        integer d;
        begin
            row_index = 0;
            for (d = 0; d < digit; d = d + 1)
                for (t = 0; t < 8; t = t + 1)
                    if (digits(t) > d)
                        row_index = row_index + 1;
            for (t = 0; t < tap; t = t + 1)
                if (digits(t) > digit)
                    row_index = row_index + 1;
        end
    endfunction

    // rows whose sign is not always zero
    function sign_varies;
        input integer tap;
        input integer digit;
        begin
            sign_varies = SAMPLE_SIGNED || digit < digits(tap) - 1 || tap == 0 || tap == 7;
        end
    endfunction

    // sum of the constants that stand in for the rows' sign extensions
    function [WIDTH-1:0] sign_offset;
        input integer taps;
        integer t;
        integer d;
        begin
            sign_offset = {WIDTH{1'b0}};
            for (t = 0; t < taps; t = t + 1)
                for (d = 0; d < digits(t); d = d + 1)
                    if (sign_varies(t, d) && 2 * d + IN_WIDTH < WIDTH)
                        sign_offset = sign_offset - ({{(WIDTH-1){1'b0}}, 1'b1} << (2 * d + IN_WIDTH));
        end
    endfunction

    assign offset = sign_offset(8);

    wire [27*WIDTH-1:0] raw_rows;
    wire [26:0] negates;

    genvar j;
    genvar k;
    generate
        for (j = 0; j < 8; j = j + 1) begin : tap
            wire [IN_WIDTH-1:0] multiplicand;
            wire [10:0] multiplier;

            if (SAMPLE_SIGNED) begin : signed_sample
                assign multiplicand = samples[j*SAMPLE_WIDTH +: SAMPLE_WIDTH];
            end else begin : unsigned_sample
                assign multiplicand = {1'b0, samples[j*SAMPLE_WIDTH +: SAMPLE_WIDTH]};
            end
            assign multiplier = {coeff[j*9+8], coeff[j*9 +: 9], 1'b0};

            for (k = 0; k < digits(j); k = k + 1) begin : digit
                localparam INDEX = row_index(j, k);
                wire [WIDTH-1:0] correction;
                wire [WIDTH-1:0] spare;

                booth_partial_product #(
                    .IN_WIDTH(IN_WIDTH),
                    .WIDTH(WIDTH),
                    .SHIFT(2*k),
                    .NEGATIVE((k < digits(j) - 1) || j == 0 || j == 7),
                    .SIGN_VARIES(sign_varies(j, k))
                ) u_product (
                    .multiplicand(multiplicand),
                    .digit(multiplier[2*k +: 3]),
                    .row(raw_rows[INDEX*WIDTH +: WIDTH]),
                    .negate(negates[INDEX])
                );

                // +1 of the digit below lands in this row's empty low bits
                if (k == 0) begin : first_digit
                    assign correction = {WIDTH{1'b0}};
                end else begin : later_digit
                    assign correction = {{(WIDTH-1){1'b0}}, negates[row_index(j, k-1)]} << (2*k-2);
                end

                // the top digits of taps 0 and 7 take their +1 in the fourth rows of taps 2 and 5
                if (k == 3 && j == 2) begin : spare_tap0
                    assign spare = {{(WIDTH-1){1'b0}}, negates[row_index(0, 1)]} << 2;
                end else if (k == 3 && j == 5) begin : spare_tap7
                    assign spare = {{(WIDTH-1){1'b0}}, negates[row_index(7, 1)]} << 2;
                end else begin : no_spare
                    assign spare = {WIDTH{1'b0}};
                end

                assign rows[INDEX*WIDTH +: WIDTH] = raw_rows[INDEX*WIDTH +: WIDTH] | correction | spare;
            end
        end
    endgenerate

endmodule
