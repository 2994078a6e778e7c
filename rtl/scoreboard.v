module scoreboard (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,

    input  wire [3:0]  write_pointer,
    output reg  [3:0]  claim_pointer,
    input  wire        claim_neighbor,
    input  wire [1:0]  claim_plane,
    input  wire        claim_left,
    input  wire [15:0] claim_mask,
    input  wire [3:0]  claim_readers,

    input  wire        written_valid,
    input  wire [1:0]  written_plane,
    input  wire        written_left,
    input  wire [15:0] written_mask,

    input  wire [1:0]  probe_plane,
    input  wire        probe_above,
    input  wire [3:0]  probe_above_span,
    input  wire        probe_left,
    input  wire [3:0]  probe_left_span,
    output reg         probe_fault,

    input  wire        release_valid,
    input  wire [1:0]  release_plane,
    input  wire [15:0] release_above_mask,
    input  wire [15:0] release_left_mask
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] WRITING = 2'd1;
    localparam [1:0] READY   = 2'd2;
    localparam [1:0] READING = 2'd3;

    // claim walk, one table entry every two cycles
    reg         check_phase;
    reg         held_neighbor;
    reg  [1:0]  held_plane;
    reg         held_left;
    reg  [15:0] held_mask;
    reg  [3:0]  held_readers;

    wire [95:0] free_vector;
    wire [2:0]  held_bank = {held_plane, held_left};
    wire [15:0] held_free = (held_bank < 3'd6) ? free_vector[held_bank*16 +: 16] : 16'd0;
    wire        held_clear = ((held_mask & ~held_free) == 16'd0);
    wire        claim_grant = check_phase && held_neighbor && held_clear;
    wire        claim_advance = check_phase && (!held_neighbor || held_clear);
    wire        claim_fetch = !check_phase && (claim_pointer != write_pointer);

    always @(posedge clk) begin
        if (reset) begin
            claim_pointer <= 4'd0;
            check_phase <= 1'b0;
        end else begin
            if (claim_fetch)
                check_phase <= 1'b1;
            else if (claim_advance)
                check_phase <= 1'b0;
            if (claim_advance)
                claim_pointer <= claim_pointer + 4'd1;
        end
    end

    wire held_clk;

    clock_gate u_held_gate (
        .clk(clk),
        .enable(claim_fetch),
        .test_enable(test_mode),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        held_neighbor <= claim_neighbor;
        held_plane <= claim_plane;
        held_left <= claim_left;
        held_mask <= claim_mask;
        held_readers <= claim_readers;
    end

    // span state per bank: luma above, luma left, Cb above, Cb left, Cr above, Cr left
    wire [95:0] probe_hit_vector;
    wire [95:0] probe_read_vector;

    genvar b;
    genvar s;

    generate
        for (b = 0; b < 6; b = b + 1) begin : g_bank
            localparam SPANS = (b < 2) ? 8 : 16;
            localparam [1:0] PLANE = (b >= 4) ? 2'd2 : ((b >= 2) ? 2'd1 : 2'd0);
            localparam [0:0] SIDE = (b % 2 == 1) ? 1'b1 : 1'b0;

            wire [15:0] claim_set = (claim_grant && (held_bank == b)) ? held_mask : 16'd0;
            wire [15:0] written_set = (written_valid && (written_plane == PLANE) && (written_left == SIDE)) ? written_mask : 16'd0;
            wire [15:0] release_set = (release_valid && (release_plane == PLANE)) ? (SIDE ? release_left_mask : release_above_mask) : 16'd0;
            wire        probe_on = (probe_plane == PLANE) && (SIDE ? probe_left : probe_above);
            wire [3:0]  probe_span = SIDE ? probe_left_span : probe_above_span;
            wire        bank_event = (claim_set != 16'd0) || (written_set != 16'd0) || (release_set != 16'd0) || probe_on;
            wire        bank_clk;

            clock_gate u_bank_gate (
                .clk(clk),
                .enable(bank_event | reset),
                .test_enable(test_mode),
                .gated_clk(bank_clk)
            );

            for (s = 0; s < 16; s = s + 1) begin : g_span
                if (s < SPANS) begin : g_used
                    reg [1:0] state;
                    reg [3:0] readers;
                    wire      probed = probe_on && (probe_span == s);

                    always @(posedge bank_clk) begin
                        if (reset) begin
                            state <= FREE;
                            readers <= 4'd0;
                        end else if (claim_set[s]) begin
                            state <= WRITING;
                            readers <= held_readers;
                        end else if (release_set[s] && (readers != 4'd0)) begin
                            readers <= readers - 4'd1;
                            if (readers == 4'd1)
                                state <= FREE;
                        end else if (written_set[s] && (state == WRITING)) begin
                            state <= READY;
                        end else if (probed && (state == READY)) begin
                            state <= READING;
                        end
                    end

                    assign free_vector[b*16+s] = (state == FREE);
                    assign probe_hit_vector[b*16+s] = probed;
                    assign probe_read_vector[b*16+s] = probed && ((state == READY) || (state == READING));
                end else begin : g_unused
                    assign free_vector[b*16+s] = 1'b1;
                    assign probe_hit_vector[b*16+s] = 1'b0;
                    assign probe_read_vector[b*16+s] = 1'b0;
                end
            end
        end
    endgenerate

    // a probe of an enabled span that has not been written is a fault
    wire [5:0] probe_bad;

    generate
        for (b = 0; b < 6; b = b + 1) begin : g_probe
            assign probe_bad[b] = (probe_hit_vector[b*16 +: 16] != 16'd0) && (probe_read_vector[b*16 +: 16] == 16'd0);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            probe_fault <= 1'b0;
        else
            probe_fault <= (probe_bad != 6'd0);
    end

endmodule
