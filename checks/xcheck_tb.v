`timescale 1ns/10ps

module xcheck_tb;

    reg          clk = 1'b0;
    reg          axil_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          axil_rst_n = 1'b0;
    reg          ref_req_ready = 1'b1;
    reg          ref_rsp_valid = 1'b0;
    reg  [319:0] ref_rsp_data = {32{10'h155}};
    reg          s_job_tvalid = 1'b0;
    reg  [127:0] s_job_tdata = 128'd0;
    reg          s_job_tlast = 1'b0;
    reg          s_axil_awvalid = 1'b0;
    reg  [11:0]  s_axil_awaddr = 12'd0;
    reg          s_axil_wvalid = 1'b0;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg  [3:0]   s_axil_wstrb = 4'd0;
    reg          s_axil_bready = 1'b1;
    reg          s_axil_arvalid = 1'b0;
    reg  [11:0]  s_axil_araddr = 12'd0;
    reg          s_axil_rready = 1'b1;
    reg          m_pred_tready = 1'b1;

    wire         ref_req_valid;
    wire [47:0]  ref_req_addr;
    wire         ref_rsp_credit;
    wire         s_job_tready;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_arready;
    wire         s_axil_rvalid;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         irq;
    wire         m_pred_tvalid;
    wire [159:0] m_pred_tdata;
    wire [31:0]  m_pred_tuser;
    wire         m_pred_tlast;
    wire [15:0]  scan_out;

    cotillion_mc dut (
        .clk(clk),
        .rst_n(rst_n),
        .axil_clk(axil_clk),
        .axil_rst_n(axil_rst_n),
        .ref_req_valid(ref_req_valid),
        .ref_req_ready(ref_req_ready),
        .ref_req_addr(ref_req_addr),
        .ref_rsp_valid(ref_rsp_valid),
        .ref_rsp_data(ref_rsp_data),
        .ref_rsp_credit(ref_rsp_credit),
        .s_job_tvalid(s_job_tvalid),
        .s_job_tready(s_job_tready),
        .s_job_tdata(s_job_tdata),
        .s_job_tlast(s_job_tlast),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .irq(irq),
        .m_pred_tvalid(m_pred_tvalid),
        .m_pred_tready(m_pred_tready),
        .m_pred_tdata(m_pred_tdata),
        .m_pred_tuser(m_pred_tuser),
        .m_pred_tlast(m_pred_tlast),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // clk at 2 ns, axil_clk at half its rate with rising edges aligned
    always #1 clk = ~clk;
    always @(posedge clk)
        axil_clk <= ~axil_clk;

    // unknown outputs
    reg     checking = 1'b0;
    integer unknowns = 0;

    task check(input [8*16-1:0] name, input value);
        begin
            if (value === 1'bx || value === 1'bz) begin
                if (unknowns < 20)
                    $display("X: %0s is %b at %0t", name, value, $time);
                unknowns = unknowns + 1;
            end
        end
    endtask

    task check_bus(input [8*16-1:0] name, input valid, input [159:0] value, input integer width);
        integer index;
        begin
            if (valid === 1'b1) begin
                for (index = 0; index < width; index = index + 1) begin
                    if (value[index] === 1'bx || value[index] === 1'bz) begin
                        if (unknowns < 20)
                            $display("X: %0s[%0d] is %b while valid at %0t", name, index, value[index], $time);
                        unknowns = unknowns + 1;
                    end
                end
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            check("ref_req_valid", ref_req_valid);
            check("ref_rsp_credit", ref_rsp_credit);
            check("s_job_tready", s_job_tready);
            check("m_pred_tvalid", m_pred_tvalid);
            check("s_axil_awready", s_axil_awready);
            check("s_axil_wready", s_axil_wready);
            check("s_axil_bvalid", s_axil_bvalid);
            check("s_axil_arready", s_axil_arready);
            check("s_axil_rvalid", s_axil_rvalid);
            check("irq", irq);
            check_bus("ref_req_addr", ref_req_valid, {112'd0, ref_req_addr}, 48);
            check_bus("m_pred_tdata", m_pred_tvalid, m_pred_tdata, 160);
            check_bus("m_pred_tuser", m_pred_tvalid, {128'd0, m_pred_tuser}, 32);
            check_bus("m_pred_tlast", m_pred_tvalid, {159'd0, m_pred_tlast}, 1);
            check_bus("s_axil_bresp", s_axil_bvalid, {158'd0, s_axil_bresp}, 2);
            check_bus("s_axil_rdata", s_axil_rvalid, {128'd0, s_axil_rdata}, 32);
            check_bus("s_axil_rresp", s_axil_rvalid, {158'd0, s_axil_rresp}, 2);
        end
    end

    // cache stub
    // Every request is taken at once and answered four cycles later with a constant word, while a
    // credit is held. Returned credits are counted back.
    integer credits = 8;
    integer pending = 0;
    integer requests = 0;
    integer words = 0;
    reg [3:0] answer_delay = 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 8;
            pending <= 0;
            ref_rsp_valid <= 1'b0;
        end else begin
            ref_rsp_valid <= 1'b0;
            if (pending > 0 && credits > 0 && answer_delay == 4'd0) begin
                ref_rsp_valid <= 1'b1;
                words <= words + 1;
            end
            pending <= pending + (ref_req_valid === 1'b1 && ref_req_ready)
                - (pending > 0 && credits > 0 && answer_delay == 4'd0);
            credits <= credits + (ref_rsp_credit === 1'b1) - (pending > 0 && credits > 0 && answer_delay == 4'd0);
            answer_delay <= (ref_req_valid === 1'b1) ? 4'd4 : (answer_delay != 4'd0 ? answer_delay - 4'd1 : 4'd0);
            if (ref_req_valid === 1'b1)
                requests <= requests + 1;
        end
    end

    task clk_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    // one descriptor from the case file
    reg [131:0] beats [0:63];
    reg [1023:0] jobs_path;
    integer jobs_file;
    integer beat;
    integer units;
    integer last_seen;

    always @(posedge clk) begin
        if (m_pred_tvalid === 1'b1 && m_pred_tready) begin
            units <= units + 1;
            if (m_pred_tlast === 1'b1)
                last_seen <= 1;
        end
    end

    initial begin
        $timeformat(-9, 2, " ns", 0);
        units = 0;
        last_seen = 0;
        if (!$value$plusargs("jobs=%s", jobs_path)) begin
            $display("XCHECK FAIL: no +jobs file");
            $finish;
        end
        jobs_file = $fopen(jobs_path, "r");
        if (jobs_file == 0) begin
            $display("XCHECK FAIL: cannot open %0s", jobs_path);
            $finish;
        end
        for (beat = 0; beat < 16; beat = beat + 1) begin
            if ($fscanf(jobs_file, "%h\n", beats[beat]) != 1)
                beats[beat] = {132{1'bx}};
        end
        $fclose(jobs_file);

        // both resets
        clk_cycles(8);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        clk_cycles(24);
        checking = 1'b1;
        clk_cycles(8);

        // core reset alone
        rst_n = 1'b0;
        clk_cycles(8);
        rst_n = 1'b1;
        clk_cycles(24);

        // AXI4-Lite reset alone, then a read of ID
        @(negedge axil_clk);
        axil_rst_n = 1'b0;
        clk_cycles(8);
        @(negedge axil_clk);
        axil_rst_n = 1'b1;
        clk_cycles(24);
        @(negedge axil_clk);
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 12'h000;
        wait (s_axil_arready === 1'b1);
        @(posedge axil_clk);
        @(negedge axil_clk);
        s_axil_arvalid = 1'b0;
        wait (s_axil_rvalid === 1'b1);
        clk_cycles(8);

        // descriptor
        beat = 0;
        while (beat == 0 || beats[beat - 1][128] !== 1'b1) begin
            if (beats[beat][131:129] !== 3'd0 || beat == 16) begin
                $display("XCHECK FAIL: no whole packet at the start of %0s", jobs_path);
                $finish;
            end
            s_job_tvalid = 1'b1;
            s_job_tdata = beats[beat][127:0];
            s_job_tlast = beats[beat][128];
            @(posedge clk);
            if (s_job_tready === 1'b1)
                beat = beat + 1;
            @(negedge clk);
        end
        s_job_tvalid = 1'b0;
        s_job_tlast = 1'b0;
        s_job_tdata = 128'd0;
        begin : wait_for_job
            repeat (4000) begin
                @(negedge clk);
                if (last_seen)
                    disable wait_for_job;
            end
        end
        clk_cycles(16);

        if (!last_seen)
            $display("XCHECK FAIL: the job of %0d beats did not finish (%0d requests, %0d words, %0d units)",
                beat, requests, words, units);
        else if (unknowns != 0)
            $display("XCHECK FAIL: %0d unknown samples of control outputs", unknowns);
        else
            $display("XCHECK PASS: resets and a job of %0d beats (%0d requests, %0d units) without an unknown",
                beat, requests, units);
        $finish;
    end

endmodule
