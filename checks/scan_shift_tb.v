`timescale 1ns/10ps

module scan_shift_tb;

    reg         clock = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    cotillion_mc dut (
        .clk(clock),
        .rst_n(1'b1),
        .axil_clk(clock),
        .axil_rst_n(1'b1),
        .ref_req_ready(1'b0),
        .ref_rsp_valid(1'b0),
        .ref_rsp_data(320'd0),
        .s_job_tvalid(1'b0),
        .s_job_tdata(128'd0),
        .s_job_tlast(1'b0),
        .s_axil_awvalid(1'b0),
        .s_axil_awaddr(12'd0),
        .s_axil_wvalid(1'b0),
        .s_axil_wdata(32'd0),
        .s_axil_wstrb(4'd0),
        .s_axil_bready(1'b0),
        .s_axil_arvalid(1'b0),
        .s_axil_araddr(12'd0),
        .s_axil_rready(1'b0),
        .m_pred_tready(1'b0),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // shift clock, 5 ns
    always #2.5 clock = ~clock;

    // 0011 four times, then a single one among zeros
    function pattern(input integer shift);
        begin
            if (shift < 16)
                pattern = (shift % 4) >= 2;
            else
                pattern = shift == 24;
        end
    endfunction

    integer length [0:15];
    integer parity [0:15];
    integer errors [0:15];
    integer chains_file;
    integer chain;
    integer shift;
    integer longest;
    integer broken;
    integer status;
    integer window;
    reg [1023:0] chains_path;
    reg expected;

    initial begin
        window = 40;
        if (!$value$plusargs("chains=%s", chains_path)) begin
            $display("SCAN FAIL: no +chains file");
            $finish;
        end
        chains_file = $fopen(chains_path, "r");
        if (chains_file == 0) begin
            $display("SCAN FAIL: cannot open the chains file");
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            status = $fscanf(chains_file, "%d %d %d\n", shift, length[chain], parity[chain]);
            if (status != 3 || shift != chain) begin
                $display("SCAN FAIL: chains file has no line for chain %0d", chain);
                $finish;
            end
            errors[chain] = 0;
            if (length[chain] > longest)
                longest = length[chain];
        end
        $fclose(chains_file);

        // scan_in changes on the falling edge, scan_out is sampled just before the rising one
        for (shift = 0; shift < longest + window; shift = shift + 1) begin
            @(negedge clock);
            scan_in = {16{pattern(shift)}};
            #2.4;
            for (chain = 0; chain < 16; chain = chain + 1) begin
                if (shift >= length[chain] && shift < length[chain] + window) begin
                    expected = pattern(shift - length[chain]) ^ parity[chain];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0)
                            $display("chain %0d: shift %0d (bit %0d of the pattern) gave %b, expected %b",
                                chain, shift, shift - length[chain], scan_out[chain], expected);
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
        end

        broken = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            if (errors[chain] != 0) begin
                $display("chain %0d broken: %0d of %0d bits wrong after %0d flops", chain, errors[chain],
                    window, length[chain]);
                broken = broken + 1;
            end
        end
        if (broken == 0)
            $display("SCAN PASS: 16 chains, %0d shifts", longest + window);
        else
            $display("SCAN FAIL: %0d chains broken", broken);
        $finish;
    end

endmodule
