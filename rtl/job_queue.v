module job_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,

    input  wire         s_job_tvalid,
    output reg          s_job_tready,
    input  wire [84:0]  s_job_tdata,
    input  wire         s_job_tlast,

    input  wire         job_enable,
    input  wire         obmc_enable,
    output wire         job_accepted,
    output reg  [2:0]   check_error,
    output reg  [31:0]  check_tag,
    output wire         busy,

    output reg  [3:0]   write_pointer,
    input  wire         retire,

    input  wire [2:0]   request_walk_index,
    output wire [6:0]   request_walk_width,
    output wire [6:0]   request_walk_height,
    output wire         request_walk_compound,
    output wire         request_walk_center,
    output wire         request_walk_piece,
    output wire         request_walk_desc_last,

    input  wire [2:0]   data_walk_index,
    output wire [6:0]   data_walk_width,
    output wire [6:0]   data_walk_height,
    output wire         data_walk_compound,
    output wire         data_walk_center,
    output wire         data_walk_piece,
    output wire         data_walk_desc_last,

    input  wire [2:0]   address_index,
    input  wire         address_pass,
    output wire [14:0]  address_column,
    output wire [14:0]  address_row,
    output wire [2:0]   address_slot,
    output wire [1:0]   address_plane,

    input  wire [2:0]   offset_index,
    input  wire         offset_pass,
    output wire [3:0]   offset_column,
    output wire [5:0]   offset_local_column,
    output wire [5:0]   offset_local_row,

    input  wire [2:0]   filter_index,
    output wire [3:0]   filter_htable0,
    output wire [3:0]   filter_hphase0,
    output wire [3:0]   filter_vtable0,
    output wire [3:0]   filter_vphase0,
    output wire [3:0]   filter_htable1,
    output wire [3:0]   filter_hphase1,
    output wire [3:0]   filter_vtable1,
    output wire [3:0]   filter_vphase1,
    output wire         filter_codec,
    output wire         filter_depth,
    output wire         filter_compound,

    input  wire [2:0]   claim_index,
    output wire         claim_neighbor,
    output wire [1:0]   claim_plane,
    output wire         claim_left,
    output wire [15:0]  claim_mask,
    output wire [3:0]   claim_readers,

    input  wire [2:0]   read_index,
    output wire [1:0]   read_plane,
    output wire         read_obmc,
    output wire         read_top,
    output wire         read_left_edge,
    output wire [2:0]   read_above_depth,
    output wire [2:0]   read_left_depth,
    output wire [15:0]  read_above_enable,
    output wire [15:0]  read_left_enable,
    output wire [3:0]   read_above_base,
    output wire [3:0]   read_left_base,
    output wire [31:0]  read_tag,
    output wire         read_codec,
    output wire         read_depth,
    output wire         read_compound,
    output wire         read_distance,
    output wire [4:0]   read_weight,

    input  wire [2:0]   park_index,
    output wire [1:0]   park_kind,
    output wire [1:0]   park_plane,
    output wire [3:0]   park_above_base,
    output wire [3:0]   park_left_base,
    output wire [15:0]  park_claim_mask,

    input  wire [2:0]   out_index,
    output wire [31:0]  out_tag,
    output wire         out_piece,
    output wire         out_piece_col,
    output wire         out_piece_row,
    output wire         out_piece_wide,
    output wire         out_piece_pair
);

    // job table entry layout
    localparam F_TAG        = 0;
    localparam F_KIND       = 32;
    localparam F_PIECE      = 34;
    localparam F_PIECE_COL  = 35;
    localparam F_PIECE_ROW  = 36;
    localparam F_PIECE_WIDE = 37;
    localparam F_DESC_LAST  = 38;
    localparam F_CODEC      = 39;
    localparam F_DEPTH      = 40;
    localparam F_PLANE      = 41;
    localparam F_COMPOUND   = 43;
    localparam F_DISTANCE   = 44;
    localparam F_WEIGHT     = 45;
    localparam F_WIDTH      = 50;
    localparam F_HEIGHT     = 57;
    localparam F_MOTION0    = 64;
    localparam F_MOTION1    = 113;
    localparam F_OBMC       = 162;
    localparam F_TOP        = 163;
    localparam F_LEFT_EDGE  = 164;
    localparam F_DABOVE     = 165;
    localparam F_DLEFT      = 168;
    localparam F_AENABLE    = 171;
    localparam F_LENABLE    = 187;
    localparam F_ABASE      = 203;
    localparam F_LBASE      = 207;
    localparam F_LCOL       = 211;
    localparam F_LROW       = 217;
    localparam F_CLAIM      = 223;
    localparam F_READERS    = 239;
    localparam F_PIECE_PAIR = 243;
    localparam F_PIECE_WALK = 244;
    localparam ENTRY_W      = 245;

    // motion layout inside an entry
    localparam M_COL    = 0;
    localparam M_ROW    = 15;
    localparam M_SLOT   = 30;
    localparam M_HTABLE = 33;
    localparam M_HPHASE = 37;
    localparam M_VTABLE = 41;
    localparam M_VPHASE = 45;

    localparam [1:0] KIND_CENTER = 2'd0;
    localparam [1:0] KIND_ABOVE  = 2'd1;
    localparam [1:0] KIND_LEFT   = 2'd2;

    // intake buffer, two beats
    wire [86:0] intake_data [0:1];
    reg         intake_write_pointer;
    reg         intake_read_pointer;
    reg  [1:0]  intake_fill;
    reg         in_packet;

    wire        beat_accept = s_job_tvalid && s_job_tready;
    wire        beat_pop;
    wire [86:0] beat = intake_data[intake_read_pointer];
    wire [84:0] beat_bits = beat[84:0];
    wire        beat_last = beat[85];
    wire        beat_obmc_enable = beat[86];
    wire        beat_ready = (intake_fill != 2'd0);

    wire [1:0]  intake_fill_next = intake_fill + {1'b0, beat_accept} - {1'b0, beat_pop};
    wire        in_packet_next = beat_accept ? !s_job_tlast : in_packet;

    assign job_accepted = beat_accept && !in_packet;

    genvar g;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_intake
            wire intake_clk;

            clock_gate u_intake_gate (
                .clk(clk),
                .enable(beat_accept && (intake_write_pointer == g)),
                .test_enable(test_mode),
                .gated_clk(intake_clk)
            );

            reg [86:0] stored;

            always @(posedge intake_clk) begin
                stored <= {obmc_enable, s_job_tlast, s_job_tdata};
            end

            assign intake_data[g] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            intake_write_pointer <= 1'b0;
            intake_read_pointer <= 1'b0;
            intake_fill <= 2'd0;
            in_packet <= 1'b0;
            s_job_tready <= 1'b0;
        end else begin
            if (beat_accept)
                intake_write_pointer <= !intake_write_pointer;
            if (beat_pop)
                intake_read_pointer <= !intake_read_pointer;
            intake_fill <= intake_fill_next;
            in_packet <= in_packet_next;
            s_job_tready <= (intake_fill_next != 2'd2) && (in_packet_next || job_enable);
        end
    end

    // packet parser
    localparam [1:0] P_HEADER  = 2'd0;
    localparam [1:0] P_MOTION  = 2'd1;
    localparam [1:0] P_DISCARD = 2'd2;

    reg  [1:0]  parse_state;
    reg         descriptor_busy;
    reg         descriptor_done;

    // header fields as corrected by the checks
    reg  [31:0] d_tag;
    reg         d_codec;
    reg         d_depth;
    reg  [1:0]  d_plane;
    reg  [12:0] d_x;
    reg  [12:0] d_y;
    reg  [2:0]  d_wcode;
    reg  [2:0]  d_hcode;
    reg         d_compound;
    reg         d_distance;
    reg  [4:0]  d_weight;
    reg         d_obmc;
    reg  [2:0]  d_above_count;
    reg  [2:0]  d_left_count;
    reg         d_pieces;
    reg         d_pieces_raw;
    reg         d_pair;
    reg         d_pair_rows;
    reg  [1:0]  d_piece_count;
    reg         d_obmc_enable;
    reg         d_field_error;
    reg         d_above_error;
    reg         d_left_error;
    reg         d_length_error;
    reg  [4:0]  d_received;
    reg  [2:0]  d_center_beats;
    reg  [3:0]  d_above_stop;
    wire [4:0]  d_center_end = {2'd0, d_center_beats};
    wire [4:0]  d_above_end = {1'b0, d_above_stop};
    reg  [4:0]  d_total;
    reg  [8:0]  d_above_prev_end;
    reg  [8:0]  d_left_prev_end;

    wire        header_pop = (parse_state == P_HEADER) && beat_ready && !descriptor_busy;
    wire        motion_pop = (parse_state == P_MOTION) && beat_ready;
    wire        discard_pop = (parse_state == P_DISCARD) && beat_ready;

    assign beat_pop = header_pop || motion_pop || discard_pop;

    // header decode and field checks
    wire [31:0] h_tag = beat_bits[31:0];
    wire        h_codec = beat_bits[32];
    wire        h_depth = beat_bits[33];
    wire [1:0]  h_plane_raw = beat_bits[35:34];
    wire [12:0] h_x = beat_bits[48:36];
    wire [12:0] h_y = beat_bits[61:49];
    wire [2:0]  h_wcode_raw = beat_bits[64:62];
    wire [2:0]  h_hcode_raw = beat_bits[67:65];
    wire        h_compound = beat_bits[68];
    wire        h_distance_raw = beat_bits[69];
    wire [4:0]  h_weight_raw = beat_bits[74:70];
    wire        h_obmc = beat_bits[75];
    wire [2:0]  h_above_count = beat_bits[78:76];
    wire [2:0]  h_left_count = beat_bits[81:79];
    wire        h_pieces_raw = beat_bits[82];
    wire [1:0]  h_piece_count = beat_bits[84:83];

    wire        h_plane_bad = (h_plane_raw == 2'd3);
    wire [1:0]  h_plane = h_plane_bad ? 2'd0 : h_plane_raw;
    wire        h_wcode_bad = (h_wcode_raw > 3'd5);
    wire        h_hcode_bad = (h_hcode_raw > 3'd5);
    wire [2:0]  h_wcode = h_wcode_bad ? 3'd5 : h_wcode_raw;
    wire [2:0]  h_hcode = h_hcode_bad ? 3'd5 : h_hcode_raw;
    wire        h_weight_bad = h_distance_raw && (h_weight_raw > 5'd16);
    wire [4:0]  h_weight = h_weight_bad ? 5'd16 : h_weight_raw;
    wire        h_distance_bad = h_distance_raw && h_codec;
    wire        h_distance = h_distance_raw && !h_codec;
    // pieces of a 4x4 block, or two pieces of a 4x8 or 8x4 block
    wire        h_quarter_size = (h_wcode == 3'd0) && (h_hcode == 3'd0);
    wire        h_pair_size = ((h_wcode == 3'd0) && (h_hcode == 3'd1)) || ((h_wcode == 3'd1) && (h_hcode == 3'd0));
    wire        h_pieces_size_ok = h_quarter_size || (h_pair_size && (h_piece_count == 2'd1));
    wire        h_pieces_bad = h_pieces_raw && ((h_plane == 2'd0) || h_codec || h_compound || !h_pieces_size_ok);
    wire        h_pieces = h_pieces_raw && !h_pieces_bad;
    wire        h_field_error = h_plane_bad || h_wcode_bad || h_hcode_bad || h_weight_bad || h_distance_bad || h_pieces_bad;

    // the packet layout follows the header as sent
    wire [2:0]  h_center_beats = h_pieces_raw ? ({1'b0, h_piece_count} + 3'd1) : (h_compound ? 3'd2 : 3'd1);
    wire [4:0]  h_center_end = {2'd0, h_center_beats};
    wire [4:0]  h_above_end = h_center_end + {2'd0, h_above_count};
    wire [4:0]  h_total = h_above_end + {2'd0, h_left_count};

    // motion beat decode
    wire [17:0] m_mvx = beat_bits[17:0];
    wire [17:0] m_mvy = beat_bits[35:18];
    wire [2:0]  m_slot = beat_bits[38:36];
    wire [1:0]  m_hfilter = beat_bits[40:39];
    wire [1:0]  m_vfilter = beat_bits[42:41];
    wire [7:0]  m_offset = beat_bits[50:43];
    wire [7:0]  m_length = beat_bits[58:51];
    wire [3:0]  m_piece = beat_bits[62:59];
    wire [8:0]  m_end = {1'b0, m_offset} + {1'b0, m_length};

    // reference origin of a beat: block position plus integer motion minus three
    wire [14:0] m_base_col = {2'd0, d_x} + {m_mvx[17], m_mvx[17:4]} - 15'd3;
    wire [14:0] m_base_row = {2'd0, d_y} + {m_mvy[17], m_mvy[17:4]} - 15'd3;
    wire [14:0] h_base_col = {2'd0, h_x} - 15'd3;
    wire [14:0] h_base_row = {2'd0, h_y} - 15'd3;

    // slot of the beat being parsed
    wire [4:0]  m_index = d_received;
    wire        m_is_center = (m_index < d_center_end);
    wire        m_is_above = !m_is_center && (m_index < d_above_end);
    wire        m_is_left = !m_is_center && !m_is_above && (m_index < d_total);
    wire [4:0]  m_above_index = m_index - d_center_end;
    wire [4:0]  m_left_index = m_index - d_above_end;
    wire        m_final = (m_index + 5'd1 == d_total);

    // neighbor beat checks, on the beats as they arrive
    wire [7:0]  d_width = 8'd4 << d_wcode;
    wire [7:0]  d_height = 8'd4 << d_hcode;
    wire        m_misaligned = (d_plane == 2'd0) ? ((m_offset[2:0] != 3'd0) || (m_length[2:0] != 3'd0))
                                                 : ((m_offset[1:0] != 2'd0) || (m_length[1:0] != 2'd0));
    wire        m_above_bad = m_misaligned || (m_length == 8'd0) || (m_end > {1'b0, d_width}) || ({1'b0, m_offset} < d_above_prev_end);
    wire        m_left_bad = m_misaligned || (m_length == 8'd0) || (m_end > {1'b0, d_height}) || ({1'b0, m_offset} < d_left_prev_end);

    // neighbor limit of an edge, min(4, log2(L / 4)) for luma and min(4, log2(L / 2)) for chroma
    // beats past it are read and ignored, so their geometry is not checked
    wire        chroma_plane = (d_plane != 2'd0);
    wire [2:0]  above_log = d_wcode + {2'd0, chroma_plane};
    wire [2:0]  left_log = d_hcode + {2'd0, chroma_plane};
    wire [2:0]  above_limit = (above_log > 3'd4) ? 3'd4 : above_log;
    wire [2:0]  left_limit = (left_log > 3'd4) ? 3'd4 : left_log;
    wire        m_above_used = (m_above_index < {2'd0, above_limit});
    wire        m_left_used = (m_left_index < {2'd0, left_limit});

    wire        header_complete = header_pop && beat_last;
    wire        motion_complete = motion_pop && (beat_last || m_final);

    always @(posedge clk) begin
        if (reset) begin
            parse_state <= P_HEADER;
            descriptor_done <= 1'b0;
        end else begin
            descriptor_done <= header_complete || motion_complete;
            case (parse_state)
                P_HEADER: begin
                    if (header_pop && !beat_last)
                        parse_state <= P_MOTION;
                end
                P_MOTION: begin
                    if (motion_pop && beat_last)
                        parse_state <= P_HEADER;
                    else if (motion_pop && m_final)
                        parse_state <= P_DISCARD;
                end
                P_DISCARD: begin
                    if (discard_pop && beat_last)
                        parse_state <= P_HEADER;
                end
                default: begin
                    parse_state <= P_HEADER;
                end
            endcase
        end
    end

    wire header_clk;

    clock_gate u_header_gate (
        .clk(clk),
        .enable(header_pop),
        .test_enable(test_mode),
        .gated_clk(header_clk)
    );

    always @(posedge header_clk) begin
        d_tag <= h_tag;
        d_codec <= h_codec;
        d_depth <= h_depth;
        d_plane <= h_plane;
        d_x <= h_x;
        d_y <= h_y;
        d_wcode <= h_wcode;
        d_hcode <= h_hcode;
        d_compound <= h_compound;
        d_distance <= h_distance;
        d_weight <= h_weight;
        d_obmc <= h_obmc;
        d_above_count <= h_above_count;
        d_left_count <= h_left_count;
        d_pieces <= h_pieces;
        d_pieces_raw <= h_pieces_raw;
        d_pair <= h_pieces && h_pair_size;
        d_pair_rows <= (h_wcode == 3'd1);
        d_piece_count <= h_piece_count;
        d_obmc_enable <= beat_obmc_enable;
        d_field_error <= h_field_error;
        d_center_beats <= h_center_beats;
        d_above_stop <= h_above_end[3:0];
        d_total <= h_total;
    end

    wire progress_clk;

    clock_gate u_progress_gate (
        .clk(clk),
        .enable(header_pop | motion_pop),
        .test_enable(test_mode),
        .gated_clk(progress_clk)
    );

    always @(posedge progress_clk) begin
        if (header_pop) begin
            d_received <= 5'd0;
            d_above_error <= 1'b0;
            d_left_error <= 1'b0;
            d_length_error <= beat_last;
            d_above_prev_end <= 9'd0;
            d_left_prev_end <= 9'd0;
        end else begin
            d_received <= d_received + 5'd1;
            if (m_is_above) begin
                d_above_prev_end <= m_end;
                if (m_above_bad && m_above_used)
                    d_above_error <= 1'b1;
            end
            if (m_is_left) begin
                d_left_prev_end <= m_end;
                if (m_left_bad && m_left_used)
                    d_left_error <= 1'b1;
            end
            if ((beat_last && !m_final) || (m_final && !beat_last))
                d_length_error <= 1'b1;
        end
    end

    // motion slots: four center or piece beats, four above, four left
    wire [14:0] c_base_col [0:3];
    wire [14:0] c_base_row [0:3];
    wire [3:0] c_hphase [0:3];
    wire [3:0] c_vphase [0:3];
    wire [2:0] c_slot [0:3];
    wire [1:0] c_hfilter [0:3];
    wire [1:0] c_vfilter [0:3];
    wire [3:0] c_piece [0:3];

    wire [14:0] n_base_col [0:7];
    wire [14:0] n_base_row [0:7];
    wire [3:0] n_hphase [0:7];
    wire [3:0] n_vphase [0:7];
    wire [2:0] n_slot [0:7];
    wire [1:0] n_hfilter [0:7];
    wire [1:0] n_vfilter [0:7];
    wire [7:0] n_offset [0:7];
    wire [7:0] n_length [0:7];
    wire [8:0] n_end [0:7];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_center_slot
            wire take = motion_pop && m_is_center && (m_index[1:0] == g);
            wire slot_clk;

            clock_gate u_slot_gate (
                .clk(clk),
                .enable(header_pop | take),
                .test_enable(test_mode),
                .gated_clk(slot_clk)
            );

            reg [14:0] base_col;
            reg [14:0] base_row;
            reg [3:0]  hphase;
            reg [3:0]  vphase;
            reg [2:0]  slot;
            reg [1:0]  hfilter;
            reg [1:0]  vfilter;
            reg [3:0]  piece;

            // missing beats read as zero motion
            always @(posedge slot_clk) begin
                if (header_pop) begin
                    base_col <= h_base_col;
                    base_row <= h_base_row;
                    hphase <= 4'd0;
                    vphase <= 4'd0;
                    slot <= 3'd0;
                    hfilter <= 2'd0;
                    vfilter <= 2'd0;
                    piece <= 4'd0;
                end else begin
                    base_col <= m_base_col;
                    base_row <= m_base_row;
                    hphase <= m_mvx[3:0];
                    vphase <= m_mvy[3:0];
                    slot <= m_slot;
                    hfilter <= m_hfilter;
                    vfilter <= m_vfilter;
                    piece <= m_piece;
                end
            end

            assign c_base_col[g] = base_col;
            assign c_base_row[g] = base_row;
            assign c_hphase[g] = hphase;
            assign c_vphase[g] = vphase;
            assign c_slot[g] = slot;
            assign c_hfilter[g] = hfilter;
            assign c_vfilter[g] = vfilter;
            assign c_piece[g] = piece;
        end

        for (g = 0; g < 8; g = g + 1) begin : g_neighbor_slot
            wire take = motion_pop && ((g < 4) ? (m_is_above && (m_above_index == g))
                                               : (m_is_left && (m_left_index == g - 4)));
            wire slot_clk;

            clock_gate u_slot_gate (
                .clk(clk),
                .enable(header_pop | take),
                .test_enable(test_mode),
                .gated_clk(slot_clk)
            );

            reg [14:0] base_col;
            reg [14:0] base_row;
            reg [3:0]  hphase;
            reg [3:0]  vphase;
            reg [2:0]  slot;
            reg [1:0]  hfilter;
            reg [1:0]  vfilter;
            reg [7:0]  offset;
            reg [7:0]  length;
            reg [8:0]  stop;

            always @(posedge slot_clk) begin
                if (header_pop) begin
                    base_col <= h_base_col;
                    base_row <= h_base_row;
                    hphase <= 4'd0;
                    vphase <= 4'd0;
                    slot <= 3'd0;
                    hfilter <= 2'd0;
                    vfilter <= 2'd0;
                    offset <= 8'd0;
                    length <= 8'd0;
                    stop <= 9'd0;
                end else begin
                    base_col <= m_base_col;
                    base_row <= m_base_row;
                    hphase <= m_mvx[3:0];
                    vphase <= m_mvy[3:0];
                    slot <= m_slot;
                    hfilter <= m_hfilter;
                    vfilter <= m_vfilter;
                    offset <= m_offset;
                    length <= m_length;
                    stop <= m_end;
                end
            end

            assign n_base_col[g] = base_col;
            assign n_base_row[g] = base_row;
            assign n_hphase[g] = hphase;
            assign n_vphase[g] = vphase;
            assign n_slot[g] = slot;
            assign n_hfilter[g] = hfilter;
            assign n_vfilter[g] = vfilter;
            assign n_offset[g] = offset;
            assign n_length[g] = length;
            assign n_end[g] = stop;
        end
    endgenerate

    // expansion into pass jobs
    localparam [1:0] X_IDLE   = 2'd0;
    localparam [1:0] X_CHECK  = 2'd1;
    localparam [1:0] X_SELECT = 2'd2;
    localparam [1:0] X_WRITE  = 2'd3;

    localparam [1:0] PHASE_ABOVE  = 2'd0;
    localparam [1:0] PHASE_LEFT   = 2'd1;
    localparam [1:0] PHASE_CENTER = 2'd2;
    localparam [1:0] PHASE_PIECE  = 2'd3;

    reg  [1:0]  expand_state;
    reg  [1:0]  phase;
    reg  [1:0]  item;
    reg         quadrant_x;
    reg         quadrant_y;
    reg         obmc_active;

    reg  [3:0]  retire_pointer;
    wire [3:0]  table_fill = write_pointer - retire_pointer;
    wire        table_full = table_fill[3];

    // block geometry
    wire        wide_block = (d_wcode == 3'd5);
    wire        tall_block = (d_hcode == 3'd5);
    wire        luma = (d_plane == 2'd0);
    // overlap depth 2 << code: half the side, at most 32 luma or 16 chroma samples
    wire [2:0]  depth_limit = luma ? 3'd4 : 3'd3;
    wire [2:0]  above_depth_code = (d_hcode > depth_limit) ? depth_limit : d_hcode;
    wire [2:0]  left_depth_code = (d_wcode > depth_limit) ? depth_limit : d_wcode;

    // 4x4, 4x8 and 8x4 chroma blend their left neighbors only, as AV1 does
    wire        above_dropped = !luma && ({1'b0, d_wcode} + {1'b0, d_hcode} <= 4'd1);
    wire [2:0]  above_count = above_dropped ? 3'd0 : d_above_count;
    wire [2:0]  above_used = (above_count > above_limit) ? above_limit : above_count;
    wire [2:0]  left_used = (d_left_count > left_limit) ? left_limit : d_left_count;
    wire [6:0]  quadrant_width = wide_block ? 7'd64 : d_width[6:0];
    wire [6:0]  quadrant_height = tall_block ? 7'd64 : d_height[6:0];

    // checks at the end of the packet
    // the checks read the raw header, apart from plane and sizes
    wire        obmc_header_bad = d_codec || d_compound || d_pieces_raw || (luma && ((d_wcode == 3'd0) || (d_hcode == 3'd0))) ||
                                  (above_count > 3'd4) || (d_left_count > 3'd4);
    wire        above_missing = (above_used != 3'd0) && (d_received < d_center_end + {2'd0, above_used});
    wire        left_missing = (left_used != 3'd0) && (d_received < d_above_end + {2'd0, left_used});
    wire        beat_bad = (d_above_error && !above_dropped) || d_left_error;
    wire        obmc_error = d_obmc && (obmc_header_bad || beat_bad || above_missing || left_missing);

    always @(posedge clk) begin
        if (reset) begin
            check_error <= 3'd0;
        end else if (expand_state == X_CHECK) begin
            check_error <= {d_length_error, obmc_error, d_field_error};
        end else begin
            check_error <= 3'd0;
        end
    end

    wire check_tag_clk;

    clock_gate u_check_tag_gate (
        .clk(clk),
        .enable(expand_state == X_CHECK),
        .test_enable(test_mode),
        .gated_clk(check_tag_clk)
    );

    always @(posedge check_tag_clk) begin
        check_tag <= d_tag;
    end

    // item selection
    reg         sel_hit;
    reg         sel_final;
    reg  [1:0]  sel_kind;
    reg  [6:0]  sel_col;
    reg  [6:0]  sel_row;
    reg  [6:0]  sel_width;
    reg  [6:0]  sel_height;
    reg         sel_narrow_w;
    reg         sel_narrow_h;
    reg  [14:0] sel_base_col0;
    reg  [14:0] sel_base_row0;
    reg  [3:0]  sel_hphase0;
    reg  [3:0]  sel_vphase0;
    reg  [2:0]  sel_slot0;
    reg  [1:0]  sel_hfilter0;
    reg  [1:0]  sel_vfilter0;
    reg  [2:0]  sel_piece;
    reg         sel_top;
    reg         sel_left_edge;

    wire [2:0]  above_slot = {1'b0, item};
    wire [2:0]  left_slot = {1'b1, item};
    wire [7:0]  quadrant_col = {1'b0, quadrant_x, 6'd0};
    wire [7:0]  quadrant_row = {1'b0, quadrant_y, 6'd0};

    wire [8:0]  above_start = ({1'b0, n_offset[above_slot]} > {1'b0, quadrant_col}) ? {1'b0, n_offset[above_slot]} : {1'b0, quadrant_col};
    wire [8:0]  above_stop = (n_end[above_slot] < {1'b0, quadrant_col} + 9'd64) ? n_end[above_slot] : {1'b0, quadrant_col} + 9'd64;
    wire [8:0]  left_start = ({1'b0, n_offset[left_slot]} > {1'b0, quadrant_row}) ? {1'b0, n_offset[left_slot]} : {1'b0, quadrant_row};
    wire [8:0]  left_stop = (n_end[left_slot] < {1'b0, quadrant_row} + 9'd64) ? n_end[left_slot] : {1'b0, quadrant_row} + 9'd64;
    wire        above_hit = ({1'b0, item} < above_used) && !quadrant_y && (above_start < above_stop);
    wire        left_hit = ({1'b0, item} < left_used) && !quadrant_x && (left_start < left_stop);

    wire        last_quadrant = (quadrant_x == wide_block) && (quadrant_y == tall_block);
    wire        above_items_done = (item == 2'd3) || ({1'b0, item} + 3'd1 >= above_used);
    wire        left_items_done = (item == 2'd3) || ({1'b0, item} + 3'd1 >= left_used);
    wire        next_quadrant_x = wide_block ? !quadrant_x : 1'b0;
    wire        next_quadrant_y = (wide_block && !quadrant_x) ? quadrant_y : !quadrant_y;

    wire        select_step = (expand_state == X_SELECT);
    wire        write_step = (expand_state == X_WRITE) && !table_full;

    always @(posedge clk) begin
        if (reset) begin
            expand_state <= X_IDLE;
            descriptor_busy <= 1'b0;
        end else begin
            if (header_pop)
                descriptor_busy <= 1'b1;
            case (expand_state)
                X_IDLE: begin
                    if (descriptor_done)
                        expand_state <= X_CHECK;
                end
                X_CHECK: begin
                    expand_state <= X_SELECT;
                end
                X_SELECT: begin
                    if (((phase == PHASE_ABOVE) && above_hit) || ((phase == PHASE_LEFT) && left_hit) ||
                        (phase == PHASE_CENTER) || (phase == PHASE_PIECE))
                        expand_state <= X_WRITE;
                end
                default: begin
                    if (write_step) begin
                        if (sel_final) begin
                            expand_state <= X_IDLE;
                            descriptor_busy <= 1'b0;
                        end else begin
                            expand_state <= X_SELECT;
                        end
                    end
                end
            endcase
        end
    end

    // iteration over quadrants, neighbors and pieces
    wire iterate_clk;

    clock_gate u_iterate_gate (
        .clk(clk),
        .enable((expand_state == X_CHECK) | select_step),
        .test_enable(test_mode),
        .gated_clk(iterate_clk)
    );

    wire [1:0] first_phase = (obmc_error || !d_obmc || !d_obmc_enable) ? PHASE_CENTER : PHASE_ABOVE;

    always @(posedge iterate_clk) begin
        if (expand_state == X_CHECK) begin
            obmc_active <= d_obmc && d_obmc_enable && !obmc_error;
            item <= 2'd0;
            quadrant_x <= 1'b0;
            quadrant_y <= 1'b0;
            phase <= d_pieces ? PHASE_PIECE : first_phase;
        end else begin
            case (phase)
                PHASE_ABOVE: begin
                    if (above_items_done) begin
                        item <= 2'd0;
                        phase <= !quadrant_x ? PHASE_LEFT : PHASE_CENTER;
                    end else begin
                        item <= item + 2'd1;
                    end
                end
                PHASE_LEFT: begin
                    if (left_items_done) begin
                        item <= 2'd0;
                        phase <= PHASE_CENTER;
                    end else begin
                        item <= item + 2'd1;
                    end
                end
                PHASE_CENTER: begin
                    quadrant_x <= next_quadrant_x;
                    quadrant_y <= next_quadrant_y;
                    if (!obmc_active)
                        phase <= PHASE_CENTER;
                    else if (!next_quadrant_y)
                        phase <= PHASE_ABOVE;
                    else if (!next_quadrant_x)
                        phase <= PHASE_LEFT;
                    else
                        phase <= PHASE_CENTER;
                end
                default: begin
                    item <= item + 2'd1;
                end
            endcase
        end
    end

    // fields of the selected item
    // the arrays are read outside the clocked block, because Yosys adds a register for every
    // read by a variable index inside one
    wire [7:0]  above_length = n_length[above_slot];
    wire [14:0] above_base_col = n_base_col[above_slot];
    wire [14:0] above_base_row = n_base_row[above_slot];
    wire [3:0]  above_hphase = n_hphase[above_slot];
    wire [3:0]  above_vphase = n_vphase[above_slot];
    wire [2:0]  above_motion_slot = n_slot[above_slot];
    wire [1:0]  above_hfilter = n_hfilter[above_slot];
    wire [1:0]  above_vfilter = n_vfilter[above_slot];
    wire [7:0]  left_length = n_length[left_slot];
    wire [14:0] left_base_col = n_base_col[left_slot];
    wire [14:0] left_base_row = n_base_row[left_slot];
    wire [3:0]  left_hphase = n_hphase[left_slot];
    wire [3:0]  left_vphase = n_vphase[left_slot];
    wire [2:0]  left_motion_slot = n_slot[left_slot];
    wire [1:0]  left_hfilter = n_hfilter[left_slot];
    wire [1:0]  left_vfilter = n_vfilter[left_slot];
    wire [3:0]  item_piece = c_piece[item];
    wire [14:0] item_base_col = c_base_col[item];
    wire [14:0] item_base_row = c_base_row[item];
    wire [3:0]  item_hphase = c_hphase[item];
    wire [3:0]  item_vphase = c_vphase[item];
    wire [2:0]  item_slot = c_slot[item];
    wire [1:0]  item_hfilter = c_hfilter[item];
    wire [1:0]  item_vfilter = c_vfilter[item];

    wire select_clk;

    clock_gate u_select_gate (
        .clk(clk),
        .enable(select_step),
        .test_enable(test_mode),
        .gated_clk(select_clk)
    );

    always @(posedge select_clk) begin
        sel_top <= !quadrant_y;
        sel_left_edge <= !quadrant_x;
        case (phase)
            PHASE_ABOVE: begin
                sel_hit <= above_hit;
                sel_final <= 1'b0;
                sel_kind <= KIND_ABOVE;
                sel_col <= above_start[6:0];
                sel_row <= 7'd0;
                sel_width <= above_stop[6:0] - above_start[6:0];
                sel_height <= 7'd2 << above_depth_code;
                sel_narrow_w <= (above_length <= 8'd4);
                sel_narrow_h <= (above_depth_code <= 3'd1);
                sel_base_col0 <= above_base_col;
                sel_base_row0 <= above_base_row;
                sel_hphase0 <= above_hphase;
                sel_vphase0 <= above_vphase;
                sel_slot0 <= above_motion_slot;
                sel_hfilter0 <= above_hfilter;
                sel_vfilter0 <= above_vfilter;
                sel_piece <= 3'd0;
            end
            PHASE_LEFT: begin
                sel_hit <= left_hit;
                sel_final <= 1'b0;
                sel_kind <= KIND_LEFT;
                sel_col <= 7'd0;
                sel_row <= left_start[6:0];
                sel_width <= 7'd2 << left_depth_code;
                sel_height <= left_stop[6:0] - left_start[6:0];
                sel_narrow_w <= (left_depth_code <= 3'd1);
                sel_narrow_h <= (left_length <= 8'd4);
                sel_base_col0 <= left_base_col;
                sel_base_row0 <= left_base_row;
                sel_hphase0 <= left_hphase;
                sel_vphase0 <= left_vphase;
                sel_slot0 <= left_motion_slot;
                sel_hfilter0 <= left_hfilter;
                sel_vfilter0 <= left_vfilter;
                sel_piece <= 3'd0;
            end
            PHASE_CENTER: begin
                sel_hit <= 1'b1;
                sel_final <= last_quadrant;
                sel_kind <= KIND_CENTER;
                sel_col <= {quadrant_x, 6'd0};
                sel_row <= {quadrant_y, 6'd0};
                sel_width <= quadrant_width;
                sel_height <= quadrant_height;
                sel_narrow_w <= (d_wcode == 3'd0);
                sel_narrow_h <= (d_hcode == 3'd0);
                sel_base_col0 <= c_base_col[0];
                sel_base_row0 <= c_base_row[0];
                sel_hphase0 <= c_hphase[0];
                sel_vphase0 <= c_vphase[0];
                sel_slot0 <= c_slot[0];
                sel_hfilter0 <= c_hfilter[0];
                sel_vfilter0 <= c_vfilter[0];
                sel_piece <= 3'd0;
            end
            default: begin
                sel_hit <= 1'b1;
                sel_final <= (item == d_piece_count);
                sel_kind <= KIND_CENTER;
                if (d_pair) begin
                    // fixed halves across the short side, whatever the beat says
                    sel_col <= d_pair_rows ? 7'd0 : {5'd0, item[0], 1'b0};
                    sel_row <= d_pair_rows ? {5'd0, item[0], 1'b0} : 7'd0;
                    sel_width <= d_pair_rows ? 7'd8 : 7'd2;
                    sel_height <= d_pair_rows ? 7'd2 : 7'd8;
                    sel_narrow_w <= !d_pair_rows;
                    sel_narrow_h <= d_pair_rows;
                    sel_piece <= d_pair_rows ? {1'b1, item[0], 1'b0} : {2'b00, item[0]};
                end else begin
                    sel_col <= {5'd0, item_piece[0], 1'b0};
                    sel_row <= {5'd0, item_piece[1], 1'b0};
                    sel_width <= item_piece[2] ? 7'd4 : 7'd2;
                    sel_height <= item_piece[3] ? 7'd4 : 7'd2;
                    sel_narrow_w <= 1'b1;
                    sel_narrow_h <= 1'b1;
                    sel_piece <= item_piece[2:0];
                end
                sel_base_col0 <= item_base_col;
                sel_base_row0 <= item_base_row;
                sel_hphase0 <= item_hphase;
                sel_vphase0 <= item_vphase;
                sel_slot0 <= item_slot;
                sel_hfilter0 <= item_hfilter;
                sel_vfilter0 <= item_vfilter;
            end
        endcase
    end

    // filter table index, with the AV1 4-tap rule for sides of at most 4
    function [3:0] table_index;
        input       vp9;
        input       narrow;
        input [1:0] filter;
        begin
            if (vp9)
                table_index = {2'b10, filter};
            else if (narrow && (filter == 2'd1))
                table_index = 4'd5;
            else if (narrow && (filter != 2'd3))
                table_index = 4'd4;
            else
                table_index = {2'b00, filter};
        end
    endfunction

    // span masks
    function [15:0] span_range;
        input [4:0] start;
        input [4:0] count;
        begin
            span_range = ((16'd1 << count) - 16'd1) << start;
        end
    endfunction

    function [15:0] span_rotate;
        input [15:0] mask;
        input [3:0]  amount;
        input        luma_bank;
        reg   [7:0]  rotated8;
        reg   [15:0] rotated16;
        begin
            rotated8 = (mask[7:0] << amount[2:0]) | (mask[7:0] >> (4'd8 - {1'b0, amount[2:0]}));
            rotated16 = (mask << amount) | (mask >> (5'd16 - {1'b0, amount}));
            span_rotate = luma_bank ? {8'd0, rotated8} : rotated16;
        end
    endfunction

    // park base of each plane and side, advanced by every overlapped quadrant
    wire [3:0]  above_base [0:2];
    wire [3:0]  left_base [0:2];
    reg  [15:0] above_enable_acc;
    reg  [15:0] left_enable_acc;

    wire [1:0]  plane_index = (d_plane == 2'd3) ? 2'd0 : d_plane;
    wire [3:0]  plane_above_base = above_base[plane_index];
    wire [3:0]  plane_left_base = left_base[plane_index];
    wire [4:0]  above_span_start = luma ? {2'd0, sel_col[5:3]} : {1'b0, sel_col[5:2]};
    wire [4:0]  above_span_count = luma ? {1'b0, sel_width[6:3]} : sel_width[6:2];
    wire [4:0]  left_span_start = luma ? {2'd0, sel_row[5:3]} : {1'b0, sel_row[5:2]};
    wire [4:0]  left_span_count = luma ? {1'b0, sel_height[6:3]} : sel_height[6:2];
    wire [15:0] above_local_mask = span_range(above_span_start, above_span_count);
    wire [15:0] left_local_mask = span_range(left_span_start, left_span_count);
    wire        neighbor_left = (sel_kind == KIND_LEFT);
    wire [15:0] claim_local = neighbor_left ? left_local_mask : above_local_mask;
    wire [15:0] claim_physical = span_rotate(claim_local, neighbor_left ? plane_left_base : plane_above_base, luma);
    // readers of a span are the center strips that blend from it
    wire [3:0]  above_readers = luma ? ((above_depth_code == 3'd4) ? 4'd4 : 4'd2) : 4'd1;
    wire [3:0]  left_readers = (left_depth_code <= 3'd1) ? 4'd1 : (4'd1 << (left_depth_code - 3'd1));
    wire [3:0]  above_base_step = luma ? quadrant_width[6:3] : quadrant_width[5:2];
    wire [3:0]  left_base_step = luma ? quadrant_height[6:3] : quadrant_height[5:2];

    wire        center_write = write_step && (sel_kind == KIND_CENTER) && (d_pieces == 1'b0);

    wire base_clk;

    clock_gate u_base_gate (
        .clk(clk),
        .enable(write_step | reset),
        .test_enable(test_mode),
        .gated_clk(base_clk)
    );

    // one register pair per plane, because Yosys adds registers for an array written by index
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_plane_base
            reg [3:0] above;
            reg [3:0] left;

            always @(posedge base_clk) begin
                if (reset) begin
                    above <= 4'd0;
                    left <= 4'd0;
                end else if (center_write && (plane_index == g)) begin
                    if (obmc_active && sel_top)
                        above <= plane_above_base + above_base_step;
                    if (obmc_active && sel_left_edge)
                        left <= plane_left_base + left_base_step;
                end
            end

            assign above_base[g] = above;
            assign left_base[g] = left;
        end
    endgenerate

    always @(posedge base_clk) begin
        if (reset) begin
            above_enable_acc <= 16'd0;
            left_enable_acc <= 16'd0;
        end else begin
            if (center_write) begin
                above_enable_acc <= 16'd0;
                left_enable_acc <= 16'd0;
            end else if (sel_kind == KIND_ABOVE) begin
                above_enable_acc <= above_enable_acc | above_local_mask;
            end else if (sel_kind == KIND_LEFT) begin
                left_enable_acc <= left_enable_acc | left_local_mask;
            end
        end
    end

    // new table entry
    wire        second_pass = d_compound && (sel_kind == KIND_CENTER);
    wire [48:0] motion0;
    wire [48:0] motion1;

    assign motion0[M_COL +: 15] = sel_base_col0 + {8'd0, sel_col};
    assign motion0[M_ROW +: 15] = sel_base_row0 + {8'd0, sel_row};
    assign motion0[M_SLOT +: 3] = sel_slot0;
    assign motion0[M_HTABLE +: 4] = table_index(d_codec, sel_narrow_w, sel_hfilter0);
    assign motion0[M_HPHASE +: 4] = sel_hphase0;
    assign motion0[M_VTABLE +: 4] = table_index(d_codec, sel_narrow_h, sel_vfilter0);
    assign motion0[M_VPHASE +: 4] = sel_vphase0;

    assign motion1[M_COL +: 15] = c_base_col[1] + {8'd0, sel_col};
    assign motion1[M_ROW +: 15] = c_base_row[1] + {8'd0, sel_row};
    assign motion1[M_SLOT +: 3] = c_slot[1];
    assign motion1[M_HTABLE +: 4] = table_index(d_codec, sel_narrow_w, c_hfilter[1]);
    assign motion1[M_HPHASE +: 4] = c_hphase[1];
    assign motion1[M_VTABLE +: 4] = table_index(d_codec, sel_narrow_h, c_vfilter[1]);
    assign motion1[M_VPHASE +: 4] = c_vphase[1];

    wire [ENTRY_W-1:0] new_entry;

    assign new_entry[F_TAG +: 32] = d_tag;
    assign new_entry[F_KIND +: 2] = sel_kind;
    assign new_entry[F_PIECE] = d_pieces;
    assign new_entry[F_PIECE_COL] = sel_piece[0];
    assign new_entry[F_PIECE_ROW] = sel_piece[1];
    assign new_entry[F_PIECE_WIDE] = sel_piece[2];
    assign new_entry[F_DESC_LAST] = sel_final;
    assign new_entry[F_CODEC] = d_codec;
    assign new_entry[F_DEPTH] = d_depth;
    assign new_entry[F_PLANE +: 2] = d_plane;
    assign new_entry[F_COMPOUND] = second_pass;
    assign new_entry[F_DISTANCE] = d_distance;
    assign new_entry[F_WEIGHT +: 5] = d_weight;
    assign new_entry[F_WIDTH +: 7] = sel_width;
    assign new_entry[F_HEIGHT +: 7] = sel_height;
    assign new_entry[F_MOTION0 +: 49] = motion0;
    assign new_entry[F_MOTION1 +: 49] = second_pass ? motion1 : motion0;
    assign new_entry[F_OBMC] = obmc_active && (sel_kind == KIND_CENTER);
    assign new_entry[F_TOP] = sel_top;
    assign new_entry[F_LEFT_EDGE] = sel_left_edge;
    assign new_entry[F_DABOVE +: 3] = above_depth_code;
    assign new_entry[F_DLEFT +: 3] = left_depth_code;
    assign new_entry[F_AENABLE +: 16] = above_enable_acc;
    assign new_entry[F_LENABLE +: 16] = left_enable_acc;
    assign new_entry[F_ABASE +: 4] = plane_above_base;
    assign new_entry[F_LBASE +: 4] = plane_left_base;
    assign new_entry[F_LCOL +: 6] = sel_col[5:0];
    assign new_entry[F_LROW +: 6] = sel_row[5:0];
    assign new_entry[F_CLAIM +: 16] = claim_physical;
    assign new_entry[F_READERS +: 4] = neighbor_left ? left_readers : above_readers;
    assign new_entry[F_PIECE_PAIR] = d_pair;
    // the last piece of a 4x8 block completes a unit every four rows, as a plain strip does
    assign new_entry[F_PIECE_WALK] = d_pieces && !(d_pair && !d_pair_rows && sel_final);

    // job table
    wire [ENTRY_W-1:0] entry [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_entry
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(write_step && sel_hit && (write_pointer[2:0] == g)),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            reg [ENTRY_W-1:0] stored;

            always @(posedge entry_clk) begin
                stored <= new_entry;
            end

            assign entry[g] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            retire_pointer <= 4'd0;
        end else begin
            if (write_step && sel_hit)
                write_pointer <= write_pointer + 4'd1;
            if (retire)
                retire_pointer <= retire_pointer + 4'd1;
        end
    end

    assign busy = (intake_fill != 2'd0) || in_packet || (parse_state != P_HEADER) || descriptor_busy || (table_fill != 4'd0);

    // read ports
    assign request_walk_width = entry[request_walk_index][F_WIDTH +: 7];
    assign request_walk_height = entry[request_walk_index][F_HEIGHT +: 7];
    assign request_walk_compound = entry[request_walk_index][F_COMPOUND];
    assign request_walk_center = (entry[request_walk_index][F_KIND +: 2] == KIND_CENTER);
    assign request_walk_piece = entry[request_walk_index][F_PIECE_WALK];
    assign request_walk_desc_last = entry[request_walk_index][F_DESC_LAST];

    assign data_walk_width = entry[data_walk_index][F_WIDTH +: 7];
    assign data_walk_height = entry[data_walk_index][F_HEIGHT +: 7];
    assign data_walk_compound = entry[data_walk_index][F_COMPOUND];
    assign data_walk_center = (entry[data_walk_index][F_KIND +: 2] == KIND_CENTER);
    assign data_walk_piece = entry[data_walk_index][F_PIECE_WALK];
    assign data_walk_desc_last = entry[data_walk_index][F_DESC_LAST];

    assign address_column = address_pass ? entry[address_index][F_MOTION1 + M_COL +: 15] : entry[address_index][F_MOTION0 + M_COL +: 15];
    assign address_row = address_pass ? entry[address_index][F_MOTION1 + M_ROW +: 15] : entry[address_index][F_MOTION0 + M_ROW +: 15];
    assign address_slot = address_pass ? entry[address_index][F_MOTION1 + M_SLOT +: 3] : entry[address_index][F_MOTION0 + M_SLOT +: 3];
    assign address_plane = entry[address_index][F_PLANE +: 2];

    assign offset_column = offset_pass ? entry[offset_index][F_MOTION1 + M_COL +: 4] : entry[offset_index][F_MOTION0 + M_COL +: 4];
    assign offset_local_column = entry[offset_index][F_LCOL +: 6];
    assign offset_local_row = entry[offset_index][F_LROW +: 6];

    assign filter_htable0 = entry[filter_index][F_MOTION0 + M_HTABLE +: 4];
    assign filter_hphase0 = entry[filter_index][F_MOTION0 + M_HPHASE +: 4];
    assign filter_vtable0 = entry[filter_index][F_MOTION0 + M_VTABLE +: 4];
    assign filter_vphase0 = entry[filter_index][F_MOTION0 + M_VPHASE +: 4];
    assign filter_htable1 = entry[filter_index][F_MOTION1 + M_HTABLE +: 4];
    assign filter_hphase1 = entry[filter_index][F_MOTION1 + M_HPHASE +: 4];
    assign filter_vtable1 = entry[filter_index][F_MOTION1 + M_VTABLE +: 4];
    assign filter_vphase1 = entry[filter_index][F_MOTION1 + M_VPHASE +: 4];
    assign filter_codec = entry[filter_index][F_CODEC];
    assign filter_depth = entry[filter_index][F_DEPTH];
    assign filter_compound = entry[filter_index][F_COMPOUND];

    assign claim_neighbor = (entry[claim_index][F_KIND +: 2] != KIND_CENTER);
    assign claim_plane = entry[claim_index][F_PLANE +: 2];
    assign claim_left = (entry[claim_index][F_KIND +: 2] == KIND_LEFT);
    assign claim_mask = entry[claim_index][F_CLAIM +: 16];
    assign claim_readers = entry[claim_index][F_READERS +: 4];

    assign read_plane = entry[read_index][F_PLANE +: 2];
    assign read_obmc = entry[read_index][F_OBMC];
    assign read_top = entry[read_index][F_TOP];
    assign read_left_edge = entry[read_index][F_LEFT_EDGE];
    assign read_above_depth = entry[read_index][F_DABOVE +: 3];
    assign read_left_depth = entry[read_index][F_DLEFT +: 3];
    assign read_above_enable = entry[read_index][F_AENABLE +: 16];
    assign read_left_enable = entry[read_index][F_LENABLE +: 16];
    assign read_above_base = entry[read_index][F_ABASE +: 4];
    assign read_left_base = entry[read_index][F_LBASE +: 4];
    assign read_tag = entry[read_index][F_TAG +: 32];
    assign read_codec = entry[read_index][F_CODEC];
    assign read_depth = entry[read_index][F_DEPTH];
    assign read_compound = entry[read_index][F_COMPOUND];
    assign read_distance = entry[read_index][F_DISTANCE];
    assign read_weight = entry[read_index][F_WEIGHT +: 5];

    assign park_kind = entry[park_index][F_KIND +: 2];
    assign park_plane = entry[park_index][F_PLANE +: 2];
    assign park_above_base = entry[park_index][F_ABASE +: 4];
    assign park_left_base = entry[park_index][F_LBASE +: 4];
    assign park_claim_mask = entry[park_index][F_CLAIM +: 16];

    assign out_tag = entry[out_index][F_TAG +: 32];
    assign out_piece = entry[out_index][F_PIECE];
    assign out_piece_col = entry[out_index][F_PIECE_COL];
    assign out_piece_row = entry[out_index][F_PIECE_ROW];
    assign out_piece_wide = entry[out_index][F_PIECE_WIDE];
    assign out_piece_pair = entry[out_index][F_PIECE_PAIR];

endmodule
