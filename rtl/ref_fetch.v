module ref_fetch #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,

    output wire        request_valid,
    input  wire        ref_req_ready,
    output wire [47:0] request_address,
    input  wire        word_arrive,
    output wire        credit_return,
    output reg  [3:0]  cache_credits,

    input  wire [3:0]  claim_pointer,
    input  wire [3:0]  write_pointer,

    output wire [2:0]  request_walk_index,
    input  wire [6:0]  request_walk_width,
    input  wire [6:0]  request_walk_height,
    input  wire        request_walk_compound,
    input  wire        request_walk_center,
    input  wire        request_walk_piece,
    input  wire        request_walk_desc_last,

    output wire [2:0]  data_walk_index,
    input  wire [6:0]  data_walk_width,
    input  wire [6:0]  data_walk_height,
    input  wire        data_walk_compound,
    input  wire        data_walk_center,
    input  wire        data_walk_piece,
    input  wire        data_walk_desc_last,

    output wire [2:0]  address_index,
    output wire        address_pass,
    input  wire [14:0] address_column,
    input  wire [14:0] address_row,
    input  wire [2:0]  address_slot,
    input  wire [1:0]  address_plane,

    output wire [2:0]  offset_index,
    output wire        offset_pass,
    input  wire [3:0]  offset_column,
    input  wire [5:0]  offset_local_column,
    input  wire [5:0]  offset_local_row,

    input  wire        slot_available,
    output wire        reserve,

    output wire        word_valid,
    output wire [3:0]  word_offset,

    output wire [2:0]  filter_index,
    input  wire [3:0]  filter_htable0,
    input  wire [3:0]  filter_hphase0,
    input  wire [3:0]  filter_vtable0,
    input  wire [3:0]  filter_vphase0,
    input  wire [3:0]  filter_htable1,
    input  wire [3:0]  filter_hphase1,
    input  wire [3:0]  filter_vtable1,
    input  wire [3:0]  filter_vphase1,
    input  wire        filter_codec,
    input  wire        filter_depth,
    input  wire        filter_compound,
    output wire        coeff_row_valid,
    output wire        coeff_row_first,
    output wire        coeff_row_pass,
    output reg  [3:0]  coeff_htable0,
    output reg  [3:0]  coeff_hphase0,
    output reg  [3:0]  coeff_vtable0,
    output reg  [3:0]  coeff_vphase0,
    output reg  [3:0]  coeff_htable1,
    output reg  [3:0]  coeff_hphase1,
    output reg  [3:0]  coeff_vtable1,
    output reg  [3:0]  coeff_vphase1,
    output reg         coeff_codec,
    output reg         coeff_depth,
    output reg         coeff_compound,

    output wire [2:0]  read_index,
    output wire        read_lookup,
    input  wire        read_codec,
    input  wire        read_depth,
    input  wire        read_compound,
    input  wire        read_distance,
    input  wire [4:0]  read_weight,
    output wire        mix_row_valid,
    output wire        mix_store,
    output wire        mix_combine,
    output reg         mix_vp9,
    output reg         mix_distance,
    output reg  [4:0]  mix_weight0,
    output reg         mix_depth,
    output wire [3:0]  mix_row_index,

    output wire        park_read_valid,
    output wire        park_read_emit,
    output wire        park_read_strip_end,
    output wire [4:0]  park_read_row,
    output wire [5:0]  park_read_column,
    output wire [5:0]  park_read_unit_row,

    output wire [2:0]  park_index,
    output wire        park_write_valid,
    output wire        park_write_last,
    output wire [4:0]  park_write_row,
    output wire [3:0]  park_write_column,
    output wire [5:0]  park_write_unit_row,

    output wire        blend_valid,

    output wire [2:0]  out_index,
    output wire        out_valid,
    output wire [1:0]  out_row_index,
    output wire        out_push,
    output wire        out_last,
    output wire        retire
);

    // request walker
    wire       request_head_valid;
    wire [2:0] request_head_job;
    wire       request_head_pass;
    wire [5:0] request_head_x;
    wire [5:0] request_head_y;
    wire [4:0] request_head_last_row;
    wire       request_head_emit;
    wire       request_head_piece;
    wire       request_head_desc_last;
    wire       request_pop;

    strip_walker #(
        .LANES(LANES)
    ) u_request_walker (
        .clk(clk),
        .reset(reset),
        .test_mode(test_mode),
        .limit_pointer(claim_pointer),
        .walk_index(request_walk_index),
        .job_width(request_walk_width),
        .job_height(request_walk_height),
        .job_compound(request_walk_compound),
        .job_center(request_walk_center),
        .job_piece(request_walk_piece),
        .job_desc_last(request_walk_desc_last),
        .head_valid(request_head_valid),
        .head_job(request_head_job),
        .head_pass(request_head_pass),
        .head_x(request_head_x),
        .head_y(request_head_y),
        .head_last_row(request_head_last_row),
        .head_first(),
        .head_last(),
        .head_emit(request_head_emit),
        .head_piece(request_head_piece),
        .head_desc_last(request_head_desc_last),
        .pop(request_pop)
    );

    assign address_index = request_head_job;
    assign address_pass = request_head_pass;

    // first request of the head strip, prepared two cycles ahead: table read, then the strip offset
    reg         origin_valid;
    reg  [14:0] origin_column;
    reg  [14:0] origin_row;
    reg  [2:0]  origin_slot;
    reg  [1:0]  origin_plane;
    reg  [5:0]  origin_x;
    reg  [5:0]  origin_y;
    reg  [4:0]  origin_last_row;
    reg         origin_emit;
    reg         origin_piece;
    reg         origin_desc_last;
    wire        origin_clk;

    clock_gate u_origin_gate (
        .clk(clk),
        .enable(request_head_valid),
        .test_enable(test_mode),
        .gated_clk(origin_clk)
    );

    always @(posedge origin_clk) begin
        origin_column <= address_column;
        origin_row <= address_row;
        origin_slot <= address_slot;
        origin_plane <= address_plane;
        origin_x <= request_head_x;
        origin_y <= request_head_y;
        origin_last_row <= request_head_last_row;
        origin_emit <= request_head_emit;
        origin_piece <= request_head_piece;
        origin_desc_last <= request_head_desc_last;
    end

    reg         next_valid;
    reg  [10:0] next_column;
    reg  [14:0] next_row;
    reg  [2:0]  next_slot;
    reg  [1:0]  next_plane;
    reg  [4:0]  next_last_row;
    reg         next_emit;
    reg         next_piece;
    reg         next_desc_last;

    wire        column_carry = ({1'b0, origin_column[3:0]} + {1'b0, origin_x[3:0]}) > 5'd15;
    wire [10:0] request_column_word = origin_column[14:4] + {9'd0, origin_x[5:4]} + {10'd0, column_carry};
    wire [14:0] request_strip_row = origin_row + {9'd0, origin_y};
    wire        next_clk;

    clock_gate u_next_gate (
        .clk(clk),
        .enable(origin_valid),
        .test_enable(test_mode),
        .gated_clk(next_clk)
    );

    always @(posedge next_clk) begin
        next_column <= request_column_word;
        next_row <= request_strip_row;
        next_slot <= origin_slot;
        next_plane <= origin_plane;
        next_last_row <= origin_last_row;
        next_emit <= origin_emit;
        next_piece <= origin_piece;
        next_desc_last <= origin_desc_last;
    end

    always @(posedge clk) begin
        if (reset) begin
            origin_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            origin_valid <= request_head_valid && !request_pop;
            next_valid <= origin_valid && !request_pop;
        end
    end

    // candidate request
    reg         candidate_valid;
    reg  [10:0] candidate_column;
    reg  [14:0] candidate_row;
    reg  [2:0]  candidate_slot;
    reg  [1:0]  candidate_plane;
    reg  [4:0]  candidate_k;
    reg  [4:0]  candidate_last_row;
    reg         candidate_emit;
    reg         candidate_piece;
    reg         candidate_desc_last;

    // a request that completes a 4x4 unit needs a reserved output slot
    wire        candidate_end = (candidate_k == candidate_last_row);
    wire        candidate_unit_row = (candidate_k[1:0] == 2'b10) && (candidate_k >= 5'd10);
    wire        candidate_push = candidate_emit && (candidate_piece ? (candidate_end && candidate_desc_last) : candidate_unit_row);
    reg  [1:0]  queue_fill;
    wire        request_load = (queue_fill != 2'd2) && candidate_valid && (!candidate_push || slot_available);
    wire        candidate_take = next_valid && (!candidate_valid || (request_load && candidate_end));
    wire        candidate_step = request_load && !candidate_end;
    wire        candidate_clk;

    assign request_pop = candidate_take;
    assign reserve = request_load && candidate_push;

    clock_gate u_candidate_gate (
        .clk(clk),
        .enable(candidate_take | request_load | reset),
        .test_enable(test_mode),
        .gated_clk(candidate_clk)
    );

    always @(posedge candidate_clk) begin
        if (reset) begin
            candidate_valid <= 1'b0;
            candidate_k <= 5'd0;
        end else if (candidate_take) begin
            candidate_valid <= 1'b1;
            candidate_column <= next_column;
            candidate_row <= next_row;
            candidate_slot <= next_slot;
            candidate_plane <= next_plane;
            candidate_k <= 5'd0;
            candidate_last_row <= next_last_row;
            candidate_emit <= next_emit;
            candidate_piece <= next_piece;
            candidate_desc_last <= next_desc_last;
        end else if (candidate_step) begin
            candidate_row <= candidate_row + 15'd1;
            candidate_k <= candidate_k + 5'd1;
        end else begin
            candidate_valid <= 1'b0;
        end
    end

    // request queue, two deep
    // the walker sees only the registered fill, which keeps ref_req_ready off its paths
    // two registers rather than an array, because Yosys adds registers for an array written by index
    reg  [30:0] queue_even;
    reg  [30:0] queue_odd;
    reg         queue_write;
    reg         queue_read;

    wire        request_accept = request_valid && ref_req_ready;
    wire [1:0]  fill_step = queue_fill + {1'b0, request_load};
    wire [1:0]  fill_less = fill_step - 2'd1;
    wire        queue_clk;

    clock_gate u_queue_gate (
        .clk(clk),
        .enable(request_load),
        .test_enable(test_mode),
        .gated_clk(queue_clk)
    );

    wire [30:0] queue_word = {candidate_column, candidate_row, candidate_plane, candidate_slot};

    always @(posedge queue_clk) begin
        if (queue_write)
            queue_odd <= queue_word;
        else
            queue_even <= queue_word;
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_fill <= 2'd0;
            queue_write <= 1'b0;
            queue_read <= 1'b0;
        end else begin
            queue_fill <= request_accept ? fill_less : fill_step;
            if (request_load)
                queue_write <= !queue_write;
            if (request_accept)
                queue_read <= !queue_read;
        end
    end

    assign request_valid = (queue_fill != 2'd0);
    assign request_address = {17'd0, queue_read ? queue_odd : queue_even};

    // outstanding requests
    // the counter takes a word a cycle after it arrives, which keeps ref_rsp_valid off its enable and adder,
    // and the word in that cycle is judged against the count less the word still to be taken off
    reg  [11:0] outstanding;
    reg         word_taken;

    wire        outstanding_left = (outstanding != {11'd0, word_taken});
    wire        word_accept = word_arrive && outstanding_left;
    wire        request_only = request_accept && !word_taken;
    wire        word_only = word_taken && !request_accept;
    wire        outstanding_clk;

    clock_gate u_outstanding_gate (
        .clk(clk),
        .enable(request_accept | word_taken | reset),
        .test_enable(test_mode),
        .gated_clk(outstanding_clk)
    );

    always @(posedge outstanding_clk) begin
        if (reset)
            outstanding <= 12'd0;
        else if (request_only)
            outstanding <= outstanding + 12'd1;
        else if (word_only)
            outstanding <= outstanding - 12'd1;
    end

    // credit return at stage 7, for every word taken through the port gate, a word with no request outstanding too
    reg [7:1] credit_pipe;

    always @(posedge clk) begin
        if (reset) begin
            word_taken <= 1'b0;
            credit_pipe <= 7'd0;
            cache_credits <= 4'd8;
        end else begin
            word_taken <= word_accept;
            credit_pipe <= {credit_pipe[6:1], word_arrive};
            cache_credits <= cache_credits - {3'd0, credit_pipe[1]} + {3'd0, credit_pipe[7]};
        end
    end

    assign credit_return = credit_pipe[7];

    // data-side sequencer
    wire       data_head_valid;
    wire [2:0] data_head_job;
    wire       data_head_pass;
    wire [5:0] data_head_x;
    wire [5:0] data_head_y;
    wire [4:0] data_head_last_row;
    wire       data_head_first;
    wire       data_head_last;
    wire       data_head_emit;
    wire       data_head_piece;
    wire       data_head_desc_last;
    wire       data_pop;
    reg        data_pop_late;

    strip_walker #(
        .LANES(LANES)
    ) u_data_walker (
        .clk(clk),
        .reset(reset),
        .test_mode(test_mode),
        .limit_pointer(write_pointer),
        .walk_index(data_walk_index),
        .job_width(data_walk_width),
        .job_height(data_walk_height),
        .job_compound(data_walk_compound),
        .job_center(data_walk_center),
        .job_piece(data_walk_piece),
        .job_desc_last(data_walk_desc_last),
        .head_valid(data_head_valid),
        .head_job(data_head_job),
        .head_pass(data_head_pass),
        .head_x(data_head_x),
        .head_y(data_head_y),
        .head_last_row(data_head_last_row),
        .head_first(data_head_first),
        .head_last(data_head_last),
        .head_emit(data_head_emit),
        .head_piece(data_head_piece),
        .head_desc_last(data_head_desc_last),
        .pop(data_pop_late)
    );

    assign offset_index = data_head_job;
    assign offset_pass = data_head_pass;

    // label of the head strip, prepared a cycle ahead
    reg        strip_valid;
    reg  [2:0] strip_job;
    reg        strip_pass;
    reg  [3:0] strip_offset;
    reg  [5:0] strip_column;
    reg  [5:0] strip_unit_row;
    reg  [4:0] strip_last_row;
    reg        strip_first;
    reg        strip_last;
    reg        strip_emit;
    reg        strip_piece;
    reg        strip_desc_last;
    wire       strip_clk;

    clock_gate u_strip_gate (
        .clk(clk),
        .enable(data_head_valid),
        .test_enable(test_mode),
        .gated_clk(strip_clk)
    );

    always @(posedge strip_clk) begin
        strip_job <= data_head_job;
        strip_pass <= data_head_pass;
        strip_offset <= offset_column + data_head_x[3:0];
        strip_column <= offset_local_column + data_head_x;
        strip_unit_row <= offset_local_row + data_head_y;
        strip_last_row <= data_head_last_row;
        strip_first <= data_head_first;
        strip_last <= data_head_last;
        strip_emit <= data_head_emit;
        strip_piece <= data_head_piece;
        strip_desc_last <= data_head_desc_last;
    end

    // the walker pops a cycle after the take, which keeps ref_rsp_valid off the walker
    // a strip lasts at least nine rows, so the queue has refilled by the next take
    always @(posedge clk) begin
        if (reset) begin
            strip_valid <= 1'b0;
            data_pop_late <= 1'b0;
        end else begin
            strip_valid <= data_head_valid && !data_pop && !data_pop_late;
            data_pop_late <= data_pop;
        end
    end

    // label of the next word to arrive
    reg        label_valid;
    reg  [2:0] label_job;
    reg        label_pass;
    reg  [3:0] label_offset;
    reg  [5:0] label_column;
    reg  [5:0] label_unit_row;
    reg  [4:0] label_k;
    reg  [4:0] label_last_row;
    reg        label_first;
    reg        label_last;
    reg        label_emit;
    reg        label_piece;
    reg        label_desc_last;

    wire       label_end = (label_k == label_last_row);
    wire       label_take = strip_valid && (!label_valid || (word_accept && label_end));
    wire       label_step = word_accept && !label_end;

    assign data_pop = label_take;

    // The label registers hold through multiplexers rather than a clock gate, because word_accept
    // comes from ref_rsp_valid late in the cycle and a gate's clock arrives ahead of its registers.
    always @(posedge clk) begin
        if (reset) begin
            label_valid <= 1'b0;
            label_k <= 5'd0;
        end else if (label_take) begin
            label_valid <= 1'b1;
            label_job <= strip_job;
            label_pass <= strip_pass;
            label_offset <= strip_offset;
            label_column <= strip_column;
            label_unit_row <= strip_unit_row;
            label_k <= 5'd0;
            label_last_row <= strip_last_row;
            label_first <= strip_first;
            label_last <= strip_last;
            label_emit <= strip_emit;
            label_piece <= strip_piece;
            label_desc_last <= strip_desc_last;
        end else if (label_step) begin
            label_k <= label_k + 5'd1;
        end else if (word_accept) begin
            label_valid <= 1'b0;
        end
    end

    assign word_valid = word_accept;
    assign word_offset = label_offset;

    // row label as it enters stage 1
    wire        row_output = label_emit && (label_k >= 5'd7);
    wire        row_unit = (label_k[1:0] == 2'b10) && (label_k >= 5'd10);
    wire        row_push = row_output && (label_piece ? (label_end && label_desc_last) : row_unit);
    wire        row_last = label_last && label_end;
    wire [26:0] row_label = {
        label_first && (label_k == 5'd0),
        label_end,
        label_column[1:0],
        label_pass,
        label_unit_row,
        label_column[5:2],
        label_k,
        row_last,
        row_output,
        row_push,
        row_push && label_desc_last && row_last,
        label_job
    };

    // label pipeline, stages 1 to 16
    // The fields are ordered by the last stage that reads them, the latest at bit 0, and each
    // stage registers only the bits that it or a later stage reads.
    function integer label_width;
        input integer stage;
        begin
            if (stage <= 2)
                label_width = 27;
            else if (stage <= 9)
                label_width = 26;
            else if (stage == 10)
                label_width = 23;
            else if (stage == 11)
                label_width = 22;
            else
                label_width = 9;
        end
    endfunction

    wire [26:0] stage_label [1:16];
    reg  [26:0] first_label;
    reg  [16:1] stage_valid;

    always @(posedge clk) begin
        first_label <= row_label;
    end

    assign stage_label[1] = first_label;

    always @(posedge clk) begin
        if (reset)
            stage_valid <= 16'd0;
        else
            stage_valid <= {stage_valid[15:1], word_accept};
    end

    genvar s;

    generate
        for (s = 2; s <= 16; s = s + 1) begin : g_stage
            localparam WIDTH = label_width(s);
            wire stage_clk;

            clock_gate u_stage_gate (
                .clk(clk),
                .enable(stage_valid[s-1]),
                .test_enable(test_mode),
                .gated_clk(stage_clk)
            );

            reg [WIDTH-1:0] label;

            always @(posedge stage_clk) begin
                label <= stage_label[s-1][WIDTH-1:0];
            end

            assign stage_label[s] = {{(27-WIDTH){1'b0}}, label};
        end
    endgenerate

    // coefficient selection, loaded from stage 1 with the first row of a job
    // filter_coeff registers its taps, so it takes the row a cycle before its window reaches stage 3
    wire coeff_clk;

    assign filter_index = stage_label[1][2:0];

    clock_gate u_coeff_gate (
        .clk(clk),
        .enable(stage_valid[1] && stage_label[1][26]),
        .test_enable(test_mode),
        .gated_clk(coeff_clk)
    );

    always @(posedge coeff_clk) begin
        coeff_htable0 <= filter_htable0;
        coeff_hphase0 <= filter_hphase0;
        coeff_vtable0 <= filter_vtable0;
        coeff_vphase0 <= filter_vphase0;
        coeff_htable1 <= filter_htable1;
        coeff_hphase1 <= filter_hphase1;
        coeff_vtable1 <= filter_vtable1;
        coeff_vphase1 <= filter_vphase1;
        coeff_codec <= filter_codec;
        coeff_depth <= filter_depth;
        coeff_compound <= filter_compound;
    end

    assign coeff_row_valid = stage_valid[2];
    assign coeff_row_first = stage_label[2][26];
    assign coeff_row_pass = stage_label[2][22];

    // job fields for stages 9 and later, looked up at stage 8 so that the table read has a cycle of its own
    wire       lookup_clk;
    wire       mix_clk;
    reg        lookup_compound;
    reg        lookup_codec;
    reg        lookup_distance;
    reg  [4:0] lookup_weight;
    reg        lookup_depth;
    reg        mix_compound;

    assign read_index = stage_label[8][2:0];
    assign read_lookup = stage_valid[8];

    clock_gate u_lookup_gate (
        .clk(clk),
        .enable(stage_valid[8]),
        .test_enable(test_mode),
        .gated_clk(lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_compound <= read_compound;
        lookup_codec <= read_codec;
        lookup_distance <= read_distance;
        lookup_weight <= read_weight;
        lookup_depth <= read_depth;
    end

    clock_gate u_mix_gate (
        .clk(clk),
        .enable(stage_valid[9]),
        .test_enable(test_mode),
        .gated_clk(mix_clk)
    );

    always @(posedge mix_clk) begin
        mix_compound <= lookup_compound;
        mix_vp9 <= lookup_codec;
        mix_distance <= lookup_distance;
        mix_weight0 <= lookup_weight;
        mix_depth <= lookup_depth;
    end

    // output row k - 7, taken modulo 16 since only rows from k = 7 on are used
    assign mix_row_valid = stage_valid[10] && (stage_label[10][11:7] >= 5'd7);
    assign mix_store = mix_compound && !stage_label[10][22];
    assign mix_combine = mix_compound && stage_label[10][22];
    assign mix_row_index = stage_label[10][10:7] - 4'd7;

    // park reads at stage 9, writes from stage 11
    assign park_read_valid = stage_valid[9];
    assign park_read_emit = stage_label[9][5];
    assign park_read_strip_end = stage_label[9][25];
    assign park_read_row = stage_label[9][11:7];
    assign park_read_column = {stage_label[9][15:12], stage_label[9][24:23]};
    assign park_read_unit_row = stage_label[9][21:16];

    assign park_index = stage_label[11][2:0];
    assign park_write_valid = stage_valid[11];
    assign park_write_last = stage_label[11][6];
    assign park_write_row = stage_label[11][11:7];
    assign park_write_column = stage_label[11][15:12];
    assign park_write_unit_row = stage_label[11][21:16];

    // blend and output
    assign blend_valid = stage_valid[12] && stage_label[12][5];
    assign out_index = stage_label[16][2:0];
    assign out_valid = stage_valid[16] && stage_label[16][5];
    assign out_row_index = stage_label[16][8:7] + 2'd1;
    assign out_push = stage_label[16][4];
    assign out_last = stage_label[16][3];
    assign retire = stage_valid[16] && stage_label[16][6];

endmodule
