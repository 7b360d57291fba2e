--- a/tb/llc_model.sv
+++ b/tb/llc_model.sv
@@ -59,8 +59,9 @@
     bit err;
   } eviction_t;
 
-  // Revisions of the slice, which differ in the count of a sector that a prefetch allocates
-  typedef enum {REVISION_BASE, REVISION_ECO} revision_t;
+  // Revisions of the slice. ECO changes the count of a sector that a prefetch allocates, and C is ECO with an error
+  // log that keeps the first line until VALID is cleared.
+  typedef enum {REVISION_BASE, REVISION_ECO, REVISION_C} revision_t;
 
   // Index functions
 
@@ -476,8 +477,10 @@
       end
       if (word_ue != 0) begin
         ue_count++;
-        err_addr = la;
-        err_valid = 1;
+        if (revision != REVISION_C || !err_valid) begin
+          err_addr = la;
+          err_valid = 1;
+        end
       end
       else if (corrected)
         ce_count++;
@@ -622,7 +625,7 @@
       tag_sa[victim][victim_set] = sa;
       line_valid[victim][victim_set] = '0;
       line_dirty[victim][victim_set] = '0;
-      sector_count[victim][victim_set] = (revision == REVISION_ECO && r.op == OP_PREFETCH) ? 2'd0 : 2'd1;
+      sector_count[victim][victim_set] = (revision != REVISION_BASE && r.op == OP_PREFETCH) ? 2'd0 : 2'd1;
       start_fill(entry, victim, victim_set, r);
       return 1;
     endfunction
@@ -844,6 +847,9 @@
           inject_two = value[30];
           inject_arm = value[31];
         end
+        REG_ERR_ADDR_HI:
+          if (revision == REVISION_C && strobe[3] && data[31])
+            err_valid = 0;
         default: ;
       endcase
     endfunction
--- a/tb/llc_slice_tb.sv
+++ b/tb/llc_slice_tb.sv
@@ -134,7 +134,9 @@
   );
 
   // Revision of the slice under test
-`ifdef LLC_REVISION_ECO
+`ifdef LLC_REVISION_C
+  localparam revision_t REVISION = REVISION_C;
+`elsif LLC_REVISION_ECO
   localparam revision_t REVISION = REVISION_ECO;
 `else
   localparam revision_t REVISION = REVISION_BASE;
