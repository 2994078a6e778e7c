module job_queue_miter (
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
    input  wire [2:0]   out_index
);

    wire         original_s_job_tready;
    wire         mutant_s_job_tready;
    wire         original_job_accepted;
    wire         mutant_job_accepted;
    wire [2:0]   original_check_error;
    wire [2:0]   mutant_check_error;
    wire [31:0]  original_check_tag;
    wire [31:0]  mutant_check_tag;
    wire         original_busy;
    wire         mutant_busy;
    wire [3:0]   original_write_pointer;
    wire [3:0]   mutant_write_pointer;
    wire [6:0]   original_request_walk_width;
    wire [6:0]   mutant_request_walk_width;
    wire [6:0]   original_request_walk_height;
    wire [6:0]   mutant_request_walk_height;
    wire         original_request_walk_compound;
    wire         mutant_request_walk_compound;
    wire         original_request_walk_center;
    wire         mutant_request_walk_center;
    wire         original_request_walk_piece;
    wire         mutant_request_walk_piece;
    wire         original_request_walk_desc_last;
    wire         mutant_request_walk_desc_last;
    wire [6:0]   original_data_walk_width;
    wire [6:0]   mutant_data_walk_width;
    wire [6:0]   original_data_walk_height;
    wire [6:0]   mutant_data_walk_height;
    wire         original_data_walk_compound;
    wire         mutant_data_walk_compound;
    wire         original_data_walk_center;
    wire         mutant_data_walk_center;
    wire         original_data_walk_piece;
    wire         mutant_data_walk_piece;
    wire         original_data_walk_desc_last;
    wire         mutant_data_walk_desc_last;
    wire [14:0]  original_address_column;
    wire [14:0]  mutant_address_column;
    wire [14:0]  original_address_row;
    wire [14:0]  mutant_address_row;
    wire [2:0]   original_address_slot;
    wire [2:0]   mutant_address_slot;
    wire [1:0]   original_address_plane;
    wire [1:0]   mutant_address_plane;
    wire [3:0]   original_offset_column;
    wire [3:0]   mutant_offset_column;
    wire [5:0]   original_offset_local_column;
    wire [5:0]   mutant_offset_local_column;
    wire [5:0]   original_offset_local_row;
    wire [5:0]   mutant_offset_local_row;
    wire [3:0]   original_filter_htable0;
    wire [3:0]   mutant_filter_htable0;
    wire [3:0]   original_filter_hphase0;
    wire [3:0]   mutant_filter_hphase0;
    wire [3:0]   original_filter_vtable0;
    wire [3:0]   mutant_filter_vtable0;
    wire [3:0]   original_filter_vphase0;
    wire [3:0]   mutant_filter_vphase0;
    wire [3:0]   original_filter_htable1;
    wire [3:0]   mutant_filter_htable1;
    wire [3:0]   original_filter_hphase1;
    wire [3:0]   mutant_filter_hphase1;
    wire [3:0]   original_filter_vtable1;
    wire [3:0]   mutant_filter_vtable1;
    wire [3:0]   original_filter_vphase1;
    wire [3:0]   mutant_filter_vphase1;
    wire         original_filter_codec;
    wire         mutant_filter_codec;
    wire         original_filter_depth;
    wire         mutant_filter_depth;
    wire         original_filter_compound;
    wire         mutant_filter_compound;
    wire         original_claim_neighbor;
    wire         mutant_claim_neighbor;
    wire [1:0]   original_claim_plane;
    wire [1:0]   mutant_claim_plane;
    wire         original_claim_left;
    wire         mutant_claim_left;
    wire [15:0]  original_claim_mask;
    wire [15:0]  mutant_claim_mask;
    wire [3:0]   original_claim_readers;
    wire [3:0]   mutant_claim_readers;
    wire [1:0]   original_read_plane;
    wire [1:0]   mutant_read_plane;
    wire         original_read_obmc;
    wire         mutant_read_obmc;
    wire         original_read_top;
    wire         mutant_read_top;
    wire         original_read_left_edge;
    wire         mutant_read_left_edge;
    wire [2:0]   original_read_above_depth;
    wire [2:0]   mutant_read_above_depth;
    wire [2:0]   original_read_left_depth;
    wire [2:0]   mutant_read_left_depth;
    wire [15:0]  original_read_above_enable;
    wire [15:0]  mutant_read_above_enable;
    wire [15:0]  original_read_left_enable;
    wire [15:0]  mutant_read_left_enable;
    wire [3:0]   original_read_above_base;
    wire [3:0]   mutant_read_above_base;
    wire [3:0]   original_read_left_base;
    wire [3:0]   mutant_read_left_base;
    wire [31:0]  original_read_tag;
    wire [31:0]  mutant_read_tag;
    wire         original_read_codec;
    wire         mutant_read_codec;
    wire         original_read_depth;
    wire         mutant_read_depth;
    wire         original_read_compound;
    wire         mutant_read_compound;
    wire         original_read_distance;
    wire         mutant_read_distance;
    wire [4:0]   original_read_weight;
    wire [4:0]   mutant_read_weight;
    wire [1:0]   original_park_kind;
    wire [1:0]   mutant_park_kind;
    wire [1:0]   original_park_plane;
    wire [1:0]   mutant_park_plane;
    wire [3:0]   original_park_above_base;
    wire [3:0]   mutant_park_above_base;
    wire [3:0]   original_park_left_base;
    wire [3:0]   mutant_park_left_base;
    wire [15:0]  original_park_claim_mask;
    wire [15:0]  mutant_park_claim_mask;
    wire [31:0]  original_out_tag;
    wire [31:0]  mutant_out_tag;
    wire         original_out_piece;
    wire         mutant_out_piece;
    wire         original_out_piece_col;
    wire         mutant_out_piece_col;
    wire         original_out_piece_row;
    wire         mutant_out_piece_row;
    wire         original_out_piece_wide;
    wire         mutant_out_piece_wide;
    wire         original_out_piece_pair;
    wire         mutant_out_piece_pair;

    job_queue u_original (
        .clk(clk),
        .reset(reset),
        .test_mode(1'b0),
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
        .s_job_tready(original_s_job_tready),
        .job_accepted(original_job_accepted),
        .check_error(original_check_error),
        .check_tag(original_check_tag),
        .busy(original_busy),
        .write_pointer(original_write_pointer),
        .request_walk_width(original_request_walk_width),
        .request_walk_height(original_request_walk_height),
        .request_walk_compound(original_request_walk_compound),
        .request_walk_center(original_request_walk_center),
        .request_walk_piece(original_request_walk_piece),
        .request_walk_desc_last(original_request_walk_desc_last),
        .data_walk_width(original_data_walk_width),
        .data_walk_height(original_data_walk_height),
        .data_walk_compound(original_data_walk_compound),
        .data_walk_center(original_data_walk_center),
        .data_walk_piece(original_data_walk_piece),
        .data_walk_desc_last(original_data_walk_desc_last),
        .address_column(original_address_column),
        .address_row(original_address_row),
        .address_slot(original_address_slot),
        .address_plane(original_address_plane),
        .offset_column(original_offset_column),
        .offset_local_column(original_offset_local_column),
        .offset_local_row(original_offset_local_row),
        .filter_htable0(original_filter_htable0),
        .filter_hphase0(original_filter_hphase0),
        .filter_vtable0(original_filter_vtable0),
        .filter_vphase0(original_filter_vphase0),
        .filter_htable1(original_filter_htable1),
        .filter_hphase1(original_filter_hphase1),
        .filter_vtable1(original_filter_vtable1),
        .filter_vphase1(original_filter_vphase1),
        .filter_codec(original_filter_codec),
        .filter_depth(original_filter_depth),
        .filter_compound(original_filter_compound),
        .claim_neighbor(original_claim_neighbor),
        .claim_plane(original_claim_plane),
        .claim_left(original_claim_left),
        .claim_mask(original_claim_mask),
        .claim_readers(original_claim_readers),
        .read_plane(original_read_plane),
        .read_obmc(original_read_obmc),
        .read_top(original_read_top),
        .read_left_edge(original_read_left_edge),
        .read_above_depth(original_read_above_depth),
        .read_left_depth(original_read_left_depth),
        .read_above_enable(original_read_above_enable),
        .read_left_enable(original_read_left_enable),
        .read_above_base(original_read_above_base),
        .read_left_base(original_read_left_base),
        .read_tag(original_read_tag),
        .read_codec(original_read_codec),
        .read_depth(original_read_depth),
        .read_compound(original_read_compound),
        .read_distance(original_read_distance),
        .read_weight(original_read_weight),
        .park_kind(original_park_kind),
        .park_plane(original_park_plane),
        .park_above_base(original_park_above_base),
        .park_left_base(original_park_left_base),
        .park_claim_mask(original_park_claim_mask),
        .out_tag(original_out_tag),
        .out_piece(original_out_piece),
        .out_piece_col(original_out_piece_col),
        .out_piece_row(original_out_piece_row),
        .out_piece_wide(original_out_piece_wide),
        .out_piece_pair(original_out_piece_pair)
    );

    job_queue_mutant u_mutant (
        .clk(clk),
        .reset(reset),
        .test_mode(1'b0),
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
        .s_job_tready(mutant_s_job_tready),
        .job_accepted(mutant_job_accepted),
        .check_error(mutant_check_error),
        .check_tag(mutant_check_tag),
        .busy(mutant_busy),
        .write_pointer(mutant_write_pointer),
        .request_walk_width(mutant_request_walk_width),
        .request_walk_height(mutant_request_walk_height),
        .request_walk_compound(mutant_request_walk_compound),
        .request_walk_center(mutant_request_walk_center),
        .request_walk_piece(mutant_request_walk_piece),
        .request_walk_desc_last(mutant_request_walk_desc_last),
        .data_walk_width(mutant_data_walk_width),
        .data_walk_height(mutant_data_walk_height),
        .data_walk_compound(mutant_data_walk_compound),
        .data_walk_center(mutant_data_walk_center),
        .data_walk_piece(mutant_data_walk_piece),
        .data_walk_desc_last(mutant_data_walk_desc_last),
        .address_column(mutant_address_column),
        .address_row(mutant_address_row),
        .address_slot(mutant_address_slot),
        .address_plane(mutant_address_plane),
        .offset_column(mutant_offset_column),
        .offset_local_column(mutant_offset_local_column),
        .offset_local_row(mutant_offset_local_row),
        .filter_htable0(mutant_filter_htable0),
        .filter_hphase0(mutant_filter_hphase0),
        .filter_vtable0(mutant_filter_vtable0),
        .filter_vphase0(mutant_filter_vphase0),
        .filter_htable1(mutant_filter_htable1),
        .filter_hphase1(mutant_filter_hphase1),
        .filter_vtable1(mutant_filter_vtable1),
        .filter_vphase1(mutant_filter_vphase1),
        .filter_codec(mutant_filter_codec),
        .filter_depth(mutant_filter_depth),
        .filter_compound(mutant_filter_compound),
        .claim_neighbor(mutant_claim_neighbor),
        .claim_plane(mutant_claim_plane),
        .claim_left(mutant_claim_left),
        .claim_mask(mutant_claim_mask),
        .claim_readers(mutant_claim_readers),
        .read_plane(mutant_read_plane),
        .read_obmc(mutant_read_obmc),
        .read_top(mutant_read_top),
        .read_left_edge(mutant_read_left_edge),
        .read_above_depth(mutant_read_above_depth),
        .read_left_depth(mutant_read_left_depth),
        .read_above_enable(mutant_read_above_enable),
        .read_left_enable(mutant_read_left_enable),
        .read_above_base(mutant_read_above_base),
        .read_left_base(mutant_read_left_base),
        .read_tag(mutant_read_tag),
        .read_codec(mutant_read_codec),
        .read_depth(mutant_read_depth),
        .read_compound(mutant_read_compound),
        .read_distance(mutant_read_distance),
        .read_weight(mutant_read_weight),
        .park_kind(mutant_park_kind),
        .park_plane(mutant_park_plane),
        .park_above_base(mutant_park_above_base),
        .park_left_base(mutant_park_left_base),
        .park_claim_mask(mutant_park_claim_mask),
        .out_tag(mutant_out_tag),
        .out_piece(mutant_out_piece),
        .out_piece_col(mutant_out_piece_col),
        .out_piece_row(mutant_out_piece_row),
        .out_piece_wide(mutant_out_piece_wide),
        .out_piece_pair(mutant_out_piece_pair)
    );

    always @* begin
        assert (original_s_job_tready == mutant_s_job_tready);
        assert (original_job_accepted == mutant_job_accepted);
        assert (original_check_error == mutant_check_error);
        assert (original_check_tag == mutant_check_tag);
        assert (original_busy == mutant_busy);
        assert (original_write_pointer == mutant_write_pointer);
        assert (original_request_walk_width == mutant_request_walk_width);
        assert (original_request_walk_height == mutant_request_walk_height);
        assert (original_request_walk_compound == mutant_request_walk_compound);
        assert (original_request_walk_center == mutant_request_walk_center);
        assert (original_request_walk_piece == mutant_request_walk_piece);
        assert (original_request_walk_desc_last == mutant_request_walk_desc_last);
        assert (original_data_walk_width == mutant_data_walk_width);
        assert (original_data_walk_height == mutant_data_walk_height);
        assert (original_data_walk_compound == mutant_data_walk_compound);
        assert (original_data_walk_center == mutant_data_walk_center);
        assert (original_data_walk_piece == mutant_data_walk_piece);
        assert (original_data_walk_desc_last == mutant_data_walk_desc_last);
        assert (original_address_column == mutant_address_column);
        assert (original_address_row == mutant_address_row);
        assert (original_address_slot == mutant_address_slot);
        assert (original_address_plane == mutant_address_plane);
        assert (original_offset_column == mutant_offset_column);
        assert (original_offset_local_column == mutant_offset_local_column);
        assert (original_offset_local_row == mutant_offset_local_row);
        assert (original_filter_htable0 == mutant_filter_htable0);
        assert (original_filter_hphase0 == mutant_filter_hphase0);
        assert (original_filter_vtable0 == mutant_filter_vtable0);
        assert (original_filter_vphase0 == mutant_filter_vphase0);
        assert (original_filter_htable1 == mutant_filter_htable1);
        assert (original_filter_hphase1 == mutant_filter_hphase1);
        assert (original_filter_vtable1 == mutant_filter_vtable1);
        assert (original_filter_vphase1 == mutant_filter_vphase1);
        assert (original_filter_codec == mutant_filter_codec);
        assert (original_filter_depth == mutant_filter_depth);
        assert (original_filter_compound == mutant_filter_compound);
        assert (original_claim_neighbor == mutant_claim_neighbor);
        assert (original_claim_plane == mutant_claim_plane);
        assert (original_claim_left == mutant_claim_left);
        assert (original_claim_mask == mutant_claim_mask);
        assert (original_claim_readers == mutant_claim_readers);
        assert (original_read_plane == mutant_read_plane);
        assert (original_read_obmc == mutant_read_obmc);
        assert (original_read_top == mutant_read_top);
        assert (original_read_left_edge == mutant_read_left_edge);
        assert (original_read_above_depth == mutant_read_above_depth);
        assert (original_read_left_depth == mutant_read_left_depth);
        assert (original_read_above_enable == mutant_read_above_enable);
        assert (original_read_left_enable == mutant_read_left_enable);
        assert (original_read_above_base == mutant_read_above_base);
        assert (original_read_left_base == mutant_read_left_base);
        assert (original_read_tag == mutant_read_tag);
        assert (original_read_codec == mutant_read_codec);
        assert (original_read_depth == mutant_read_depth);
        assert (original_read_compound == mutant_read_compound);
        assert (original_read_distance == mutant_read_distance);
        assert (original_read_weight == mutant_read_weight);
        assert (original_park_kind == mutant_park_kind);
        assert (original_park_plane == mutant_park_plane);
        assert (original_park_above_base == mutant_park_above_base);
        assert (original_park_left_base == mutant_park_left_base);
        assert (original_park_claim_mask == mutant_park_claim_mask);
        assert (original_out_tag == mutant_out_tag);
        assert (original_out_piece == mutant_out_piece);
        assert (original_out_piece_col == mutant_out_piece_col);
        assert (original_out_piece_row == mutant_out_piece_row);
        assert (original_out_piece_wide == mutant_out_piece_wide);
        assert (original_out_piece_pair == mutant_out_piece_pair);
    end

`ifndef PORTS_ONLY
    // induction strengthening: the copies agree everywhere but in the selected above span
    `define SAME(name) assert (u_original.name == u_mutant.name);

    always @* begin
        `SAME(above_enable_acc)
        `SAME(check_error)
        `SAME(check_tag)
        `SAME(d_above_count)
        `SAME(d_above_end)
        `SAME(d_above_error)
        `SAME(d_above_prev_end)
        `SAME(d_center_end)
        `SAME(d_codec)
        `SAME(d_compound)
        `SAME(d_depth)
        `SAME(d_distance)
        `SAME(d_field_error)
        `SAME(d_hcode)
        `SAME(d_left_count)
        `SAME(d_left_error)
        `SAME(d_left_prev_end)
        `SAME(d_length_error)
        `SAME(d_obmc)
        `SAME(d_obmc_enable)
        `SAME(d_pair)
        `SAME(d_pair_rows)
        `SAME(d_piece_count)
        `SAME(d_pieces)
        `SAME(d_pieces_raw)
        `SAME(d_plane)
        `SAME(d_received)
        `SAME(d_tag)
        `SAME(d_total)
        `SAME(d_wcode)
        `SAME(d_weight)
        `SAME(d_x)
        `SAME(d_y)
        `SAME(descriptor_busy)
        `SAME(descriptor_done)
        `SAME(expand_state)
        `SAME(in_packet)
        `SAME(intake_fill)
        `SAME(intake_read_pointer)
        `SAME(intake_write_pointer)
        `SAME(item)
        `SAME(left_enable_acc)
        `SAME(obmc_active)
        `SAME(parse_state)
        `SAME(phase)
        `SAME(quadrant_x)
        `SAME(quadrant_y)
        `SAME(retire_pointer)
        `SAME(sel_base_col0)
        `SAME(sel_base_row0)
        `SAME(sel_final)
        `SAME(sel_height)
        `SAME(sel_hfilter0)
        `SAME(sel_hit)
        `SAME(sel_hphase0)
        `SAME(sel_kind)
        `SAME(sel_left_edge)
        `SAME(sel_narrow_h)
        `SAME(sel_narrow_w)
        `SAME(sel_piece)
        `SAME(sel_row)
        `SAME(sel_slot0)
        `SAME(sel_top)
        `SAME(sel_vfilter0)
        `SAME(sel_vphase0)
    end

    genvar g;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_intake
            always @* begin
                `SAME(g_intake[g].stored)
            end
        end

        for (g = 0; g < 3; g = g + 1) begin : g_base
            always @* begin
                `SAME(above_base[g])
                `SAME(left_base[g])
            end
        end

        for (g = 0; g < 4; g = g + 1) begin : g_center_slot
            always @* begin
                `SAME(g_center_slot[g].base_col)
                `SAME(g_center_slot[g].base_row)
                `SAME(g_center_slot[g].hfilter)
                `SAME(g_center_slot[g].hphase)
                `SAME(g_center_slot[g].piece)
                `SAME(g_center_slot[g].slot)
                `SAME(g_center_slot[g].vfilter)
                `SAME(g_center_slot[g].vphase)
            end
        end

        for (g = 0; g < 8; g = g + 1) begin : g_neighbor_slot
            always @* begin
                `SAME(g_neighbor_slot[g].base_col)
                `SAME(g_neighbor_slot[g].base_row)
                `SAME(g_neighbor_slot[g].hfilter)
                `SAME(g_neighbor_slot[g].hphase)
                `SAME(g_neighbor_slot[g].length)
                `SAME(g_neighbor_slot[g].offset)
                `SAME(g_neighbor_slot[g].slot)
                `SAME(g_neighbor_slot[g].stop)
                `SAME(g_neighbor_slot[g].vfilter)
                `SAME(g_neighbor_slot[g].vphase)
            end
        end

        for (g = 0; g < 8; g = g + 1) begin : g_entry
            always @* begin
                `SAME(g_entry[g].stored)
            end
        end
    endgenerate

    // the selection's column and width may differ only while nothing is written
    always @* begin
        if (u_original.expand_state == 2'd3) begin
            `SAME(sel_col)
            `SAME(sel_width)
        end
    end

    // a descriptor's fields stay put while it expands
    wire parsing_motion = (u_original.parse_state == 2'd1);
    wire expanding = (u_original.expand_state != 2'd0);
    wire selecting = (u_original.expand_state == 2'd2) || (u_original.expand_state == 2'd3);

    always @* begin
        if (expanding)
            assert (u_original.descriptor_busy);
        if (parsing_motion)
            assert (u_original.descriptor_busy && !expanding && !u_original.descriptor_done);
        if (u_original.descriptor_done)
            assert (u_original.descriptor_busy && !parsing_motion && !expanding);
        if (selecting)
            assert (u_original.obmc_active == (u_original.d_obmc && u_original.d_obmc_enable && !u_original.obmc_error));
        if (selecting && (u_original.phase <= 2'd1))
            assert (u_original.obmc_active);
    end

    // an odd above offset inside the neighbor limit has raised the above error
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_offset
            always @* begin
                if (u_original.g_neighbor_slot[g].offset[0] && (g < u_original.above_limit))
                    assert (u_original.d_above_error);
            end
        end
    endgenerate
`endif

endmodule
