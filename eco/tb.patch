diff -ru a/tb/itacare_tb.sv b/tb/itacare_tb.sv
--- a/tb/itacare_tb.sv
+++ b/tb/itacare_tb.sv
@@ -2110,7 +2110,7 @@
     // Run: jitter
     // -------------------------------------------------------------------------
 
-    task automatic run_jitter(input int aligned = 0);
+    task automatic run_jitter(input int aligned = 0, input int frames_off = 1);
         logic [31:0] status0;
         logic [31:0] status1;
         int          symbols;
@@ -2185,14 +2185,20 @@
                   $sformatf("direction %0d: %0d regenerated frames with a bad CRC", d, status.crc_errors));
         end
 
-        // Frames off: buffers emptied, all-ones nibbles on the line
+        if (frames_off != 0)
+            check_frames_off();
+    endtask
+
+    // Frames off: buffers emptied, all-ones nibbles on the line
+    task automatic check_frames_off();
+        logic [31:0] status;
         for (int d = 0; d < 4; d++)
             receiver_check_payload(d, 0);
         top_write(TOP_CONTROL, 32'h1);
         wait_symbols(40);
         for (int d = 0; d < 4; d++) begin
-            top_read(TOP_JB_STATUS + 12'(d), status0);
-            check(status0[8:0] == 9'h0, $sformatf("JB_STATUS[%0d] %h with frame_enable 0, buffer not emptied", d, status0));
+            top_read(TOP_JB_STATUS + 12'(d), status);
+            check(status[8:0] == 9'h0, $sformatf("JB_STATUS[%0d] %h with frame_enable 0, buffer not emptied", d, status));
         end
         begin
             int ones;
@@ -2205,6 +2211,179 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Run: traffic, sticky sync-loss flag
+    // -------------------------------------------------------------------------
+
+    logic [7:0] sync_loss_count    [4];
+    logic       sync_lost_expected [4];
+
+    initial
+        for (int d = 0; d < 4; d++) begin
+            sync_loss_count[d]    = 8'h0;
+            sync_lost_expected[d] = 1'b0;
+        end
+
+    // Every read holds the flag to the loss count: a count that moved since
+    // the last read sets the expected flag, and only a clear or a core reset
+    // takes it down again
+    task automatic read_frame_status(input int direction, output logic [31:0] word);
+        top_read(TOP_FRAME_STATUS + 12'(direction), word);
+        if (word[15:8] != sync_loss_count[direction]) begin
+            sync_loss_count[direction]    = word[15:8];
+            sync_lost_expected[direction] = 1'b1;
+        end
+        check(word[1] == sync_lost_expected[direction],
+              $sformatf("FRAME_STATUS[%0d] %h: sync_lost %0d, expected %0d", direction, word, word[1],
+                        sync_lost_expected[direction]));
+    endtask
+
+    task automatic read_all_frame_status(output logic [31:0] words [4]);
+        for (int d = 0; d < 4; d++)
+            read_frame_status(d, words[d]);
+    endtask
+
+    // Only a direction out of sync on a cut line is cleared, so that no loss
+    // can fall between the read before the write and the write itself. The
+    // other bits are ones, to show that the write changes no other field.
+    task automatic clear_sync_lost(input int direction);
+        top_write(TOP_FRAME_STATUS + 12'(direction), 32'hFFFF_FFFF);
+        sync_lost_expected[direction] = 1'b0;
+    endtask
+
+    // Counts start from zero in this run
+    task automatic wait_sync_loss(input int direction, input int symbol_limit, output logic [31:0] word);
+        logic [31:0] words [4];
+        int          symbols;
+        symbols = 0;
+        do begin
+            wait_symbols(8);
+            symbols += 8;
+            read_all_frame_status(words);
+        end while (words[direction][15:8] == 8'h0 && symbols < symbol_limit);
+        word = words[direction];
+        $display("[%0t] FRAME_STATUS[%0d] %h after %0d symbols", $time, direction, word, symbols);
+        check(word[15:8] == 8'd1 && word[0] == 1'b0,
+              $sformatf("FRAME_STATUS[%0d] %h: sync not lost once within %0d symbols of the line cut", direction,
+                        word, symbol_limit));
+    endtask
+
+    // Acknowledge from the raise of the request, in core cycles
+    task automatic timed_top_write(input logic [11:0] register, input logic [31:0] data, output longint cycles);
+        logic [31:0] unused;
+        longint      raised;
+        int          ok;
+        host_edge();
+        host_raise_now = 1;
+        raised = cycle;
+        host_access(1'b1, {4'h0, register}, data, unused, ok);
+        cycles = host_ack_cycle - raised;
+    endtask
+
+    // Direction 2 takes no nibble while n1 retrains, so its frame position
+    // stands still. n1 returns to data mode on a cut line ahead of the jitter
+    // test, so that direction 2 loses sync soon after directions 0 and 3.
+    task automatic cut_line_n1();
+        receiver_check_payload(2, 0);
+        afe_source(PART_N1, SOURCE_SILENT, 0);
+        trx_write(PART_N1, TRX_CONTROL, CONTROL_ENABLE | CONTROL_DATA_MODE);
+    endtask
+
+    // Three flags are set, one for each way to clear them: a northeast write,
+    // a southwest write and the core reset. Directions 0 and 3 found sync
+    // within two symbols of each other, so with lines n0 and c1 cut together
+    // they lose it together, and direction 2 about 250 symbols later.
+    // Direction 1 keeps its line and its sync throughout.
+    task automatic check_sync_lost_flag();
+        logic [31:0] words [4];
+        logic [31:0] lost  [4];
+        longint      plain;
+        longint      northeast;
+        longint      plain_total;
+        longint      northeast_total;
+        longint      release_cycle;
+
+        // No flag set by traffic
+        read_all_frame_status(words);
+        for (int d = 0; d < 4; d++)
+            check(words[d][0] == 1'b1 && words[d][15:8] == 8'h0,
+                  $sformatf("FRAME_STATUS[%0d] %h before the line cuts", d, words[d]));
+
+        receiver_check_payload(0, 0);
+        receiver_check_payload(3, 0);
+        afe_source(PART_N0, SOURCE_SILENT, 0);
+        afe_source(PART_C1, SOURCE_SILENT, 0);
+
+        wait_sync_loss(0, 2 * FRAME_NIBBLES + 64, lost[0]);
+        wait_sync_loss(3, 64, lost[3]);
+
+        // Direction 0 is out of sync, so its word holds still. A write of
+        // FRAME_STATUS[0] is served in the northeast stage and acknowledged
+        // later than a plain top register write.
+        plain_total     = 0;
+        northeast_total = 0;
+        for (int k = 0; k < 4; k++) begin
+            timed_top_write(TOP_JB_START, 32'd4, plain);
+            timed_top_write(TOP_FRAME_STATUS, 32'hFFFF_FFFD, northeast);
+            check(northeast >= plain, $sformatf("FRAME_STATUS[0] write acknowledged after %0d cycles, JB_START after %0d",
+                                                northeast, plain));
+            plain_total     += plain;
+            northeast_total += northeast;
+        end
+        $display("[%0t] writes acknowledged after %0d cycles (JB_START) and %0d (FRAME_STATUS[0]) in four", $time,
+                 plain_total, northeast_total);
+        check(northeast_total > plain_total, "FRAME_STATUS[0] writes acknowledged no later than plain top register writes");
+
+        // Clear of direction 1 alone
+        top_write(TOP_FRAME_STATUS + 12'd1, 32'hFFFF_FFFF);
+        read_all_frame_status(words);
+        check(words[0] == lost[0], $sformatf("FRAME_STATUS[0] %h after writes without bit 1, was %h", words[0], lost[0]));
+
+        clear_sync_lost(0);
+        read_all_frame_status(words);
+        check(words[0] == (lost[0] & ~32'h2), $sformatf("FRAME_STATUS[0] %h after its clear, was %h", words[0], lost[0]));
+
+        wait_sync_loss(2, FRAME_NIBBLES, lost[2]);
+        top_write(TOP_FRAME_STATUS + 12'd2, 32'hFFFF_FFFD);
+        top_write(TOP_FRAME_STATUS + 12'd3, 32'hFFFF_FFFD);
+        read_all_frame_status(words);
+        check(words[2] == lost[2], $sformatf("FRAME_STATUS[2] %h after a write without bit 1, was %h", words[2], lost[2]));
+        check(words[3] == lost[3], $sformatf("FRAME_STATUS[3] %h after a write without bit 1, was %h", words[3], lost[3]));
+
+        // Host reset in mid-traffic. The write in flight leaves bit 1 at 0, so
+        // the word is the same whether or not it was performed.
+        host_reset_pulse(100.0, 1'b1, {4'h0, TOP_FRAME_STATUS + 12'd2}, 32'hFFFF_FFFD);
+        first_access_read({4'h0, TOP_FRAME_STATUS + 12'd2}, lost[2], "FRAME_STATUS[2]");
+        read_all_frame_status(words);
+
+        clear_sync_lost(2);
+        read_all_frame_status(words);
+        check(words[2] == (lost[2] & ~32'h2), $sformatf("FRAME_STATUS[2] %h after its clear, was %h", words[2], lost[2]));
+        check(words[3] == lost[3], $sformatf("FRAME_STATUS[3] %h after a clear of FRAME_STATUS[2], was %h", words[3], lost[3]));
+        check(words[1][0] == 1'b1 && words[1][15:8] == 8'h0,
+              $sformatf("FRAME_STATUS[1] %h: direction 1 lost sync with its line in place", words[1]));
+
+        // The flag of direction 3 stays set with frame_enable 0
+        check_frames_off();
+        read_all_frame_status(words);
+
+        // Core reset in mid-traffic
+        host_edge();
+        core_reset_pulse(release_cycle);
+        first_access_read({4'h0, TOP_FRAME_STATUS + 12'd3}, 32'h0, "FRAME_STATUS[3]");
+        check(host_ack_cycle >= release_cycle + 256,
+              $sformatf("first access served %0d cycles after the core reset, inside the clear pass",
+                        host_ack_cycle - release_cycle));
+        for (int d = 0; d < 4; d++) begin
+            sync_loss_count[d]    = 8'h0;
+            sync_lost_expected[d] = 1'b0;
+        end
+        read_all_frame_status(words);
+        for (int d = 0; d < 4; d++)
+            check(words[d] == 32'h0, $sformatf("FRAME_STATUS[%0d] %h after the core reset", d, words[d]));
+        check(quiet_violations == 0, "ports active during the clear pass");
+    endtask
+
+    // -------------------------------------------------------------------------
     // Run: frame_errors
     // -------------------------------------------------------------------------
 
@@ -3074,12 +3253,14 @@
                 watchdog_limit = 5.0e6;
                 run_pair_retrain();
             end
-            // One alignment of the payload serves all three
+            // One alignment of the payload serves them all
             "traffic": begin
                 watchdog_limit = 8.0e6;
                 run_host_reset();
                 run_pair_retrain(1);
-                run_jitter(1);
+                cut_line_n1();
+                run_jitter(1, 0);
+                check_sync_lost_flag();
             end
             "host_withdraw": begin
                 watchdog_limit = 1.0e6;
