module job_queue_readers (
    input  wire         clk,
    input  wire         reset,
    input  wire         s_job_tvalid,
    input  wire [84:0]  s_job_tdata,
    input  wire         s_job_tlast,
    input  wire         job_enable,
    input  wire         obmc_enable,
    input  wire         retire,
    input  wire [2:0]   request_walk_index,
    input  wire [2:0]   data_walk_index,
    input  wire [2:0]   address_index,
    input  wire         address_pass,
    input  wire [2:0]   offset_index,
    input  wire         offset_pass,
    input  wire [2:0]   filter_index,
    input  wire [2:0]   claim_index,
    input  wire [2:0]   read_index,
    input  wire [2:0]   park_index,
    input  wire [2:0]   out_index,
    input  wire         test_mode
);

    wire        claim_neighbor;
    wire [1:0]  claim_plane;
    wire        claim_left;
    wire [3:0]  claim_readers;

    job_queue u_queue (
        .clk(clk),
        .reset(reset),
        .s_job_tvalid(s_job_tvalid),
        .s_job_tdata(s_job_tdata),
        .s_job_tlast(s_job_tlast),
        .job_enable(job_enable),
        .obmc_enable(obmc_enable),
        .retire(retire),
        .request_walk_index(request_walk_index),
        .data_walk_index(data_walk_index),
        .address_index(address_index),
        .address_pass(address_pass),
        .offset_index(offset_index),
        .offset_pass(offset_pass),
        .filter_index(filter_index),
        .claim_index(claim_index),
        .read_index(read_index),
        .park_index(park_index),
        .out_index(out_index),
        .test_mode(test_mode),
        .claim_neighbor(claim_neighbor),
        .claim_plane(claim_plane),
        .claim_left(claim_left),
        .claim_readers(claim_readers)
    );

    // a chroma above claim has one reader, the strip that blends the span
    wire chroma_claim = claim_neighbor && (claim_plane != 2'd0) && !claim_left;

    always @* begin
        if (chroma_claim)
            assert (claim_readers == 4'd1);
    end

    // the same holds for every table entry, which makes it inductive
    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_entry
            wire [244:0] stored = u_queue.g_entry[g].stored;

            always @* begin
                if ((stored[32 +: 2] != 2'd0) && (stored[41 +: 2] != 2'd0) && (stored[32 +: 2] != 2'd2))
                    assert (stored[239 +: 4] == 4'd1);
            end
        end
    endgenerate

endmodule
