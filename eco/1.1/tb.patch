--- a/tb/isu_tb.sv
+++ b/tb/isu_tb.sv
@@ -49,6 +49,8 @@
   localparam logic [7:0] REG_LAUNCHES = 8'h17;
   localparam logic [7:0] REG_RETIRES = 8'h18;
   localparam logic [7:0] REG_CYCLES = 8'h19;
+  localparam logic [7:0] REG_PIPE0_STALLS = 8'h1A;
+  localparam logic [7:0] REG_PIPE1_STALLS = 8'h1B;
   localparam logic [31:0] ID_VALUE = 32'h015C1A55;
 
   typedef struct packed {
@@ -398,6 +400,12 @@
   int requests_at_clear;
   int cycles_base_low;
   int cycles_base_high;
+  int count_pipe_stalls [2];
+  int stalls_in_clear [2];
+
+  // stall edges while logging
+  bit stall_logging;
+  int stall_edges [2][$];
 
   // an access that runs beside the sequence
   bit background_done;
@@ -429,6 +437,10 @@
     return errors + l2_model.errors + ring_model.errors;
   endfunction
 
+  function automatic logic [7:0] stall_register(int p);
+    return (p == 0) ? REG_PIPE0_STALLS : REG_PIPE1_STALLS;
+  endfunction
+
   // clause format
 
   function automatic logic [127:0] make_header(int tuples, int consts, logic [5:0] wait_mask, bit set, int slot,
@@ -985,6 +997,12 @@
     else begin
       pipe_ready_run[p] = 0;
     end
+    if (pipe_valid[p] && !ready && reset_history[2]) begin
+      count_pipe_stalls[p]++;
+      if (stall_logging) begin
+        stall_edges[p].push_back(cycle);
+      end
+    end
     if (!checks_on) begin
       pipe_waiting[p] = 0;
       return;
@@ -1437,6 +1455,10 @@
     count_launches = 0;
     count_retires = 0;
     count_hits = 0;
+    for (int p = 0; p < 2; p++) begin
+      count_pipe_stalls[p] = 0;
+      stalls_in_clear[p] = 0;
+    end
     requests_at_clear = l2_model.requests;
   endfunction
 
@@ -1616,6 +1638,9 @@
     logic [31:0] unused;
     bit error;
     bit answered;
+    int stalls_before [2];
+    stalls_before[0] = count_pipe_stalls[0];
+    stalls_before[1] = count_pipe_stalls[1];
     direct_access(1, REG_COUNT_CLEAR, $urandom, unused, error, answered, send_edge, answer_edge);
     if (!answered || error) report("COUNT_CLEAR write failed");
     count_clauses = 0;
@@ -1629,6 +1654,12 @@
     requests_at_clear = l2_model.requests;
     cycles_base_low = send_edge;
     cycles_base_high = answer_edge;
+
+    // a stall seen while the write was in flight may fall on either side of the clear
+    for (int p = 0; p < 2; p++) begin
+      stalls_in_clear[p] = count_pipe_stalls[p] - stalls_before[p];
+      count_pipe_stalls[p] = 0;
+    end
   endtask
 
   // counters and status at a quiet point
@@ -1648,6 +1679,13 @@
     direct_expect(REG_STRAY_BRANCHES, count_stray_branches, {where, ": STRAY_BRANCHES"});
     direct_expect(REG_LAUNCHES, count_launches, {where, ": LAUNCHES"});
     direct_expect(REG_RETIRES, count_retires, {where, ": RETIRES"});
+    for (int p = 0; p < 2; p++) begin
+      direct_read(stall_register(p), value);
+      if (int'(value) < count_pipe_stalls[p] || int'(value) > count_pipe_stalls[p] + stalls_in_clear[p]) begin
+        report($sformatf("%s: PIPE%0d_STALLS reads %0d, expected %0d to %0d", where, p, value, count_pipe_stalls[p],
+                         count_pipe_stalls[p] + stalls_in_clear[p]));
+      end
+    end
     direct_read(REG_LOOKUPS, lookups);
     direct_read(REG_MISSES, misses);
     requests = l2_model.requests - requests_at_clear;
@@ -1978,6 +2016,12 @@
     requests_at_clear = 0;
     cycles_base_low = 0;
     cycles_base_high = 0;
+    for (int p = 0; p < 2; p++) begin
+      count_pipe_stalls[p] = 0;
+      stalls_in_clear[p] = 0;
+      stall_edges[p].delete();
+    end
+    stall_logging = 0;
     background_done = 0;
     resident_low = 0;
     resident_high = 0;
@@ -2183,6 +2227,7 @@
     int start_cycle;
     logic [31:0] lookups_start;
     logic [31:0] lookups_end;
+    logic [31:0] stalls [2];
     realtime start_time;
     realtime end_time;
     window = 20000;
@@ -2229,6 +2274,16 @@
 
     launches_left = 0;
     wait_quiet(30000, "workload drain");
+    reg_read(REG_PIPE0_STALLS, stalls[0]);
+    reg_read(REG_PIPE1_STALLS, stalls[1]);
+    $display("FIGURE pipe0_stall_cycles %0d", stalls[0]);
+    $display("FIGURE pipe1_stall_cycles %0d", stalls[1]);
+    for (int p = 0; p < 2; p++) begin
+      if (int'(stalls[p]) != count_pipe_stalls[p]) begin
+        report($sformatf("PIPE%0d_STALLS reads %0d at the end of the workload, the bench counted %0d stall cycles", p,
+                         stalls[p], count_pipe_stalls[p]));
+      end
+    end
     check_counters("workload");
   endtask
 
@@ -2735,6 +2790,264 @@
     check_counters("stall");
   endtask
 
+  // pipe stall counters
+
+  // ready low on pipe p until the first stalled edge, which is the current cycle on return
+  task automatic hold_pipe(int p, string what);
+    int stalls_before;
+    int start;
+    stalls_before = count_pipe_stalls[p];
+    start = cycle;
+    pipe_ready_force[p] = 0;
+    pipe_ready_mode[p] = READY_FORCED;
+    while (count_pipe_stalls[p] == stalls_before) begin
+      @(negedge clk);
+      if (cycle - start > 2000) begin
+        report($sformatf("%s: pipe %0d offered no word for %0d cycles", what, p, cycle - start));
+        finish_run();
+      end
+    end
+  endtask
+
+  // the edge after the call still samples ready low
+  task automatic release_pipe(int p);
+    pipe_ready_force[p] = 1;
+    pipe_ready_mode[p] = READY_ALWAYS;
+    clocks(2);
+  endtask
+
+  // stall of exactly length cycles
+  task automatic stall_pipe(int p, int length, string what);
+    int stalls_before;
+    int transfers_before;
+    stalls_before = count_pipe_stalls[p];
+    transfers_before = pipe_transfers[1 - p];
+    hold_pipe(p, what);
+    clocks(length - 2);
+    release_pipe(p);
+    if (count_pipe_stalls[p] - stalls_before != length) begin
+      report($sformatf("%s: pipe %0d stalled %0d cycles, the bench held it for %0d", what, p,
+                       count_pipe_stalls[p] - stalls_before, length));
+    end
+    if (length >= 16 && pipe_transfers[1 - p] == transfers_before) begin
+      report($sformatf("%s: pipe %0d moved no word while pipe %0d stalled", what, 1 - p, p));
+    end
+  endtask
+
+  function automatic int stalls_from(int p, int first_edge);
+    int count;
+    count = 0;
+    for (int i = 0; i < stall_edges[p].size(); i++) begin
+      if (stall_edges[p][i] >= first_edge) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  task automatic expect_stalls(int expected0, int expected1, string what);
+    reg_expect(REG_PIPE0_STALLS, expected0, {what, ": PIPE0_STALLS"});
+    reg_expect(REG_PIPE1_STALLS, expected1, {what, ": PIPE1_STALLS"});
+  endtask
+
+  // a read during a stall lies between the bench's counts before and after the access
+  task automatic check_stalls_live(int p, string what);
+    logic [31:0] value;
+    bit error;
+    bit answered;
+    int send_edge;
+    int answer_edge;
+    int count_before;
+    count_before = count_pipe_stalls[p];
+    ring_access(0, stall_register(p), 32'd0, value, error, answered, send_edge, answer_edge);
+    if (!answered || error) begin
+      report($sformatf("%s: PIPE%0d_STALLS read answered %0d with error %0d", what, p, answered, error));
+    end
+    else if (int'(value) < count_before || int'(value) > count_pipe_stalls[p]) begin
+      report($sformatf("%s: PIPE%0d_STALLS reads %0d during a stall, expected %0d to %0d", what, p, value, count_before,
+                       count_pipe_stalls[p]));
+    end
+  endtask
+
+  // stall counters: known stalls, refused writes, a clear and each reset in mid-count
+
+  task automatic test_stall_counters();
+    logic [31:0] value;
+    bit error;
+    bit answered;
+    int send_edge;
+    int answer_edge;
+    int held [2];
+    int length;
+    int last_edge;
+    int first_counted;
+    int expected;
+    int transfers_before;
+    int low_edge;
+    int high_edge;
+    int counts_before [2];
+    watchdog_cycles = 40000;
+    start_bench();
+    l2_timing(10, 20, 0, 0, 100);
+    build_block(16'h0000, 28'h0300000, 6, 10, MIX_WORKLOAD);
+
+    // reset values and address 1c
+    expect_stalls(0, 0, "at reset");
+    ring_access(0, 8'h1c, 32'd0, value, error, answered, send_edge, answer_edge);
+    if (!answered || !error || value != 32'd0) begin
+      report($sformatf("read of unmapped 1c answered %0d with error %0d and data %h", answered, error, value));
+    end
+    ring_access(1, 8'h1c, 32'hffffffff, value, error, answered, send_edge, answer_edge);
+    if (!answered || !error) report($sformatf("write to unmapped 1c answered %0d with error %0d", answered, error));
+
+    // known stalls on each pipe
+    active_target = 24;
+    launches_left = 1000;
+    clocks(800);
+    held[0] = 0;
+    held[1] = 0;
+    for (int round = 0; round < 6; round++) begin
+      length = (round < 2) ? 2 : $urandom_range(90, 20);
+      stall_pipe(round % 2, length, "known stalls");
+      held[round % 2] += length;
+      clocks($urandom_range(60, 10));
+    end
+    expect_stalls(held[0], held[1], "after known stalls");
+
+    // refused writes during a stall
+    hold_pipe(0, "writes");
+    pipe_ready_percent[1] = 60;
+    pipe_ready_mode[1] = READY_RANDOM;
+    check_stalls_live(0, "pipe 0 stalled");
+    ring_access(1, REG_PIPE0_STALLS, ~count_pipe_stalls[0], value, error, answered, send_edge, answer_edge);
+    if (!answered || !error || value != 32'd0) begin
+      report($sformatf("write to PIPE0_STALLS answered %0d with error %0d and data %h", answered, error, value));
+    end
+    ring_access(1, REG_PIPE1_STALLS, 32'd0, value, error, answered, send_edge, answer_edge);
+    if (!answered || !error || value != 32'd0) begin
+      report($sformatf("write to PIPE1_STALLS answered %0d with error %0d and data %h", answered, error, value));
+    end
+    release_pipe(0);
+    release_pipe(1);
+    expect_stalls(count_pipe_stalls[0], count_pipe_stalls[1], "after writes");
+
+    // clear in mid-count
+    stall_edges[0].delete();
+    stall_edges[1].delete();
+    stall_logging = 1;
+    hold_pipe(1, "clear");
+    pipe_ready_percent[0] = 50;
+    pipe_ready_mode[0] = READY_RANDOM;
+    clocks(5);
+    count_clear();
+    send_edge = cycles_base_low;
+    answer_edge = cycles_base_high;
+    clocks($urandom_range(40, 10));
+    release_pipe(0);
+    release_pipe(1);
+    stall_logging = 0;
+    last_edge = stall_edges[1][$];
+    if (stalls_from(1, send_edge) != last_edge - send_edge + 1) begin
+      report("bench: pipe 1 did not stall on every edge across the COUNT_CLEAR");
+    end
+
+    // Pipe 1 stalls on every edge across the clear, so its count gives the first edge counted after it. That is
+    // the write's edge or the next one, as a counter may lag its event by one cycle. Pipe 0 must count from the
+    // same edge.
+    reg_read(REG_PIPE1_STALLS, value);
+    first_counted = last_edge - int'(value) + 1;
+    $display("COUNT_CLEAR in mid-count: sent at edge %0d, answered at edge %0d, first counted edge %0d", send_edge,
+             answer_edge, first_counted);
+    if (first_counted <= send_edge || first_counted > answer_edge) begin
+      report($sformatf("PIPE1_STALLS reads %0d after a COUNT_CLEAR in mid-count, expected %0d to %0d", value,
+                       last_edge - answer_edge + 1, last_edge - send_edge));
+      first_counted = answer_edge;
+    end
+    expected = stalls_from(0, first_counted);
+    reg_read(REG_PIPE0_STALLS, value);
+    if (int'(value) != expected) begin
+      report($sformatf("PIPE0_STALLS reads %0d after a COUNT_CLEAR in mid-count, expected %0d from edge %0d", value,
+                       expected, first_counted));
+    end
+    count_pipe_stalls[0] = expected;
+    count_pipe_stalls[1] = stalls_from(1, first_counted);
+    stalls_in_clear[0] = 0;
+    stalls_in_clear[1] = 0;
+
+    // main reset in mid-stall
+    stall_pipe(1, $urandom_range(40, 10), "before the main reset");
+    hold_pipe(0, "main reset");
+    clocks(20);
+    rst_n = 0;
+    low_edge = cycle + 1;
+    clocks(10);
+    release_pipe(0);
+    ring_access(0, REG_PIPE0_STALLS, 32'd0, value, error, answered, send_edge, answer_edge);
+    if (!answered || !error || value != 32'd0) begin
+      report($sformatf("PIPE0_STALLS read during the main reset answered %0d with error %0d and data %h, expected error and 0",
+                       answered, error, value));
+    end
+    while (cycle < low_edge + 150) begin
+      @(negedge clk);
+    end
+    rst_n = 1;
+    high_edge = cycle + 1;
+    ring_access(0, REG_PIPE0_STALLS, 32'd0, value, error, answered, send_edge, answer_edge);
+    if (!answered || value != 32'd0 || (error && send_edge > high_edge + 1)) begin
+      report($sformatf("first PIPE0_STALLS read after the main reset answered %0d with error %0d and data %h", answered,
+                       error, value));
+    end
+    expect_stalls(0, 0, "after the main reset");
+
+    // later stalls count from zero
+    clocks(600);
+    held[0] = $urandom_range(60, 20);
+    held[1] = $urandom_range(60, 20);
+    stall_pipe(0, held[0], "after the main reset");
+    stall_pipe(1, held[1], "after the main reset");
+    expect_stalls(held[0], held[1], "stalls after the main reset");
+
+    // ring reset in mid-stall
+    hold_pipe(0, "ring reset");
+    pipe_ready_percent[1] = 70;
+    pipe_ready_mode[1] = READY_RANDOM;
+    transfers_before = pipe_transfers[1];
+    ring_reset_pulse(6);
+    ring_model.cycles(1);
+    check_stalls_live(0, "first access after the ring reset");
+    release_pipe(0);
+    release_pipe(1);
+    if (pipe_transfers[1] == transfers_before) report("pipe 1 moved no word across the ring reset");
+    expect_stalls(count_pipe_stalls[0], count_pipe_stalls[1], "after the ring reset");
+    launches_left = 0;
+    wait_quiet(20000, "stall counters drain");
+    check_counters("stall counters");
+
+    // Both pipes stall with the unit otherwise idle. The counters sit behind a clock gate, so a stall must
+    // open it on its own.
+    for (int p = 0; p < 2; p++) begin
+      pipe_ready_force[p] = 0;
+      pipe_ready_mode[p] = READY_FORCED;
+      counts_before[p] = count_pipe_stalls[p];
+    end
+    launch(program_choices[0]);
+    launch(program_choices[1]);
+    low_edge = cycle;
+    while (count_pipe_stalls[0] == counts_before[0] || count_pipe_stalls[1] == counts_before[1]) begin
+      @(negedge clk);
+      if (cycle - low_edge > 2000) begin
+        report("idle stalls: a pipe offered no word for 2000 cycles");
+        finish_run();
+      end
+    end
+    clocks($urandom_range(300, 200));
+    release_pipe(0);
+    clocks($urandom_range(100, 50));
+    release_pipe(1);
+    wait_quiet(20000, "idle stalls");
+    check_counters("after stalls on an idle unit");
+  endtask
+
   // short branching clauses and stray branch results
 
   task automatic test_branch();
@@ -3321,6 +3634,8 @@
     count_launches = 0;
     count_retires = 0;
     count_hits = 0;
+    count_pipe_stalls[0] = 0;
+    count_pipe_stalls[1] = 0;
     requests_at_clear = l2_model.requests;
     cycles_base_low = send_edge;
     cycles_base_high = send_edge + 80;
@@ -3599,7 +3914,7 @@
   // register ring: every register, counters, code window, unmapped addresses
 
   function automatic bit mapped(logic [7:0] address);
-    return (address <= 8'h05) || (address >= 8'h10 && address <= 8'h19);
+    return (address <= 8'h05) || (address >= 8'h10 && address <= 8'h1b);
   endfunction
 
   task automatic sequential_program(logic [15:0] window, logic [27:0] start, int clauses, output int program_index);
@@ -3691,7 +4006,7 @@
     // read-only registers ignore writes
     read_only.push_back(REG_ID);
     read_only.push_back(REG_STATUS);
-    for (int a = 8'h10; a <= 8'h19; a++) begin
+    for (int a = 8'h10; a <= 8'h1b; a++) begin
       read_only.push_back(8'(a));
     end
     foreach (read_only[i]) begin
@@ -3711,7 +4026,7 @@
       end
     end
     unmapped_list.push_back(8'hff);
-    unmapped_list.push_back(8'h1a);
+    unmapped_list.push_back(8'h1c);
     unmapped_list.push_back(8'h0f);
     foreach (unmapped_list[i]) begin
       ring_access(0, unmapped_list[i], 32'd0, value, error, answered, send_edge, answer_edge);
@@ -4141,7 +4456,10 @@
       "workload": test_workload();
       "wakeup": test_wakeup();
       "misses": test_misses();
-      "stall": test_stall();
+      "stall": begin
+        test_stall();
+        test_stall_counters();
+      end
       "branch": test_branch();
       "warps": test_warps();
       "main_reset": test_main_reset();
