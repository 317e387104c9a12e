diff --git a/tb/journal_model.sv b/tb/journal_model.sv
--- a/tb/journal_model.sv
+++ b/tb/journal_model.sv
@@ -373,6 +373,7 @@ package journal_model;
           g = int'(w[56:51]);
           if (g >= num_groups || !enabled[g]) begin
             err_expected[1] = 1'b1;
+            if (g >= num_groups) err_expected[5] = 1'b1;
             outcome[id] = "dropped";
           end else begin
             Command c;
@@ -405,6 +406,7 @@ package journal_model;
             4'd0: begin
               if (g >= num_groups) begin
                 err_expected[1] = 1'b1;
+                err_expected[5] = 1'b1;
               end else begin
                 enabled[g] = w[8];
                 limit[g]   = int'(w[24:16]);
@@ -413,6 +415,7 @@ package journal_model;
             4'd1: begin
               if (g >= num_groups) begin
                 err_expected[1] = 1'b1;
+                err_expected[5] = 1'b1;
               end else begin
                 Command c;
                 c          = new();
diff --git a/tb/tb_piculet_cgj.sv b/tb/tb_piculet_cgj.sv
--- a/tb/tb_piculet_cgj.sv
+++ b/tb/tb_piculet_cgj.sv
@@ -71,6 +71,7 @@ module tb_piculet_cgj;
   realtime      clk_last_period;
   realtime      rclk_edge_time;
   string        test;
+  string        range_case;
   int unsigned  seed;
   JournalModel  model;
   Rng           rng;
@@ -438,6 +439,28 @@ module tb_piculet_cgj;
     model.err_recent_clear = '0;
   endtask
 
