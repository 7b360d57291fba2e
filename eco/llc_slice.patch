--- a/rtl/llc_scheduler.sv
+++ b/rtl/llc_scheduler.sv
@@ -80,11 +80,18 @@
   entry_t      candidate [BANKS];
   logic [3:0]  from_queue;
   logic [3:0]  arriving;
-  logic [3:0]  hit_request;
-  logic [3:0]  fill_request;
+  (* keep *) logic [3:0] offer_open;
+  (* keep *) logic [3:0] offer_ready;
+  (* keep *) logic [3:0] offer_fill;
+  (* keep *) logic [3:0] hit_request;
+  (* keep *) logic [3:0] fill_request;
   logic [3:0]  request;
-  logic [3:0]  grant;
+  (* keep *) logic [3:0] grant;
   logic [1:0]  last_grant;
+  logic [2:0]  fill_lost [BANKS];
+  logic [3:0]  fill_beaten;
+  logic [3:0]  fill_eighth;
+  logic [3:0]  hold_bank;
   logic [3:0]  push;
   logic [3:0]  pop;
 
@@ -148,8 +155,11 @@
         default: resource = 1'b0;
       endcase
 
-      hit_request[b] = (from_queue[b] | arriving[b]) && timer[b] == 2'd0 && resource && candidate[b].kind != OP_FILL;
-      fill_request[b] = (from_queue[b] | arriving[b]) && timer[b] == 2'd0 && resource && candidate[b].kind == OP_FILL;
+      offer_open[b] = (from_queue[b] | arriving[b]) && timer[b] == 2'd0;
+      offer_ready[b] = offer_open[b] && resource;
+      offer_fill[b] = candidate[b].kind == OP_FILL;
+      hit_request[b] = offer_ready[b] && !offer_fill[b];
+      fill_request[b] = offer_ready[b] && offer_fill[b];
     end
   end
 
@@ -248,6 +258,8 @@
     end
 
     // Count down the busy cycles of each bank
+    // After another bank's fill lost its eighth cycle, a bank that would be free in the next cycle is held busy for
+    // that cycle. The hold comes ahead of the count, since a bank in its last busy cycle would otherwise be free.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         timer[b] <= 2'd0;
@@ -255,6 +267,8 @@
         timer[b] <= 2'd1;
       end else if (grant[b]) begin
         timer[b] <= (granted_op == OP_MERGE) ? 2'd3 : 2'd1;
+      end else if (hold_bank[b] && timer[b] <= 2'd1) begin
+        timer[b] <= 2'd1;
       end else if (timer[b] != 2'd0) begin
         timer[b] <= timer[b] - 2'd1;
       end
@@ -273,6 +287,39 @@
     end
   end
 
+  // Count the cycles that each bank's fill loses to hits
+  // The count stops at seven. A fill that loses an eighth cycle holds every other bank for the next cycle, in which
+  // no hit can request, so the fill wins the ninth. The count clears when the fill is granted or no longer requests.
+  // The requests, their terms and the grant that it reads are kept wires, so that synthesis builds the count from
+  // them and the revision's layout can take them from the base logic.
+  for (genvar b = 0; b < BANKS; b++) begin : gen_fill_wait
+    assign fill_beaten[b] = fill_request[b] && !grant[b] && (hit_request != 4'b0000);
+    assign fill_eighth[b] = fill_beaten[b] && (fill_lost[b] == 3'd7);
+    assign hold_bank[b] = (fill_eighth & ~(4'b0001 << b)) != 4'b0000;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || !fill_request[b] || grant[b]) begin
+        fill_lost[b] <= 3'd0;
+      end else if (fill_beaten[b] && (fill_lost[b] != 3'd7)) begin
+        fill_lost[b] <= fill_lost[b] + 3'd1;
+      end
+    end
+
+    // Check the ninth cycle against the bank's own history, and the count against the grant
+    ninth_cycle: assert property (@(posedge clk) disable iff (!rst_n)
+      fill_request[b] && $past(fill_beaten[b], 1) && $past(fill_beaten[b], 2) && $past(fill_beaten[b], 3)
+        && $past(fill_beaten[b], 4) && $past(fill_beaten[b], 5) && $past(fill_beaten[b], 6)
+        && $past(fill_beaten[b], 7) && $past(fill_beaten[b], 8) |-> grant[b]);
+    count_clears: assert property (@(posedge clk) disable iff (!rst_n) grant[b] |=> (fill_lost[b] == 3'd0));
+
+    // Mark a core reset that arrives after exactly five lost cycles
+    reset_at_five: cover property (@(posedge clk) !rst_n && (fill_lost[b] == 3'd5))
+      $display("COVER scheduler: core reset with the bank %0d fill after five lost cycles", b);
+  end
+
+  // Check that at most one fill waits, since the next fill's PROBE waits for every queue to empty
+  one_fill: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(fill_request));
+
   // Load the command register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
