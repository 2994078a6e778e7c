module park_ctrl #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                test_mode,

    input  wire                read_valid,
    input  wire                read_emit,
    input  wire                read_strip_end,
    input  wire [4:0]          read_row,
    input  wire [5:0]          read_column,
    input  wire [5:0]          read_unit_row,
    input  wire                lookup_valid,
    input  wire [1:0]          lookup_plane,
    input  wire                lookup_obmc,
    input  wire                lookup_top,
    input  wire                lookup_left_edge,
    input  wire [2:0]          lookup_above_depth,
    input  wire [2:0]          lookup_left_depth,
    input  wire [15:0]         lookup_above_enable,
    input  wire [15:0]         lookup_left_enable,
    input  wire [3:0]          lookup_above_base,
    input  wire [3:0]          lookup_left_base,
    input  wire [31:0]         lookup_tag,

    input  wire                write_valid,
    input  wire                write_last,
    input  wire [4:0]          write_row,
    input  wire [3:0]          write_column,
    input  wire [5:0]          write_unit_row,
    input  wire [1:0]          write_kind,
    input  wire [1:0]          write_plane,
    input  wire [3:0]          write_above_base,
    input  wire [3:0]          write_left_base,
    input  wire [15:0]         write_claim_mask,
    input  wire [LANES*10-1:0] write_samples,

    output reg  [LANES*10-1:0] blend_above,
    output reg  [6:0]          blend_above_mask,
    output reg  [LANES*10-1:0] blend_left,
    output reg  [LANES*7-1:0]  blend_left_mask,

    output reg  [1:0]          probe_plane,
    output reg                 probe_above,
    output reg  [3:0]          probe_above_span,
    output reg                 probe_left,
    output reg  [3:0]          probe_left_span,
    input  wire                probe_fault,
    output wire                blend_error,
    output reg  [31:0]         blend_tag,

    output reg                 release_valid,
    output reg  [1:0]          release_plane,
    output reg  [15:0]         release_above_mask,
    output reg  [15:0]         release_left_mask,

    output reg                 written_valid,
    output reg  [1:0]          written_plane,
    output reg                 written_left,
    output reg  [15:0]         written_mask
);

    localparam [1:0] KIND_ABOVE = 2'd1;
    localparam [1:0] KIND_LEFT  = 2'd2;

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

    function [3:0] span_add;
        input [3:0] base;
        input [3:0] offset;
        input       luma_bank;
        reg   [3:0] sum;
        begin
            sum = base + offset;
            span_add = luma_bank ? {1'b0, sum[2:0]} : sum;
        end
    endfunction

    function [7:0] bank_address;
        input       left_side;
        input       luma_bank;
        input [3:0] span;
        input [2:0] column_group;
        input [4:0] row;
        begin
            if (!left_side && luma_bank)
                bank_address = {span[2:0], row[4:1], column_group[0]};
            else if (!left_side)
                bank_address = {span[3:0], row[3:0]};
            else if (luma_bank)
                bank_address = {span[2:0], column_group, row[2:1]};
            else
                bank_address = {span[3:0], column_group[1:0], row[1:0]};
        end
    endfunction

    // obmc masks of length 2 << depth, AV1 Bitstream and Decoding Process Specification, overlapped motion compensation process
    // an index past the length reads 64, which is no blend
    function [6:0] obmc_mask;
        input [2:0] depth;
        input [4:0] index;
        reg   [6:0] value;
        begin
            value = 7'd64;
            case (depth)
                3'd0: begin
                    case (index)
                        5'd0: value = 7'd45;
                        default: value = 7'd64;
                    endcase
                end
                3'd1: begin
                    case (index)
                        5'd0: value = 7'd39;
                        5'd1: value = 7'd50;
                        5'd2: value = 7'd59;
                        default: value = 7'd64;
                    endcase
                end
                3'd2: begin
                    case (index)
                        5'd0: value = 7'd36;
                        5'd1: value = 7'd42;
                        5'd2: value = 7'd48;
                        5'd3: value = 7'd53;
                        5'd4: value = 7'd57;
                        5'd5: value = 7'd61;
                        default: value = 7'd64;
                    endcase
                end
                3'd3: begin
                    case (index)
                        5'd0: value = 7'd34;
                        5'd1: value = 7'd37;
                        5'd2: value = 7'd40;
                        5'd3: value = 7'd43;
                        5'd4: value = 7'd46;
                        5'd5: value = 7'd49;
                        5'd6: value = 7'd52;
                        5'd7: value = 7'd54;
                        5'd8: value = 7'd56;
                        5'd9: value = 7'd58;
                        5'd10: value = 7'd60;
                        5'd11: value = 7'd61;
                        default: value = 7'd64;
                    endcase
                end
                3'd4: begin
                    case (index)
                        5'd0: value = 7'd33;
                        5'd1: value = 7'd35;
                        5'd2: value = 7'd36;
                        5'd3: value = 7'd38;
                        5'd4: value = 7'd40;
                        5'd5: value = 7'd41;
                        5'd6: value = 7'd43;
                        5'd7: value = 7'd44;
                        5'd8: value = 7'd45;
                        5'd9: value = 7'd47;
                        5'd10: value = 7'd48;
                        5'd11: value = 7'd50;
                        5'd12: value = 7'd51;
                        5'd13: value = 7'd52;
                        5'd14: value = 7'd53;
                        5'd15: value = 7'd55;
                        5'd16: value = 7'd56;
                        5'd17: value = 7'd57;
                        5'd18: value = 7'd58;
                        5'd19: value = 7'd59;
                        5'd20: value = 7'd60;
                        5'd21: value = 7'd60;
                        5'd22: value = 7'd61;
                        5'd23: value = 7'd62;
                        default: value = 7'd64;
                    endcase
                end
                default: begin
                    value = 7'd64;
                end
            endcase
            obmc_mask = value;
        end
    endfunction

    // job fields of the row entering stage 9
    reg  [1:0]  read_plane;
    reg         read_obmc;
    reg         read_top;
    reg         read_left_edge;
    reg  [2:0]  read_above_depth;
    reg  [2:0]  read_left_depth;
    reg  [15:0] read_above_enable;
    reg  [15:0] read_left_enable;
    reg  [3:0]  read_above_base;
    reg  [3:0]  read_left_base;
    reg  [31:0] read_tag;
    wire        lookup_clk;

    clock_gate u_lookup_gate (
        .clk(clk),
        .enable(lookup_valid),
        .test_enable(test_mode),
        .gated_clk(lookup_clk)
    );

    always @(posedge lookup_clk) begin
        read_plane <= lookup_plane;
        read_obmc <= lookup_obmc;
        read_top <= lookup_top;
        read_left_edge <= lookup_left_edge;
        read_above_depth <= lookup_above_depth;
        read_left_depth <= lookup_left_depth;
        read_above_enable <= lookup_above_enable;
        read_left_enable <= lookup_left_enable;
        read_above_base <= lookup_above_base;
        read_left_base <= lookup_left_base;
        read_tag <= lookup_tag;
    end

    // read request of a center row, stage 9
    wire        read_luma = (read_plane == 2'd0);
    wire [4:0]  read_output_row = read_row - 5'd7;
    wire [5:0]  read_local_row = read_unit_row + {1'b0, read_output_row};
    wire [5:0]  above_depth = 6'd2 << read_above_depth;
    wire [5:0]  left_depth = 6'd2 << read_left_depth;
    wire [3:0]  above_local_span = read_luma ? {1'b0, read_column[5:3]} : read_column[5:2];
    wire [3:0]  left_local_span = read_luma ? {1'b0, read_local_row[5:3]} : read_local_row[5:2];
    wire [3:0]  above_span = span_add(read_above_base, above_local_span, read_luma);
    wire [3:0]  left_span = span_add(read_left_base, left_local_span, read_luma);
    wire        center_read = read_valid && read_emit && read_obmc;
    wire        above_read = center_read && read_top && (read_local_row < above_depth) && read_above_enable[above_local_span];
    wire        left_read = center_read && read_left_edge && (read_column < left_depth) && read_left_enable[left_local_span];

    // spans a finished strip no longer needs
    wire        strip_done = read_valid && read_strip_end && read_emit && read_obmc;
    wire [2:0]  strip_quarters = read_row[4:2] - 3'd1;
    wire [4:0]  unit_span_start = read_luma ? {2'd0, read_unit_row[5:3]} : {1'b0, read_unit_row[5:2]};
    wire [4:0]  unit_span_count = read_luma ? {3'd0, strip_quarters[2:1]} : {2'd0, strip_quarters};
    wire [15:0] strip_left_local = span_range(unit_span_start, unit_span_count) & read_left_enable;
    wire        strip_above = strip_done && read_top && (read_unit_row < above_depth) && read_above_enable[above_local_span];
    wire        strip_left = strip_done && read_left_edge && (read_column < left_depth);

    // The functions are called outside the clocked blocks, because Yosys keeps a register for each
    // local variable of a function called inside one.
    wire [7:0]  above_address = bank_address(1'b0, read_luma, above_span, read_column[4:2], read_local_row[4:0]);
    wire [7:0]  left_address = bank_address(1'b1, read_luma, left_span, read_column[4:2], read_local_row[4:0]);
    wire [15:0] strip_left_mask = span_rotate(strip_left_local, read_left_base, read_luma);

    reg         above_read_10;
    reg         left_read_10;
    reg  [1:0]  plane_10;
    reg  [7:0]  above_address_10;
    reg  [7:0]  left_address_10;
    reg         row_odd_10;
    reg  [4:0]  above_index_10;
    reg  [4:0]  left_index_10;
    reg  [2:0]  above_depth_10;
    reg  [2:0]  left_depth_10;
    reg  [31:0] tag_10;

    always @(posedge clk) begin
        if (reset) begin
            above_read_10 <= 1'b0;
            left_read_10 <= 1'b0;
            probe_above <= 1'b0;
            probe_left <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            above_read_10 <= above_read;
            left_read_10 <= left_read;
            probe_above <= above_read;
            probe_left <= left_read;
            release_valid <= strip_above || strip_left;
        end
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk(clk),
        .enable(center_read),
        .test_enable(test_mode),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        plane_10 <= read_plane;
        above_address_10 <= above_address;
        left_address_10 <= left_address;
        row_odd_10 <= read_local_row[0];
        above_index_10 <= read_local_row[4:0];
        left_index_10 <= read_column[4:0];
        above_depth_10 <= read_above_depth;
        left_depth_10 <= read_left_depth;
        tag_10 <= read_tag;
        probe_plane <= read_plane;
        probe_above_span <= above_span;
        probe_left_span <= left_span;
        release_plane <= read_plane;
        release_above_mask <= strip_above ? (16'd1 << above_span) : 16'd0;
        release_left_mask <= strip_left ? strip_left_mask : 16'd0;
    end

    // neighbor row write, stage 11 to 12
    wire        write_luma = (write_plane == 2'd0);
    wire [4:0]  write_output_row = write_row - 5'd7;
    wire [5:0]  write_local_row = write_unit_row + {1'b0, write_output_row};
    wire        write_left_side = (write_kind == KIND_LEFT);
    wire        neighbor_row = write_valid && (write_row >= 5'd7) && ((write_kind == KIND_ABOVE) || write_left_side);
    wire [3:0]  write_local_span = write_left_side ? (write_luma ? {1'b0, write_local_row[5:3]} : write_local_row[5:2])
                                                   : (write_luma ? {1'b0, write_column[3:1]} : write_column);
    wire [3:0]  write_span = span_add(write_left_side ? write_left_base : write_above_base, write_local_span, write_luma);
    wire [7:0]  write_address = bank_address(write_left_side, write_luma, write_span, write_column[2:0], write_local_row[4:0]);

    reg         write_12;
    reg         write_last_12;
    reg         write_odd_12;
    reg  [2:0]  write_bank_12;
    reg  [7:0]  write_address_12;
    reg  [15:0] write_mask_12;

    always @(posedge clk) begin
        if (reset)
            write_12 <= 1'b0;
        else
            write_12 <= neighbor_row;
    end

    wire write_12_clk;

    clock_gate u_write_12_gate (
        .clk(clk),
        .enable(neighbor_row),
        .test_enable(test_mode),
        .gated_clk(write_12_clk)
    );

    always @(posedge write_12_clk) begin
        write_last_12 <= write_last;
        write_odd_12 <= write_local_row[0];
        write_bank_12 <= {write_plane, write_left_side};
        write_address_12 <= write_address;
        write_mask_12 <= write_claim_mask;
    end

    // luma words hold two rows, so an even row waits for its odd partner
    wire        write_luma_12 = (write_bank_12[2:1] == 2'd0);
    wire        pair_hold = write_12 && write_luma_12 && !write_odd_12;
    wire        word_ready = write_12 && (!write_luma_12 || write_odd_12);
    reg  [LANES*10-1:0] pair_even;

    // park words hold 16-bit samples, padded here so that only sample bits are registered
    reg  [LANES*10-1:0] bank_write_upper;
    reg  [LANES*10-1:0] bank_write_lower;
    wire [127:0]        bank_write_data;

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_write_word
            if (i < LANES) begin : g_lane
                assign bank_write_data[i*16 +: 16] = {6'd0, bank_write_lower[i*10 +: 10]};
                assign bank_write_data[64+i*16 +: 16] = {6'd0, bank_write_upper[i*10 +: 10]};
            end else begin : g_pad
                assign bank_write_data[i*16 +: 16] = 16'd0;
                assign bank_write_data[64+i*16 +: 16] = 16'd0;
            end
        end
    endgenerate

    wire pair_clk;

    clock_gate u_pair_gate (
        .clk(clk),
        .enable(pair_hold),
        .test_enable(test_mode),
        .gated_clk(pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_even <= write_samples;
    end

    reg          bank_write;
    reg  [2:0]   bank_write_select;
    reg  [7:0]   bank_write_address;

    always @(posedge clk) begin
        if (reset) begin
            bank_write <= 1'b0;
            written_valid <= 1'b0;
        end else begin
            bank_write <= word_ready;
            written_valid <= word_ready && write_last_12;
        end
    end

    wire bank_write_clk;

    clock_gate u_bank_write_gate (
        .clk(clk),
        .enable(word_ready),
        .test_enable(test_mode),
        .gated_clk(bank_write_clk)
    );

    always @(posedge bank_write_clk) begin
        bank_write_select <= write_bank_12;
        bank_write_address <= write_address_12;
        bank_write_upper <= write_luma_12 ? write_samples : {(LANES*10){1'b0}};
        bank_write_lower <= write_luma_12 ? pair_even : write_samples;
        written_plane <= write_bank_12[2:1];
        written_left <= write_bank_12[0];
        written_mask <= write_mask_12;
    end

    // a write and a read never meet on one bank, because every center job starts with seven priming rows
    wire [127:0] luma_above_data;
    wire [127:0] luma_left_data;
    wire [63:0]  cb_above_data;
    wire [63:0]  cb_left_data;
    wire [63:0]  cr_above_data;
    wire [63:0]  cr_left_data;
    wire [5:0]   bank_read;
    wire [5:0]   bank_written;
    wire [5:0]   bank_enable;
    wire [5:0]   bank_clk;

    generate
        for (i = 0; i < 6; i = i + 1) begin : g_bank_select
            localparam [1:0] PLANE = (i >= 4) ? 2'd2 : ((i >= 2) ? 2'd1 : 2'd0);
            localparam [2:0] BANK = i;

            assign bank_read[i] = (plane_10 == PLANE) && ((i % 2 == 1) ? left_read_10 : above_read_10);
            assign bank_written[i] = bank_write && (bank_write_select == BANK);
            assign bank_enable[i] = bank_read[i] | bank_written[i];

            // A bank is clocked only in the cycles that read or write it, so its read data holds
            // what the last access left on it until the next access.
            clock_gate u_bank_gate (
                .clk(clk),
                .enable(bank_enable[i]),
                .test_enable(test_mode),
                .gated_clk(bank_clk[i])
            );
        end
    endgenerate

    sram_256x128 u_park_y_above (
        .clk(bank_clk[0]),
        .enable(bank_enable[0]),
        .write(bank_written[0]),
        .address(bank_written[0] ? bank_write_address : above_address_10),
        .write_data(bank_write_data),
        .read_data(luma_above_data)
    );

    sram_256x128 u_park_y_left (
        .clk(bank_clk[1]),
        .enable(bank_enable[1]),
        .write(bank_written[1]),
        .address(bank_written[1] ? bank_write_address : left_address_10),
        .write_data(bank_write_data),
        .read_data(luma_left_data)
    );

    sram_256x64 u_park_cb_above (
        .clk(bank_clk[2]),
        .enable(bank_enable[2]),
        .write(bank_written[2]),
        .address(bank_written[2] ? bank_write_address : above_address_10),
        .write_data(bank_write_data[63:0]),
        .read_data(cb_above_data)
    );

    sram_256x64 u_park_cb_left (
        .clk(bank_clk[3]),
        .enable(bank_enable[3]),
        .write(bank_written[3]),
        .address(bank_written[3] ? bank_write_address : left_address_10),
        .write_data(bank_write_data[63:0]),
        .read_data(cb_left_data)
    );

    sram_256x64 u_park_cr_above (
        .clk(bank_clk[4]),
        .enable(bank_enable[4]),
        .write(bank_written[4]),
        .address(bank_written[4] ? bank_write_address : above_address_10),
        .write_data(bank_write_data[63:0]),
        .read_data(cr_above_data)
    );

    sram_256x64 u_park_cr_left (
        .clk(bank_clk[5]),
        .enable(bank_enable[5]),
        .write(bank_written[5]),
        .address(bank_written[5] ? bank_write_address : left_address_10),
        .write_data(bank_write_data[63:0]),
        .read_data(cr_left_data)
    );

    // read data and masks, stage 11
    reg         above_read_11;
    reg         left_read_11;
    reg  [1:0]  plane_11;
    reg         row_odd_11;
    reg  [4:0]  above_index_11;
    reg  [4:0]  left_index_11;
    reg  [2:0]  above_depth_11;
    reg  [2:0]  left_depth_11;
    reg         fault_armed_11;

    always @(posedge clk) begin
        if (reset) begin
            above_read_11 <= 1'b0;
            left_read_11 <= 1'b0;
            fault_armed_11 <= 1'b0;
        end else begin
            above_read_11 <= above_read_10;
            left_read_11 <= left_read_10;
            fault_armed_11 <= above_read_10 || left_read_10;
        end
    end

    wire read_11_clk;

    clock_gate u_read_11_gate (
        .clk(clk),
        .enable(above_read_10 | left_read_10),
        .test_enable(test_mode),
        .gated_clk(read_11_clk)
    );

    always @(posedge read_11_clk) begin
        plane_11 <= plane_10;
        row_odd_11 <= row_odd_10;
        above_index_11 <= above_index_10;
        left_index_11 <= left_index_10;
        above_depth_11 <= above_depth_10;
        left_depth_11 <= left_depth_10;
        blend_tag <= tag_10;
    end

    assign blend_error = probe_fault && fault_armed_11;

    wire [127:0] above_word = (plane_11 == 2'd0) ? luma_above_data : ((plane_11 == 2'd1) ? {64'd0, cb_above_data} : {64'd0, cr_above_data});
    wire [127:0] left_word = (plane_11 == 2'd0) ? luma_left_data : ((plane_11 == 2'd1) ? {64'd0, cb_left_data} : {64'd0, cr_left_data});
    wire [63:0]  above_row = ((plane_11 == 2'd0) && row_odd_11) ? above_word[127:64] : above_word[63:0];
    wire [63:0]  left_row = ((plane_11 == 2'd0) && row_odd_11) ? left_word[127:64] : left_word[63:0];

    reg  [LANES*10-1:0] above_next;
    reg  [LANES*10-1:0] left_next;
    reg  [LANES*7-1:0]  left_mask_next;
    wire [6:0]          above_mask_next = above_read_11 ? obmc_mask(above_depth_11, above_index_11) : 7'd64;
    integer l;

    always @(*) begin
        above_next = {(LANES*10){1'b0}};
        left_next = {(LANES*10){1'b0}};
        left_mask_next = {LANES{7'd64}};
        for (l = 0; l < LANES; l = l + 1) begin
            if (l < 4) begin
                if (above_read_11)
                    above_next[l*10 +: 10] = above_row[l*16 +: 10];
                if (left_read_11) begin
                    left_next[l*10 +: 10] = left_row[l*16 +: 10];
                    left_mask_next[l*7 +: 7] = obmc_mask(left_depth_11, left_index_11 + l[4:0]);
                end
            end
        end
    end

    // park samples and masks meet the center row at stage 12
    always @(posedge clk) begin
        blend_above <= above_next;
        blend_left <= left_next;
        blend_above_mask <= above_mask_next;
        blend_left_mask <= left_mask_next;
    end

endmodule
