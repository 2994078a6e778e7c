--- a/tb/cotillion_mc_tb.v
+++ b/tb/cotillion_mc_tb.v
@@ -15,7 +15,7 @@
     localparam [11:0] ADDR_UNIT_COUNT = 12'h018;
     localparam [11:0] ADDR_ERROR_TAG = 12'h01C;
 
-    localparam [31:0] ID_VALUE = 32'h434D0104;
+    localparam [31:0] ID_VALUE = 32'h434D0204;
     localparam [31:0] STATUS_IDLE = 32'h00000800;
 
     // job modifications made by the bench
@@ -412,6 +412,7 @@
     reg          source_in_reset;
     reg [63:0]   jobs_accepted;
     reg [3:0]    errors_seen;
+    reg          more_errors_seen;
     reg [31:0]   first_error_tag;
     reg          first_error_known;
 
@@ -509,6 +510,8 @@
                     entry.errors = entry_errors(packet);
                     expect_queue.push_back(entry);
                     jobs_accepted = jobs_accepted + 1;
+                    if (entry.errors != 0 && errors_seen != 0)
+                        more_errors_seen = 1'b1;
                     if (entry.errors != 0 && errors_seen == 0 && !first_error_known) begin
                         first_error_tag = packet.tag;
                         first_error_known = 1'b1;
@@ -745,6 +748,7 @@
             jobs_completed = 0;
             job_done_count = 0;
             errors_seen = 4'd0;
+            more_errors_seen = 1'b0;
             first_error_known = 1'b0;
             first_error_tag = 32'd0;
             baseline_requests = cache_requests;
