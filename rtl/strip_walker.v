module strip_walker #(
    parameter LANES = 4
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       test_mode,

    input  wire [3:0] limit_pointer,
    output wire [2:0] walk_index,
    input  wire [6:0] job_width,
    input  wire [6:0] job_height,
    input  wire       job_compound,
    input  wire       job_center,
    input  wire       job_piece,
    input  wire       job_desc_last,

    output wire       head_valid,
    output wire [2:0] head_job,
    output wire       head_pass,
    output wire [5:0] head_x,
    output wire [5:0] head_y,
    output wire [4:0] head_last_row,
    output wire       head_first,
    output wire       head_last,
    output wire       head_emit,
    output wire       head_piece,
    output wire       head_desc_last,
    input  wire       pop
);

    localparam QW = 26;
    localparam [6:0] STEP = LANES[6:0];

    // position inside the job
    reg  [3:0] walk_pointer;
    reg  [6:0] unit_x;
    reg  [6:0] unit_y;
    reg  [6:0] strip_x;
    reg        pass;

    wire [QW-1:0] queue [0:1];
    reg           queue_write;
    reg           queue_read;
    reg  [1:0]    queue_fill;

    wire [6:0] width_left = job_width - unit_x;
    wire [6:0] height_left = job_height - unit_y;
    wire [6:0] unit_width = (width_left > 7'd16) ? 7'd16 : width_left;
    wire [4:0] unit_height = (height_left > 7'd16) ? 5'd16 : height_left[4:0];
    wire       strip_done = (strip_x + STEP >= unit_width);
    wire       pass_done = !job_compound || pass;
    wire       column_done = (unit_x + 7'd16 >= job_width);
    wire       row_done = (unit_y + 7'd16 >= job_height);
    wire       job_done = pass_done && strip_done && column_done && row_done;
    wire       first = (unit_x == 7'd0) && (unit_y == 7'd0) && (strip_x == 7'd0) && !pass;
    wire [5:0] strip_column = unit_x[5:0] + strip_x[5:0];
    wire [4:0] last_row = unit_height + 5'd6;

    wire       step = (walk_pointer != limit_pointer) && (queue_fill != 2'd2);

    wire [QW-1:0] strip_entry = {
        walk_pointer[2:0],
        pass,
        strip_column,
        unit_y[5:0],
        last_row,
        first,
        job_done,
        job_center && pass_done,
        job_piece,
        job_desc_last
    };

    wire position_clk;

    clock_gate u_position_gate (
        .clk(clk),
        .enable(step | reset),
        .test_enable(test_mode),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk) begin
        if (reset) begin
            walk_pointer <= 4'd0;
            unit_x <= 7'd0;
            unit_y <= 7'd0;
            strip_x <= 7'd0;
            pass <= 1'b0;
        end else begin
            if (!pass_done) begin
                pass <= 1'b1;
            end else begin
                pass <= 1'b0;
                if (!strip_done) begin
                    strip_x <= strip_x + STEP;
                end else begin
                    strip_x <= 7'd0;
                    if (!column_done) begin
                        unit_x <= unit_x + 7'd16;
                    end else begin
                        unit_x <= 7'd0;
                        if (!row_done) begin
                            unit_y <= unit_y + 7'd16;
                        end else begin
                            unit_y <= 7'd0;
                            walk_pointer <= walk_pointer + 4'd1;
                        end
                    end
                end
            end
        end
    end

    // strip queue, two deep
    genvar e;

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_queue
            wire queue_clk;

            clock_gate u_queue_gate (
                .clk(clk),
                .enable(step && (queue_write == e)),
                .test_enable(test_mode),
                .gated_clk(queue_clk)
            );

            reg [QW-1:0] stored;

            always @(posedge queue_clk) begin
                stored <= strip_entry;
            end

            assign queue[e] = stored;
        end
    endgenerate

    // the caller pops only a valid head, so pop needs no guard on this late path
    wire       queue_pop = pop;
    wire [1:0] fill_step = queue_fill + {1'b0, step};
    wire [1:0] fill_less = fill_step - 2'd1;

    always @(posedge clk) begin
        if (reset) begin
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_fill <= 2'd0;
        end else begin
            if (step)
                queue_write <= !queue_write;
            if (queue_pop)
                queue_read <= !queue_read;
            queue_fill <= queue_pop ? fill_less : fill_step;
        end
    end

    wire [QW-1:0] head = queue[queue_read];

    assign walk_index = walk_pointer[2:0];

    assign head_valid = (queue_fill != 2'd0);
    assign head_job = head[25:23];
    assign head_pass = head[22];
    assign head_x = head[21:16];
    assign head_y = head[15:10];
    assign head_last_row = head[9:5];
    assign head_first = head[4];
    assign head_last = head[3];
    assign head_emit = head[2];
    assign head_piece = head[1];
    assign head_desc_last = head[0];

endmodule
