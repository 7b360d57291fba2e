--- a/tb/llc_model.sv
+++ b/tb/llc_model.sv
@@ -59,6 +59,9 @@
     bit err;
   } eviction_t;
 
+  // Revisions of the slice, which differ in the count of a sector that a prefetch allocates
+  typedef enum {REVISION_BASE, REVISION_ECO} revision_t;
+
   // Index functions
 
   function automatic bit [39:0] rotate_left(bit [39:0] value, int amount);
@@ -177,6 +180,7 @@
   // Slice model
 
   class llc_model;
+    revision_t revision;
     int fill_entries;
     bit [39:0] key [3];
     bit enable;
@@ -240,7 +244,8 @@
     eviction_t expected_evictions [$];
     string faults [$];
 
-    function new(int entries);
+    function new(int entries, revision_t slice_revision = REVISION_BASE);
+      revision = slice_revision;
       fill_entries = entries;
       for (int i = 0; i < 64; i++)
         column[i] = ecc_column(i);
@@ -617,7 +622,7 @@
       tag_sa[victim][victim_set] = sa;
       line_valid[victim][victim_set] = '0;
       line_dirty[victim][victim_set] = '0;
-      sector_count[victim][victim_set] = 2'd1;
+      sector_count[victim][victim_set] = (revision == REVISION_ECO && r.op == OP_PREFETCH) ? 2'd0 : 2'd1;
       start_fill(entry, victim, victim_set, r);
       return 1;
     endfunction
