diff -ru a/rtl/isu_issue.sv b/rtl/isu_issue.sv
--- a/rtl/isu_issue.sv
+++ b/rtl/isu_issue.sv
@@ -250,9 +250,10 @@
   end
 
   assign pipe_data = port.data;
-  assign pipe_first = port.first;
-  assign pipe_last = port.last;
-  assign pipe_constant = port.constant;
+  // the flags are 0 whenever valid is low, so they are gated by the reset as valid is
+  assign pipe_first = port.first & ~reset;
+  assign pipe_last = port.last & ~reset;
+  assign pipe_constant = port.constant & ~reset;
   assign pipe_warp = port.warp;
   assign pipe_pc = port.pc;
   assign pipe_const_base = port.const_base;
