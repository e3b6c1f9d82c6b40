--- a/model/mdu_model_pkg.sv
+++ b/model/mdu_model_pkg.sv
@@ -16,6 +16,10 @@
   localparam int TYPE_FRAME  = 0;
   localparam int TYPE_BOTTOM = 2;
 
+  // Cost field ceiling, and the largest field-loop cost of a frame picture
+  localparam int COST_CEILING     = 65535;
+  localparam int FIELD_COST_BOUND = 32640 + ((COST_CEILING * 2) >> 4);
+
   typedef struct packed {
     bit [15:0] lambda;
     bit [1:0]  picture_type;
@@ -111,17 +115,26 @@
     word[63:32]   = pack_slot(descriptor.slot0);
     word[95:64]   = pack_slot(descriptor.slot1);
     word[127:96]  = pack_slot(descriptor.slot2);
+    word[46]      = (descriptor.slot0.cost == COST_CEILING);
     return word;
   endfunction
 
-  function automatic string slot_text(bit [31:0] word);
+  // Bit 14 of slot 0 is its cost_ceiling flag
+  function automatic string slot_text(bit [31:0] word, bit first_slot = 1'b0);
     string reserved;
+    string ceiling;
     reserved = "";
-    if (word[15:14] != 2'b00) begin
+    ceiling  = "";
+    if (first_slot) begin
+      ceiling = $sformatf(", ceiling %0d", word[14]);
+      if (word[15]) begin
+        reserved = ", bit 15 set";
+      end
+    end else if (word[15:14] != 2'b00) begin
       reserved = ", bits 15:14 set";
     end
-    return $sformatf("(dx %0d, dy %0d, pol %0d, cost %0d%s)", $signed(word[6:0]),
-                     $signed(word[12:7]), word[13], word[31:16], reserved);
+    return $sformatf("(dx %0d, dy %0d, pol %0d, cost %0d%s%s)", $signed(word[6:0]),
+                     $signed(word[12:7]), word[13], word[31:16], ceiling, reserved);
   endfunction
 
   function automatic string descriptor_text(bit [127:0] word);
@@ -132,13 +145,13 @@
     end
     return $sformatf("mb (%0d,%0d) type %0d field_coded %0d first %0d latency %0d set %0d%s slot0 %s slot1 %s slot2 %s",
                      word[5:0], word[11:6], word[13:12], word[14], word[15], word[18:16],
-                     word[19], reserved, slot_text(word[63:32]), slot_text(word[95:64]),
+                     word[19], reserved, slot_text(word[63:32], 1'b1), slot_text(word[95:64]),
                      slot_text(word[127:96]));
   endfunction
 
   // Names and bit ranges of the fields compared one by one
   function automatic int field_count();
-    return 19;
+    return 20;
   endfunction
 
   function automatic string field_name(int index);
@@ -161,7 +174,8 @@
       15:      return "slot2 dx";
       16:      return "slot2 dy";
       17:      return "slot2 polarity";
-      default: return "slot2 cost";
+      18:      return "slot2 cost";
+      default: return "slot0 cost_ceiling";
     endcase
   endfunction
 
@@ -176,7 +190,7 @@
       6:       return int'(word[31:20]);
       7:       return int'($signed(word[38:32]));
       8:       return int'($signed(word[44:39]));
-      9:       return int'(word[47:45]);
+      9:       return int'(word[47:45] & 3'b101);
       10:      return int'(word[63:48]);
       11:      return int'($signed(word[70:64]));
       12:      return int'($signed(word[76:71]));
@@ -185,7 +199,8 @@
       15:      return int'($signed(word[102:96]));
       16:      return int'($signed(word[108:103]));
       17:      return int'(word[111:109]);
-      default: return int'(word[127:112]);
+      18:      return int'(word[127:112]);
+      default: return int'(word[46]);
     endcase
   endfunction
 
@@ -763,6 +778,14 @@
           end
         end
 
+        // field loops under their bound
+        for (int loop = 1; loop < 3; loop++) begin
+          if (best[loop].cost > FIELD_COST_BOUND) begin
+            $fatal(1, "BENCH FAIL model: field loop %0d of mb (%0d,%0d) costs %0d, above the bound %0d",
+                   loop, block.mb_x, block.mb_y, best[loop].cost, FIELD_COST_BOUND);
+          end
+        end
+
         descriptor.field_coded = ((best[1].cost + best[2].cost) < best[0].cost);
         descriptor.slot0       = best[0];
         descriptor.slot1       = best[1];
