--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -287,12 +287,29 @@
       if (int'($signed(slot[6:0])) != expectation.dx || int'($signed(slot[12:7])) != expectation.dy
           || int'(slot[13]) != expectation.polarity) begin
         fail($sformatf("directed slot %0d of mb (%0d,%0d): got %s, want dx %0d dy %0d pol %0d",
-                       expectation.slot, observed[5:0], observed[11:6], slot_text(slot),
-                       expectation.dx, expectation.dy, expectation.polarity));
+                       expectation.slot, observed[5:0], observed[11:6],
+                       slot_text(slot, expectation.slot == 0), expectation.dx, expectation.dy,
+                       expectation.polarity));
       end
     end
   endfunction
 
+  // Slot 0 cost and cost_ceiling of a directed block
+  int directed_cost [int];
+
+  function automatic void check_directed_cost(bit [127:0] observed, int serial);
+    int want;
+    if (!directed_cost.exists(serial)) begin
+      return;
+    end
+    want = directed_cost[serial];
+    if (int'(observed[63:48]) != want || observed[46] != (want == COST_CEILING)) begin
+      fail($sformatf("directed slot 0 of mb (%0d,%0d): got cost %0d ceiling %0d, want cost %0d ceiling %0d",
+                     observed[5:0], observed[11:6], observed[63:48], observed[46], want,
+                     want == COST_CEILING));
+    end
+  endfunction
+
   function automatic void check_descriptor(bit [127:0] observed);
     expected_block_t record;
     mdu_model        survivors [$];
@@ -389,6 +406,7 @@
       hypotheses[identity] = survivors;
     end
     check_directed(observed, record.serial);
+    check_directed_cost(observed, record.serial);
   endfunction
 
   // -----------------------------------------------------------------------------
@@ -1737,6 +1755,31 @@
     serial = queue_block(block.copy());
     add_directed(serial, 0, -24, -5, 1);
     wait_drained();
+
+    // slot 0 at 65534, at 65535 reached exactly, and clipped
+    // The (0,0) candidate costs 65280 + lambda / 8 here, and every other one
+    // clips, so from 65535 on the first candidate in scan order wins.
+    /* verilator unroll_disable */
+    for (int lambda = 2032; lambda <= 2048; lambda += 8) begin
+      commit_settings(make_settings(lambda, 0, 0, 2, 1));
+      serial = queue_block(block.copy());
+      if (lambda == 2032) begin
+        add_directed(serial, 0, 0, 0, 0);
+      end else begin
+        add_directed(serial, 0, -24, -11, 0);
+      end
+      directed_cost[serial] = (lambda == 2032) ? 65534 : COST_CEILING;
+      wait_drained();
+      commit_settings(make_settings(lambda, 1, 0, 2, 1));
+      serial = queue_block(block.copy());
+      if (lambda == 2032) begin
+        add_directed(serial, 0, 0, 0, 0);
+      end else begin
+        add_directed(serial, 0, -24, -5, 0);
+      end
+      directed_cost[serial] = (lambda == 2032) ? 65534 : COST_CEILING;
+      wait_drained();
+    end
   endtask
 
   // -----------------------------------------------------------------------------
