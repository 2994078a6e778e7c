module filter_coeff (
    input  wire clk,
    input  wire reset,
    input  wire test_mode,
    input  wire row_valid,
    input  wire row_first,
    input  wire row_pass,
    input  wire [3:0] htable0,
    input  wire [3:0] hphase0,
    input  wire [3:0] vtable0,
    input  wire [3:0] vphase0,
    input  wire [3:0] htable1,
    input  wire [3:0] hphase1,
    input  wire [3:0] vtable1,
    input  wire [3:0] vphase1,
    input  wire codec,
    input  wire depth,
    input  wire compound,
    output wire [71:0] h_coeff,
    output reg  h_vp9,
    output reg  h_depth,
    output wire [71:0] v_coeff,
    output reg  v_vp9,
    output reg  v_depth,
    output reg  v_compound
);

    function [71:0] taps;
        input integer t0;
        input integer t1;
        input integer t2;
        input integer t3;
        input integer t4;
        input integer t5;
        input integer t6;
        input integer t7;
        begin
            taps = {t7[8:0], t6[8:0], t5[8:0], t4[8:0], t3[8:0], t2[8:0], t1[8:0], t0[8:0]};
        end
    endfunction

    // AV1 Subpel_Filters from the AV1 Bitstream and Decoding Process
    // Specification, block inter prediction process (indices 0 to 5), and
    // the VP9 filters from the VP9 Bitstream and Decoding Process
    // Specification, motion vector scaling and block inter prediction
    // processes (indices 8 regular, 9 smooth, 10 sharp, 11 bilinear)
    function [71:0] filter_taps;
        input [3:0] table_index;
        input [3:0] phase;
        begin
            case ({table_index, phase})
                // AV1 regular
                8'h00: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h01: filter_taps = taps(0, 2, -6, 126, 8, -2, 0, 0);
                8'h02: filter_taps = taps(0, 2, -10, 122, 18, -4, 0, 0);
                8'h03: filter_taps = taps(0, 2, -12, 116, 28, -8, 2, 0);
                8'h04: filter_taps = taps(0, 2, -14, 110, 38, -10, 2, 0);
                8'h05: filter_taps = taps(0, 2, -14, 102, 48, -12, 2, 0);
                8'h06: filter_taps = taps(0, 2, -16, 94, 58, -12, 2, 0);
                8'h07: filter_taps = taps(0, 2, -14, 84, 66, -12, 2, 0);
                8'h08: filter_taps = taps(0, 2, -14, 76, 76, -14, 2, 0);
                8'h09: filter_taps = taps(0, 2, -12, 66, 84, -14, 2, 0);
                8'h0a: filter_taps = taps(0, 2, -12, 58, 94, -16, 2, 0);
                8'h0b: filter_taps = taps(0, 2, -12, 48, 102, -14, 2, 0);
                8'h0c: filter_taps = taps(0, 2, -10, 38, 110, -14, 2, 0);
                8'h0d: filter_taps = taps(0, 2, -8, 28, 116, -12, 2, 0);
                8'h0e: filter_taps = taps(0, 0, -4, 18, 122, -10, 2, 0);
                8'h0f: filter_taps = taps(0, 0, -2, 8, 126, -6, 2, 0);
                // AV1 smooth
                8'h10: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h11: filter_taps = taps(0, 2, 28, 62, 34, 2, 0, 0);
                8'h12: filter_taps = taps(0, 0, 26, 62, 36, 4, 0, 0);
                8'h13: filter_taps = taps(0, 0, 22, 62, 40, 4, 0, 0);
                8'h14: filter_taps = taps(0, 0, 20, 60, 42, 6, 0, 0);
                8'h15: filter_taps = taps(0, 0, 18, 58, 44, 8, 0, 0);
                8'h16: filter_taps = taps(0, 0, 16, 56, 46, 10, 0, 0);
                8'h17: filter_taps = taps(0, -2, 16, 54, 48, 12, 0, 0);
                8'h18: filter_taps = taps(0, -2, 14, 52, 52, 14, -2, 0);
                8'h19: filter_taps = taps(0, 0, 12, 48, 54, 16, -2, 0);
                8'h1a: filter_taps = taps(0, 0, 10, 46, 56, 16, 0, 0);
                8'h1b: filter_taps = taps(0, 0, 8, 44, 58, 18, 0, 0);
                8'h1c: filter_taps = taps(0, 0, 6, 42, 60, 20, 0, 0);
                8'h1d: filter_taps = taps(0, 0, 4, 40, 62, 22, 0, 0);
                8'h1e: filter_taps = taps(0, 0, 4, 36, 62, 26, 0, 0);
                8'h1f: filter_taps = taps(0, 0, 2, 34, 62, 28, 2, 0);
                // AV1 sharp
                8'h20: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h21: filter_taps = taps(-2, 2, -6, 126, 8, -2, 2, 0);
                8'h22: filter_taps = taps(-2, 6, -12, 124, 16, -6, 4, -2);
                8'h23: filter_taps = taps(-2, 8, -18, 120, 26, -10, 6, -2);
                8'h24: filter_taps = taps(-4, 10, -22, 116, 38, -14, 6, -2);
                8'h25: filter_taps = taps(-4, 10, -22, 108, 48, -18, 8, -2);
                8'h26: filter_taps = taps(-4, 10, -24, 100, 60, -20, 8, -2);
                8'h27: filter_taps = taps(-4, 10, -24, 90, 70, -22, 10, -2);
                8'h28: filter_taps = taps(-4, 12, -24, 80, 80, -24, 12, -4);
                8'h29: filter_taps = taps(-2, 10, -22, 70, 90, -24, 10, -4);
                8'h2a: filter_taps = taps(-2, 8, -20, 60, 100, -24, 10, -4);
                8'h2b: filter_taps = taps(-2, 8, -18, 48, 108, -22, 10, -4);
                8'h2c: filter_taps = taps(-2, 6, -14, 38, 116, -22, 10, -4);
                8'h2d: filter_taps = taps(-2, 6, -10, 26, 120, -18, 8, -2);
                8'h2e: filter_taps = taps(-2, 4, -6, 16, 124, -12, 6, -2);
                8'h2f: filter_taps = taps(0, 2, -2, 8, 126, -6, 2, -2);
                // AV1 bilinear
                8'h30: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h31: filter_taps = taps(0, 0, 0, 120, 8, 0, 0, 0);
                8'h32: filter_taps = taps(0, 0, 0, 112, 16, 0, 0, 0);
                8'h33: filter_taps = taps(0, 0, 0, 104, 24, 0, 0, 0);
                8'h34: filter_taps = taps(0, 0, 0, 96, 32, 0, 0, 0);
                8'h35: filter_taps = taps(0, 0, 0, 88, 40, 0, 0, 0);
                8'h36: filter_taps = taps(0, 0, 0, 80, 48, 0, 0, 0);
                8'h37: filter_taps = taps(0, 0, 0, 72, 56, 0, 0, 0);
                8'h38: filter_taps = taps(0, 0, 0, 64, 64, 0, 0, 0);
                8'h39: filter_taps = taps(0, 0, 0, 56, 72, 0, 0, 0);
                8'h3a: filter_taps = taps(0, 0, 0, 48, 80, 0, 0, 0);
                8'h3b: filter_taps = taps(0, 0, 0, 40, 88, 0, 0, 0);
                8'h3c: filter_taps = taps(0, 0, 0, 32, 96, 0, 0, 0);
                8'h3d: filter_taps = taps(0, 0, 0, 24, 104, 0, 0, 0);
                8'h3e: filter_taps = taps(0, 0, 0, 16, 112, 0, 0, 0);
                8'h3f: filter_taps = taps(0, 0, 0, 8, 120, 0, 0, 0);
                // AV1 regular, 4-tap
                8'h40: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h41: filter_taps = taps(0, 0, -4, 126, 8, -2, 0, 0);
                8'h42: filter_taps = taps(0, 0, -8, 122, 18, -4, 0, 0);
                8'h43: filter_taps = taps(0, 0, -10, 116, 28, -6, 0, 0);
                8'h44: filter_taps = taps(0, 0, -12, 110, 38, -8, 0, 0);
                8'h45: filter_taps = taps(0, 0, -12, 102, 48, -10, 0, 0);
                8'h46: filter_taps = taps(0, 0, -14, 94, 58, -10, 0, 0);
                8'h47: filter_taps = taps(0, 0, -12, 84, 66, -10, 0, 0);
                8'h48: filter_taps = taps(0, 0, -12, 76, 76, -12, 0, 0);
                8'h49: filter_taps = taps(0, 0, -10, 66, 84, -12, 0, 0);
                8'h4a: filter_taps = taps(0, 0, -10, 58, 94, -14, 0, 0);
                8'h4b: filter_taps = taps(0, 0, -10, 48, 102, -12, 0, 0);
                8'h4c: filter_taps = taps(0, 0, -8, 38, 110, -12, 0, 0);
                8'h4d: filter_taps = taps(0, 0, -6, 28, 116, -10, 0, 0);
                8'h4e: filter_taps = taps(0, 0, -4, 18, 122, -8, 0, 0);
                8'h4f: filter_taps = taps(0, 0, -2, 8, 126, -4, 0, 0);
                // AV1 smooth, 4-tap
                8'h50: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h51: filter_taps = taps(0, 0, 30, 62, 34, 2, 0, 0);
                8'h52: filter_taps = taps(0, 0, 26, 62, 36, 4, 0, 0);
                8'h53: filter_taps = taps(0, 0, 22, 62, 40, 4, 0, 0);
                8'h54: filter_taps = taps(0, 0, 20, 60, 42, 6, 0, 0);
                8'h55: filter_taps = taps(0, 0, 18, 58, 44, 8, 0, 0);
                8'h56: filter_taps = taps(0, 0, 16, 56, 46, 10, 0, 0);
                8'h57: filter_taps = taps(0, 0, 14, 54, 48, 12, 0, 0);
                8'h58: filter_taps = taps(0, 0, 12, 52, 52, 12, 0, 0);
                8'h59: filter_taps = taps(0, 0, 12, 48, 54, 14, 0, 0);
                8'h5a: filter_taps = taps(0, 0, 10, 46, 56, 16, 0, 0);
                8'h5b: filter_taps = taps(0, 0, 8, 44, 58, 18, 0, 0);
                8'h5c: filter_taps = taps(0, 0, 6, 42, 60, 20, 0, 0);
                8'h5d: filter_taps = taps(0, 0, 4, 40, 62, 22, 0, 0);
                8'h5e: filter_taps = taps(0, 0, 4, 36, 62, 26, 0, 0);
                8'h5f: filter_taps = taps(0, 0, 2, 34, 62, 30, 0, 0);
                // VP9 regular
                8'h80: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h81: filter_taps = taps(0, 1, -5, 126, 8, -3, 1, 0);
                8'h82: filter_taps = taps(-1, 3, -10, 122, 18, -6, 2, 0);
                8'h83: filter_taps = taps(-1, 4, -13, 118, 27, -9, 3, -1);
                8'h84: filter_taps = taps(-1, 4, -16, 112, 37, -11, 4, -1);
                8'h85: filter_taps = taps(-1, 5, -18, 105, 48, -14, 4, -1);
                8'h86: filter_taps = taps(-1, 5, -19, 97, 58, -16, 5, -1);
                8'h87: filter_taps = taps(-1, 6, -19, 88, 68, -18, 5, -1);
                8'h88: filter_taps = taps(-1, 6, -19, 78, 78, -19, 6, -1);
                8'h89: filter_taps = taps(-1, 5, -18, 68, 88, -19, 6, -1);
                8'h8a: filter_taps = taps(-1, 5, -16, 58, 97, -19, 5, -1);
                8'h8b: filter_taps = taps(-1, 4, -14, 48, 105, -18, 5, -1);
                8'h8c: filter_taps = taps(-1, 4, -11, 37, 112, -16, 4, -1);
                8'h8d: filter_taps = taps(-1, 3, -9, 27, 118, -13, 4, -1);
                8'h8e: filter_taps = taps(0, 2, -6, 18, 122, -10, 3, -1);
                8'h8f: filter_taps = taps(0, 1, -3, 8, 126, -5, 1, 0);
                // VP9 smooth
                8'h90: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'h91: filter_taps = taps(-3, -1, 32, 64, 38, 1, -3, 0);
                8'h92: filter_taps = taps(-2, -2, 29, 63, 41, 2, -3, 0);
                8'h93: filter_taps = taps(-2, -2, 26, 63, 43, 4, -4, 0);
                8'h94: filter_taps = taps(-2, -3, 24, 62, 46, 5, -4, 0);
                8'h95: filter_taps = taps(-2, -3, 21, 60, 49, 7, -4, 0);
                8'h96: filter_taps = taps(-1, -4, 18, 59, 51, 9, -4, 0);
                8'h97: filter_taps = taps(-1, -4, 16, 57, 53, 12, -4, -1);
                8'h98: filter_taps = taps(-1, -4, 14, 55, 55, 14, -4, -1);
                8'h99: filter_taps = taps(-1, -4, 12, 53, 57, 16, -4, -1);
                8'h9a: filter_taps = taps(0, -4, 9, 51, 59, 18, -4, -1);
                8'h9b: filter_taps = taps(0, -4, 7, 49, 60, 21, -3, -2);
                8'h9c: filter_taps = taps(0, -4, 5, 46, 62, 24, -3, -2);
                8'h9d: filter_taps = taps(0, -4, 4, 43, 63, 26, -2, -2);
                8'h9e: filter_taps = taps(0, -3, 2, 41, 63, 29, -2, -2);
                8'h9f: filter_taps = taps(0, -3, 1, 38, 64, 32, -1, -3);
                // VP9 sharp
                8'ha0: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'ha1: filter_taps = taps(-1, 3, -7, 127, 8, -3, 1, 0);
                8'ha2: filter_taps = taps(-2, 5, -13, 125, 17, -6, 3, -1);
                8'ha3: filter_taps = taps(-3, 7, -17, 121, 27, -10, 5, -2);
                8'ha4: filter_taps = taps(-4, 9, -20, 115, 37, -13, 6, -2);
                8'ha5: filter_taps = taps(-4, 10, -23, 108, 48, -16, 8, -3);
                8'ha6: filter_taps = taps(-4, 10, -24, 100, 59, -19, 9, -3);
                8'ha7: filter_taps = taps(-4, 11, -24, 90, 70, -21, 10, -4);
                8'ha8: filter_taps = taps(-4, 11, -23, 80, 80, -23, 11, -4);
                8'ha9: filter_taps = taps(-4, 10, -21, 70, 90, -24, 11, -4);
                8'haa: filter_taps = taps(-3, 9, -19, 59, 100, -24, 10, -4);
                8'hab: filter_taps = taps(-3, 8, -16, 48, 108, -23, 10, -4);
                8'hac: filter_taps = taps(-2, 6, -13, 37, 115, -20, 9, -4);
                8'had: filter_taps = taps(-2, 5, -10, 27, 121, -17, 7, -3);
                8'hae: filter_taps = taps(-1, 3, -6, 17, 125, -13, 5, -2);
                8'haf: filter_taps = taps(0, 1, -3, 8, 127, -7, 3, -1);
                // VP9 bilinear
                8'hb0: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
                8'hb1: filter_taps = taps(0, 0, 0, 120, 8, 0, 0, 0);
                8'hb2: filter_taps = taps(0, 0, 0, 112, 16, 0, 0, 0);
                8'hb3: filter_taps = taps(0, 0, 0, 104, 24, 0, 0, 0);
                8'hb4: filter_taps = taps(0, 0, 0, 96, 32, 0, 0, 0);
                8'hb5: filter_taps = taps(0, 0, 0, 88, 40, 0, 0, 0);
                8'hb6: filter_taps = taps(0, 0, 0, 80, 48, 0, 0, 0);
                8'hb7: filter_taps = taps(0, 0, 0, 72, 56, 0, 0, 0);
                8'hb8: filter_taps = taps(0, 0, 0, 64, 64, 0, 0, 0);
                8'hb9: filter_taps = taps(0, 0, 0, 56, 72, 0, 0, 0);
                8'hba: filter_taps = taps(0, 0, 0, 48, 80, 0, 0, 0);
                8'hbb: filter_taps = taps(0, 0, 0, 40, 88, 0, 0, 0);
                8'hbc: filter_taps = taps(0, 0, 0, 32, 96, 0, 0, 0);
                8'hbd: filter_taps = taps(0, 0, 0, 24, 104, 0, 0, 0);
                8'hbe: filter_taps = taps(0, 0, 0, 16, 112, 0, 0, 0);
                8'hbf: filter_taps = taps(0, 0, 0, 8, 120, 0, 0, 0);
                // indices the job queue never issues
                default: filter_taps = taps(0, 0, 0, 128, 0, 0, 0, 0);
            endcase
        end
    endfunction

    // row pipeline: index 1 is one cycle after the inputs
    reg [4:1] valid_delay;
    reg [6:1] first_delay;
    reg [4:1] pass_delay;

    always @(posedge clk) begin
        if (reset) begin
            valid_delay <= 4'd0;
            first_delay <= 6'd0;
        end else begin
            valid_delay <= {valid_delay[3:1], row_valid};
            first_delay <= {first_delay[5:1], row_valid & row_first};
        end
    end

    always @(posedge clk) begin
        pass_delay <= {pass_delay[3:1], row_pass};
    end

    // job set, loaded with the first row
    wire job_load;
    wire job_clk;
    reg [3:0] job_htable0;
    reg [3:0] job_hphase0;
    reg [3:0] job_htable1;
    reg [3:0] job_hphase1;
    reg [3:0] job_vtable0;
    reg [3:0] job_vphase0;
    reg [3:0] job_vtable1;
    reg [3:0] job_vphase1;
    reg job_vp9;
    reg job_depth;
    reg job_compound;

    assign job_load = row_valid & row_first;

    clock_gate u_job_gate (
        .clk(clk),
        .enable(job_load),
        .test_enable(test_mode),
        .gated_clk(job_clk)
    );

    always @(posedge job_clk) begin
        job_htable0 <= htable0;
        job_hphase0 <= hphase0;
        job_htable1 <= htable1;
        job_hphase1 <= hphase1;
        job_vtable0 <= vtable0;
        job_vphase0 <= vphase0;
        job_vtable1 <= vtable1;
        job_vphase1 <= vphase1;
        job_vp9 <= codec;
        job_depth <= depth;
        job_compound <= compound;
    end

    // horizontal taps, bypassing the job set on the first row
    wire [3:0] h_table;
    wire [3:0] h_phase;
    wire [71:0] h_taps;
    wire h_coeff_clk;

    assign h_table = row_first ? (row_pass ? htable1 : htable0) : (row_pass ? job_htable1 : job_htable0);
    assign h_phase = row_first ? (row_pass ? hphase1 : hphase0) : (row_pass ? job_hphase1 : job_hphase0);
    assign h_taps = filter_taps(h_table, h_phase);

    clock_gate u_h_coeff_gate (
        .clk(clk),
        .enable(row_valid),
        .test_enable(test_mode),
        .gated_clk(h_coeff_clk)
    );

    // tap 3 is never negative and tap 4 lies in 0 to 127 in every table, so those bits are not held
    reg [26:0] h_upper_taps;
    reg [6:0]  h_tap4;
    reg [34:0] h_lower_taps;

    assign h_coeff = {h_upper_taps, 2'b00, h_tap4, 1'b0, h_lower_taps};

    always @(posedge h_coeff_clk) begin
        h_upper_taps <= h_taps[71:45];
        h_tap4 <= h_taps[42:36];
        h_lower_taps <= h_taps[34:0];
    end

    // horizontal rounding mode, valid from the first row's stage 6
    wire h_mode_clk;

    clock_gate u_h_mode_gate (
        .clk(clk),
        .enable(first_delay[2]),
        .test_enable(test_mode),
        .gated_clk(h_mode_clk)
    );

    always @(posedge h_mode_clk) begin
        h_vp9 <= job_vp9;
        h_depth <= job_depth;
    end

    // vertical set, copied when the first row reaches stage 8
    wire v_set_clk;
    reg [3:0] set_vtable0;
    reg [3:0] set_vphase0;
    reg [3:0] set_vtable1;
    reg [3:0] set_vphase1;

    clock_gate u_v_set_gate (
        .clk(clk),
        .enable(first_delay[4]),
        .test_enable(test_mode),
        .gated_clk(v_set_clk)
    );

    always @(posedge v_set_clk) begin
        set_vtable0 <= job_vtable0;
        set_vphase0 <= job_vphase0;
        set_vtable1 <= job_vtable1;
        set_vphase1 <= job_vphase1;
    end

    // vertical taps
    wire [3:0] v_table;
    wire [3:0] v_phase;
    wire [71:0] v_taps;
    wire v_coeff_clk;

    assign v_table = first_delay[4] ? (pass_delay[4] ? job_vtable1 : job_vtable0) : (pass_delay[4] ? set_vtable1 : set_vtable0);
    assign v_phase = first_delay[4] ? (pass_delay[4] ? job_vphase1 : job_vphase0) : (pass_delay[4] ? set_vphase1 : set_vphase0);
    assign v_taps = filter_taps(v_table, v_phase);

    clock_gate u_v_coeff_gate (
        .clk(clk),
        .enable(valid_delay[4]),
        .test_enable(test_mode),
        .gated_clk(v_coeff_clk)
    );

    reg [26:0] v_upper_taps;
    reg [6:0]  v_tap4;
    reg [34:0] v_lower_taps;

    assign v_coeff = {v_upper_taps, 2'b00, v_tap4, 1'b0, v_lower_taps};

    always @(posedge v_coeff_clk) begin
        v_upper_taps <= v_taps[71:45];
        v_tap4 <= v_taps[42:36];
        v_lower_taps <= v_taps[34:0];
    end

    // vertical rounding mode, valid from the first row's stage 10
    wire v_mode_clk;

    clock_gate u_v_mode_gate (
        .clk(clk),
        .enable(first_delay[6]),
        .test_enable(test_mode),
        .gated_clk(v_mode_clk)
    );

    always @(posedge v_mode_clk) begin
        v_vp9 <= job_vp9;
        v_depth <= job_depth;
        v_compound <= job_compound;
    end

endmodule
