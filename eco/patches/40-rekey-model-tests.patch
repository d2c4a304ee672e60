--- /dev/null
+++ b/tests/lock_table/lock_table_rekey_tb.sv
@@ -0,0 +1,444 @@
+// ----------------------------------------------------------------------------
+// lock_table_rekey_tb.sv : lock table cases from the re-key models
+// ----------------------------------------------------------------------------
+
+module lock_table_rekey_tb;
+
+  import ite_pkg::*;
+
+  // ==========================================================================
+  // Clock and design
+  // ==========================================================================
+  localparam realtime PERIOD = 1.176ns;
+
+  logic                                  clk = 1'b0;
+  logic                                  reset_n;
+  logic [HOSTS-1:0]                      req_valid;
+  logic [HOSTS-1:0]                      req_increment;
+  logic [HOSTS-1:0][L5_NODE_BITS-1:0]    req_node;
+  logic [HOSTS-1:0][2:0]                 req_child;
+  logic [HOSTS-1:0]                      rekey;
+  logic [HOSTS-1:0]                      grant;
+  logic                                  head_valid;
+  logic                                  head_increment;
+  logic                                  head_open;
+  logic [L5_NODE_BITS-1:0]               head_node;
+  logic [7:0][LOCK_COUNT_BITS-1:0]       head_count;
+  logic [HOSTS-1:0]                      head_holders;
+  logic                                  close;
+  logic                                  free;
+
+  always #(PERIOD / 2) clk = ~clk;
+
+  lock_table dut (
+    .clk            (clk),
+    .reset_n        (reset_n),
+    .req_valid      (req_valid),
+    .req_increment  (req_increment),
+    .req_node       (req_node),
+    .req_child      (req_child),
+    .rekey          (rekey),
+    .grant          (grant),
+    .head_valid     (head_valid),
+    .head_increment (head_increment),
+    .head_open      (head_open),
+    .head_node      (head_node),
+    .head_count     (head_count),
+    .head_holders   (head_holders),
+    .close          (close),
+    .free           (free)
+  );
+
+  // ==========================================================================
+  // Reference on the same inputs
+  // ==========================================================================
+  logic [HOSTS-1:0]                      reference_grant;
+  logic                                  reference_head_valid;
+  logic                                  reference_head_increment;
+  logic                                  reference_head_open;
+  logic [L5_NODE_BITS-1:0]               reference_head_node;
+  logic [7:0][LOCK_COUNT_BITS-1:0]       reference_head_count;
+  logic [HOSTS-1:0]                      reference_head_holders;
+
+  lock_table_reference reference (
+    .clk            (clk),
+    .reset_n        (reset_n),
+    .req_valid      (req_valid),
+    .req_increment  (req_increment),
+    .req_node       (req_node),
+    .req_child      (req_child),
+    .rekey          (rekey),
+    .grant          (reference_grant),
+    .head_valid     (reference_head_valid),
+    .head_increment (reference_head_increment),
+    .head_open      (reference_head_open),
+    .head_node      (reference_head_node),
+    .head_count     (reference_head_count),
+    .head_holders   (reference_head_holders),
+    .close          (close),
+    .free           (free)
+  );
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+  int passed = 0;
+  int failed = 0;
+  int cycle  = 0;
+
+  task automatic check(input bit condition, input string what);
+    if (condition) begin
+      passed++;
+    end
+    else begin
+      failed++;
+      $display("FAIL cycle %0d: %s", cycle, what);
+    end
+  endtask
+
+  // Outputs after the edge, against the reference's
+  int mismatches = 0;
+
+  task automatic compare_reference();
+    if (!reset_n) begin
+      return;
+    end
+    if (grant != reference_grant || head_valid != reference_head_valid ||
+        (head_valid && (head_increment != reference_head_increment || head_open != reference_head_open ||
+                        head_node != reference_head_node || head_count != reference_head_count ||
+                        head_holders != reference_head_holders))) begin
+      mismatches++;
+      if (mismatches <= 10) begin
+        $display("FAIL cycle %0d: grant %b head %0d/%0d/%0d node %0d holders %b against reference grant %b head %0d/%0d/%0d node %0d holders %b",
+                 cycle, grant, head_valid, head_increment, head_open, head_node, head_holders, reference_grant,
+                 reference_head_valid, reference_head_increment, reference_head_open, reference_head_node,
+                 reference_head_holders);
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Slice models
+  // ==========================================================================
+  // Each slice holds one request in its output register. It sees the grant
+  // one cycle after the table's port shows it and replaces the request at
+  // the end of that cycle, so a new request appears two cycles after the
+  // grant was visible.
+  typedef struct packed {
+    logic                    increment;
+    logic [L5_NODE_BITS-1:0] node;
+    logic [2:0]              child;
+  } request_t;
+
+  typedef enum {IDLE, PENDING, GRANTED} slice_state_t;
+
+  request_t     queue [HOSTS][$];
+  slice_state_t state [HOSTS];
+  int           hold  [HOSTS];
+  int           grant_cycle  [HOSTS][$];
+
+  task automatic slice_models();
+    for (int slice = 0; slice < HOSTS; slice++) begin
+      if (grant[slice]) begin
+        check(state[slice] == PENDING, $sformatf("slice %0d granted with no pending request", slice));
+        grant_cycle[slice].push_back(cycle);
+        state[slice] = GRANTED;
+        hold[slice]  = 1;
+      end
+      else if (state[slice] == GRANTED) begin
+        if (hold[slice] > 0) begin
+          hold[slice]--;
+        end
+        else begin
+          state[slice]     = IDLE;
+          req_valid[slice] = 1'b0;
+        end
+      end
+      if (state[slice] == IDLE && queue[slice].size() > 0) begin
+        request_t next;
+        next                 = queue[slice].pop_front();
+        state[slice]         = PENDING;
+        req_valid[slice]     = 1'b1;
+        req_increment[slice] = next.increment;
+        req_node[slice]      = next.node;
+        req_child[slice]     = next.child;
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Steps
+  // ==========================================================================
+  // Inputs change just after a rising edge. close and free set before a step
+  // act in the cycle that the step ends.
+  task automatic step(input int count = 1);
+    repeat (count) begin
+      @(posedge clk);
+      #(PERIOD / 10);
+      cycle++;
+      compare_reference();
+      close = 1'b0;
+      free  = 1'b0;
+      slice_models();
+    end
+  endtask
+
+  task automatic reset_table();
+    reset_n   = 1'b0;
+    req_valid = '0;
+    close     = 1'b0;
+    free      = 1'b0;
+    for (int slice = 0; slice < HOSTS; slice++) begin
+      queue[slice].delete();
+      grant_cycle[slice].delete();
+      state[slice] = IDLE;
+      hold[slice]  = 0;
+    end
+    req_increment = '0;
+    req_node      = '0;
+    req_child     = '0;
+    rekey         = '0;
+    repeat (3) @(posedge clk);
+    #(PERIOD / 10);
+    reset_n = 1'b1;
+    cycle   = 0;
+  endtask
+
+  function automatic request_t increment(input int node, input int child);
+    return '{increment: 1'b1, node: L5_NODE_BITS'(node), child: 3'(child)};
+  endfunction
+
+  function automatic request_t read(input int node, input int child);
+    return '{increment: 1'b0, node: L5_NODE_BITS'(node), child: 3'(child)};
+  endfunction
+
+  // Issue one request and wait for its grant, with a limit
+  task automatic request_and_wait(input int slice, input request_t request, input int limit, output int latency);
+    int start;
+    int granted;
+    queue[slice].push_back(request);
+    granted = grant_cycle[slice].size();
+    step();
+    start = cycle;
+    while (grant_cycle[slice].size() == granted && cycle - start < limit) begin
+      step();
+    end
+    latency = (grant_cycle[slice].size() > granted) ? grant_cycle[slice][granted] - start : -1;
+    while (latency >= 0 && state[slice] != IDLE) begin
+      step();
+    end
+  endtask
+
+  task automatic wait_idle();
+    int limit;
+    limit = 0;
+    while (limit < 200 && (req_valid != '0 || state[0] != IDLE || state[1] != IDLE || state[2] != IDLE || state[3] != IDLE)) begin
+      step();
+      limit++;
+    end
+  endtask
+
+  function automatic logic [7:0][LOCK_COUNT_BITS-1:0] counts(input int child_a, input int count_a,
+                                                            input int child_b = 0, input int count_b = 0);
+    logic [7:0][LOCK_COUNT_BITS-1:0] result;
+    result          = '0;
+    result[child_a] = LOCK_COUNT_BITS'(count_a);
+    result[child_b] = result[child_b] + LOCK_COUNT_BITS'(count_b);
+    return result;
+  endfunction
+
+  task automatic check_head(input string name, input logic increment_kind, input logic open, input int node,
+                            input logic [7:0][LOCK_COUNT_BITS-1:0] count, input logic [HOSTS-1:0] holders);
+    check(head_valid, {name, ": head valid"});
+    check(head_increment == increment_kind, $sformatf("%s: head kind %0d", name, head_increment));
+    check(head_open == open, $sformatf("%s: head open %0d", name, head_open));
+    check(head_node == L5_NODE_BITS'(node), $sformatf("%s: head node %0d, expected %0d", name, head_node, node));
+    check(head_count == count, $sformatf("%s: head counts %h, expected %h", name, head_count, count));
+    check(head_holders == holders, $sformatf("%s: head holders %b, expected %b", name, head_holders, holders));
+  endtask
+
+  // Close the head, check its final counts a cycle later, then free it
+  task automatic retire(input string name, input logic increment_kind, input int node,
+                        input logic [7:0][LOCK_COUNT_BITS-1:0] count, input logic [HOSTS-1:0] holders);
+    close = 1'b1;
+    step();
+    check_head(name, increment_kind, 1'b0, node, count, holders);
+    free = 1'b1;
+    step();
+  endtask
+
+  // ==========================================================================
+  // Cases
+  // ==========================================================================
+  function automatic int total_count(input logic [7:0][LOCK_COUNT_BITS-1:0] count);
+    int sum;
+    sum = 0;
+    for (int child = 0; child < 8; child++) begin
+      sum += int'(count[child]);
+    end
+    return sum;
+  endfunction
+
+  // An entry allocated while its slice re-keys takes no INCREMENT of another
+  // slice, which allocates once the entry is closed.
+  task automatic test_rekey_entry_alone();
+    int latency;
+    reset_table();
+    rekey = 4'b0001;
+    request_and_wait(0, increment(12, 0), 8, latency);
+    check(latency == 1, $sformatf("entry alone: allocate, latency %0d", latency));
+    queue[1].push_back(increment(12, 1));
+    step(6);
+    check(grant_cycle[1].size() == 0, "entry alone: no merge into the re-keying slice's entry");
+    check_head("entry alone: open entry", 1'b1, 1'b1, 12, counts(0, 1), 4'b0001);
+    retire("entry alone: closed entry", 1'b1, 12, counts(0, 1), 4'b0001);
+    wait_idle();
+    check(grant_cycle[1].size() == 1, "entry alone: other slice allocates after the close");
+    check_head("entry alone: entry of the other slice", 1'b1, 1'b1, 12, counts(1, 1), 4'b0010);
+  endtask
+
+  // A re-keying slice's INCREMENT does not join an entry held by another slice
+  task automatic test_rekey_no_join();
+    int latency;
+    reset_table();
+    request_and_wait(1, increment(13, 1), 8, latency);
+    rekey = 4'b0001;
+    queue[0].push_back(increment(13, 0));
+    step(6);
+    check(grant_cycle[0].size() == 0, "no join: re-keying slice kept out of the open entry");
+    check_head("no join: open entry", 1'b1, 1'b1, 13, counts(1, 1), 4'b0010);
+    retire("no join: closed entry", 1'b1, 13, counts(1, 1), 4'b0010);
+    wait_idle();
+    check(grant_cycle[0].size() == 1, "no join: re-keying slice allocates after the close");
+    check_head("no join: entry of the re-keying slice", 1'b1, 1'b1, 13, counts(0, 1), 4'b0001);
+  endtask
+
+  // A refused INCREMENT allocates nothing while the entry of its node is open
+  task automatic test_rekey_no_second_entry();
+    int latency;
+    reset_table();
+    rekey = 4'b0100;
+    request_and_wait(3, increment(14, 3), 8, latency);
+    queue[2].push_back(increment(14, 2));
+    for (int wait_cycle = 0; wait_cycle < 6; wait_cycle++) begin
+      step();
+      check($countones(dut.entry_valid) == 1 && $countones(dut.entry_open) == 1,
+            $sformatf("no second entry: one entry after %0d cycles", wait_cycle + 1));
+    end
+    check(grant_cycle[2].size() == 0, "no second entry: refused INCREMENT waits");
+    close = 1'b1;
+    step();
+    check(grant_cycle[2].size() == 0, "no second entry: nothing taken in the closing cycle");
+    step(2);
+    check(grant_cycle[2].size() == 1, "no second entry: allocates once the entry is closed");
+    check($countones(dut.entry_valid) == 2 && $countones(dut.entry_open) == 1,
+          "no second entry: closed entry and the new open one");
+    free = 1'b1;
+    step();
+    check_head("no second entry: new entry", 1'b1, 1'b1, 14, counts(2, 1), 4'b0100);
+  endtask
+
+  // The bit stays set while the walker retires every entry as it comes, so
+  // each INCREMENT of the node is taken and retired in an entry of its own.
+  task automatic test_rekey_bit_held();
+    int closed_at;
+    int retired;
+    reset_table();
+    rekey = 4'b0001;
+    queue[0].push_back(increment(15, 0));
+    queue[0].push_back(increment(15, 4));
+    queue[1].push_back(increment(15, 1));
+    closed_at = -1;
+    retired   = 0;
+    for (int count = 0; count < 80 && retired < 3; count++) begin
+      if (closed_at < 0 && head_valid) begin
+        close = 1'b1;
+        closed_at = cycle;
+      end
+      else if (closed_at >= 0 && cycle > closed_at) begin
+        check(!head_open && head_node == 15 && $countones(head_holders) == 1 && total_count(head_count) == 1,
+              $sformatf("bit held: entry %0d has one holder and one increment", retired));
+        free = 1'b1;
+        closed_at = -1;
+        retired++;
+      end
+      step();
+    end
+    check(retired == 3, $sformatf("bit held: %0d of 3 entries retired", retired));
+    check(grant_cycle[0].size() == 2 && grant_cycle[1].size() == 1, "bit held: every INCREMENT granted");
+    check(rekey == 4'b0001, "bit held: bit still set");
+    rekey = '0;
+  endtask
+
+  // The table follows the bits from the first cycle it sees them
+  task automatic test_rekey_first_cycle();
+    int latency;
+    reset_table();
+    request_and_wait(0, increment(16, 0), 8, latency);
+    queue[1].push_back(increment(16, 1));
+    step();
+    rekey = 4'b0001;
+    step(6);
+    check(grant_cycle[1].size() == 0, "first cycle: refused from the cycle the bit is first seen");
+    check_head("first cycle: held entry", 1'b1, 1'b1, 16, counts(0, 1), 4'b0001);
+    rekey = 4'b0000;
+    step();
+    check(grant_cycle[1].size() == 1, "first cycle: merged in the cycle the clear is first seen");
+    check_head("first cycle: merged entry", 1'b1, 1'b1, 16, counts(0, 1, 1, 1), 4'b0011);
+  endtask
+
+  // Refused INCREMENTs have no bound and trip no assertion, and another
+  // slice's conflict-free request is still granted within four cycles
+  task automatic test_rekey_bound();
+    int latency;
+    reset_table();
+    request_and_wait(3, increment(17, 3), 8, latency);
+    rekey = 4'b0011;
+    queue[0].push_back(increment(17, 0));
+    queue[1].push_back(increment(17, 1));
+    step(2);
+    request_and_wait(2, increment(18, 2), 8, latency);
+    check(latency >= 1 && latency <= 4, $sformatf("bound: conflict-free INCREMENT, latency %0d", latency));
+    step(10);
+    check(grant_cycle[0].size() == 0 && grant_cycle[1].size() == 0, "bound: refused INCREMENTs still wait");
+    retire("bound: held entry", 1'b1, 17, counts(3, 1), 4'b1000);
+    step(6);
+    check(grant_cycle[0].size() + grant_cycle[1].size() == 1, "bound: one re-keying slice allocates, the other waits");
+    rekey = '0;
+    wait_idle();
+    check(grant_cycle[0].size() == 1 && grant_cycle[1].size() == 1, "bound: the other merges once the bits clear");
+  endtask
+
+  // ==========================================================================
+  // Main
+  // ==========================================================================
+  initial begin
+    fork
+      begin
+        #(PERIOD * 2000);
+        $display("FAIL watchdog");
+        failed++;
+        $display("%0d passed, %0d failed", passed, failed);
+        $finish(0);
+      end
+    join_none
+
+    test_rekey_entry_alone();
+    $display("test_rekey_entry_alone done at %0d passed, %0d failed", passed, failed);
+    test_rekey_no_join();
+    $display("test_rekey_no_join done at %0d passed, %0d failed", passed, failed);
+    test_rekey_no_second_entry();
+    $display("test_rekey_no_second_entry done at %0d passed, %0d failed", passed, failed);
+    test_rekey_bit_held();
+    $display("test_rekey_bit_held done at %0d passed, %0d failed", passed, failed);
+    test_rekey_first_cycle();
+    $display("test_rekey_first_cycle done at %0d passed, %0d failed", passed, failed);
+    test_rekey_bound();
+    $display("test_rekey_bound done at %0d passed, %0d failed", passed, failed);
+    check(mismatches == 0, $sformatf("%0d cycles differ from the reference", mismatches));
+
+    $display("%0d passed, %0d failed", passed, failed);
+    $finish(0);
+  end
+
+endmodule
--- /dev/null
+++ b/tests/lock_table/run_rekey.sh
@@ -0,0 +1,12 @@
+#!/bin/sh
+# ----------------------------------------------------------------------------
+# run_rekey.sh : build and run the lock table's re-key model cases
+# ----------------------------------------------------------------------------
+cd "$(dirname "$0")/../.." || exit 1
+mkdir -p build/lock_rekey
+verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --top-module lock_table_rekey_tb \
+  -Mdir build/lock_rekey/obj -o lock_table_rekey_tb \
+  rtl/ite_pkg.sv rtl/lock_table.sv model/lock_table_reference.sv tests/lock_table/lock_table_rekey_tb.sv \
+  > build/lock_rekey/build.log 2>&1 \
+  || { tail -30 build/lock_rekey/build.log; exit 1; }
+exec build/lock_rekey/obj/lock_table_rekey_tb "$@"