@@ -2310,6 +2312,7 @@
       read_line({random_sector(), 2'd2});
       reg_expect(REG_INJECT, model.register_read(REG_INJECT), "INJECT after its line");
       check_counters("end of register run");
+      error_log_cases();
     endtask
 
     // Fill entries and hold-off queue filled by one request a cycle while fills are held
@@ -3466,7 +3469,7 @@
 
       // Compare the model's counts with the case before the read
       expected = '{2'd2, 2'd1, 2'd1, 2'd2};
-      if (REVISION == REVISION_ECO)
+      if (REVISION != REVISION_BASE)
         expected[2] = 2'd0;
       foreach (holder[w])
         if (model.find_sector(holder[w], set) != w || model.sector_count[w][set] != expected[w] || model.pending[w][set])
@@ -3496,7 +3499,7 @@
       if (REVISION == REVISION_BASE && (evictions_seen - evictions != 1 || misses_seen - misses != 2))
         fail($sformatf("prefetch victim: %0d evictions and %0d misses, where the base revision evicts the written sector and misses it again",
                        evictions_seen - evictions, misses_seen - misses));
-      if (REVISION == REVISION_ECO && (evictions_seen - evictions != 0 || misses_seen - misses != 1))
+      if (REVISION != REVISION_BASE && (evictions_seen - evictions != 0 || misses_seen - misses != 1))
         fail($sformatf("prefetch victim: %0d evictions and %0d misses, where revision ECO replaces the prefetched sector and keeps the written one",
                        evictions_seen - evictions, misses_seen - misses));
     endtask
@@ -3515,6 +3518,190 @@
       check_counters("end of the revision cases");
     endtask
 
+
+    // Cases of the error log
+    // Every line of err_lines holds an uncorrectable word, so each read of it is counted in UE_COUNT. Revision C logs
+    // the first such line while VALID is clear, and the other revisions log the last one. Each check names the
+    // revision's own expectation, so a bench built for one revision fails on the RTL of another.
+
+    line_addr_t err_lines [6];
+
+    // Compare ERR_ADDR_LO and ERR_ADDR_HI with a line and VALID, and the model's prediction with them too, unless the
+    // case's timing is one that the model cannot follow
+    task log_expect(string what, bit valid, line_addr_t la, bit model_follows = 1);
+      bit [31:0] low;
+      bit [31:0] high;
+      bit [31:0] expected_high;
+      expected_high = {valid, 21'b0, la[41:32]};
+      if (model_follows && (model.register_read(REG_ERR_ADDR_HI) !== expected_high ||
+                            model.register_read(REG_ERR_ADDR_LO) !== la[31:0]))
+        fail($sformatf("error log %s: the model predicts %h_%h, the case %h_%h", what,
+                       model.register_read(REG_ERR_ADDR_HI), model.register_read(REG_ERR_ADDR_LO), expected_high,
+                       la[31:0]));
+      reg_read(REG_ERR_ADDR_LO, low);
+      reg_read(REG_ERR_ADDR_HI, high);
+      if (high !== expected_high || low !== la[31:0])
+        fail($sformatf("error log %s: ERR_ADDR_HI, LO read %h_%h, expected VALID %0d and line %h for revision %s", what,
+                       high, low, valid, la, REVISION.name()));
+      model.err_valid = valid;
+      model.err_addr = la;
+    endtask
+
+    // Place a line with a double error in one word, which the read that misses counts once
+    task place_error_line(int k);
+      int word;
+      err_lines[k] = {random_sector(), 2'(k % 4)};
+      word = (3 * k + 1) % 8;
+      inject(64 * word + 5, 64 * word + 38, 1);
+      read_line(err_lines[k]);
+    endtask
+
+    task clear_valid();
+      reg_write(REG_ERR_ADDR_HI, 32'h8000_0000, 4'b1000);
+    endtask
+
+    // A clearing write, or a read of UE_COUNT, whose handshake ends within a few cycles of the edge that counts a read
+    // of line y. With no line ahead in the read-data buffer, that edge ends the cycle of the read's first beat.
+    // Returns the handshake's cycle less that beat's cycle, and the count read.
+    task access_beside_read(bit write, line_addr_t y, int read_delay, int access_delay, output int offset,
+                            output bit [31:0] count);
+      request_t r;
+      int result;
+      longint unsigned access_cycle;
+      r = exact_request(y, OP_READ);
+      count = '0;
+      fork
+        begin
+          repeat (access_delay)
+            @(posedge clk);
+          if (write)
+            axi_write(REG_ERR_ADDR_HI, 32'h8000_0000, 4'b1000, result);
+          else
+            axi_read(REG_UE_COUNT, count, result);
+          access_cycle = axi_accept_cycle;
+          if (write && result == AXI_OK)
+            model.register_write(REG_ERR_ADDR_HI, 32'h8000_0000, 4'b1000);
+        end
+        begin
+          repeat (read_delay)
+            @(posedge clk);
+          issue(r);
+        end
+      join
+      settle_exact("a register access beside a read");
+      if (!first_beat_cycle.exists(r.id)) begin
+        fail($sformatf("error log: no read data for line %h", y));
+        offset = 99;
+        return;
+      end
+      offset = int'(longint'(access_cycle) - longint'(first_beat_cycle[r.id]));
+    endtask
+
+    task error_log_cases();
+      bit first;
+      bit count_reached [int];
+      bit clear_reached [int];
+      line_addr_t x;
+      line_addr_t y;
+      line_addr_t z;
+      first = REVISION == REVISION_C;
+      watchdog_cycles = cycle + 80000;
+      exact = 1;
+      arch_check = 0;
+      set_backpressure(0);
+      fill_auto = 1;
+      fill_delay_min = 2;
+      fill_delay_max = 8;
+      foreach (case_keys[i])
+        case_keys[i] = 40'(rng.next());
+      restart_slice("the error log cases");
+
+      // (a) Two lines, then a register read
+      $display("BENCH cycle %0d: error log (a): two lines with an uncorrectable word", cycle);
+      log_expect("(a) after reset", 0, '0);
+      place_error_line(0);
+      place_error_line(1);
+      log_expect("(a) two lines", 1, first ? err_lines[0] : err_lines[1]);
+
+      // (b) Clear, then more lines
+      $display("BENCH cycle %0d: error log (b): a clearing write, then a third and a fourth line", cycle);
+      clear_valid();
+      log_expect("(b) after the clearing write", !first, first ? err_lines[0] : err_lines[1]);
+      place_error_line(2);
+      log_expect("(b) third line", 1, err_lines[2]);
+      read_line(err_lines[0]);
+      log_expect("(b) fourth line", 1, first ? err_lines[2] : err_lines[0]);
+
+      // (c) Writes that clear nothing
+      $display("BENCH cycle %0d: error log (c): a write of 0, and writes without strobe 3", cycle);
+      reg_write(REG_ERR_ADDR_HI, 32'h0000_0000);
+      log_expect("(c) after a write of 0", 1, first ? err_lines[2] : err_lines[0]);
+      read_line(err_lines[1]);
+      log_expect("(c) a line after a write of 0", 1, first ? err_lines[2] : err_lines[1]);
+      reg_write(REG_ERR_ADDR_HI, 32'hffff_ffff, 4'b0111);
+      log_expect("(c) after a write with strobe 3 low", 1, first ? err_lines[2] : err_lines[1]);
+      read_line(err_lines[0]);
+      log_expect("(c) a line after a write with strobe 3 low", 1, first ? err_lines[2] : err_lines[0]);
+      reg_write(REG_ERR_ADDR_LO, 32'hffff_ffff);
+      read_line(err_lines[1]);
+      log_expect("(c) a line after a write to ERR_ADDR_LO", 1, first ? err_lines[2] : err_lines[1]);
+
+      // (d) A clearing write on the edge that counts a line, and on the edges around it
+      // x is in the log before each pass, y is read beside the clearing write and z after it. In revision C a write
+      // on y's edge or earlier leaves y logged, and one after it clears the log, so that z is logged next.
+      $display("BENCH cycle %0d: error log (d): a clearing write on the edge that counts a line", cycle);
+      place_error_line(3);
+      place_error_line(4);
+      place_error_line(5);
+      x = err_lines[3];
+      y = err_lines[4];
+      z = err_lines[5];
+
+      // Find the counting edge at the ports first: a read of UE_COUNT on that edge or earlier misses y's line
+      for (int step = 0; step < 12; step++) begin
+        int offset;
+        int lead;
+        bit [31:0] count;
+        bit [31:0] count_before;
+        count_before = model.ue_count;
+        lead = step / 2 + 2;
+        access_beside_read(0, y, step % 2, lead, offset, count);
+        count_reached[offset] = 1;
+        $display("BENCH cycle %0d: error log (d) UE_COUNT read %0d cycles after the line's edge: %0d, %0d before", cycle,
+                 offset, count, count_before);
+        if (count !== count_before + 32'(offset > 0))
+          fail($sformatf("error log (d): UE_COUNT read %0d cycles after a line's edge reads %0d, expected %0d", offset,
+                         count, count_before + 32'(offset > 0)));
+      end
+      for (int offset = -1; offset <= 1; offset++)
+        if (!count_reached.exists(offset))
+          fail($sformatf("error log (d): no UE_COUNT read fell %0d cycles after the line's edge", offset));
+
+      for (int step = 0; step < 28; step++) begin
+        int offset;
+        int lead;
+        bit logged;
+        bit [31:0] unused;
+        clear_valid();
+        read_line(x);
+        log_expect($sformatf("(d) step %0d, before", step), 1, x);
+
+        // Start the write from 3 cycles before the read to 10 cycles after it, once with each clk_axi phase
+        lead = step / 2 - 3;
+        access_beside_read(1, y, step % 2 + (lead < 0 ? -lead : 0), lead > 0 ? lead : 0, offset, unused);
+        logged = !first || offset <= 0;
+        clear_reached[offset] = 1;
+        $display("BENCH cycle %0d: error log (d) step %0d: write %0d cycles after the line's edge", cycle, step, offset);
+        log_expect($sformatf("(d) write %0d cycles after the line's edge", offset), logged, logged ? y : x, 0);
+        read_line(z);
+        log_expect($sformatf("(d) a line after a write %0d cycles after the line's edge", offset), 1,
+                   first && logged ? y : z, 0);
+      end
+      for (int offset = -1; offset <= 1; offset++)
+        if (!clear_reached.exists(offset))
+          fail($sformatf("error log (d): no clearing write fell %0d cycles after the line's edge", offset));
+      check_counters("end of the error log cases");
+    endtask
   endclass
 
   bench_sequences sequences;
