diff -ru a/tb/isu_tb.sv b/tb/isu_tb.sv
--- a/tb/isu_tb.sv
+++ b/tb/isu_tb.sv
@@ -1232,13 +1232,11 @@
       if (pipe1_valid) report("pipe 1 valid high in reset");
     end
 
-    // pipe flags in reset
-    if (!reset_history[3]) begin
-      for (int p = 0; p < 2; p++) begin
-        if (pipe_first[p] || pipe_last[p] || pipe_constant[p]) begin
-          report($sformatf("pipe %0d flags first %0d last %0d constant %0d in reset, not 0", p, pipe_first[p], pipe_last[p],
-                           pipe_constant[p]));
-        end
+    // pipe flags: 0 in every cycle in which the port's valid is low, in reset and out of it
+    for (int p = 0; p < 2; p++) begin
+      if (pipe_valid[p] === 1'b0 && {pipe_first[p], pipe_last[p], pipe_constant[p]} !== 3'b000) begin
+        report($sformatf("pipe %0d flags first %0d last %0d constant %0d with valid low%s, not 0", p, pipe_first[p],
+                         pipe_last[p], pipe_constant[p], reset_history[2] ? "" : " in reset"));
       end
     end
 
@@ -2809,6 +2807,18 @@
     end
   endtask
 
+  // ready low on pipe p until it holds a word with first, last or constant set
+  task automatic hold_flagged_word(int p, string what);
+    for (int tries = 0; tries < 100; tries++) begin
+      hold_pipe(p, what);
+      if (pipe_first[p] || pipe_last[p] || pipe_constant[p]) begin
+        return;
+      end
+      release_pipe(p);
+    end
+    report($sformatf("%s: pipe %0d held no word with a flag set in 100 tries", what, p));
+  endtask
+
   // the edge after the call still samples ready low
   task automatic release_pipe(int p);
     pipe_ready_force[p] = 1;
@@ -3475,6 +3485,10 @@
       end
     join_none
     clocks(20);
+
+    // the reset starts while pipe 0 holds a word with first, last or constant set, which must leave the port
+    // with valid
+    hold_flagged_word(0, "main reset");
     rst_n = 0;
     low_edge = cycle + 1;
     while (!background_done) begin
@@ -3483,6 +3497,8 @@
     if (!answered) report("write just before the main reset not answered");
     if (answer_edge < low_edge + 2 && error) report("write answered with the error bit before the main reset");
     clocks(10);
+    pipe_ready_force[0] = 1;
+    pipe_ready_mode[0] = READY_ALWAYS;
 
     // during the reset: a launch and a branch result wait at their ports, returns are dropped
     launch(after_programs[0]);