--- /dev/null
+++ b/tb/llc_scheduler_tb.sv
@@ -0,0 +1,349 @@
+// Bank scheduler testbench for the fill priority
+
+`timescale 1ns/1ps
+
+module llc_scheduler_tb;
+
+  import llc_pkg::*;
+
+`ifdef LLC_REVISION_ECO
+  localparam bit ECO = 1'b1;
+`else
+  localparam bit ECO = 1'b0;
+`endif
+
+  logic        clk;
+  logic        rst_n;
+  logic        op_valid;
+  logic        op_ready;
+  logic [2:0]  op_kind;
+  logic [1:0]  op_bank;
+  logic [41:0] op_la;
+  logic        op_src;
+  logic [3:0]  slot_ready;
+  logic        read_room;
+  logic        read_reserve;
+  logic        evict_reserve;
+  logic        inject_take;
+  logic        cmd_valid;
+  logic [2:0]  cmd_op;
+  logic [1:0]  cmd_bank;
+  logic [7:0]  cmd_set;
+  logic [10:0] cmd_meta;
+  logic [9:0]  cmd_flip_a;
+  logic [9:0]  cmd_flip_b;
+  logic        cmd_from_fill;
+  logic [1:0]  cmd_buf;
+  logic        slot_release;
+  logic        fill_release;
+  logic        track_read;
+  logic        track_evict;
+  logic        track_merge;
+  logic        track_probe;
+  logic [41:0] track_la;
+  logic [17:0] track_aux;
+  logic        init_done;
+
+  llc_scheduler dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .op_valid(op_valid),
+    .op_ready(op_ready),
+    .op_kind(op_kind),
+    .op_bank(op_bank),
+    .op_la(op_la),
+    .op_meta(11'd0),
+    .op_id(18'd0),
+    .op_src(op_src),
+    .op_buf(2'd0),
+    .op_evict(3'd0),
+    .slot_ready(slot_ready),
+    .slot_whole(4'b1111),
+    .read_room(read_room),
+    .read_reserve(read_reserve),
+    .evict_room(1'b1),
+    .evict_reserve(evict_reserve),
+    .inject_arm(1'b0),
+    .inject_two(1'b0),
+    .inject_bit_a(9'd0),
+    .inject_bit_b(9'd0),
+    .inject_take(inject_take),
+    .cmd_valid(cmd_valid),
+    .cmd_op(cmd_op),
+    .cmd_bank(cmd_bank),
+    .cmd_set(cmd_set),
+    .cmd_meta(cmd_meta),
+    .cmd_flip_a(cmd_flip_a),
+    .cmd_flip_b(cmd_flip_b),
+    .cmd_from_fill(cmd_from_fill),
+    .cmd_buf(cmd_buf),
+    .slot_release(slot_release),
+    .fill_release(fill_release),
+    .track_read(track_read),
+    .track_evict(track_evict),
+    .track_merge(track_merge),
+    .track_probe(track_probe),
+    .track_la(track_la),
+    .track_aux(track_aux),
+    .init_done(init_done)
+  );
+
+  // Hits seen at the command register before the reset. The register shows a grant one cycle late, and the reset is
+  // sampled one edge after it is asserted, so the count holds 5 when the reset acts. The cover in the scheduler marks
+  // that cycle.
+  localparam int LOST_BEFORE_RESET = 3;
+
+  string test_name;
+  string revision_name;
+  int errors;
+  int cycle;
+
+  // Operations to offer, one a cycle while the port is ready
+  logic [2:0] op_kinds [$];
+  logic [1:0] op_banks [$];
+
+  // FILLs of write misses take their data from pool slot 0
+  bit fill_from_pool;
+
+  // Issue record from the command register, one cycle behind the grant
+  bit fill_waiting;
+  int hits_passed;
+  int fill_passes;
+  int fill_issue_cycle;
+
+  initial begin
+    clk = 1'b0;
+    forever #0.625 clk = ~clk;
+  end
+
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  always @(posedge clk)
+    if (cycle > 20000) begin
+      $display("BENCH ERROR cycle %0d: watchdog", cycle);
+      $fatal(1, "BENCH FAIL: watchdog");
+    end
+
+  function automatic void fail(string message);
+    errors++;
+    $display("BENCH ERROR cycle %0d: %s", cycle, message);
+  endfunction
+
+  // Drive the operation port
+  always @(posedge clk) begin
+    if (op_valid && op_ready) begin
+      if (op_kinds[0] == OP_FILL) begin
+        fill_waiting = 1'b1;
+        hits_passed = 0;
+      end
+      void'(op_kinds.pop_front());
+      void'(op_banks.pop_front());
+    end
+    op_valid <= op_kinds.size() > 0;
+    op_kind <= op_kinds.size() > 0 ? op_kinds[0] : OP_READ;
+    op_bank <= op_banks.size() > 0 ? op_banks[0] : 2'd0;
+    op_la <= 42'(cycle);
+    op_src <= op_kinds.size() > 0 && op_kinds[0] == OP_FILL && fill_from_pool;
+  end
+
+  // Count the hits issued while the fill waits
+  always @(posedge clk)
+    if (rst_n && cmd_valid) begin
+      if (cmd_op == OP_FILL) begin
+        fill_waiting = 1'b0;
+        fill_passes++;
+        fill_issue_cycle = cycle;
+        $display("BENCH cycle %0d: FILL issued after %0d hits", cycle, hits_passed);
+      end else if (fill_waiting && cmd_op == OP_READ)
+        hits_passed++;
+    end
+
+  task automatic reset_walk(int length);
+    @(negedge clk);
+    rst_n = 1'b0;
+    op_kinds.delete();
+    op_banks.delete();
+    fill_waiting = 1'b0;
+    repeat (length)
+      @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  task automatic wait_walk();
+    while (!init_done)
+      @(posedge clk);
+    @(posedge clk);
+  endtask
+
+  task automatic offer(logic [2:0] kind, logic [1:0] bank);
+    op_kinds.push_back(kind);
+    op_banks.push_back(bank);
+  endtask
+
+  // A FILL for bank 0 arrives behind a read waiting in bank 2's queue, then reads of banks 1 to 3 one a cycle
+  task automatic fill_against_reads(int reads);
+    offer(OP_READ, 2'd1);
+    offer(OP_READ, 2'd2);
+    offer(OP_READ, 2'd2);
+    offer(OP_FILL, 2'd0);
+    for (int i = 0; i < reads; i++)
+      offer(OP_READ, 2'(3 - i % 3));
+  endtask
+
+  // A FILL for bank 0 arrives behind a read waiting in the queue of bank first, then reads of banks second and first
+  // in turn, one a cycle
+  task automatic fill_against_pair(int reads, logic [1:0] first, logic [1:0] second);
+    offer(OP_READ, first);
+    offer(OP_READ, first);
+    offer(OP_FILL, 2'd0);
+    for (int i = 0; i < reads; i++)
+      offer(OP_READ, i % 2 == 0 ? second : first);
+  endtask
+
+  task automatic drain();
+    for (int waited = 0; waited < 400 && (op_kinds.size() > 0 || fill_waiting); waited++)
+      @(posedge clk);
+    repeat (8)
+      @(posedge clk);
+  endtask
+
+  // The FILL must pass eight hits in revision ECO, and in the base revision the queued read and the whole stream
+  task automatic check_priority(int reads, string what);
+    int expected;
+    expected = ECO ? 8 : reads + 1;
+    if (fill_waiting || fill_passes == 0)
+      fail($sformatf("fill priority: %s, the FILL was never issued", what));
+    else if (hits_passed != expected)
+      fail($sformatf("fill priority: %s, the FILL was issued after %0d hits, expected %0d for the %s revision", what,
+                     hits_passed, expected, revision_name));
+  endtask
+
+  initial begin
+    errors = 0;
+    cycle = 0;
+    rst_n = 1'b0;
+    op_valid = 1'b0;
+    op_kind = OP_READ;
+    op_bank = 2'd0;
+    op_la = '0;
+    slot_ready = 4'b1111;
+    op_src = 1'b0;
+    fill_from_pool = 1'b0;
+    read_room = 1'b1;
+    fill_waiting = 1'b0;
+    hits_passed = 0;
+    fill_passes = 0;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "priority";
+    revision_name = ECO ? "ECO" : "base";
+    $display("BENCH scheduler test %s, revision %s", test_name, revision_name);
+    reset_walk(4);
+    wait_walk();
+
+    case (test_name)
+      "priority": begin
+        $display("BENCH cycle %0d: FILL against 40 reads", cycle);
+        fill_against_reads(40);
+        drain();
+        check_priority(40, "first stream");
+
+        $display("BENCH cycle %0d: FILL against 5 reads, then a cycle with no hit", cycle);
+        fill_passes = 0;
+        fill_against_reads(5);
+        drain();
+        if (hits_passed != 6)
+          fail($sformatf("fill priority: the FILL was issued after %0d hits, expected 6", hits_passed));
+
+        $display("BENCH cycle %0d: FILL against 40 reads again, so no count is left over", cycle);
+        fill_passes = 0;
+        fill_against_reads(40);
+        drain();
+        check_priority(40, "second stream");
+      end
+
+      "reset": begin
+        $display("BENCH cycle %0d: FILL against reads, reset after five lost cycles", cycle);
+        fill_against_reads(40);
+        while (!(fill_waiting && hits_passed == LOST_BEFORE_RESET))
+          @(posedge clk);
+        reset_walk(2);
+
+        // Offer an operation in the first cycle after the reset, which must wait for the INIT walk
+        offer(OP_READ, 2'd1);
+        @(posedge clk);
+        @(negedge clk);
+        if (op_ready !== 1'b0)
+          fail("operation port ready in the first cycle after a reset");
+        wait_walk();
+        drain();
+
+        $display("BENCH cycle %0d: FILL against 40 reads after the reset", cycle);
+        fill_passes = 0;
+        fill_against_reads(40);
+        drain();
+        check_priority(40, "stream after a reset in mid-count");
+      end
+
+      "slot": begin
+        int hits_before;
+        $display("BENCH cycle %0d: FILL of a write miss against reads, with its pool slot not ready for 2 cycles", cycle);
+        fill_from_pool = 1'b1;
+        fill_against_reads(40);
+        while (!(fill_waiting && hits_passed == 4))
+          @(posedge clk);
+        @(negedge clk);
+        slot_ready[0] = 1'b0;
+        repeat (2)
+          @(negedge clk);
+        slot_ready[0] = 1'b1;
+        hits_before = hits_passed;
+        drain();
+        $display("BENCH cycle %0d: %0d hits before the slot was ready again, %0d after", cycle, hits_before,
+                 hits_passed - hits_before);
+
+        // The count restarts once the slot is ready again, so revision ECO passes 8 more hits, 16 in all. The command
+        // register shows a hit one cycle late, so the split printed above is 7 and 9.
+        if (hits_passed != (ECO ? 16 : 41))
+          fail($sformatf("fill priority: the FILL of a write miss was issued after %0d hits, expected %0d for the %s revision",
+                         hits_passed, ECO ? 16 : 41, revision_name));
+      end
+
+      "alternate": begin
+        // Two banks in turn keep a hit ready in every cycle. The bank granted in the seventh lost cycle is in its last
+        // busy cycle when the eighth is lost, and its next read arrives in the ninth, so the hold must reach it.
+        $display("BENCH cycle %0d: FILL against 40 reads of banks 1 and 2 in turn, bank 2 busy at the eighth loss", cycle);
+        fill_against_pair(40, 2'd2, 2'd1);
+        drain();
+        check_priority(40, "banks 2 and 1 in turn");
+
+        $display("BENCH cycle %0d: the same with banks 1 and 2 swapped, bank 1 busy at the eighth loss", cycle);
+        fill_passes = 0;
+        fill_against_pair(40, 2'd1, 2'd2);
+        drain();
+        check_priority(40, "banks 1 and 2 in turn");
+      end
+
+      "two_fills": begin
+        $display("BENCH cycle %0d: FILLs for banks 0 and 1 against reads, which no tag partition sends", cycle);
+        offer(OP_READ, 2'd2);
+        offer(OP_READ, 2'd3);
+        offer(OP_READ, 2'd3);
+        offer(OP_FILL, 2'd0);
+        offer(OP_FILL, 2'd1);
+        for (int i = 0; i < 20; i++)
+          offer(OP_READ, 2'(2 + i % 2));
+        drain();
+      end
+
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end else
+      $fatal(1, "BENCH FAIL: %0d errors", errors);
+  end
+
+endmodule
--- a/tb/llc_slice_tb.sv
+++ b/tb/llc_slice_tb.sv
@@ -133,6 +133,17 @@
     .axi_rresp       (axi_rresp)
   );
 
+  // Revision of the slice under test
+`ifdef LLC_REVISION_ECO
+  localparam revision_t REVISION = REVISION_ECO;
+`else
+  localparam revision_t REVISION = REVISION_BASE;
+`endif
+
+  // Cycles from the last beat of the prefetch fill in the fill priority case to its first request at the bank
+  // scheduler. The figure was read from the scheduler in a run of that case, and holds for its stream alone.
+  localparam int FILL_REACH = 18;
+
   // Bench state
 
   string test_name;
@@ -202,6 +213,7 @@
   int beats_received;
   int reads_completed;
   int last_latency;
+  longint unsigned first_beat_cycle [bit [17:0]];
 
   // Memory side
   typedef struct {
@@ -224,6 +236,7 @@
   bit fill_duplicates;
   int misses_seen;
   int fills_done;
+  longint unsigned fill_done_cycle [64];
 
   int evict_word;
   line_addr_t evict_la;
@@ -557,6 +570,7 @@
       fail($sformatf("mesh_rdat_last %b on beat %0d of read %h", last, beat, id));
     if (beat == 0) begin
       last_latency = int'(cycle - record.accepted);
+      first_beat_cycle[id] = cycle;
       if (last_read_seq.exists(record.la) && record.seq < last_read_seq[record.la])
         fail($sformatf("read %h of line %h returned after a later read of that line", id, record.la));
       last_read_seq[record.la] = record.seq;
@@ -735,6 +749,7 @@
   function automatic void finish_fill(int id);
     trace(fills[id].la, $sformatf("fill ID %0d accepted", id));
     fills[id].busy = 0;
+    fill_done_cycle[id] = cycle;
     if (corrupt_once("fill_reuse")) begin
       fills[id].busy = 1;
       fills[id].due = '1;
@@ -2662,6 +2677,7 @@
       set_backpressure(10);
       check_totals("end of retirement cases");
       fill_against_streams();
+      revision_cases();
     endtask
 
     // Fill against streams of hits
@@ -3265,6 +3281,240 @@
       check_totals("end of minimum resets");
     endtask
 
+
+    // Cases of revision ECO
+    // They run from a cleared cache after a core reset, with the keys of the first pass kept, so that every pass of
+    // the fill case sees the same addresses, sets and cycles.
+
+    // One pass of a prefetch fill against hits to the other banks. The four lines of row_lines go to banks 0 to 3
+    // of one empty data row. The prefetch P goes to bank 0 of another empty row, and its fill is released while
+    // read and full-line write hits to banks 1 to 3 arrive one a cycle. A read of P's line, held off until the fill
+    // is written, gives the cycle of that write at the ports. With reset_after at 0 or more, a core reset follows
+    // that many cycles after the fill's last beat, and the pass ends there.
+    task fill_against_hits(line_addr_t row_lines [4], line_addr_t prefetch_line, int reset_after, output int fill_wait,
+                           output int stream_left);
+      request_t list [$];
+      request_t prefetch_read;
+      int id;
+      int target;
+      foreach (row_lines[k])
+        read_line(row_lines[k]);
+      foreach (row_lines[k])
+        if (line_bank(row_lines[k]) != k)
+          fail($sformatf("fill priority: setup placed line %h in bank %0d, not %0d", row_lines[k],
+                         line_bank(row_lines[k]), k));
+      fill_auto = 0;
+      issue(exact_request(prefetch_line, OP_PREFETCH));
+      wait_miss_taken(prefetch_line, id);
+      if (id < 0)
+        return;
+
+      // Stream of hits, with the read of P's line among them
+      for (int i = 0; i < 96; i++) begin
+        list.push_back(exact_request(row_lines[1 + i % 3], i % 2 == 0 ? OP_READ : OP_FULL));
+        if (i == 12) begin
+          prefetch_read = exact_request(prefetch_line, OP_READ);
+          list.push_back(prefetch_read);
+        end
+      end
+      target = requests_accepted + 6;
+      foreach (list[i])
+        request_queue.push_back(list[i]);
+      while (requests_accepted < target)
+        @(posedge clk);
+      fills[id].released = 1;
+      for (int waited = 0; waited < 2000 && fills[id].busy; waited++)
+        @(posedge clk);
+      if (fills[id].busy) begin
+        fail($sformatf("fill priority: fill of line %h not accepted", prefetch_line));
+        return;
+      end
+      if (reset_after >= 0) begin
+        while (cycle < fill_done_cycle[id] + longint'(reset_after))
+          @(posedge clk);
+        return;
+      end
+      while (request_queue.size() > 0)
+        @(posedge clk);
+      fill_auto = 1;
+      settle_exact("fill against hits");
+      if (!first_beat_cycle.exists(prefetch_read.id)) begin
+        fail($sformatf("fill priority: no read data for line %h", prefetch_line));
+        return;
+      end
+
+      // Count the stream's reads that return after the read of P's line
+      stream_left = 0;
+      foreach (list[i])
+        if (list[i].op == OP_READ && first_beat_cycle[list[i].id] > first_beat_cycle[prefetch_read.id])
+          stream_left++;
+      fill_wait = int'(first_beat_cycle[prefetch_read.id] - fill_done_cycle[id]);
+      $display("BENCH cycle %0d: read of the prefetched line returns %0d cycles after its fill, %0d stream reads later",
+               cycle, fill_wait, stream_left);
+    endtask
+
+    // Prefetch fill against hits, once plainly and once with a core reset while the fill waits
+    task fill_priority_cases();
+      line_addr_t row_lines [4];
+      line_addr_t prefetch_line;
+      line_addr_t first_access;
+      bit [7:0] row;
+      int fill_wait;
+      int stream_left;
+      int again_wait;
+      int again_left;
+      int unused;
+      row = 8'(rng.below(256));
+      foreach (row_lines[k])
+        row_lines[k] = row_line(row);
+      prefetch_line = row_line(row + 8'd1);
+      first_access = row_line(row + 8'd2);
+
+      // The stream has a cycle with no hit ready within a few cycles of the FILL's arrival in both revisions, so the
+      // fill is written while the stream goes on and the read of P's line returns before the stream's last read.
+      $display("BENCH cycle %0d: a prefetch fill in bank 0 against hits to banks 1 to 3", cycle);
+      restart_slice("the fill against hits");
+      fill_against_hits(row_lines, prefetch_line, -1, fill_wait, stream_left);
+      if (stream_left == 0)
+        fail($sformatf("fill priority: the prefetch fill was written after the stream of hits (read %0d cycles after the fill)",
+                       fill_wait));
+
+      // The FILL loses the cycles from FILL_REACH on to hits, so a reset at FILL_REACH + 2 reaches the scheduler while
+      // the fill waits with a count of three, the deepest that this stream gives before the fill is written.
+      $display("BENCH cycle %0d: the same with a core reset while the fill waits", cycle);
+      restart_slice("the reset in mid-count");
+      fill_against_hits(row_lines, prefetch_line, FILL_REACH + 2, unused, unused);
+      apply_reset(1, 0, 8);
+      fill_auto = 1;
+      request_queue.push_back(make_request(OP_READ, first_access));
+      reg_expect(REG_CONFIG, model.register_read(REG_CONFIG), "first register read after a reset in mid-count");
+      configure(case_keys[0], case_keys[1], case_keys[2]);
+      drain("first access after a reset in mid-count");
+      restart_slice("the fill against hits after a reset in mid-count");
+      fill_against_hits(row_lines, prefetch_line, -1, again_wait, again_left);
+      if (again_wait != fill_wait || again_left != stream_left)
+        fail($sformatf("fill priority: after a reset in mid-count the read returns %0d cycles after the fill (%0d stream reads later), %0d (%0d) before",
+                       again_wait, again_left, fill_wait, stream_left));
+    endtask
+
+    // Sector for tag way way and set set whose other candidates share no set with the candidates of target
+    function sector_addr_t candidate_for(int way, int set, sector_addr_t target, ref sector_addr_t taken [$]);
+      for (int attempt = 0; attempt < 200000; attempt++) begin
+        sector_addr_t sa;
+        bit fits;
+        sa = random_sector();
+        fits = model.set_index(sa, way) == 7'(set);
+        for (int w = 0; w < WAYS; w++)
+          if (w != way && model.set_index(sa, w) == model.set_index(target, w))
+            fits = 0;
+        foreach (taken[i])
+          if (taken[i] == sa)
+            fits = 0;
+        if (fits) begin
+          taken.push_back(sa);
+          return sa;
+        end
+      end
+      fail($sformatf("prefetch victim: no sector found for set %0d of way %0d", set, way));
+      return random_sector();
+    endfunction
+
+    // Place sector sa in tag way way. Fillers first take its candidates in the lower ways, because a miss takes the
+    // lowest invalid way.
+    task place_sector(sector_addr_t sa, int way, bit [1:0] op, sector_addr_t target, ref sector_addr_t taken [$]);
+      int set;
+      for (int w = 0; w < way; w++)
+        if (!model.tag_valid[w][model.set_index(sa, w)])
+          place_sector(candidate_for(w, model.set_index(sa, w), target, taken), w, OP_READ, target, taken);
+      issue(exact_request({sa, 2'(rng.below(4))}, op));
+      settle_exact("sector placed");
+      if (model.find_sector(sa, set) != way)
+        fail($sformatf("prefetch victim: setup placed sector %h in way %0d, not %0d", sa, model.find_sector(sa, set),
+                       way));
+    endtask
+
+    // The four candidates of sector T hold A0 at count 2 in way 0, D at count 1 with one dirty line in way 1, the
+    // prefetched P in way 2 and A3 at count 2 in way 3. A read of T then takes D in the base revision and P in
+    // revision ECO.
+    task prefetch_victim_case();
+      sector_addr_t taken [$];
+      sector_addr_t target;
+      sector_addr_t holder [WAYS];
+      bit [1:0] expected [WAYS];
+      line_addr_t dirty_line;
+      line_addr_t target_line;
+      int evictions;
+      int misses;
+      int set;
+      bit found;
+      $display("BENCH cycle %0d: a read miss whose candidates hold a prefetched and a written sector", cycle);
+      restart_slice("the prefetch victim");
+      target = random_sector();
+      taken.push_back(target);
+      foreach (holder[w])
+        holder[w] = candidate_for(w, model.set_index(target, w), target, taken);
+
+      // Fillers first, then the sectors at count 2 and their hits, then D and P
+      place_sector(holder[3], 3, OP_READ, target, taken);
+      place_sector(holder[0], 0, OP_READ, target, taken);
+      foreach (holder[w])
+        if (w == 0 || w == 3)
+          read_line(present_line(holder[w], found));
+      place_sector(holder[1], 1, OP_FULL, target, taken);
+      place_sector(holder[2], 2, OP_PREFETCH, target, taken);
+      settle_exact("candidates placed");
+
+      // Compare the model's counts with the case before the read
+      expected = '{2'd2, 2'd1, 2'd1, 2'd2};
+      if (REVISION == REVISION_ECO)
+        expected[2] = 2'd0;
+      foreach (holder[w])
+        if (model.find_sector(holder[w], set) != w || model.sector_count[w][set] != expected[w] || model.pending[w][set])
+          fail($sformatf("prefetch victim: setup left way %0d with sector %h at count %0d, expected %h at %0d",
+                         w, model.tag_sa[w][model.set_index(target, w)],
+                         model.sector_count[w][model.set_index(target, w)], holder[w], expected[w]));
+      dirty_line = present_line(holder[1], found);
+      if (!model.line_is_dirty(dirty_line))
+        fail($sformatf("prefetch victim: setup left no dirty line in sector %h", holder[1]));
+
+      // Take a line of T whose data row has an empty frame, so that T's fill retires nothing
+      target_line = {target, 2'd0};
+      for (int l = 0; l < 4; l++) begin
+        bit empty;
+        empty = 0;
+        for (int b = 0; b < BANKS; b++)
+          if (!model.frame_valid[b][{target[5:0], 2'(l)}])
+            empty = 1;
+        if (empty)
+          target_line = {target, 2'(l)};
+      end
+
+      evictions = evictions_seen;
+      misses = misses_seen;
+      read_line(target_line);
+      read_line(dirty_line);
+      if (REVISION == REVISION_BASE && (evictions_seen - evictions != 1 || misses_seen - misses != 2))
+        fail($sformatf("prefetch victim: %0d evictions and %0d misses, where the base revision evicts the written sector and misses it again",
+                       evictions_seen - evictions, misses_seen - misses));
+      if (REVISION == REVISION_ECO && (evictions_seen - evictions != 0 || misses_seen - misses != 1))
+        fail($sformatf("prefetch victim: %0d evictions and %0d misses, where revision ECO replaces the prefetched sector and keeps the written one",
+                       evictions_seen - evictions, misses_seen - misses));
+    endtask
+
+    task revision_cases();
+      exact = 1;
+      arch_check = 1;
+      set_backpressure(0);
+      fill_auto = 1;
+      fill_delay_min = 2;
+      fill_delay_max = 8;
+      foreach (case_keys[i])
+        case_keys[i] = 40'(rng.next());
+      fill_priority_cases();
+      prefetch_victim_case();
+      check_counters("end of the revision cases");
+    endtask
+
   endclass
 
   bench_sequences sequences;
@@ -3392,10 +3642,11 @@
     rng_sink = new(seed + 202);
     rng_memory = new(seed + 303);
     rng_axi = new(seed + 404);
-    model = new(16);
+    model = new(16, REVISION);
     sequences = new;
     sequences.set_backpressure(0);
-    $display("BENCH test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    $display("BENCH test %s, seed %0d, clk period %0.3f ns, revision %s", test_name, seed, period_ns,
+             REVISION.name());
     clock_started = 1;
 
     // Give both resets a falling edge before the first clk edge, so the synchronizers assert from any start state
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -7,6 +7,10 @@
 build=${BENCH_BUILD:-build/tb/verilator}
 period_ns=1.25
 
+# Build threads, and more Verilator options such as +define+LLC_REVISION_ECO
+jobs=${BENCH_JOBS:-4}
+read -r -a flags <<< "${BENCH_FLAGS:-}"
+
 runs=(
   "+test=workload +seed=1"
   "+test=random +seed=1"
@@ -125,7 +129,7 @@
 mkdir -p "$build"
 echo "building the bench in $build"
 if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
-     --top-module llc_slice_tb --build-jobs "${BENCH_JOBS:-4}" -Mdir "$build" -o llc_slice_tb "${files[@]}" \
+     --top-module llc_slice_tb --build-jobs "$jobs" -Mdir "$build" -o llc_slice_tb "${flags[@]}" "${files[@]}" \
      > "$build/build.log" 2>&1; then
   tail -n 30 "$build/build.log"
   echo "0 passed, ${#runs[@]} failed"