@@ -773,7 +777,7 @@
             u_axil.expect_read(ADDR_JOB_COUNT, 32'hffffffff, jobs_accepted[31:0], {what, ": JOB_COUNT"});
             u_axil.expect_read(ADDR_UNIT_COUNT, 32'hffffffff, units_received[31:0], {what, ": UNIT_COUNT"});
             u_axil.expect_read(ADDR_STATUS, 32'hffffffff, STATUS_IDLE, {what, ": STATUS"});
-            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, {28'd0, errors_seen}, {what, ": ERROR"});
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, {27'd0, more_errors_seen, errors_seen}, {what, ": ERROR"});
             if (first_error_known)
                 u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, first_error_tag, {what, ": ERROR_TAG"});
             if (check_requests && cache_requests - baseline_requests != expected_requests)
@@ -905,6 +909,8 @@
                     1: match = meta_errors(job) == 4'b0001;
                     // overlap error alone
                     2: match = meta_errors(job) == 4'b0010;
+                    // length error alone
+                    5: match = meta_errors(job) == 4'b0100;
                     // clean OBMC block with above and left beats and one center beat
                     3: match = meta_errors(job) == 4'd0 && head[75] && !head[68] && !head[82] &&
                                head[78:76] != 3'd0 && head[81:79] != 3'd0;
@@ -947,6 +953,15 @@
         end
     endtask
 
+    task automatic check_error_state(input [31:0] error_value, input [31:0] error_tag, input string what);
+        begin
+            wait_jobs_done();
+            wait_clk(16);
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, error_value, {"ERROR after ", what});
+            u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, error_tag, {"ERROR_TAG after ", what});
+        end
+    endtask
+
     // irq takes the effect of a write to ERROR or IRQ_ENABLE at the edge after the write is accepted
     task automatic check_irq_after_write(input reg expected, input string what);
         integer waited;
@@ -1154,6 +1169,7 @@
         integer good;
         integer field;
         integer overlap;
+        integer length;
         integer trial;
         integer offset;
         integer clk_delay;
@@ -1205,25 +1221,89 @@
             queue_job_tagged(good, 32'h0E000003, 8'd0);
             wait_jobs_done();
             wait_clk(16);
-            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000003, "ERROR after a field and an overlap error");
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000013, "ERROR after a field and an overlap error");
             u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, 32'h0E000001, "ERROR_TAG after two errors");
             check_irq(1'b1, "overlap error with IRQ_ENABLE 2");
             u_axil.write_response(ADDR_ERROR, 32'h0000000f, 4'h0, 0, 0, resp);
-            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000003, "ERROR after W1C with no strobes");
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000013, "ERROR after W1C with no strobes");
             u_axil.write(ADDR_ERROR, 32'h00000002);
             check_irq_after_write(1'b0, "W1C of bit 1 with IRQ_ENABLE 2");
-            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000001, "ERROR after W1C of bit 1");
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000011, "ERROR after W1C of bit 1");
             check_irq(1'b0, "bit 1 cleared with IRQ_ENABLE 2");
             u_axil.write(ADDR_IRQ_ENABLE, 32'h00000001);
             check_irq_after_write(1'b1, "IRQ_ENABLE 1 written with bit 0 set");
             check_irq(1'b1, "bit 0 with IRQ_ENABLE 1");
             u_axil.write(ADDR_ERROR, 32'h00000000);
-            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000001, "ERROR after a write of 0");
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000011, "ERROR after a write of 0");
             u_axil.write(ADDR_ERROR, 32'h00000001);
             check_irq_after_write(1'b0, "W1C of bit 0 with IRQ_ENABLE 1");
             u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000000, "ERROR after W1C of bit 0");
             check_irq(1'b0, "ERROR clear with IRQ_ENABLE 1");
 
+            // several failures of one class
+            length = smallest_job(5);
+            if (length < 0)
+                fail("errors case lacks a length error alone");
+            clear_errors();
+            queue_job_tagged(good, 32'h0E000021, 8'd1 << FLAG_PLANE3);
+            queue_job_tagged(good, 32'h0E000032, 8'd1 << FLAG_PLANE3);
+            check_error_state(32'h00000011, 32'h0E000021, "two field errors");
+            clear_errors();
+            queue_job_tagged(overlap, 32'h0E000041, 8'd0);
+            queue_job_tagged(good, 32'h0E000042, 8'd0);
+            queue_job_tagged(overlap, 32'h0E000053, 8'd0);
+            queue_job_tagged(overlap, 32'h0E000064, 8'd0);
+            check_error_state(32'h00000012, 32'h0E000041, "three overlap errors");
+
+            // three classes, then every register read with bit 4 set
+            clear_errors();
+            queue_job_tagged(length, 32'h0E000081, 8'd0);
+            queue_job_tagged(good, 32'h0E000092, 8'd1 << FLAG_PLANE3);
+            queue_job_tagged(overlap, 32'h0E0000A3, 8'd0);
+            check_error_state(32'h00000017, 32'h0E000081, "a length, a field and an overlap error");
+            check_irq(1'b1, "three errors with IRQ_ENABLE 1");
+            u_axil.expect_read(ADDR_ID, 32'hffffffff, ID_VALUE, "ID with ERROR bit 4 set");
+            u_axil.expect_read(ADDR_CONTROL, 32'h00000003, 32'h00000003, "CONTROL with ERROR bit 4 set");
+            u_axil.expect_read(ADDR_STATUS, 32'hffffffff, STATUS_IDLE, "STATUS with ERROR bit 4 set");
+            u_axil.expect_read(ADDR_IRQ_ENABLE, 32'h0000000f, 32'h00000001, "IRQ_ENABLE with ERROR bit 4 set");
+            u_axil.expect_read(ADDR_JOB_COUNT, 32'hffffffff, jobs_accepted[31:0], "JOB_COUNT with ERROR bit 4 set");
+            u_axil.expect_read(ADDR_UNIT_COUNT, 32'hffffffff, units_received[31:0], "UNIT_COUNT with ERROR bit 4 set");
+            u_axil.read_response(12'h020, error_value, resp);
+            if (resp != 2'd2 || error_value != 32'd0)
+                fail($sformatf("read of unmapped 020 with ERROR bit 4 set gave %h response %0d", error_value, resp));
+
+            // bit 4 is read-only and raises no irq
+            u_axil.write_response(ADDR_ERROR, 32'h00000010, 4'hf, 0, 0, resp);
+            if (resp != 2'd0)
+                fail($sformatf("write of 1 to ERROR bit 4 alone gave response %0d", resp));
+            check_irq_after_write(1'b1, "write of 1 to ERROR bit 4 alone with IRQ_ENABLE 1");
+            check_error_state(32'h00000017, 32'h0E000081, "a write of 1 to bit 4 alone");
+            u_axil.write(ADDR_IRQ_ENABLE, 32'h00000010);
+            check_irq_after_write(1'b0, "IRQ_ENABLE 10 written with ERROR 17");
+            check_irq(1'b0, "ERROR 17 with IRQ_ENABLE 10");
+            u_axil.expect_read(ADDR_IRQ_ENABLE, 32'h0000001f, 32'd0, "IRQ_ENABLE after a write of 10");
+            u_axil.write(ADDR_IRQ_ENABLE, 32'h00000001);
+
+            // bit 4 stays until a write leaves bits 3:0 clear
+            u_axil.write(ADDR_ERROR, 32'h00000003);
+            check_error_state(32'h00000014, 32'h0E000081, "W1C of bits 1 and 0 of 17");
+            u_axil.write(ADDR_ERROR, 32'h00000004);
+            check_error_state(32'h00000000, 32'h0E000081, "W1C of bit 2 of 14");
+            queue_job_tagged(good, 32'h0E0000B1, 8'd1 << FLAG_PLANE3);
+            queue_job_tagged(field, 32'h0E0000C2, 8'd0);
+            check_error_state(32'h00000011, 32'h0E0000B1, "two field errors after a W1C");
+            u_axil.write(ADDR_ERROR, 32'h0000001f);
+            check_error_state(32'h00000000, 32'h0E0000B1, "W1C of 1f");
+
+            // one failure leaves bit 4 clear, and a write of bit 4 alone changes nothing
+            queue_job_tagged(good, 32'h0E0000D1, 8'd1 << FLAG_PLANE3);
+            check_error_state(32'h00000001, 32'h0E0000D1, "one field error");
+            u_axil.write(ADDR_ERROR, 32'h00000010);
+            check_error_state(32'h00000001, 32'h0E0000D1, "a write of 1 to bit 4 alone with bit 0 set");
+            clear_errors();
+            u_axil.write(ADDR_ERROR, 32'h00000010);
+            check_error_state(32'h00000000, 32'h0E0000D1, "a write of 1 to bit 4 alone with ERROR clear");
+
             // a W1C write of bit 0 swept across the cycle in which job B sets it again;
             // ERROR_TAG keeps job A's tag only where B set the bit while A's was still up
             outcomes = "";
@@ -1262,7 +1342,7 @@
                 u_axil.read(ADDR_ERROR_TAG, error_tag);
                 if (error_value == 32'd0 && error_tag == tag_a)
                     outcome = 0;
-                else if (error_value == 32'd1 && error_tag == tag_a)
+                else if (error_value == 32'h00000011 && error_tag == tag_a)
                     outcome = 1;
                 else if (error_value == 32'd1 && error_tag == tag_b)
                     outcome = 2;
@@ -1282,6 +1362,106 @@
             if (seen_set_wins == 0)
                 fail({"no offset kept job A's ERROR_TAG with the bit set again by job B, so either the W1C clear won ",
                       "or ERROR_TAG took B's tag though ERROR never went to zero: ", outcomes});
+
+            // the same sweep with bit 4 set by two jobs A before a W1C of bits 3:0
+            outcomes = "";
+            previous = 0;
+            seen_set_wins = 0;
+            for (offset = -20; offset <= 20; offset = offset + 1) begin
+                tag_a = 32'hA1000000 + offset + 100;
+                tag_b = 32'hB1000000 + offset + 100;
+                clear_errors();
+                queue_job_tagged(good, tag_a, 8'd1 << FLAG_PLANE3);
+                queue_job_tagged(good, tag_a + 32'h00010000, 8'd1 << FLAG_PLANE3);
+                check_error_state(32'h00000011, tag_a, "two jobs A of the second sweep");
+                if (offset <= 0) begin
+                    clk_delay = (-offset) % 2;
+                    axil_delay = (clk_delay - offset) / 2;
+                end else begin
+                    clk_delay = offset;
+                    axil_delay = 0;
+                end
+                @(posedge axil_clk);
+                fork
+                    begin
+                        wait_clk(clk_delay);
+                        queue_job_tagged(good, tag_b, 8'd1 << FLAG_PLANE3);
+                    end
+                    begin
+                        wait_axil(axil_delay);
+                        u_axil.write(ADDR_ERROR, 32'h0000000f);
+                    end
+                join
+                wait_jobs_done();
+                wait_clk(16);
+                u_axil.read(ADDR_ERROR, error_value);
+                u_axil.read(ADDR_ERROR_TAG, error_tag);
+                if (error_value == 32'd0 && error_tag == tag_a)
+                    outcome = 0;
+                else if (error_value == 32'h00000011 && error_tag == tag_a)
+                    outcome = 1;
+                else if (error_value == 32'h00000001 && error_tag == tag_b)
+                    outcome = 2;
+                else
+                    fail($sformatf("second sweep offset %0d: ERROR %h, ERROR_TAG %h, tags A %h B %h",
+                                   offset, error_value, error_tag, tag_a, tag_b));
+                outcomes = {outcomes, $sformatf("%0d", outcome)};
+                if (outcome < previous)
+                    fail({"second sweep not monotonic: ", outcomes});
+                if (outcome == 1)
+                    seen_set_wins = seen_set_wins + 1;
+                previous = outcome;
+            end
+            $display("second sweep, bit 4 set before the W1C (0 cleared, 1 set kept with A's tag, 2 set after the clear): %s", outcomes);
+            if (outcomes.substr(0, 0) != "0" || outcomes.substr(outcomes.len() - 1, outcomes.len() - 1) != "2")
+                fail({"second sweep does not span the W1C cycle: ", outcomes});
+            if (seen_set_wins == 0)
+                fail({"no offset of the second sweep kept bits 4 and 0 with job A's tag: ", outcomes});
+
+            // a read of ERROR swept across the clk edge at which job B raises bit 0 beside job A's
+            // bit 1, which also sets bit 4; the read returns both bits or neither
+            outcomes = "";
+            previous = 0;
+            for (offset = -20; offset <= 20; offset = offset + 1) begin
+                tag_a = 32'hA2000000 + offset + 100;
+                tag_b = 32'hB2000000 + offset + 100;
+                clear_errors();
+                queue_job_tagged(overlap, tag_a, 8'd0);
+                check_error_state(32'h00000002, tag_a, "job A of the read sweep");
+                if (offset <= 0) begin
+                    clk_delay = (-offset) % 2;
+                    axil_delay = (clk_delay - offset) / 2;
+                end else begin
+                    clk_delay = offset;
+                    axil_delay = 0;
+                end
+                @(posedge axil_clk);
+                fork
+                    begin
+                        wait_clk(clk_delay);
+                        queue_job_tagged(good, tag_b, 8'd1 << FLAG_PLANE3);
+                    end
+                    begin
+                        wait_axil(axil_delay);
+                        u_axil.read(ADDR_ERROR, error_value);
+                    end
+                join
+                if (error_value == 32'h00000013)
+                    outcome = 0;
+                else if (error_value == 32'h00000002)
+                    outcome = 1;
+                else
+                    fail($sformatf("read sweep offset %0d: ERROR %h, expected 02 before job B's failure or 13 after it",
+                                   offset, error_value));
+                outcomes = {outcomes, $sformatf("%0d", outcome)};
+                if (outcome < previous)
+                    fail({"read sweep not monotonic: ", outcomes});
+                previous = outcome;
+                check_error_state(32'h00000013, tag_a, "job B of the read sweep");
+            end
+            $display("read sweep, offsets -20 to 20 (0 the read sees job B's failure, 1 it does not): %s", outcomes);
+            if (outcomes.substr(0, 0) != "0" || outcomes.substr(outcomes.len() - 1, outcomes.len() - 1) != "1")
+                fail({"read sweep does not span job B's failure: ", outcomes});
             finish_run();
         end
     endtask
@@ -1292,8 +1472,15 @@
         integer first;
         integer third;
         integer held;
+        integer good;
+        integer step;
+        reg [31:0] error_value;
+        string outcomes;
         begin
             start_run("mixed", 600000);
+            good = smallest_job(0);
+            if (good < 0)
+                fail("case mixed lacks a clean luma job");
 
             // test_mode bypasses the reset synchronizers, and both resets must still hold every output low
             test_mode_drive <= 1'b1;
@@ -1308,6 +1495,32 @@
             wait_clk(16);
             check_reset_values("reset values after a reset in test mode");
 
+            // ERROR read at every axil_clk edge around the clk edge at which rst_n clears it, with
+            // the reset asserted after either clk edge of an axil_clk cycle. A bit 4 that cleared
+            // one edge late would read alone, without a bit of 3:0.
+            outcomes = "";
+            for (step = 0; step < 20; step = step + 1) begin
+                clear_errors();
+                queue_job_tagged(good, 32'h0D000100 + step, 8'd1 << FLAG_PLANE3);
+                queue_job_tagged(good, 32'h0D000200 + step, 8'd1 << FLAG_PLANE3);
+                check_error_state(32'h00000011, 32'h0D000100 + step, "two field errors before rst_n");
+                @(posedge axil_clk);
+                wait_clk(step % 2);
+                assert_core_reset();
+                wait_clk(step / 2);
+                u_axil.read(ADDR_ERROR, error_value);
+                if (error_value == 32'h00000011)
+                    outcomes = {outcomes, "1"};
+                else if (error_value == 32'd0)
+                    outcomes = {outcomes, "0"};
+                else
+                    fail($sformatf("ERROR %h read %0d clk cycles after rst_n fell", error_value, step / 2));
+                release_core_reset(1'b0);
+            end
+            $display("ERROR across the rst_n clear edge, two alignments interleaved (1 before, 0 after): %s", outcomes);
+            if (outcomes.substr(0, 1) != "11" || outcomes.substr(18, 19) != "00")
+                fail({"reads of ERROR do not span the rst_n clear edge: ", outcomes});
+
             u_axil.write(ADDR_IRQ_ENABLE, 32'h0000000f);
             third = job_total / 3;
             cache_latency_min = 6'd30;
@@ -1316,7 +1529,15 @@
             cache_ready_percent = 7'd90;
             pred_ready_mode = 1;
             pred_ready_percent = 80;
+
+            // two field errors ahead of the stream, so that ERROR bit 4 is set at the first reset
+            queue_job_tagged(good, 32'h0D000001, 8'd1 << FLAG_PLANE3);
+            queue_job_tagged(good, 32'h0D000012, 8'd1 << FLAG_PLANE3);
             queue_jobs(0, third - 1);
+            wait_jobs_done_count(2);
+            wait_clk(16);
+            u_axil.expect_read(ADDR_ERROR, 32'h00000011, 32'h00000011, "ERROR bits 4 and 0 before the first rst_n");
+            u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, first_error_tag, "ERROR_TAG before the first rst_n");
 
             // first reset with reference requests queued in the cache, and a packet held on
             // s_job from before rst_n falls until it is taken after the release
@@ -1339,8 +1560,18 @@
                 fail("the packet on s_job was not held through the reset");
             send_queue.delete();
             first = third;
+            queue_job_tagged(good, 32'h0D000021, 8'd1 << FLAG_PLANE3);
+            queue_job_tagged(good, 32'h0D000032, 8'd1 << FLAG_PLANE3);
             queue_jobs(first, 2 * third - 1);
-            release_core_reset(1'b1);
+
+            // a read of ERROR raised with the release
+            fork
+                release_core_reset(1'b1);
+                begin
+                    wait_clk(4);
+                    u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'd0, "ERROR read raised with the rst_n release");
+                end
+            join
             count_expected_requests(held, held);
             count_expected_requests(first, 2 * third - 1);
 
@@ -1359,6 +1590,12 @@
 
             // second reset with units held behind a low m_pred_tready
             wait_accepted(6);
+
+            // bit 4 set again by the two field errors after the release
+            wait_jobs_done_count(3);
+            wait_clk(16);
+            u_axil.expect_read(ADDR_ERROR, 32'h00000011, 32'h00000011, "ERROR bits 4 and 0 before the second rst_n");
+            u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, first_error_tag, "ERROR_TAG before the second rst_n");
             pred_ready_mode = 3;
             waited = 0;
             while (!(m_pred_tvalid && expect_queue.size() >= 2) || waited < 400) begin
@@ -1375,9 +1612,17 @@
             pred_ready_mode = 1;
             send_queue.delete();
             first = 2 * third;
+            queue_job_tagged(good, 32'h0D000041, 8'd1 << FLAG_PLANE3);
             queue_jobs(first, job_total - 1);
             release_core_reset(1'b1);
+            count_expected_requests(good, good);
             count_expected_requests(first, job_total - 1);
+
+            // the field error taken first after the release loads ERROR_TAG and leaves bit 4 clear
+            wait_jobs_done_count(1);
+            wait_clk(16);
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000001, "ERROR after a field error taken first after rst_n");
+            u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, 32'h0D000041, "ERROR_TAG after a field error taken first after rst_n");
             wait_drained();
             check_totals("after the second core reset", 1'b1);
             finish_run();
@@ -1427,10 +1672,14 @@
             u_axil.write(ADDR_IRQ_ENABLE, 32'h00000001);
             write_control(32'h00000001);
             queue_job_tagged(good, 32'h0A000001, 8'd1 << FLAG_PLANE3);
+            queue_job_tagged(good, 32'h0A000012, 8'd1 << FLAG_PLANE3);
             queue_jobs(0, 2 * quarter - 1);
             wait_accepted(2);
             wait_jobs_done_count(1);
             check_irq(1'b1, "field error with IRQ_ENABLE 1");
+            wait_jobs_done_count(2);
+            wait_clk(16);
+            u_axil.expect_read(ADDR_ERROR, 32'h00000011, 32'h00000011, "ERROR bits 4 and 0 before axil_rst_n");
 
             // first reset cuts a write whose data never came
             wait_accepted(quarter / 2);
@@ -1454,6 +1703,8 @@
                                u_axil.last_address_wait, AXIL_FIRST_TRANSFER_EDGE));
             u_axil.expect_read(ADDR_IRQ_ENABLE, 32'h0000000f, 32'd0, "IRQ_ENABLE after axil_rst_n");
             u_axil.expect_read(ADDR_ERROR, 32'h00000001, 32'h00000001, "ERROR kept through axil_rst_n");
+            u_axil.expect_read(ADDR_ERROR, 32'h00000011, 32'h00000011, "ERROR bit 4 kept through axil_rst_n");
+            u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, 32'h0A000001, "ERROR_TAG kept through axil_rst_n");
             u_axil.expect_read(ADDR_JOB_COUNT, 32'hffffffff, jobs_accepted[31:0], "JOB_COUNT through axil_rst_n");
             check_irq(1'b0, "IRQ_ENABLE back at 0");
 
@@ -1485,6 +1736,20 @@
             u_axil.expect_read(ADDR_IRQ_ENABLE, 32'h0000000f, 32'h00000005, "IRQ_ENABLE written through the second axil_rst_n");
             u_axil.expect_read(ADDR_CONTROL, 32'h00000003, 32'h00000003, "CONTROL after the second axil_rst_n");
             queue_jobs(3 * quarter, job_total - 1);
+
+            // third reset in traffic, with a read of ERROR raised with its release
+            wait_accepted(3 * quarter + 4);
+            assert_axil_reset();
+            wait_clk(100);
+            @(posedge axil_clk);
+            axil_reset_drive <= 1'b1;
+            u_axil.read_response(ADDR_ERROR, data, resp);
+            if (resp != 2'd0 || (data & 32'h00000011) != 32'h00000011)
+                fail($sformatf("first read after the third axil_rst_n: ERROR %h response %0d", data, resp));
+            if (u_axil.last_address_wait != AXIL_FIRST_TRANSFER_EDGE)
+                fail($sformatf("read of ERROR raised with the third axil_rst_n release accepted at the rising edge %0d after it, expected %0d",
+                               u_axil.last_address_wait, AXIL_FIRST_TRANSFER_EDGE));
+            u_axil.expect_read(ADDR_ERROR_TAG, 32'hffffffff, 32'h0A000001, "ERROR_TAG after the third axil_rst_n");
             wait_drained();
             check_totals("axil_reset", 1'b0);
             u_axil.write(ADDR_IRQ_ENABLE, 32'h00000001);
@@ -1596,6 +1861,11 @@
             check_irq(1'b1, "plane 3 job with IRQ_ENABLE 1");
             u_axil.write_response(ADDR_ERROR, 32'h00000001, 4'he, 0, 0, resp);
             u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000001, "ERROR after W1C without byte 0");
+            u_axil.write_response(ADDR_ERROR, 32'h00000010, 4'hf, 0, 0, resp);
+            if (resp != 2'd0)
+                fail($sformatf("write of 1 to ERROR bit 4 alone gave response %0d", resp));
+            check_irq_after_write(1'b1, "write of 1 to ERROR bit 4 alone with IRQ_ENABLE 1");
+            u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000001, "ERROR after a write of 1 to bit 4 alone");
             u_axil.write(ADDR_ERROR, 32'h00000001);
             u_axil.expect_read(ADDR_ERROR, 32'hffffffff, 32'h00000000, "ERROR after W1C");
             check_irq(1'b0, "ERROR cleared");
@@ -1690,6 +1960,7 @@
     task automatic reset_error_tracking;
         begin
             errors_seen = 4'd0;
+            more_errors_seen = 1'b0;
             first_error_known = 1'b0;
         end
     endtask