+  // An out-of-range command sets err_status[1] and [5] at the same edge. Both
+  // must be clear when this starts, before the command is taken, and they are
+  // sampled at the falling edge so that the check cannot race the flags.
+  task automatic expect_range_error();
+    longint start;
+    start = cycle;
+    do begin
+      @(negedge clk);
+      if (cycle - start > 400) fail($sformatf("err_status %b: no flag for an out-of-range command", err_status));
+    end while (err_status[1] !== 1'b1 && err_status[5] !== 1'b1);
+    if (err_status[1] !== 1'b1 || err_status[5] !== 1'b1) begin
+      fail($sformatf("err_status %b: bits 1 and 5 not set in one cycle by an out-of-range command", err_status));
+    end
+  endtask
+
+  // Out-of-range command slipped into the traffic, up to its flag
+  task automatic range_error_in_traffic(logic [127:0] w);
+    void'(source.push(w));
+    expect_range_error();
+    wait_error(5, 1'b1);
+  endtask
+
   // Closes every open epoch and waits until the link has taken every commit
   task automatic drain();
     traffic_on = 1'b0;
@@ -1828,7 +1851,9 @@ module tb_piculet_cgj;
       traffic();
     join_none
     cycles(1500);
+    range_error_in_traffic(write_word(sector_at(mix.tag_of[55], 8'd9, 0), 1, 55, 32'h300));
     clk_reset_with_access(0.37);
+    if (err_status[5] !== 1'b0) fail($sformatf("err_status %b after a clk-domain reset in mid-traffic", err_status));
     cycles(1500);
     clk_reset_with_access(0.81);
     cycles(1000);
@@ -1904,8 +1929,9 @@ module tb_piculet_cgj;
       traffic();
     join_none
     cycles(800);
+    range_error_in_traffic(close_word(62));
 
-    // in the middle of an epoch
+    // in the middle of an epoch; err_status[5] stays set through every link reset
     for (int i = 0; i < 6; i++) begin
       start = cycle;
       while (model.remote.partial.size() == 0) begin
@@ -1915,7 +1941,9 @@ module tb_piculet_cgj;
       repeat (rng.range(0, 2)) @(posedge rclk);
       #(0.23 + 0.11 * i);
       pulse_reset(1'b0, 1'b1);
+      if (err_status[5] !== 1'b1) fail($sformatf("err_status %b at the end of a reset of the rclk domain alone", err_status));
       cycles(300);
+      if (err_status[5] !== 1'b1) fail($sformatf("err_status %b 300 cycles after a reset of the rclk domain alone", err_status));
     end
 
     // while commits are counted back to the clk domain
@@ -1931,6 +1959,7 @@ module tb_piculet_cgj;
       pulse_reset(1'b0, 1'b1);
       cycles(200);
     end
+    if (err_status[5] !== 1'b1) fail($sformatf("err_status %b after the link resets while commits were counted back", err_status));
 
     // the reset marker waits in the link through two link resets
     rep_force_enable = 1'b0;
@@ -2147,6 +2176,7 @@ module tb_piculet_cgj;
         traffic();
       join_none
       cycles(600);
+      range_error_in_traffic(setup_word(49, 1'b0, 0));
     end
     if (mbist_done !== 1'b0) fail("mbist_done high before MBIST");
 
@@ -2186,6 +2216,7 @@ module tb_piculet_cgj;
       if (cycle - start > 3000) fail("mbist_done not high within 3000 cycles");
     end
     $display("MBIST done after %0d cycles, mbist_fail %b", cycle - start, mbist_fail);
+    if (err_status !== 8'h00) fail($sformatf("err_status %b in the MBIST hold", err_status));
     repeat (100) begin
       @(posedge clk);
       if (mbist_done !== 1'b1) fail("mbist_done fell while mbist_en was high");
@@ -2240,6 +2271,12 @@ module tb_piculet_cgj;
     completion_item_t stash[$];
     set_rates(100, 100, 2, 8, 1'b0);
 
+    // +range_case=NAME runs one case of the range errors alone
+    if ($value$plusargs("range_case=%s", range_case)) begin
+      test_range_errors();
+      return;
+    end
+
     // unknown opcodes and functions
     bad = write_word(sector_at(mix.tag_of[1], 3, 0), 1, 1, 32'h100);
     bad[127:124] = 4'd0;
@@ -2495,6 +2532,160 @@ module tb_piculet_cgj;
       check_errors();
     end
     drain();
+
+    test_range_errors();
+  endtask
+
+  // Range errors: err_status[5] for a group at or above NUM_GROUPS
+
+  function automatic bit range_case_on(string name);
+    return range_case == "" || range_case == name;
+  endfunction
+
+  task automatic test_range_errors();
+    int id[4];
+    logic [127:0] word;
+    set_rates(100, 100, 2, 8, 1'b0);
+    if (err_status !== 8'h00) fail($sformatf("err_status %b before the range cases", err_status));
+
+    // writes to the first and last group out of range, each followed by a
+    // write to the valid group that shares its low bits
+    for (int k = 0; k < 2; k++) begin
+      int group;
+      group = k == 0 ? NUM_GROUPS : 63;
+      if (range_case_on(k == 0 ? "write_48" : "write_63")) begin
+        id[0] = source.write(group, sector_at(mix.tag_of[group], 8'(40 + k), 0), 1);
+        id[1] = source.write(group % 16, sector_at(mix.tag_of[group % 16], 8'(40 + k), 0), 1);
+        expect_range_error();
+        wait_journaled();
+        check_errors();
+        if (err_status !== 8'h22) fail($sformatf("err_status %b after a write to group %0d, expected 00100010", err_status, group));
+        expect_outcome(id[0], "dropped");
+        if (model.outcome[id[1]].len() != 2) fail($sformatf("write to group %0d recorded as \"%s\"", group % 16, model.outcome[id[1]]));
+        void'(source.clear(8'h22));
+        wait_journaled();
+        check_errors();
+      end
+    end
+
+    // a set-up out of range changes no valid group: a disable of 50 leaves 2 enabled
+    if (range_case_on("setup_high")) begin
+      void'(source.setup(50, 1'b0, 1));
+      expect_range_error();
+      id[0] = source.write(2, sector_at(mix.tag_of[2], 8'd42, 0), 1);
+      id[1] = source.write(2, sector_at(mix.tag_of[2], 8'd43, 0), 1);
+      wait_journaled();
+      check_errors();
+      if (err_status !== 8'h22) fail($sformatf("err_status %b after a set-up of group 50, expected 00100010", err_status));
+      if (model.outcome[id[1]].len() != 2) fail($sformatf("write to group 2 after a set-up of group 50 recorded as \"%s\"", model.outcome[id[1]]));
+      void'(source.clear(8'h22));
+      wait_journaled();
+      check_errors();
+    end
+
+    // a close out of range closes nothing
+    if (range_case_on("close_high")) begin
+      id[0] = source.write(13, sector_at(mix.tag_of[13], 8'd44, 0), 1);
+      void'(source.close(61));
+      id[1] = source.write(13, sector_at(mix.tag_of[13], 8'd44, 0), 1);
+      expect_range_error();
+      wait_journaled();
+      check_errors();
+      if (err_status !== 8'h22) fail($sformatf("err_status %b after a close of group 61, expected 00100010", err_status));
+      expect_outcome(id[1], $sformatf("%sC", model.outcome[id[0]].substr(0, 0)));
+      void'(source.clear(8'h22));
+      wait_journaled();
+      check_errors();
+    end
+
+    // a write to a disabled group below NUM_GROUPS sets bit 1 alone
+    if (range_case_on("disabled_low")) begin
+      longint start;
+      void'(source.setup(NUM_GROUPS - 1, 1'b0, 0));
+      id[0] = source.write(NUM_GROUPS - 1, sector_at(mix.tag_of[NUM_GROUPS - 1], 8'd45, 0), 1);
+      void'(source.setup(NUM_GROUPS - 1, 1'b1, 0));
+      wait_journaled();
+      start = cycle;
+      while (cycle - start < 24) begin
+        @(posedge clk);
+        if (err_status[5] !== 1'b0) fail($sformatf("err_status %b after a write to disabled group %0d", err_status, NUM_GROUPS - 1));
+      end
+      wait_error(1, 1'b1);
+      check_errors();
+      if (err_status !== 8'h02) fail($sformatf("err_status %b after a write to disabled group %0d, expected 00000010", err_status, NUM_GROUPS - 1));
+      expect_outcome(id[0], "dropped");
+      void'(source.clear(8'h02));
+      wait_journaled();
+      check_errors();
+    end
+
+    // clears with and without mask bit 5, among bits 0, 1 and 3
+    if (range_case_on("clear_masks")) begin
+      logic [127:0] bad;
+      void'(source.write(11, sector_at(mix.tag_of[11], 8'd46, 0), 1));
+      wait_journaled();
+      cycles(30);
+      word = journal_log[$];
+      word[94:86] = 9'(free_slot());
+      media.inject(completion_of(word, 0));
+      bad = close_word(1);
+      bad[127:124] = 4'd6;
+      void'(source.push(bad));
+      void'(source.write(57, sector_at(mix.tag_of[57], 8'd46, 0), 1));
+      wait_journaled();
+      check_errors();
+      if (err_status !== 8'h2b) fail($sformatf("err_status %b, expected 00101011", err_status));
+      void'(source.clear(8'h20));
+      wait_journaled();
+      check_errors();
+      if (err_status !== 8'h0b) fail($sformatf("clear with mask 00100000 left %b", err_status));
+      void'(source.write(63, sector_at(mix.tag_of[63], 8'd46, 0), 1));
+      wait_journaled();
+      check_errors();
+      if (err_status !== 8'h2b) fail($sformatf("err_status %b, expected 00101011", err_status));
+      void'(source.clear(8'hdf));
+      wait_journaled();
+      check_errors();
+      if (err_status !== 8'h20) fail($sformatf("clear with mask 11011111 left %b", err_status));
+      cycles(200);
+      if (err_status !== 8'h20) fail($sformatf("err_status %b 200 cycles after the clear, expected 00100000", err_status));
+      void'(source.clear(8'h20));
+      wait_journaled();
+      check_errors();
+    end
+
+    // bit 5 set before a clk-domain reset reads 0 through it and until the
+    // out-of-range write that waited through the reset, the first command taken
+    if (range_case_on("first_after_reset")) begin
+      int accesses;
+      longint start;
+      void'(source.close(62));
+      expect_range_error();
+      check_errors();
+      accesses = first_accesses;
+      fork
+        pulse_reset(1'b1, 1'b0);
+        begin
+          #0.05;
+          void'(source.write(NUM_GROUPS, sector_at(mix.tag_of[NUM_GROUPS], 8'd47, 0), 1));
+        end
+      join
+
+      // sampled at the falling edge, so that no flag can race the check
+      start = cycle;
+      do begin
+        @(negedge clk);
+        if (err_status !== 8'h00) fail($sformatf("err_status %b after a clk-domain reset, before the first command", err_status));
+        if (cycle - start > 400) fail("cmd_ready did not rise after reset");
+      end while (cmd_ready !== 1'b1);
+      expect_range_error();
+      if (first_accesses != accesses + 1) fail("out-of-range write offered through the reset not taken in the first ready cycle");
+      check_errors();
+      void'(source.clear(8'h22));
+      wait_journaled();
+      check_errors();
+    end
+    drain();
   endtask
 
   // Run 12: constrained-random mix
