module cotillion_mc #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axil_clk,
    input  wire         axil_rst_n,

    output wire         ref_req_valid,
    input  wire         ref_req_ready,
    output wire [47:0]  ref_req_addr,
    input  wire         ref_rsp_valid,
    input  wire [319:0] ref_rsp_data,
    output wire         ref_rsp_credit,

    input  wire         s_job_tvalid,
    output wire         s_job_tready,
    input  wire [127:0] s_job_tdata,
    input  wire         s_job_tlast,

    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         irq,

    output wire         m_pred_tvalid,
    input  wire         m_pred_tready,
    output wire [159:0] m_pred_tdata,
    output wire [31:0]  m_pred_tuser,
    output wire         m_pred_tlast,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // scan chains are stitched by the flow
    assign scan_out = 16'd0;

    // resets: synchronizer, then one register stage for the root and one per unit
    wire core_reset_n;
    wire axil_reset_n;

    reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .reset_n(core_reset_n)
    );

    reset_sync u_axil_reset_sync (
        .clk(axil_clk),
        .rst_n(axil_rst_n),
        .test_mode(test_mode),
        .reset_n(axil_reset_n)
    );

    (* keep *) reg core_reset_root;
    (* keep *) reg reset_job_queue;
    (* keep *) reg reset_scoreboard;
    (* keep *) reg reset_ref_fetch;
    (* keep *) reg reset_park;
    (* keep *) reg reset_pred_out;
    (* keep *) reg reset_csr_core;
    (* keep *) reg reset_shuffle;
    (* keep *) reg reset_coeff;
    (* keep *) reg reset_compound;
    (* keep *) reg [LANES-1:0] reset_filter;
    (* keep *) reg [LANES-1:0] reset_blend;
    (* keep *) reg reset_core_ports;
    (* keep *) reg axil_reset_root;
    (* keep *) reg reset_csr_axil;
    (* keep *) reg reset_axil_ports;

    always @(posedge clk) begin
        core_reset_root <= !core_reset_n;
        reset_job_queue <= core_reset_root;
        reset_scoreboard <= core_reset_root;
        reset_ref_fetch <= core_reset_root;
        reset_park <= core_reset_root;
        reset_pred_out <= core_reset_root;
        reset_csr_core <= core_reset_root;
        reset_shuffle <= core_reset_root;
        reset_coeff <= core_reset_root;
        reset_compound <= core_reset_root;
        reset_filter <= {LANES{core_reset_root}};
        reset_blend <= {LANES{core_reset_root}};
        reset_core_ports <= core_reset_root;
    end

    always @(posedge axil_clk) begin
        axil_reset_root <= !axil_reset_n;
        reset_csr_axil <= axil_reset_root;
        reset_axil_ports <= axil_reset_root;
    end

    // port gates
    // a gate closes at the edge after the synchronizer falls, before any unit sees its reset,
    // and opens only when the synchronizer and both tree levels show the reset ended
    reg core_ports_open;
    reg axil_ports_open;

    always @(posedge clk) begin
        core_ports_open <= core_reset_n && !core_reset_root && !reset_core_ports;
    end

    always @(posedge axil_clk) begin
        axil_ports_open <= axil_reset_n && !axil_reset_root && !reset_axil_ports;
    end

    // registers and configuration
    wire        job_enable;
    wire        obmc_enable;
    wire [2:0]  check_error;
    wire [31:0] check_tag;
    wire        blend_error;
    wire [31:0] blend_tag;
    wire        job_accepted;
    wire        unit_sent;
    wire        queue_busy;
    wire        output_busy;
    wire [3:0]  cache_credits;
    wire        awready_raw;
    wire        wready_raw;
    wire        bvalid_raw;
    wire        arready_raw;
    wire        rvalid_raw;
    wire        irq_raw;

    csr #(
        .LANES(LANES)
    ) u_csr (
        .clk(clk),
        .reset(reset_csr_core),
        .axil_clk(axil_clk),
        .axil_reset(reset_csr_axil),
        .test_mode(test_mode),
        .s_axil_awvalid(s_axil_awvalid & axil_ports_open),
        .s_axil_awready(awready_raw),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid & axil_ports_open),
        .s_axil_wready(wready_raw),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_bvalid(bvalid_raw),
        .s_axil_bready(s_axil_bready & axil_ports_open),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(s_axil_arvalid & axil_ports_open),
        .s_axil_arready(arready_raw),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_rvalid(rvalid_raw),
        .s_axil_rready(s_axil_rready & axil_ports_open),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .irq(irq_raw),
        .job_enable(job_enable),
        .obmc_enable(obmc_enable),
        .check_error(check_error),
        .check_tag(check_tag),
        .blend_error(blend_error),
        .blend_tag(blend_tag),
        .job_accepted(job_accepted),
        .unit_sent(unit_sent),
        .busy(queue_busy | output_busy),
        .cache_credits(cache_credits)
    );

    // s_axil port gate
    assign s_axil_awready = awready_raw & axil_ports_open;
    assign s_axil_wready = wready_raw & axil_ports_open;
    assign s_axil_bvalid = bvalid_raw & axil_ports_open;
    assign s_axil_arready = arready_raw & axil_ports_open;
    assign s_axil_rvalid = rvalid_raw & axil_ports_open;
    assign irq = irq_raw & axil_ports_open;

    // job queue and table
    wire        job_tready_raw;
    wire [3:0]  write_pointer;
    wire [3:0]  claim_pointer;
    wire        retire;

    wire [2:0]  request_walk_index;
    wire [6:0]  request_walk_width;
    wire [6:0]  request_walk_height;
    wire        request_walk_compound;
    wire        request_walk_center;
    wire        request_walk_piece;
    wire        request_walk_desc_last;
    wire [2:0]  data_walk_index;
    wire [6:0]  data_walk_width;
    wire [6:0]  data_walk_height;
    wire        data_walk_compound;
    wire        data_walk_center;
    wire        data_walk_piece;
    wire        data_walk_desc_last;
    wire [2:0]  address_index;
    wire        address_pass;
    wire [14:0] address_column;
    wire [14:0] address_row;
    wire [2:0]  address_slot;
    wire [1:0]  address_plane;
    wire [2:0]  offset_index;
    wire        offset_pass;
    wire [3:0]  offset_column;
    wire [5:0]  offset_local_column;
    wire [5:0]  offset_local_row;
    wire [2:0]  filter_index;
    wire [3:0]  filter_htable0;
    wire [3:0]  filter_hphase0;
    wire [3:0]  filter_vtable0;
    wire [3:0]  filter_vphase0;
    wire [3:0]  filter_htable1;
    wire [3:0]  filter_hphase1;
    wire [3:0]  filter_vtable1;
    wire [3:0]  filter_vphase1;
    wire        filter_codec;
    wire        filter_depth;
    wire        filter_compound;
    wire [2:0]  claim_index = claim_pointer[2:0];
    wire        claim_neighbor;
    wire [1:0]  claim_plane;
    wire        claim_left;
    wire [15:0] claim_mask;
    wire [3:0]  claim_readers;
    wire [2:0]  read_index;
    wire        read_lookup;
    wire [1:0]  read_plane;
    wire        read_obmc;
    wire        read_top;
    wire        read_left_edge;
    wire [2:0]  read_above_depth;
    wire [2:0]  read_left_depth;
    wire [15:0] read_above_enable;
    wire [15:0] read_left_enable;
    wire [3:0]  read_above_base;
    wire [3:0]  read_left_base;
    wire [31:0] read_tag;
    wire        read_codec;
    wire        read_depth;
    wire        read_compound;
    wire        read_distance;
    wire [4:0]  read_weight;
    wire [2:0]  park_index;
    wire [1:0]  park_kind;
    wire [1:0]  park_plane;
    wire [3:0]  park_above_base;
    wire [3:0]  park_left_base;
    wire [15:0] park_claim_mask;
    wire [2:0]  out_index;
    wire [31:0] out_tag;
    wire        out_piece;
    wire        out_piece_col;
    wire        out_piece_row;
    wire        out_piece_wide;
    wire        out_piece_pair;

    job_queue u_job_queue (
        .clk(clk),
        .reset(reset_job_queue),
        .test_mode(test_mode),
        .s_job_tvalid(s_job_tvalid & core_ports_open),
        .s_job_tready(job_tready_raw),
        .s_job_tdata(s_job_tdata[84:0]),
        .s_job_tlast(s_job_tlast),
        .job_enable(job_enable),
        .obmc_enable(obmc_enable),
        .job_accepted(job_accepted),
        .check_error(check_error),
        .check_tag(check_tag),
        .busy(queue_busy),
        .write_pointer(write_pointer),
        .retire(retire),
        .request_walk_index(request_walk_index),
        .request_walk_width(request_walk_width),
        .request_walk_height(request_walk_height),
        .request_walk_compound(request_walk_compound),
        .request_walk_center(request_walk_center),
        .request_walk_piece(request_walk_piece),
        .request_walk_desc_last(request_walk_desc_last),
        .data_walk_index(data_walk_index),
        .data_walk_width(data_walk_width),
        .data_walk_height(data_walk_height),
        .data_walk_compound(data_walk_compound),
        .data_walk_center(data_walk_center),
        .data_walk_piece(data_walk_piece),
        .data_walk_desc_last(data_walk_desc_last),
        .address_index(address_index),
        .address_pass(address_pass),
        .address_column(address_column),
        .address_row(address_row),
        .address_slot(address_slot),
        .address_plane(address_plane),
        .offset_index(offset_index),
        .offset_pass(offset_pass),
        .offset_column(offset_column),
        .offset_local_column(offset_local_column),
        .offset_local_row(offset_local_row),
        .filter_index(filter_index),
        .filter_htable0(filter_htable0),
        .filter_hphase0(filter_hphase0),
        .filter_vtable0(filter_vtable0),
        .filter_vphase0(filter_vphase0),
        .filter_htable1(filter_htable1),
        .filter_hphase1(filter_hphase1),
        .filter_vtable1(filter_vtable1),
        .filter_vphase1(filter_vphase1),
        .filter_codec(filter_codec),
        .filter_depth(filter_depth),
        .filter_compound(filter_compound),
        .claim_index(claim_index),
        .claim_neighbor(claim_neighbor),
        .claim_plane(claim_plane),
        .claim_left(claim_left),
        .claim_mask(claim_mask),
        .claim_readers(claim_readers),
        .read_index(read_index),
        .read_plane(read_plane),
        .read_obmc(read_obmc),
        .read_top(read_top),
        .read_left_edge(read_left_edge),
        .read_above_depth(read_above_depth),
        .read_left_depth(read_left_depth),
        .read_above_enable(read_above_enable),
        .read_left_enable(read_left_enable),
        .read_above_base(read_above_base),
        .read_left_base(read_left_base),
        .read_tag(read_tag),
        .read_codec(read_codec),
        .read_depth(read_depth),
        .read_compound(read_compound),
        .read_distance(read_distance),
        .read_weight(read_weight),
        .park_index(park_index),
        .park_kind(park_kind),
        .park_plane(park_plane),
        .park_above_base(park_above_base),
        .park_left_base(park_left_base),
        .park_claim_mask(park_claim_mask),
        .out_index(out_index),
        .out_tag(out_tag),
        .out_piece(out_piece),
        .out_piece_col(out_piece_col),
        .out_piece_row(out_piece_row),
        .out_piece_wide(out_piece_wide),
        .out_piece_pair(out_piece_pair)
    );

    assign s_job_tready = job_tready_raw & core_ports_open;

    // park span scoreboard
    wire        written_valid;
    wire [1:0]  written_plane;
    wire        written_left;
    wire [15:0] written_mask;
    wire [1:0]  probe_plane;
    wire        probe_above;
    wire [3:0]  probe_above_span;
    wire        probe_left;
    wire [3:0]  probe_left_span;
    wire        probe_fault;
    wire        release_valid;
    wire [1:0]  release_plane;
    wire [15:0] release_above_mask;
    wire [15:0] release_left_mask;

    scoreboard u_scoreboard (
        .clk(clk),
        .reset(reset_scoreboard),
        .test_mode(test_mode),
        .write_pointer(write_pointer),
        .claim_pointer(claim_pointer),
        .claim_neighbor(claim_neighbor),
        .claim_plane(claim_plane),
        .claim_left(claim_left),
        .claim_mask(claim_mask),
        .claim_readers(claim_readers),
        .written_valid(written_valid),
        .written_plane(written_plane),
        .written_left(written_left),
        .written_mask(written_mask),
        .probe_plane(probe_plane),
        .probe_above(probe_above),
        .probe_above_span(probe_above_span),
        .probe_left(probe_left),
        .probe_left_span(probe_left_span),
        .probe_fault(probe_fault),
        .release_valid(release_valid),
        .release_plane(release_plane),
        .release_above_mask(release_above_mask),
        .release_left_mask(release_left_mask)
    );

    // reference fetch and label pipeline
    wire        request_valid_raw;
    wire        credit_raw;
    wire        slot_available;
    wire        reserve;
    wire        word_valid;
    wire [3:0]  word_offset;
    wire        coeff_row_valid;
    wire        coeff_row_first;
    wire        coeff_row_pass;
    wire [3:0]  coeff_htable0;
    wire [3:0]  coeff_hphase0;
    wire [3:0]  coeff_vtable0;
    wire [3:0]  coeff_vphase0;
    wire [3:0]  coeff_htable1;
    wire [3:0]  coeff_hphase1;
    wire [3:0]  coeff_vtable1;
    wire [3:0]  coeff_vphase1;
    wire        coeff_codec;
    wire        coeff_depth;
    wire        coeff_compound;
    wire        mix_row_valid;
    wire        mix_store;
    wire        mix_combine;
    wire        mix_vp9;
    wire        mix_distance;
    wire [4:0]  mix_weight0;
    wire        mix_depth;
    wire [3:0]  mix_row_index;
    wire        park_read_valid;
    wire        park_read_emit;
    wire        park_read_strip_end;
    wire [4:0]  park_read_row;
    wire [5:0]  park_read_column;
    wire [5:0]  park_read_unit_row;
    wire        park_write_valid;
    wire        park_write_last;
    wire [4:0]  park_write_row;
    wire [3:0]  park_write_column;
    wire [5:0]  park_write_unit_row;
    wire        blend_valid;
    wire        out_valid;
    wire [1:0]  out_row_index;
    wire        out_push;
    wire        out_last;

    ref_fetch #(
        .LANES(LANES)
    ) u_ref_fetch (
        .clk(clk),
        .reset(reset_ref_fetch),
        .test_mode(test_mode),
        .request_valid(request_valid_raw),
        .ref_req_ready(ref_req_ready & core_ports_open),
        .request_address(ref_req_addr),
        .word_arrive(ref_rsp_valid & core_ports_open),
        .credit_return(credit_raw),
        .cache_credits(cache_credits),
        .claim_pointer(claim_pointer),
        .write_pointer(write_pointer),
        .request_walk_index(request_walk_index),
        .request_walk_width(request_walk_width),
        .request_walk_height(request_walk_height),
        .request_walk_compound(request_walk_compound),
        .request_walk_center(request_walk_center),
        .request_walk_piece(request_walk_piece),
        .request_walk_desc_last(request_walk_desc_last),
        .data_walk_index(data_walk_index),
        .data_walk_width(data_walk_width),
        .data_walk_height(data_walk_height),
        .data_walk_compound(data_walk_compound),
        .data_walk_center(data_walk_center),
        .data_walk_piece(data_walk_piece),
        .data_walk_desc_last(data_walk_desc_last),
        .address_index(address_index),
        .address_pass(address_pass),
        .address_column(address_column),
        .address_row(address_row),
        .address_slot(address_slot),
        .address_plane(address_plane),
        .offset_index(offset_index),
        .offset_pass(offset_pass),
        .offset_column(offset_column),
        .offset_local_column(offset_local_column),
        .offset_local_row(offset_local_row),
        .slot_available(slot_available),
        .reserve(reserve),
        .word_valid(word_valid),
        .word_offset(word_offset),
        .filter_index(filter_index),
        .filter_htable0(filter_htable0),
        .filter_hphase0(filter_hphase0),
        .filter_vtable0(filter_vtable0),
        .filter_vphase0(filter_vphase0),
        .filter_htable1(filter_htable1),
        .filter_hphase1(filter_hphase1),
        .filter_vtable1(filter_vtable1),
        .filter_vphase1(filter_vphase1),
        .filter_codec(filter_codec),
        .filter_depth(filter_depth),
        .filter_compound(filter_compound),
        .coeff_row_valid(coeff_row_valid),
        .coeff_row_first(coeff_row_first),
        .coeff_row_pass(coeff_row_pass),
        .coeff_htable0(coeff_htable0),
        .coeff_hphase0(coeff_hphase0),
        .coeff_vtable0(coeff_vtable0),
        .coeff_vphase0(coeff_vphase0),
        .coeff_htable1(coeff_htable1),
        .coeff_hphase1(coeff_hphase1),
        .coeff_vtable1(coeff_vtable1),
        .coeff_vphase1(coeff_vphase1),
        .coeff_codec(coeff_codec),
        .coeff_depth(coeff_depth),
        .coeff_compound(coeff_compound),
        .read_index(read_index),
        .read_lookup(read_lookup),
        .read_codec(read_codec),
        .read_depth(read_depth),
        .read_compound(read_compound),
        .read_distance(read_distance),
        .read_weight(read_weight),
        .mix_row_valid(mix_row_valid),
        .mix_store(mix_store),
        .mix_combine(mix_combine),
        .mix_vp9(mix_vp9),
        .mix_distance(mix_distance),
        .mix_weight0(mix_weight0),
        .mix_depth(mix_depth),
        .mix_row_index(mix_row_index),
        .park_read_valid(park_read_valid),
        .park_read_emit(park_read_emit),
        .park_read_strip_end(park_read_strip_end),
        .park_read_row(park_read_row),
        .park_read_column(park_read_column),
        .park_read_unit_row(park_read_unit_row),
        .park_index(park_index),
        .park_write_valid(park_write_valid),
        .park_write_last(park_write_last),
        .park_write_row(park_write_row),
        .park_write_column(park_write_column),
        .park_write_unit_row(park_write_unit_row),
        .blend_valid(blend_valid),
        .out_index(out_index),
        .out_valid(out_valid),
        .out_row_index(out_row_index),
        .out_push(out_push),
        .out_last(out_last),
        .retire(retire)
    );

    assign ref_req_valid = request_valid_raw & core_ports_open;
    assign ref_rsp_credit = credit_raw & core_ports_open;

    // front end and filter lanes
    wire                  window_valid;
    wire [LANES*80-1:0]   window_data;
    wire [71:0]           h_coeff;
    wire                  h_vp9;
    wire                  h_depth;
    wire [71:0]           v_coeff;
    wire                  v_vp9;
    wire                  v_depth;
    wire                  v_compound;
    wire [LANES*17-1:0]   lane_results;
    wire [LANES*10-1:0]   mixed_samples;
    wire [LANES*10-1:0]   blend_above;
    wire [6:0]            blend_above_mask;
    wire [LANES*10-1:0]   blend_left;
    wire [LANES*7-1:0]    blend_left_mask;
    wire [LANES*10-1:0]   blended_samples;

    ref_shuffle #(
        .LANES(LANES)
    ) u_ref_shuffle (
        .clk(clk),
        .reset(reset_shuffle),
        .test_mode(test_mode),
        .word_valid(word_valid),
        .word_data(ref_rsp_data),
        .word_offset(word_offset),
        .window_valid(window_valid),
        .window_data(window_data)
    );

    filter_coeff u_filter_coeff (
        .clk(clk),
        .reset(reset_coeff),
        .test_mode(test_mode),
        .row_valid(coeff_row_valid),
        .row_first(coeff_row_first),
        .row_pass(coeff_row_pass),
        .htable0(coeff_htable0),
        .hphase0(coeff_hphase0),
        .vtable0(coeff_vtable0),
        .vphase0(coeff_vphase0),
        .htable1(coeff_htable1),
        .hphase1(coeff_hphase1),
        .vtable1(coeff_vtable1),
        .vphase1(coeff_vphase1),
        .codec(coeff_codec),
        .depth(coeff_depth),
        .compound(coeff_compound),
        .h_coeff(h_coeff),
        .h_vp9(h_vp9),
        .h_depth(h_depth),
        .v_coeff(v_coeff),
        .v_vp9(v_vp9),
        .v_depth(v_depth),
        .v_compound(v_compound)
    );

    genvar i;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            filter_lane u_filter_lane (
                .clk(clk),
                .reset(reset_filter[i]),
                .test_mode(test_mode),
                .window_valid(window_valid),
                .window(window_data[i*80 +: 80]),
                .h_coeff(h_coeff),
                .h_vp9(h_vp9),
                .h_depth(h_depth),
                .v_coeff(v_coeff),
                .v_vp9(v_vp9),
                .v_depth(v_depth),
                .v_compound(v_compound),
                .result_valid(),
                .result(lane_results[i*17 +: 17])
            );

            blend_lane u_blend_lane (
                .clk(clk),
                .reset(reset_blend[i]),
                .test_mode(test_mode),
                .valid(blend_valid),
                .current(mixed_samples[i*10 +: 10]),
                .above(blend_above[i*10 +: 10]),
                .above_mask(blend_above_mask),
                .left(blend_left[i*10 +: 10]),
                .left_mask(blend_left_mask[i*7 +: 7]),
                .out_valid(),
                .out_sample(blended_samples[i*10 +: 10])
            );
        end
    endgenerate

    compound #(
        .LANES(LANES)
    ) u_compound (
        .clk(clk),
        .reset(reset_compound),
        .test_mode(test_mode),
        .row_valid(mix_row_valid),
        .rows(lane_results),
        .store(mix_store),
        .combine(mix_combine),
        .vp9(mix_vp9),
        .distance(mix_distance),
        .weight0(mix_weight0),
        .depth(mix_depth),
        .row_index(mix_row_index),
        .out_valid(),
        .out_samples(mixed_samples)
    );

    // park banks and blend operands
    park_ctrl #(
        .LANES(LANES)
    ) u_park_ctrl (
        .clk(clk),
        .reset(reset_park),
        .test_mode(test_mode),
        .read_valid(park_read_valid),
        .read_emit(park_read_emit),
        .read_strip_end(park_read_strip_end),
        .read_row(park_read_row),
        .read_column(park_read_column),
        .read_unit_row(park_read_unit_row),
        .lookup_valid(read_lookup),
        .lookup_plane(read_plane),
        .lookup_obmc(read_obmc),
        .lookup_top(read_top),
        .lookup_left_edge(read_left_edge),
        .lookup_above_depth(read_above_depth),
        .lookup_left_depth(read_left_depth),
        .lookup_above_enable(read_above_enable),
        .lookup_left_enable(read_left_enable),
        .lookup_above_base(read_above_base),
        .lookup_left_base(read_left_base),
        .lookup_tag(read_tag),
        .write_valid(park_write_valid),
        .write_last(park_write_last),
        .write_row(park_write_row),
        .write_column(park_write_column),
        .write_unit_row(park_write_unit_row),
        .write_kind(park_kind),
        .write_plane(park_plane),
        .write_above_base(park_above_base),
        .write_left_base(park_left_base),
        .write_claim_mask(park_claim_mask),
        .write_samples(mixed_samples),
        .blend_above(blend_above),
        .blend_above_mask(blend_above_mask),
        .blend_left(blend_left),
        .blend_left_mask(blend_left_mask),
        .probe_plane(probe_plane),
        .probe_above(probe_above),
        .probe_above_span(probe_above_span),
        .probe_left(probe_left),
        .probe_left_span(probe_left_span),
        .probe_fault(probe_fault),
        .blend_error(blend_error),
        .blend_tag(blend_tag),
        .release_valid(release_valid),
        .release_plane(release_plane),
        .release_above_mask(release_above_mask),
        .release_left_mask(release_left_mask),
        .written_valid(written_valid),
        .written_plane(written_plane),
        .written_left(written_left),
        .written_mask(written_mask)
    );

    // output assembly and FIFO
    wire pred_tvalid_raw;

    pred_out #(
        .LANES(LANES),
        .DEPTH(12)
    ) u_pred_out (
        .clk(clk),
        .reset(reset_pred_out),
        .test_mode(test_mode),
        .row_valid(out_valid),
        .row_index(out_row_index),
        .row_push(out_push),
        .row_last(out_last),
        .row_samples(blended_samples),
        .job_tag(out_tag),
        .job_piece(out_piece),
        .job_piece_col(out_piece_col),
        .job_piece_row(out_piece_row),
        .job_piece_wide(out_piece_wide),
        .job_piece_pair(out_piece_pair),
        .reserve(reserve),
        .slot_available(slot_available),
        .m_pred_tvalid(pred_tvalid_raw),
        .m_pred_tready(m_pred_tready & core_ports_open),
        .m_pred_tdata(m_pred_tdata),
        .m_pred_tuser(m_pred_tuser),
        .m_pred_tlast(m_pred_tlast),
        .unit_sent(unit_sent),
        .busy(output_busy)
    );

    assign m_pred_tvalid = pred_tvalid_raw & core_ports_open;

endmodule
