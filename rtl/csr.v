module csr #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        axil_clk,
    input  wire        axil_reset,
    input  wire        test_mode,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [11:0] s_axil_araddr,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        irq,

    output reg         job_enable,
    output reg         obmc_enable,
    input  wire [2:0]  check_error,
    input  wire [31:0] check_tag,
    input  wire        blend_error,
    input  wire [31:0] blend_tag,
    input  wire        job_accepted,
    input  wire        unit_sent,
    input  wire        busy,
    input  wire [3:0]  cache_credits
);

    localparam [2:0] IDLE         = 3'd0;
    localparam [2:0] READ_ACCEPT  = 3'd1;
    localparam [2:0] READ_RESP    = 3'd2;
    localparam [2:0] WRITE_ACCEPT = 3'd3;
    localparam [2:0] WRITE_RESP   = 3'd4;

    localparam [31:0] ID_VALUE = 32'h434D0200 | LANES;

    // slave state, axil_clk
    reg  [2:0]  state;
    reg         arready_q;
    reg         awready_q;
    reg         rvalid_q;
    reg         bvalid_q;
    reg         rresp_error;
    reg         bresp_error;
    reg  [31:0] rdata_q;
    reg  [1:0]  control_q;
    reg  [3:0]  irq_enable_q;
    reg  [3:0]  clear_mask;
    reg         clear_pulse;
    reg         irq_q;

    // clk-domain registers
    reg  [3:0]  error_q;
    reg         error_more_q;
    reg  [31:0] error_tag_q;
    reg  [31:0] job_count_q;
    reg  [31:0] unit_count_q;
    reg         clear_seen;

    // a transfer is taken on the handshake that the port shows: the ports' valids reach the slave
    // through the port gate, so a transfer whose ready the gate hid is dropped
    wire        read_take = (state == READ_ACCEPT) && s_axil_arvalid;
    wire        write_take = (state == WRITE_ACCEPT) && s_axil_awvalid && s_axil_wvalid;

    // address decode
    wire        read_mapped = (s_axil_araddr[11:5] == 7'd0) && (s_axil_araddr[1:0] == 2'd0);
    wire [2:0]  read_index = s_axil_araddr[4:2];
    wire        write_mapped = (s_axil_awaddr[11:5] == 7'd0) && (s_axil_awaddr[1:0] == 2'd0);
    wire [2:0]  write_index = s_axil_awaddr[4:2];
    wire        write_control = write_mapped && (write_index == 3'd1);
    wire        write_error = write_mapped && (write_index == 3'd3);
    wire        write_irq_enable = write_mapped && (write_index == 3'd4);
    wire        write_legal = write_control || write_error || write_irq_enable;
    wire        strobe_low = s_axil_wstrb[0];

    reg  [31:0] read_value;

    always @(*) begin
        case (read_index)
            3'd0: read_value = ID_VALUE;
            3'd1: read_value = {30'd0, control_q};
            3'd2: read_value = {20'd0, cache_credits, 7'd0, busy};
            3'd3: read_value = {27'd0, error_more_q, error_q};
            3'd4: read_value = {28'd0, irq_enable_q};
            3'd5: read_value = job_count_q;
            3'd6: read_value = unit_count_q;
            default: read_value = error_tag_q;
        endcase
    end

    // handshake sequencing, reads ahead of writes
    always @(posedge axil_clk) begin
        if (axil_reset) begin
            state <= IDLE;
            arready_q <= 1'b0;
            awready_q <= 1'b0;
            rvalid_q <= 1'b0;
            bvalid_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (s_axil_arvalid) begin
                        state <= READ_ACCEPT;
                        arready_q <= 1'b1;
                    end else if (s_axil_awvalid && s_axil_wvalid) begin
                        state <= WRITE_ACCEPT;
                        awready_q <= 1'b1;
                    end
                end
                READ_ACCEPT: begin
                    state <= read_take ? READ_RESP : IDLE;
                    arready_q <= 1'b0;
                    rvalid_q <= read_take;
                end
                READ_RESP: begin
                    if (s_axil_rready) begin
                        state <= IDLE;
                        rvalid_q <= 1'b0;
                    end
                end
                WRITE_ACCEPT: begin
                    state <= write_take ? WRITE_RESP : IDLE;
                    awready_q <= 1'b0;
                    bvalid_q <= write_take;
                end
                WRITE_RESP: begin
                    if (s_axil_bready) begin
                        state <= IDLE;
                        bvalid_q <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read data
    wire read_data_clk;

    clock_gate u_read_gate (
        .clk(axil_clk),
        .enable(read_take | axil_reset),
        .test_enable(test_mode),
        .gated_clk(read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (axil_reset) begin
            rdata_q <= 32'd0;
            rresp_error <= 1'b0;
        end else begin
            rdata_q <= read_mapped ? read_value : 32'd0;
            rresp_error <= !read_mapped;
        end
    end

    // write response
    wire write_response_clk;

    clock_gate u_write_response_gate (
        .clk(axil_clk),
        .enable(write_take | axil_reset),
        .test_enable(test_mode),
        .gated_clk(write_response_clk)
    );

    always @(posedge write_response_clk) begin
        if (axil_reset)
            bresp_error <= 1'b0;
        else
            bresp_error <= !write_legal;
    end

    // CONTROL and IRQ_ENABLE
    wire config_write = write_take && strobe_low && (write_control || write_irq_enable);
    wire config_clk;

    clock_gate u_config_gate (
        .clk(axil_clk),
        .enable(config_write | axil_reset),
        .test_enable(test_mode),
        .gated_clk(config_clk)
    );

    always @(posedge config_clk) begin
        if (axil_reset) begin
            control_q <= 2'b11;
            irq_enable_q <= 4'd0;
        end else begin
            if (write_control)
                control_q <= s_axil_wdata[1:0];
            if (write_irq_enable)
                irq_enable_q <= s_axil_wdata[3:0];
        end
    end

    // ERROR clear request, held one axil_clk cycle
    wire clear_write = write_take && strobe_low && write_error;
    wire clear_mask_clk;

    clock_gate u_clear_mask_gate (
        .clk(axil_clk),
        .enable(clear_write | axil_reset),
        .test_enable(test_mode),
        .gated_clk(clear_mask_clk)
    );

    always @(posedge clear_mask_clk) begin
        if (axil_reset)
            clear_mask <= 4'd0;
        else
            clear_mask <= s_axil_wdata[3:0];
    end

    always @(posedge axil_clk) begin
        if (axil_reset) begin
            clear_pulse <= 1'b0;
            irq_q <= 1'b0;
        end else begin
            clear_pulse <= clear_write;
            irq_q <= |(error_q & irq_enable_q);
        end
    end

    assign s_axil_arready = arready_q;
    assign s_axil_awready = awready_q;
    assign s_axil_wready = awready_q;
    assign s_axil_rvalid = rvalid_q;
    assign s_axil_rdata = rdata_q;
    assign s_axil_rresp = {rresp_error, 1'b0};
    assign s_axil_bvalid = bvalid_q;
    assign s_axil_bresp = {bresp_error, 1'b0};
    assign irq = irq_q;

    // configuration copy, clk
    // the copy stops while the axil_clk side is in reset, so the core keeps the last loaded values
    wire config_copy_clk;

    clock_gate u_config_copy_gate (
        .clk(clk),
        .enable(!axil_reset | reset),
        .test_enable(test_mode),
        .gated_clk(config_copy_clk)
    );

    always @(posedge config_copy_clk) begin
        if (!axil_reset) begin
            job_enable <= control_q[0];
            obmc_enable <= control_q[1];
        end else begin
            job_enable <= 1'b1;
            obmc_enable <= 1'b1;
        end
    end

    // ERROR and ERROR_TAG, clk
    // clear_pulse lasts two clk cycles, and only its first cycle clears
    wire [3:0] error_set = {blend_error, check_error};
    wire       clear_now = clear_pulse && !clear_seen;
    wire [3:0] error_kept = clear_now ? (error_q & ~clear_mask) : error_q;
    wire [3:0] error_next = error_kept | error_set;
    wire       error_change = clear_now || (error_set != 4'd0);
    wire       tag_load = (error_set != 4'd0) && (error_q == 4'd0);
    wire       error_clk;

    always @(posedge clk) begin
        if (reset)
            clear_seen <= 1'b0;
        else
            clear_seen <= clear_pulse;
    end

    clock_gate u_error_gate (
        .clk(clk),
        .enable(error_change | reset),
        .test_enable(test_mode),
        .gated_clk(error_clk)
    );

    always @(posedge error_clk) begin
        if (reset)
            error_q <= 4'd0;
        else
            error_q <= error_kept | error_set;
    end

    // ERROR bit 4 (more)
    always @(posedge clk) begin
        if (reset)
            error_more_q <= 1'b0;
        else
            error_more_q <= (error_next != 4'd0) && (error_more_q || ((error_set != 4'd0) && (error_q != 4'd0)));
    end

    wire error_tag_clk;

    clock_gate u_error_tag_gate (
        .clk(clk),
        .enable(tag_load | reset),
        .test_enable(test_mode),
        .gated_clk(error_tag_clk)
    );

    always @(posedge error_tag_clk) begin
        if (reset)
            error_tag_q <= 32'd0;
        else
            error_tag_q <= blend_error ? blend_tag : check_tag;
    end

    // JOB_COUNT and UNIT_COUNT
    wire job_count_clk;
    wire unit_count_clk;

    clock_gate u_job_count_gate (
        .clk(clk),
        .enable(job_accepted | reset),
        .test_enable(test_mode),
        .gated_clk(job_count_clk)
    );

    always @(posedge job_count_clk) begin
        if (reset)
            job_count_q <= 32'd0;
        else
            job_count_q <= job_count_q + 32'd1;
    end

    clock_gate u_unit_count_gate (
        .clk(clk),
        .enable(unit_sent | reset),
        .test_enable(test_mode),
        .gated_clk(unit_count_clk)
    );

    always @(posedge unit_count_clk) begin
        if (reset)
            unit_count_q <= 32'd0;
        else
            unit_count_q <= unit_count_q + 32'd1;
    end

endmodule
