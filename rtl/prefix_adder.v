module prefix_adder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    // Kogge-Stone carry tree, written out so that synthesis keeps log depth
    localparam LEVELS = $clog2(WIDTH);

    wire [(LEVELS+1)*WIDTH-1:0] generate_bits;
    wire [(LEVELS+1)*WIDTH-1:0] propagate_bits;
    wire [WIDTH-1:0] half_sum;
    wire [WIDTH-1:0] carries;

    assign half_sum = a ^ b;
    assign generate_bits[0 +: WIDTH] = a & b;
    assign propagate_bits[0 +: WIDTH] = half_sum;

    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tree
            for (i = 0; i < WIDTH; i = i + 1) begin : bit_position
                if (i >= (1 << level)) begin : combine
                    assign generate_bits[(level+1)*WIDTH+i] = generate_bits[level*WIDTH+i] | (propagate_bits[level*WIDTH+i] & generate_bits[level*WIDTH+i-(1<<level)]);
                    assign propagate_bits[(level+1)*WIDTH+i] = propagate_bits[level*WIDTH+i] & propagate_bits[level*WIDTH+i-(1<<level)];
                end else begin : pass
                    assign generate_bits[(level+1)*WIDTH+i] = generate_bits[level*WIDTH+i];
                    assign propagate_bits[(level+1)*WIDTH+i] = propagate_bits[level*WIDTH+i];
                end
            end
        end
    endgenerate

    assign carries = {generate_bits[LEVELS*WIDTH +: WIDTH-1], 1'b0};
    assign sum = half_sum ^ carries;

endmodule
