module pred_out #(
    parameter LANES = 4,
    parameter DEPTH = 12
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               test_mode,

    input  wire               row_valid,
    input  wire [1:0]         row_index,
    input  wire               row_push,
    input  wire               row_last,
    input  wire [LANES*10-1:0] row_samples,
    input  wire [31:0]        job_tag,
    input  wire               job_piece,
    input  wire               job_piece_col,
    input  wire               job_piece_row,
    input  wire               job_piece_wide,
    input  wire               job_piece_pair,

    input  wire               reserve,
    output reg                slot_available,

    output wire               m_pred_tvalid,
    input  wire               m_pred_tready,
    output wire [159:0]       m_pred_tdata,
    output wire [31:0]        m_pred_tuser,
    output wire               m_pred_tlast,

    output reg                unit_sent,
    output wire               busy
);

    localparam PW = (DEPTH > 16) ? 5 : ((DEPTH > 8) ? 4 : 3);

    // unit assembly
    reg  [159:0] unit_q;
    reg  [159:0] unit_next;
    // a piece row below row 3 of the unit falls outside it, so the sum keeps its carry
    wire [2:0]   target_row = job_piece ? ({1'b0, row_index} + {1'b0, job_piece_row, 1'b0}) : {1'b0, row_index};
    wire [1:0]   column_offset = (job_piece && job_piece_col) ? 2'd2 : 2'd0;
    wire [2:0]   row_width = (job_piece && !job_piece_wide) ? 3'd2 : 3'd4;

    integer r;
    integer c;
    integer l;

    always @(*) begin
        unit_next = unit_q;
        for (r = 0; r < 4; r = r + 1) begin
            for (c = 0; c < 4; c = c + 1) begin
                for (l = 0; l < LANES; l = l + 1) begin
                    if (row_valid && (target_row == r[2:0]) && (c[2:0] == l[2:0] + {1'b0, column_offset}) && (l[2:0] < row_width))
                        unit_next[(4*r+c)*10 +: 10] = row_samples[l*10 +: 10];
                end
            end
        end
    end

    wire push = row_valid && row_push;

    // a two-piece block turns to its other unit after the last row that a strip gives this one
    wire pair_turn = row_valid && job_piece_pair && (row_index == (job_piece_wide ? 2'd1 : 2'd3));

    reg  [159:0] held_q;
    wire unit_clk;

    clock_gate u_unit_gate (
        .clk(clk),
        .enable(row_valid | reset),
        .test_enable(test_mode),
        .gated_clk(unit_clk)
    );

    // cleared after each push, so pieces that leave samples uncovered give zeros
    always @(posedge unit_clk) begin
        if (reset)
            unit_q <= 160'd0;
        else if (pair_turn)
            unit_q <= held_q;
        else if (push)
            unit_q <= 160'd0;
        else
            unit_q <= unit_next;
    end

    // other unit of a two-piece block
    wire held_clk;

    clock_gate u_held_gate (
        .clk(clk),
        .enable(pair_turn | reset),
        .test_enable(test_mode),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        if (reset || push)
            held_q <= 160'd0;
        else
            held_q <= unit_next;
    end

    // output FIFO: entries written in push order, and a head register that drives the port
    localparam STORE = DEPTH - 1;

    wire [159:0]  store_data [0:STORE-1];
    wire [31:0]   store_tag [0:STORE-1];
    wire          store_last [0:STORE-1];
    reg  [PW-1:0] write_pointer;
    reg  [PW-1:0] read_pointer;
    reg  [PW:0]   stored;
    reg  [PW:0]   reserved;
    reg           head_valid;
    reg  [159:0]  head_data;
    reg  [31:0]   head_tag;
    reg           head_last;

    // every push writes an entry, so no entry's clock gate waits for m_pred_tready
    genvar e;

    generate
        for (e = 0; e < STORE; e = e + 1) begin : g_entry
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(push && (write_pointer == e)),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            reg [159:0] data;
            reg [31:0]  tag;
            reg         last;

            always @(posedge entry_clk) begin
                data <= unit_next;
                tag <= job_tag;
                last <= row_last;
            end

            assign store_data[e] = data;
            assign store_tag[e] = tag;
            assign store_last[e] = last;
        end
    endgenerate

    // head load, from the oldest entry or straight from the push when none is waiting
    // a unit that goes straight to the head still wrote its entry, which the read pointer then skips
    wire          stored_any = (stored != 0);
    wire          head_source = stored_any || push;
    wire          pop = head_valid && m_pred_tready;
    wire          head_take = head_source && (!head_valid || m_pred_tready);
    wire [159:0]  source_data = stored_any ? store_data[read_pointer] : unit_next;
    wire [31:0]   source_tag = stored_any ? store_tag[read_pointer] : job_tag;
    wire          source_last = stored_any ? store_last[read_pointer] : row_last;

    // the head holds through a multiplexer, not a clock gate, because m_pred_tready comes too late for a gate's early clock
    always @(posedge clk) begin
        if (head_take) begin
            head_data <= source_data;
            head_tag <= source_tag;
            head_last <= source_last;
        end
    end

    // reservations, with both outcomes prepared ahead of the late reserve and pop
    wire [PW:0] reserved_up = reserved + 1'b1;
    wire [PW:0] reserved_down = reserved - 1'b1;
    wire        reserve_only = reserve && !pop;
    wire        pop_only = pop && !reserve;
    wire [PW:0] reserved_next = reserve_only ? reserved_up : (pop_only ? reserved_down : reserved);
    wire        available_up = (reserved_up < DEPTH);
    wire        available_down = (reserved_down < DEPTH);
    wire        available_same = (reserved < DEPTH);

    // pointers and counts are ungated for the same reason as the head
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {PW{1'b0}};
            read_pointer <= {PW{1'b0}};
            stored <= {(PW+1){1'b0}};
            reserved <= {(PW+1){1'b0}};
            head_valid <= 1'b0;
            slot_available <= 1'b0;
            unit_sent <= 1'b0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == STORE - 1) ? {PW{1'b0}} : write_pointer + 1'b1;
            if (head_take)
                read_pointer <= (read_pointer == STORE - 1) ? {PW{1'b0}} : read_pointer + 1'b1;
            stored <= stored + {{PW{1'b0}}, push} - {{PW{1'b0}}, head_take};
            reserved <= reserved_next;
            head_valid <= head_take || (head_valid && !m_pred_tready);
            slot_available <= reserve_only ? available_up : (pop_only ? available_down : available_same);
            unit_sent <= pop;
        end
    end

    assign m_pred_tvalid = head_valid;
    assign m_pred_tdata = head_data;
    assign m_pred_tuser = head_tag;
    assign m_pred_tlast = head_last;
    // busy until the unit count has taken the last unit
    assign busy = head_valid || stored_any || unit_sent;

endmodule
