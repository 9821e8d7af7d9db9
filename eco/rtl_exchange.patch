diff --git a/rtl/engine/tdec_engine_control.sv b/rtl/engine/tdec_engine_control.sv
index eec3686..1555bb7 100644
--- a/rtl/engine/tdec_engine_control.sv
+++ b/rtl/engine/tdec_engine_control.sv
@@ -210,7 +210,7 @@ module tdec_engine_control
     address[2] <= address[1];
     address[3] <= address[2];
     address[4] <= address[3];
-    exchange <= {exchange[3:2], second_code && !address[1][0]};
+    exchange <= {exchange[3:2], second_code && address[1][0]};
   end
 
   assign read = (op[1] == OP_TRAINING) || (op[1] == OP_FORWARD) || (op[1] == OP_BACKWARD);
