module carry_save_level #(
    parameter WIDTH = 16,
    parameter ROWS = 3
) (
    input  wire [WIDTH*ROWS-1:0] rows_in,
    output wire [WIDTH*(2*(ROWS/3)+ROWS%3)-1:0] rows_out
);

    localparam GROUPS = ROWS / 3;
    localparam SPARE = ROWS % 3;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            carry_save_adder #(
                .WIDTH(WIDTH)
            ) u_adder (
                .a(rows_in[(3*g)*WIDTH +: WIDTH]),
                .b(rows_in[(3*g+1)*WIDTH +: WIDTH]),
                .c(rows_in[(3*g+2)*WIDTH +: WIDTH]),
                .sum(rows_out[(2*g)*WIDTH +: WIDTH]),
                .carry(rows_out[(2*g+1)*WIDTH +: WIDTH])
            );
        end
        for (g = 0; g < SPARE; g = g + 1) begin : spare
            assign rows_out[(2*GROUPS+g)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+g)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
