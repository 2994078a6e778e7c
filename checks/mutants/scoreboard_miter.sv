module scoreboard_miter (
    input  wire        clk,
    input  wire        reset,
    input  wire [3:0]  write_pointer,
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
    input  wire        release_valid,
    input  wire [1:0]  release_plane,
    input  wire [15:0] release_above_mask,
    input  wire [15:0] release_left_mask
);

    wire [3:0] original_claim_pointer;
    wire [3:0] mutant_claim_pointer;
    wire       original_probe_fault;
    wire       mutant_probe_fault;

    scoreboard u_original (
        .clk(clk), .reset(reset), .test_mode(1'b0),
        .write_pointer(write_pointer), .claim_pointer(original_claim_pointer),
        .claim_neighbor(claim_neighbor), .claim_plane(claim_plane), .claim_left(claim_left),
        .claim_mask(claim_mask), .claim_readers(claim_readers),
        .written_valid(written_valid), .written_plane(written_plane), .written_left(written_left),
        .written_mask(written_mask),
        .probe_plane(probe_plane), .probe_above(probe_above), .probe_above_span(probe_above_span),
        .probe_left(probe_left), .probe_left_span(probe_left_span), .probe_fault(original_probe_fault),
        .release_valid(release_valid), .release_plane(release_plane),
        .release_above_mask(release_above_mask), .release_left_mask(release_left_mask)
    );

    scoreboard_mutant u_mutant (
        .clk(clk), .reset(reset), .test_mode(1'b0),
        .write_pointer(write_pointer), .claim_pointer(mutant_claim_pointer),
        .claim_neighbor(claim_neighbor), .claim_plane(claim_plane), .claim_left(claim_left),
        .claim_mask(claim_mask), .claim_readers(claim_readers),
        .written_valid(written_valid), .written_plane(written_plane), .written_left(written_left),
        .written_mask(written_mask),
        .probe_plane(probe_plane), .probe_above(probe_above), .probe_above_span(probe_above_span),
        .probe_left(probe_left), .probe_left_span(probe_left_span), .probe_fault(mutant_probe_fault),
        .release_valid(release_valid), .release_plane(release_plane),
        .release_above_mask(release_above_mask), .release_left_mask(release_left_mask)
    );

    // chroma above claims come with one reader, as job_queue_readers proves
    always @* begin
        if (claim_neighbor && (claim_plane != 2'd0) && !claim_left)
            assume (claim_readers == 4'd1);
    end

    always @* begin
        assert (original_claim_pointer == mutant_claim_pointer);
        assert (original_probe_fault == mutant_probe_fault);
    end

`ifndef PORTS_ONLY
    // induction strengthening: the copies agree but for the mutated count
    always @* begin
        assert (u_original.check_phase == u_mutant.check_phase);
        assert (u_original.held_neighbor == u_mutant.held_neighbor);
        assert (u_original.held_plane == u_mutant.held_plane);
        assert (u_original.held_left == u_mutant.held_left);
        assert (u_original.held_mask == u_mutant.held_mask);
        assert (u_original.held_readers == u_mutant.held_readers);
        if (u_original.held_neighbor && (u_original.held_plane != 2'd0) && !u_original.held_left)
            assert (u_original.held_readers == 4'd1);
    end

    genvar b;
    genvar s;

    generate
        for (b = 0; b < 6; b = b + 1) begin : g_bank
            for (s = 0; s < ((b < 2) ? 8 : 16); s = s + 1) begin : g_span
                wire [1:0] original_state = u_original.g_bank[b].g_span[s].g_used.state;
                wire [1:0] mutant_state = u_mutant.g_bank[b].g_span[s].g_used.state;
                wire [3:0] original_readers = u_original.g_bank[b].g_span[s].g_used.readers;
                wire [3:0] mutant_readers = u_mutant.g_bank[b].g_span[s].g_used.readers;

                always @* begin
                    assert (original_state == mutant_state);
                    if (b < 2 || (b % 2 == 1)) begin
                        assert (original_readers == mutant_readers);
                    end else begin
                        // a chroma above span holds one reader until it is free
                        assert (original_readers == ((original_state == 2'd0) ? 4'd0 : 4'd1));
                        assert (mutant_readers == ((mutant_state == 2'd0) ? mutant_readers : 4'd1));
                        assert (mutant_readers <= 4'd1);
                    end
                end
            end
        end
    endgenerate
`endif

endmodule
