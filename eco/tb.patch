--- a/tb/wdb_bench_pkg.sv
+++ b/tb/wdb_bench_pkg.sv
@@ -195,6 +195,13 @@
     return (value == 0) ? 1 : value;
   endfunction
 
+  // Use RANK_RUN 0 as the longest run that the field can express
+  localparam int RANK_RUN_LONGEST = 255;
+
+  function automatic int rank_run_used(int value);
+    return (value == 0) ? RANK_RUN_LONGEST : value;
+  endfunction
+
   function automatic timing_t effective_timing(int registers[REGISTERS], int entries);
     timing_t t;
     int high;
@@ -212,7 +219,7 @@
     t.trrd_l = at_least_one((registers[3] >> 24) & 'hFF);
     t.tfaw = at_least_one(registers[4] & 'hFF);
     t.rank_gap = at_least_one((registers[4] >> 8) & 'hFF);
-    t.rank_run = at_least_one((registers[4] >> 16) & 'hFF);
+    t.rank_run = rank_run_used((registers[4] >> 16) & 'hFF);
     t.wlat = (registers[4] >> 24) & 'hFF;
     if (t.wlat < 12) begin
       t.wlat = 12;
--- a/tb/wdb_ddr5_checker.sv
+++ b/tb/wdb_ddr5_checker.sv
@@ -12,6 +12,11 @@
   // Cycles for a line or an ACT to reach the scheduler's offers
   localparam int OFFER_LAG = 10;
 
+  // Cycles by which a line and its bank's ACT must precede a WR slot for the row hit to count as
+  // able to fill it. The block prepares its WRs ahead of the slot, so a line written just before
+  // it may still miss it.
+  localparam int FILL_LAG = 20;
+
   // Cycles after the rise of core_rst_n before the block takes mon_ reports. Its bank tracker leaves
   // reset at edge b+4 ("Flathead-WDB specification", section "Core reset pipeline"), where b ends
   // the cycle of the rise.
@@ -353,6 +358,15 @@
     int last_block_cmd = NEVER;
     int last_rank_event[2];
 
+    // Rank runs of accepted WRs
+    bit run_check = 0;
+    int run_rank = -1;
+    int run_length = 0;
+    int run_last_wr = NEVER;
+    int run_lengths[$];
+    int runs_judged = 0;
+    int runs_unjudged = 0;
+
     function new(wdb_ref_model model);
       this.model = model;
       dram = new();
@@ -458,6 +472,8 @@
       in_reset = 1;
       reset_fall = n;
       present = 0;
+      run_rank = -1;
+      run_length = 0;
       view_reset();
     endfunction
 
@@ -617,6 +633,7 @@
         j.lost = 0;
         j.data = '0;
         jobs.push_back(j);
+        follow_run(n, c);
       end
       dram.apply(c, n);
       view.apply(c, n);
@@ -627,6 +644,72 @@
       present = 0;
     endfunction
 
+    // Hold the rank runs that end from now on to RANK_RUN
+    // A run goes on across an empty buffer, as in the block, so the one in progress is kept.
+    function void start_runs();
+      run_check = 1;
+      run_lengths.delete();
+      runs_judged = 0;
+      runs_unjudged = 0;
+    endfunction
+
+    function void follow_run(int n, command_t c);
+      if (c.rank == run_rank) begin
+        run_length++;
+      end else begin
+        if (run_check && run_rank >= 0) begin
+          judge_run_end(n);
+        end
+        run_rank = c.rank;
+        run_length = 1;
+      end
+      run_last_wr = n;
+    endfunction
+
+    // A run shorter than RANK_RUN may end only when its rank can't fill the next slot
+    function void judge_run_end(int n);
+      int slot;
+      string ready;
+      run_lengths.push_back(run_length);
+      if (run_length >= t.rank_run) begin
+        return;
+      end
+      slot = run_last_wr + t.tccd_s;
+
+      // Skip a slot near another source's command, which may void or delay the rank's WRs
+      if (last_mon_cycle >= slot - FILL_LAG) begin
+        runs_unjudged++;
+        return;
+      end
+      runs_judged++;
+      ready = fill_groups(run_rank, slot);
+      if (ready != "") begin
+        fail($sformatf("rank %0d run ended after %0d of RANK_RUN %0d WRs by a WR to rank %0d in cycle %0d, while these row hits could fill the slot of cycle %0d:%s",
+                       run_rank, run_length, t.rank_run, 1 - run_rank, n, slot, ready));
+      end
+    endfunction
+
+    // Bank groups of rank r with a row hit that could take the WR slot of cycle x
+    function string fill_groups(int r, int x);
+      string text;
+      text = "";
+      for (int g = 0; g < 8; g++) begin
+        if (x - dram.last_wr_group[r][g] < t.tccd_l_wr) begin
+          continue;
+        end
+        for (int k = 0; k < 4; k++) begin
+          int b;
+          b = bank_index(r, g, k);
+          if (dram.open[b] && x - dram.last_act[b] >= t.trcd + FILL_LAG &&
+              model.row_hit_settled(b, dram.row[b], x - FILL_LAG)) begin
+            text = {text, $sformatf(" bg%0d b%0d (row %0d)", g, k, dram.row[b])};
+            break;
+          end
+        end
+      end
+      return text;
+    endfunction
+
     // DFI beats at t+WLAT to t+WLAT+3, enables, rank select and mask
     function void check_dfi(int n, port_sample_t s, bit normal, bit quiet);
       int index;
--- a/tb/wdb_tb.sv
+++ b/tb/wdb_tb.sv
@@ -2166,6 +2166,90 @@
       progress("rank run limit done");
     endtask
 
+    // RANK_RUN 0: both ranks hold row hits in every bank group, so a run may end only when its
+    // rank runs short of them
+    task test_rank_run_zero();
+      string what;
+      int longest;
+      what = "rank run with RANK_RUN 0";
+      traffic_defaults();
+      wr_percent = 0;
+      lkp_percent = 0;
+      arbiter.start_refresh(core_cycle, 0);
+      csr_write(TRANK, regs[4] & 32'hFF00_FFFF);
+      csr_expect(TRANK, regs[4], "TRANK with RANK_RUN 0");
+      note($sformatf("%s: used as %0d", what, timing.rank_run));
+
+      // Open a row in every bank of both ranks
+      for (int b = 0; b < 64; b++) begin
+        write_line(make_addr(b / 32, (b / 4) % 8, b % 4, 400 + b, 0));
+      end
+      wait_writes_taken(1000);
+      flush({what, ", rows opened"}, 4000);
+
+      // Write 44 row hits into each slice, the ranks in turn
+      for (int i = 0; i < 176; i++) begin
+        int b;
+        b = bank_index(i % 2, (i / 2) % 8, (i / 16) % 4);
+        write_line(make_addr(b / 32, (b / 4) % 8, b % 4, 400 + b, 1 + i / 64));
+      end
+      wait_writes_taken(1000);
+      wait_cycles(40);
+
+      // Flush and hold every run that ends short of RANK_RUN
+      ddr5.start_runs();
+      rank_run_check = 1;
+      flush(what, 4000);
+      rank_run_check = 0;
+      ddr5.run_check = 0;
+
+      report_runs(what);
+      if (ddr5.runs_judged == 0) begin
+        fail($sformatf("%s: no run ended while the other rank had work, so the check judged nothing", what));
+      end
+
+      // Stream row hits, one line in 16 to rank 1, so that rank 0 can fill every slot past RANK_RUN
+      what = "rank run with RANK_RUN 0, streamed";
+      ddr5.start_runs();
+      rank_run_check = 1;
+      for (int i = 0; i < 400; i++) begin
+        int b;
+        b = (i % 16 == 15) ? bank_index(1, (i / 16) % 8, (i / 128) % 4) : bank_index(0, i % 8, (i / 8) % 4);
+        write_line(make_addr(b / 32, (b / 4) % 8, b % 4, 400 + b, 8 + i / 32));
+      end
+
+      // Set FLUSH once lines are buffered, because a flush of an empty buffer ends at once
+      wait_cycles(8);
+      csr_write(CTRL, regs[0] | 2);
+      wait_empty(what, 4000);
+      rank_run_check = 0;
+      ddr5.run_check = 0;
+      check_drained(what);
+      check_empty_status(what);
+      longest = report_runs(what);
+      if (longest < timing.rank_run) begin
+        fail($sformatf("%s: the longest run had %0d WRs, none reached RANK_RUN %0d", what, longest,
+                       timing.rank_run));
+      end
+      csr_write(TRANK, reset_value(4));
+      progress("rank run with RANK_RUN 0 done");
+    endtask
+
+    // Print the rank runs of the last check and give the longest
+    function int report_runs(string what);
+      string lengths;
+      int longest;
+      lengths = "";
+      longest = 0;
+      foreach (ddr5.run_lengths[i]) begin
+        lengths = {lengths, $sformatf(" %0d", ddr5.run_lengths[i])};
+        longest = (ddr5.run_lengths[i] > longest) ? ddr5.run_lengths[i] : longest;
+      end
+      note($sformatf("%s: runs%s, then %0d, %0d ends judged, %0d skipped", what, lengths, ddr5.run_length,
+                     ddr5.runs_judged, ddr5.runs_unjudged));
+      return longest;
+    endfunction
+
     // A bank open on row 5 with lines in rows 5 and 9: the drain must finish quickly
     task test_own_pre();
       int start;
@@ -3616,6 +3700,7 @@
           test_full_slice();
         end
         "rank_run": test_rank_run();
+        "rank_run_zero": test_rank_run_zero();
         "own_pre": test_own_pre();
         "full_slice": test_full_slice();
         "lookup_hammer": test_lookup_hammer();
