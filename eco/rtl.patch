--- a/rtl/mdu_decision.sv
+++ b/rtl/mdu_decision.sv
@@ -248,11 +248,16 @@
     end
   end
 
+  // Slot 0 cost at its ceiling, decoded from the output register
+  logic cost_ceiling;
+
+  assign cost_ceiling = &output_descriptor.slot0.cost;
+
   assign desc_data = {output_descriptor.slot2.cost, 2'b00, output_descriptor.slot2.polarity,
                       output_descriptor.slot2.dy, output_descriptor.slot2.dx,
                       output_descriptor.slot1.cost, 2'b00, output_descriptor.slot1.polarity,
                       output_descriptor.slot1.dy, output_descriptor.slot1.dx,
-                      output_descriptor.slot0.cost, 2'b00, output_descriptor.slot0.polarity,
+                      output_descriptor.slot0.cost, 1'b0, cost_ceiling, output_descriptor.slot0.polarity,
                       output_descriptor.slot0.dy, output_descriptor.slot0.dx,
                       12'd0, output_descriptor.config_set, output_descriptor.pred_latency,
                       output_descriptor.first, output_descriptor.field_coded,
