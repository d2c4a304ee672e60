--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=resets +seed=7",
       "+test=resets +seed=10",
       "+test=crossing +seed=8",
-      "+test=evictions +seed=12"
+      "+test=evictions +seed=12",
+      "+test=rekey +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/ite_tb.sv
+++ b/tb/ite_tb.sv
@@ -399,6 +399,9 @@
     if (is_write && address == REG_CONTROL) begin
       control_state = 2;
     end
+    if (is_write && address == REG_REKEY) begin
+      rekey_write_start(data);
+    end
     start = core_cycle;
     u_reg.access(is_write, address, data, read_data, done, at_once);
     if (done && index >= 0) begin
@@ -410,6 +413,9 @@
     if (done && is_write && address == REG_CONTROL) begin
       control_state = int'(data[0]);
     end
+    if (done && is_write && address == REG_REKEY) begin
+      rekey_write_done();
+    end
   endtask
 
   task automatic write_register(logic [11:0] address, logic [31:0] data);
@@ -1343,14 +1349,14 @@
   endtask
 
   // Both resets fall together 0.1 ns after the clk_reg edge that takes a
-  // CONTROL write of ENABLE, each held for its minimum length. The core side
-  // leaves reset before the next clk_reg edge, so it meets the register
-  // side still holding the request, as at power-up.
-  task automatic resets_behind_write();
+  // register write (ENABLE unless given), each held for its minimum length.
+  // The core side leaves reset before the next clk_reg edge, so it meets the
+  // register side still holding the request, as at power-up.
+  task automatic resets_behind_write(logic [11:0] address = REG_CONTROL, logic [31:0] data = 32'h1);
     logic [31:0] unused;
     bit          done;
     fork
-      reg_access(1, REG_CONTROL, 32'h1, unused, done);
+      reg_access(1, address, data, unused, done);
       begin
         wait (reg_req === 1'b1);
         @(posedge clk_reg);
@@ -2056,6 +2062,376 @@
     end_scenario();
   endtask
 
+  // ==========================================================================
+  // Re-key
+  // ==========================================================================
+  // The completions of one lock entry reach the memory port as L4 writes at
+  // most 2 cycles apart in these runs, and those of two entries of one node
+  // at least 35 apart, so 16 cycles tell a merge from a serialized update.
+  localparam int SAME_ENTRY_CYCLES = 16;
+
+  int rekey_round = 0;
+  int merged_writes   [HOSTS];
+  int separate_writes [HOSTS];
+  int separate_first  [HOSTS];
+
+  task automatic rekey_expect();
+    logic [31:0] value;
+    bit          done;
+    reg_access(0, REG_REKEY, 0, value, done);
+    if (!done) begin
+      report_error("REKEY read did not complete (interface 7.1)");
+    end
+    else if (!rekey_read_matches(value)) begin
+      report_error($sformatf("REKEY reads 0x%08h, expected 0x%08h (interface 6.5)", value, 32'(rekey_bits)));
+    end
+  endtask
+
+  task automatic write_rekey(logic [31:0] value);
+    write_register(REG_REKEY, value);
+    rekey_expect();
+  endtask
+
+  // One round of sibling_write_backs: from the fifth round on, the four
+  // slices write back sibling L4 nodes of the node four rounds back.
+  task automatic sibling_round();
+    int pass;
+    int node;
+    pass = rekey_round / 16;
+    node = 32 * (rekey_round % 16);
+    /* verilator unroll_disable */
+    for (int k = 0; k < HOSTS; k++) begin
+      int h;
+      h = (rekey_round + pass + k) % HOSTS;
+      send(h, make_line(node, h + 4 * (pass % 2), 8 * (rekey_round % 4096)), 1);
+      core_cycles(1);
+    end
+    send(rekey_round % HOSTS, make_line(2 * (rekey_round % 256) + 1, rekey_round % HOSTS, 0), 0);
+    wait_idle(100000, $sformatf("updates below L5 node %0d", node));
+    rekey_round++;
+  endtask
+
+  // Each L4 write-back from index first on against the closest one of
+  // another slice below the same L5 node
+  task automatic sibling_gaps(int first);
+    /* verilator unroll_disable */
+    for (int h = 0; h < HOSTS; h++) begin
+      merged_writes[h] = 0;
+      separate_writes[h] = 0;
+      separate_first[h] = 0;
+    end
+    /* verilator unroll_disable */
+    for (int i = first; i < l4_write_address.size(); i++) begin
+      int     slice;
+      int     node;
+      longint gap;
+      longint signed_gap;
+      slice = node_host(4, l4_write_address[i][27:0]);
+      node = int'(l4_write_address[i][27:3]);
+      gap = -1;
+      signed_gap = 0;
+      /* verilator unroll_disable */
+      for (int j = first; j < l4_write_address.size(); j++) begin
+        if (int'(l4_write_address[j][27:3]) == node && node_host(4, l4_write_address[j][27:0]) != slice) begin
+          longint distance;
+          distance = l4_write_cycle[j] - l4_write_cycle[i];
+          if (gap < 0 || (distance < 0 ? -distance : distance) < gap) begin
+            gap = distance < 0 ? -distance : distance;
+            signed_gap = distance;
+          end
+        end
+      end
+      if (gap >= 0 && gap <= SAME_ENTRY_CYCLES) begin
+        merged_writes[slice]++;
+      end
+      else if (gap >= 0) begin
+        separate_writes[slice]++;
+        if (signed_gap > 0) begin
+          separate_first[slice]++;
+        end
+      end
+    end
+    /* verilator unroll_disable */
+    for (int h = 0; h < HOSTS; h++) begin
+      $display("  slice %0d: L4 write-backs within %0d cycles of a sibling's %0d, apart %0d (%0d of them first)", h,
+               SAME_ENTRY_CYCLES, merged_writes[h], separate_writes[h], separate_first[h]);
+    end
+  endtask
+
+  task automatic sibling_pass(int rounds);
+    int first;
+    first = l4_write_address.size();
+    /* verilator unroll_disable */
+    for (int r = 0; r < rounds; r++) begin
+      sibling_round();
+    end
+    wait_memory_quiet(400, 100000);
+    sibling_gaps(first);
+  endtask
+
+  // A slice that the model lets share no entry with another, because it or
+  // every other slice re-keys, shows no burst of completions with a sibling.
+  // The slices that can share an entry still merge.
+  task automatic check_serialized();
+    int shared_merged;
+    bit any_shares;
+    shared_merged = 0;
+    any_shares = 0;
+    /* verilator unroll_disable */
+    for (int h = 0; h < HOSTS; h++) begin
+      bit shares;
+      shares = 0;
+      /* verilator unroll_disable */
+      for (int g = 0; g < HOSTS; g++) begin
+        if (g != h && merge_allowed(h, 4'b1 << g) && merge_allowed(g, 4'b1 << h)) begin
+          shares = 1;
+        end
+      end
+      if (!shares) begin
+        if (merged_writes[h] > 0) begin
+          report_error($sformatf("slice %0d re-keys, yet %0d of its L4 write-backs came within %0d cycles of a sibling's: an INCREMENT was merged (interface 6.6)",
+                                 h, merged_writes[h], SAME_ENTRY_CYCLES));
+        end
+        if (separate_first[h] == 0 || separate_first[h] == separate_writes[h]) begin
+          report_error($sformatf("slice %0d re-keys: its entry was not seen both ahead of and behind a sibling's (%0d of %0d ahead)",
+                                 h, separate_first[h], separate_writes[h]));
+        end
+      end
+      else begin
+        any_shares = 1;
+        shared_merged += merged_writes[h];
+      end
+    end
+    if (any_shares && shared_merged == 0) begin
+      report_error("slices that do not re-key merged no INCREMENT (interface 6.6)");
+    end
+  endtask
+
+  // With every bit clear each slice joins an entry of another at least once
+  task automatic check_merged();
+    /* verilator unroll_disable */
+    for (int h = 0; h < HOSTS; h++) begin
+      if (merged_writes[h] == 0) begin
+        report_error($sformatf("every REKEY bit clear, yet no L4 write-back of slice %0d came within %0d cycles of a sibling's (interface 6.2)",
+                               h, SAME_ENTRY_CYCLES));
+      end
+    end
+  endtask
+
+  // A REKEY write of 0xF, or a read of 0xF, with a core reset from each
+  // cycle of the transfer on. Resets of 10 to 13 cycles end while the
+  // register side can still be capturing the read data of an access taken
+  // before them. From outside, an access taken before the reset cannot be
+  // told from one taken after it, so either value is accepted unless the
+  // reset fell ahead of the clk_reg edge that first takes the request.
+  task automatic rekey_cut_sweep(bit is_write);
+    logic [31:0] value;
+    bit          done;
+    int          waiting;
+    waiting = 0;
+    /* verilator unroll_disable */
+    for (int offset = 0; offset < 72; offset++) begin
+      bit enabled_before;
+      bit fell_before_take;
+      write_rekey(is_write ? 32'h0 : 32'hF);
+      fell_before_take = 0;
+      fork
+        reg_access(is_write, REG_REKEY, 32'hF, value, done);
+        begin
+          wait (reg_req === 1'b1);
+          core_cycles(offset);
+          core_reset_pulse(10 + offset % 4);
+        end
+        watch_core_cut(enabled_before, fell_before_take);
+      join
+      waiting += int'(fell_before_take);
+
+      if (is_write) begin
+        reg_access(0, REG_REKEY, 0, value, done);
+        if (!done) begin
+          report_error($sformatf("offset %0d: REKEY read after the reset did not complete (interface 7.1)", offset));
+        end
+        else if (value != 32'h0 && value != 32'hF) begin
+          report_error($sformatf("offset %0d: REKEY 0x%08h after a core reset cut its write of 0xF (interface 8.1)",
+                                 offset, value));
+        end
+        else if (fell_before_take && value != 32'hF) begin
+          report_error($sformatf("offset %0d: a REKEY write waiting across a core reset was lost, REKEY 0x%08h (interface 8.1)",
+                                 offset, value));
+        end
+        rekey_bits = value[HOSTS-1:0];
+      end
+      else begin
+        if (!done) begin
+          report_error($sformatf("offset %0d: REKEY read cut by a core reset did not complete (interface 7.1)", offset));
+        end
+        else if (value != 32'h0 && value != 32'hF) begin
+          report_error($sformatf("offset %0d: REKEY read cut by a core reset returned 0x%08h, held 0xF before the reset and 0 after it (interface 7.1)",
+                                 offset, value));
+        end
+        else if (fell_before_take && value != 32'h0) begin
+          report_error($sformatf("offset %0d: a REKEY read waiting across a core reset returned 0x%08h, not the reset value (interface 8.1)",
+                                 offset, value));
+        end
+        rekey_expect();
+      end
+    end
+    if (is_write) begin
+      $display("  writes of REKEY waiting across the reset %0d of 72", waiting);
+    end
+    else begin
+      $display("  reads of REKEY waiting across the reset %0d of 72", waiting);
+    end
+  endtask
+
+  task automatic run_rekey();
+    logic [31:0] value;
+    bit          done;
+    int          written_before [HOSTS];
+    set_channels(0, 100, 100, 20, 20, 100, 4);
+    crypto_latency_min = 4;
+    power_up();
+
+    begin_scenario("REKEY reset value and read-back");
+    rekey_expect();
+    write_rekey(32'hFFFF_FFFF);
+    write_rekey(32'h0000_0005);
+    write_rekey(32'hFFFF_FFFA);
+    write_register(12'h03C, 32'hFFFF_FFFF);
+    write_register(12'h044, 32'hFFFF_FFFF);
+    reg_expect(12'h03C, 0);
+    reg_expect(12'h044, 0);
+    rekey_expect();
+
+    // the whole byte address is decoded, so 0x041 to 0x043 are no alias
+    write_rekey(32'h0);
+    /* verilator unroll_disable */
+    for (int address = 12'h041; address <= 12'h043; address++) begin
+      write_register(12'(address), 32'hFFFF_FFFF);
+      reg_expect(12'(address), 0);
+    end
+    rekey_expect();
+    u_reg.ack_hold = 3;
+    write_rekey(32'h0000_0003);
+    u_reg.ack_hold = 0;
+    write_rekey(32'h0);
+    end_scenario();
+
+    configure();
+    begin_scenario("sibling write-backs merged with every bit clear");
+    /* verilator unroll_disable */
+    for (int r = 0; r < 4; r++) begin
+      sibling_round();
+    end
+    sibling_pass(12);
+    check_merged();
+    end_scenario();
+
+    begin_scenario("merges refused and serialized while slice 1 re-keys");
+    write_rekey(32'h2);
+    sibling_pass(12);
+    check_serialized();
+    end_scenario();
+
+    begin_scenario("slices 0 and 3 re-key together");
+    write_rekey(32'h9);
+    sibling_pass(12);
+    check_serialized();
+    end_scenario();
+
+    begin_scenario("merges again once the bits clear");
+    write_rekey(32'h0);
+    sibling_pass(12);
+    check_merged();
+    end_scenario();
+
+    // Entries are open whenever a write lands, so a bit acts on entries that
+    // already hold merged counts. The model checks every counter and MAC.
+    begin_scenario("REKEY written in mid-traffic");
+    /* verilator unroll_disable */
+    for (int h = 0; h < HOSTS; h++) begin
+      written_before[h] = written_lines[h].size();
+    end
+    fork
+      begin
+        /* verilator unroll_disable */
+        for (int h = 0; h < HOSTS; h++) begin
+          random_traffic(h, 12, 256, 32, 60, 5);
+        end
+        sibling_pass(12);
+      end
+      begin
+        /* verilator unroll_disable */
+        for (int k = 0; k < 12; k++) begin
+          core_cycles($urandom_range(300, 20));
+          write_rekey($urandom());
+        end
+      end
+    join
+    write_rekey(32'h0);
+    /* verilator unroll_disable */
+    for (int h = 0; h < HOSTS; h++) begin
+      /* verilator unroll_disable */
+      for (int i = written_before[h]; i < written_lines[h].size(); i++) begin
+        send(h, written_lines[h][i], 0);
+      end
+    end
+    wait_idle(200000, "REKEY written in mid-traffic, verify");
+    end_scenario();
+
+    begin_scenario("register reset alone with bits set");
+    write_rekey(32'h4);
+    reg_reset_pulse($urandom_range(8, 4));
+    reg_access(0, REG_REKEY, 0, value, done, 1);
+    if (!done || value != 32'h4) begin
+      report_error($sformatf("REKEY read in the first cycle after rst_reg_n gave 0x%08h done %0d, expected 0x00000004 (interface 6.5)",
+                             value, done));
+    end
+    sibling_pass(12);
+    check_serialized();
+
+    // a write cut by a register reset lands once or not at all
+    fork
+      reg_access(1, REG_REKEY, 32'h9, value, done);
+      begin
+        repeat ($urandom_range(6, 1)) @(posedge clk_reg);
+        reg_reset_pulse(4);
+      end
+    join
+    rekey_expect();
+    write_rekey(32'h0);
+    end_scenario();
+
+    begin_scenario("core reset alone with bits set");
+    write_rekey(32'hF);
+    core_reset_pulse($urandom_range(8, 4));
+    rekey_expect();
+    reg_expect(REG_CONTROL, 0, 32'h1);
+    configure();
+    sibling_pass(16);
+    check_merged();
+    end_scenario();
+
+    begin_scenario("both resets at minimum length behind a taken REKEY write");
+    resets_behind_write(REG_REKEY, 32'hF);
+    rekey_expect();
+    core_cycles(200);
+    rekey_expect();
+    configure();
+    rekey_expect();
+    write_rekey(32'h6);
+    write_rekey(32'h0);
+    end_scenario();
+
+    begin_scenario("core reset in each cycle of a REKEY write");
+    rekey_cut_sweep(1);
+    end_scenario();
+
+    begin_scenario("core reset in each cycle of a REKEY read");
+    rekey_cut_sweep(0);
+    end_scenario();
+  endtask
+
   // ==========================================================================
   // Test selection
   // ==========================================================================
@@ -2088,6 +2464,7 @@
       "crossing": run_crossing();
       "evictions": run_evictions();
       "writeback_fault": run_writeback_fault();
+      "rekey":     run_rekey();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(200);
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -128,7 +128,7 @@
   reg         checking = 1'b0;
   integer     failures = 0;
   integer     checks = 0;
-  integer     reported [0:5];
+  integer     reported [0:7];
   integer     kind;
 
   // Each kind of failure is printed five times at most
@@ -142,7 +142,7 @@
 
   initial begin
     $timeformat(-9, 3, " ns", 0);
-    for (kind = 0; kind < 6; kind = kind + 1) begin
+    for (kind = 0; kind < 8; kind = kind + 1) begin
       reported[kind] = 0;
     end
   end
@@ -169,8 +169,9 @@
   // ==========================================================================
   // Registers
   // ==========================================================================
-  // From the second clk_core edge after a core reset falls, ENABLE and every
-  // host request ready must stay low until the next register write starts.
+  // From the second clk_core edge after a core reset falls, ENABLE, REKEY and
+  // every host request ready must stay low until the next register write
+  // starts.
   reg         quiet = 1'b0;
   reg         sweeping = 1'b0;
   reg         watching = 1'b0;
@@ -181,12 +182,14 @@
   reg [159:0] shadow_before;
   reg [319:0] active_before;
   reg         reset_before;
+  reg   [3:0] rekey_before;
   integer     key;
 
   wire         control_now = dut.\u_reg_port.control_enable ;
   wire [159:0] shadow_now = dut.\u_reg_port.key_shadow ;
   wire [319:0] active_now = dut.\u_reg_port.key_active ;
   wire         core_reset_now = dut.\u_core_reset.reset_out_n ;
+  wire   [3:0] rekey_now = dut.\u_reg_port.rekey ;
 
   always @(negedge clk_core) begin
     if (quiet && (control_now !== 1'b0 || host_req_ready !== 4'h0)) begin
@@ -195,6 +198,11 @@
                  host_req_ready);
       end
     end
+    if (quiet && rekey_now !== 4'h0) begin
+      if (report(6)) begin
+        $display("XCHECK FAIL %0t: REKEY %b with no register write", $realtime, rekey_now);
+      end
+    end
   end
 
   // A register changes only by a core reset or by a write to its address
@@ -240,14 +248,33 @@
     reset_before = core_reset_now;
   end
 
+  always @(negedge clk_core) begin
+    if (watching) begin
+      if (^rekey_now === 1'bx) begin
+        if (report(6)) begin
+          $display("XCHECK FAIL %0t: unknown REKEY %b", $realtime, rekey_now);
+        end
+      end
+      else if (rekey_now !== rekey_before
+               && !((core_reset_now === 1'b0 || reset_before === 1'b0) && rekey_now === 4'h0)
+               && !(write_open && write_address == 12'h040 && rekey_now === write_data[3:0])) begin
+        if (report(6)) begin
+          $display("XCHECK FAIL %0t: REKEY changed to %b without a register write", $realtime, rekey_now);
+        end
+      end
+    end
+    rekey_before = rekey_now;
+  end
+
   // Read data held from the core side's access until the register side
   // captures it
   reg        rdata_watch = 1'b0;
   reg [31:0] rdata_held;
+  integer    read_kind = 3;
 
   always @(negedge clk_core) begin
     if (rdata_watch && dut.\u_reg_port.core_rdata !== rdata_held) begin
-      if (report(3)) begin
+      if (report(read_kind)) begin
         $display("XCHECK FAIL %0t: core_rdata 0x%08h changed from 0x%08h before its capture", $realtime,
                  dut.\u_reg_port.core_rdata , rdata_held);
       end
@@ -256,7 +283,7 @@
 
   always @(posedge clk_reg) begin
     if (rdata_watch && dut.\u_reg_port.core_rdata !== rdata_held) begin
-      if (report(3)) begin
+      if (report(read_kind)) begin
         $display("XCHECK FAIL %0t: rdata_q samples core_rdata 0x%08h, loaded as 0x%08h", $realtime,
                  dut.\u_reg_port.core_rdata , rdata_held);
       end
@@ -344,7 +371,7 @@
       end
       read_data = reg_rdata;
       if (rdata_watch && reg_ack === 1'b1 && reg_rdata !== rdata_held) begin
-        if (report(3)) begin
+        if (report(read_kind)) begin
           $display("XCHECK FAIL %0t: register read returns 0x%08h, core side loaded 0x%08h", $realtime, reg_rdata,
                    rdata_held);
         end
@@ -380,6 +407,9 @@
       if (address == 12'h004) begin
         value = {63'h0, control_now};
       end
+      else if (address == 12'h040) begin
+        value = {60'h0, rekey_now};
+      end
       else if (address[2]) begin
         value = active_now[64 * ((address - 12'h014) >> 3) +: 64];
       end
@@ -395,15 +425,15 @@
     end
   endtask
 
-  // A CONTROL access whose access cycle is followed, delay cycles later, by
+  // A register access whose access cycle is followed, delay cycles later, by
   // rst_core_n low for length cycles
-  task cut_access(input write, input integer delay, input integer length);
+  task cut_access(input write, input [11:0] address, input [31:0] data, input integer delay, input integer length);
     reg [31:0] value;
     integer    count;
     real       fall;
     begin
       fork
-        register_access(write, 12'h004, 32'h1, value);
+        register_access(write, address, data, value);
         begin
           count = 0;
           @(negedge clk_core);
@@ -413,13 +443,14 @@
           end
           if (count >= 400) begin
             if (report(4)) begin
-              $display("XCHECK FAIL %0t: no core side access for CONTROL", $realtime);
+              $display("XCHECK FAIL %0t: no core side access for 0x%03h", $realtime, address);
             end
           end
           @(posedge clk_core);
           #0.1;
           if (!write) begin
             rdata_held = dut.\u_reg_port.core_rdata ;
+            read_kind = address == 12'h040 ? 7 : 3;
             rdata_watch = 1'b1;
           end
           repeat (delay) @(posedge clk_core);
@@ -433,9 +464,9 @@
           rst_core_n = 1'b1;
         end
       join
-      if (!write && value !== 32'h1 && value !== 32'h0) begin
-        if (report(3)) begin
-          $display("XCHECK FAIL %0t: CONTROL read cut by a core reset returns 0x%08h", $realtime, value);
+      if (!write && value !== data && value !== 32'h0) begin
+        if (report(read_kind)) begin
+          $display("XCHECK FAIL %0t: read of 0x%03h cut by a core reset returns 0x%08h", $realtime, address, value);
         end
       end
       repeat (40) @(posedge clk_core);
@@ -470,8 +501,8 @@
   integer length;
   reg [8*16:1] start;
 
-  // Register side that powers up with a CONTROL write of ENABLE pending
-  // towards the core side
+  // Register side that powers up with a write of ENABLE or of every REKEY
+  // bit pending towards the core side
   initial begin
     if (!$value$plusargs("start=%s", start)) begin
       start = "unknown";
@@ -482,6 +513,12 @@
       dut.\u_reg_port.hold_addr = 12'h004;
       dut.\u_reg_port.hold_wdata = 32'h0000_0001;
     end
+    if (start == "rekey") begin
+      dut.\u_reg_port.request_level = 1'b1;
+      dut.\u_reg_port.hold_write = 1'b1;
+      dut.\u_reg_port.hold_addr = 12'h040;
+      dut.\u_reg_port.hold_wdata = 32'h0000_000F;
+    end
   end
 
   initial begin
@@ -536,11 +573,18 @@
     for (delay = 0; delay < 4; delay = delay + 1) begin
       for (length = 10; length < 14; length = length + 1) begin
         register_write_check(12'h004, 32'h1, 64'h1);
-        cut_access(1'b0, delay, length);
-        cut_access(1'b1, delay, length);
+        cut_access(1'b0, 12'h004, 32'h1, delay, length);
+        cut_access(1'b1, 12'h004, 32'h1, delay, length);
       end
     end
 
+    // REKEY cut in the cycle after its access
+    for (length = 10; length < 14; length = length + 1) begin
+      register_write_check(12'h040, 32'hF, 64'hF);
+      cut_access(1'b0, 12'h040, 32'hF, 0, length);
+      cut_access(1'b1, 12'h040, 32'hF, 0, length);
+    end
+
     if (failures == 0 && checks > 100) begin
       $display("XCHECK PASS: %0d core cycles checked", checks);
       $finish;
@@ -549,6 +593,7 @@
     $display("  unknown outputs %0d, ENABLE or ready without a write %0d, register changes %0d, read data %0d",
              reported[0], reported[1], reported[2], reported[3]);
     $display("  accesses %0d, ENABLE after a cut write %0d", reported[4], reported[5]);
+    $display("  REKEY without a write %0d, REKEY read data %0d", reported[6], reported[7]);
     $fatal(1);
   end
 
--- a/tests/lock_table/lock_table_tb.sv
+++ b/tests/lock_table/lock_table_tb.sv
@@ -17,6 +17,7 @@
   logic [HOSTS-1:0]                      req_increment;
   logic [HOSTS-1:0][L5_NODE_BITS-1:0]    req_node;
   logic [HOSTS-1:0][2:0]                 req_child;
+  logic [HOSTS-1:0]                      rekey;
   logic [HOSTS-1:0]                      grant;
   logic                                  head_valid;
   logic                                  head_increment;
@@ -36,6 +37,7 @@
     .req_increment  (req_increment),
     .req_node       (req_node),
     .req_child      (req_child),
+    .rekey          (rekey),
     .grant          (grant),
     .head_valid     (head_valid),
     .head_increment (head_increment),
@@ -47,6 +49,36 @@
     .free           (free)
   );
 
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
   // ==========================================================================
   // Checks
   // ==========================================================================
@@ -64,6 +96,27 @@
     end
   endtask
 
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
   // ==========================================================================
   // Slice models
   // ==========================================================================
@@ -123,6 +176,7 @@
       @(posedge clk);
       #(PERIOD / 10);
       cycle++;
+      compare_reference();
       close = 1'b0;
       free  = 1'b0;
       slice_models();
@@ -143,6 +197,7 @@
     req_increment = '0;
     req_node      = '0;
     req_child     = '0;
+    rekey         = '0;
     repeat (3) @(posedge clk);
     #(PERIOD / 10);
     reset_n = 1'b1;
@@ -456,6 +511,237 @@
     check_head("mask: single count", 1'b1, 1'b1, 61, counts(0, 1), 4'b0001);
   endtask
 
+  // ==========================================================================
+  // Re-key
+  // ==========================================================================
+  // A re-keying slice's INCREMENT is refused a merge, and so is any INCREMENT
+  // that meets an entry held by a re-keying slice. Both wait for the close.
+  task automatic test_rekey_requester();
+    int latency;
+    reset_table();
+    rekey = 4'b0010;
+    request_and_wait(0, increment(5, 0), 8, latency);
+    check(latency == 1, $sformatf("re-key requester: allocate, latency %0d", latency));
+    queue[1].push_back(increment(5, 1));
+    step(8);
+    check(grant_cycle[1].size() == 0, "re-key requester: merge refused, request waits");
+    check_head("re-key requester: entry unchanged", 1'b1, 1'b1, 5, counts(0, 1), 4'b0001);
+
+    // another slice still merges past the waiting one
+    request_and_wait(2, increment(5, 2), 8, latency);
+    check(latency == 1, $sformatf("re-key requester: other slice merges, latency %0d", latency));
+    check(grant_cycle[1].size() == 0, "re-key requester: still waits");
+
+    // the close lets the waiting INCREMENT allocate an entry of its own
+    close = 1'b1;
+    step();
+    wait_idle();
+    check(grant_cycle[1].size() == 1, "re-key requester: allocates after the close");
+    check_head("re-key requester: closed entry", 1'b1, 1'b0, 5, counts(0, 1, 2, 1), 4'b0101);
+    free = 1'b1;
+    step();
+    check_head("re-key requester: own entry", 1'b1, 1'b1, 5, counts(1, 1), 4'b0010);
+
+    // its own second child is refused too
+    queue[1].push_back(increment(5, 5));
+    step(8);
+    check(grant_cycle[1].size() == 1, "re-key requester: second child of its own entry waits");
+    rekey = 4'b0000;
+    step(4);
+    check(grant_cycle[1].size() == 2, "re-key requester: merges once the bit clears");
+    check_head("re-key requester: merged after clear", 1'b1, 1'b1, 5, counts(1, 1, 5, 1), 4'b0010);
+  endtask
+
+  task automatic test_rekey_holder();
+    int latency;
+    reset_table();
+    request_and_wait(0, increment(6, 0), 8, latency);
+    request_and_wait(3, increment(6, 3), 8, latency);
+    check(latency == 1, $sformatf("re-key holder: merge before the bit, latency %0d", latency));
+
+    // counts merged before the bit stay, later merges are refused
+    rekey = 4'b1000;
+    queue[2].push_back(increment(6, 2));
+    step(8);
+    check(grant_cycle[2].size() == 0, "re-key holder: merge into an entry held by a re-keying slice refused");
+    check_head("re-key holder: merged counts stay", 1'b1, 1'b1, 6, counts(0, 1, 3, 1), 4'b1001);
+
+    // a READ and an INCREMENT of other nodes are not held up
+    request_and_wait(1, read(7, 1), 8, latency);
+    check(latency == 1, $sformatf("re-key holder: READ of another node, latency %0d", latency));
+    request_and_wait(0, increment(8, 0), 8, latency);
+    check(latency == 1, $sformatf("re-key holder: INCREMENT of another node, latency %0d", latency));
+
+    // clearing the bit lets the waiting INCREMENT merge
+    rekey = 4'b0000;
+    step(4);
+    check(grant_cycle[2].size() == 1, "re-key holder: merges once the bit clears");
+    check_head("re-key holder: merged after clear", 1'b1, 1'b1, 6, counts(0, 1, 3, 1) | counts(2, 1), 4'b1101);
+  endtask
+
+  // Every bit set: no merge at all, each INCREMENT takes an entry of its own
+  task automatic test_rekey_all();
+    int latency;
+    reset_table();
+    rekey = 4'b1111;
+    for (int slice = 0; slice < HOSTS; slice++) begin
+      queue[slice].push_back(increment(9, slice));
+    end
+    step(10);
+    check(grant_cycle[0].size() + grant_cycle[1].size() + grant_cycle[2].size() + grant_cycle[3].size() == 1,
+          "re-key all: one INCREMENT of the node taken");
+    for (int round = 1; round < HOSTS; round++) begin
+      close = 1'b1;
+      step();
+      free = 1'b1;
+      step();
+      step(4);
+      check(grant_cycle[0].size() + grant_cycle[1].size() + grant_cycle[2].size() + grant_cycle[3].size() == round + 1,
+            $sformatf("re-key all: one more taken after retire %0d", round));
+      check(head_valid && head_holders != '0 && (head_holders & (head_holders - 1'b1)) == '0,
+            $sformatf("re-key all: one holder after retire %0d", round));
+    end
+  endtask
+
+  // Another slice allocates the node's next entry in the cycle after each
+  // close, ahead of the waiting request of re-keying slice 3, which is then
+  // refused again. Slice 3 takes an entry of its own only after the third
+  // close.
+  task automatic test_rekey_overtaken();
+    int latency;
+    reset_table();
+    rekey = 4'b1000;
+    request_and_wait(3, increment(5, 3), 8, latency);
+    check(latency == 1, $sformatf("overtaken: allocate, latency %0d", latency));
+    queue[3].push_back(increment(5, 7));
+    step(6);
+    check(grant_cycle[3].size() == 1, "overtaken: re-keying request waits on its own entry");
+
+    // first close, slice 1 visible in the next cycle and picked first
+    queue[1].push_back(increment(5, 1));
+    close = 1'b1;
+    step();
+    step(6);
+    check(grant_cycle[1].size() == 1, "overtaken: slice 1 allocates after the first close");
+    check(grant_cycle[3].size() == 1, "overtaken: slice 3 refused against the entry of slice 1");
+    free = 1'b1;
+    step();
+    check_head("overtaken: entry of slice 1", 1'b1, 1'b1, 5, counts(1, 1), 4'b0010);
+
+    // second close, slice 0 overtakes in the same way
+    queue[0].push_back(increment(5, 0));
+    close = 1'b1;
+    step();
+    step(6);
+    check(grant_cycle[0].size() == 1, "overtaken: slice 0 allocates after the second close");
+    check(grant_cycle[3].size() == 1, "overtaken: slice 3 refused against the entry of slice 0");
+    free = 1'b1;
+    step();
+    check_head("overtaken: entry of slice 0", 1'b1, 1'b1, 5, counts(0, 1), 4'b0001);
+
+    // third close with no other request
+    close = 1'b1;
+    step();
+    wait_idle();
+    check(grant_cycle[3].size() == 2, "overtaken: slice 3 allocates after the third close");
+    free = 1'b1;
+    step();
+    check_head("overtaken: entry of slice 3", 1'b1, 1'b1, 5, counts(7, 1), 4'b1000);
+  endtask
+
+  // Slice 2 does not re-key and waits on an entry held by re-keying slice 3.
+  // Slice 1 allocates after the close, and slice 2 merges into its entry.
+  task automatic test_rekey_overtaken_merge();
+    int latency;
+    reset_table();
+    rekey = 4'b1000;
+    request_and_wait(3, increment(6, 3), 8, latency);
+    queue[2].push_back(increment(6, 2));
+    step(6);
+    check(grant_cycle[2].size() == 0, "overtaken, merge: slice 2 refused against the entry of slice 3");
+    queue[1].push_back(increment(6, 1));
+    close = 1'b1;
+    step();
+    wait_idle();
+    check(grant_cycle[1].size() == 1 && grant_cycle[2].size() == 1, "overtaken, merge: both taken after the close");
+    check(grant_cycle[1].size() == 1 && grant_cycle[2].size() == 1 && grant_cycle[2][0] == grant_cycle[1][0] + 1,
+          "overtaken, merge: slice 2 taken in the cycle after slice 1");
+    free = 1'b1;
+    step();
+    check_head("overtaken, merge: slice 2 joined the entry of slice 1", 1'b1, 1'b1, 6, counts(1, 1, 2, 1), 4'b0110);
+  endtask
+
+  // An entry allocated while its holder re-keys takes a merge of another
+  // slice once the bit is clear, and retires with both counts.
+  task automatic test_rekey_clear_shared();
+    int latency;
+    reset_table();
+    rekey = 4'b1000;
+    request_and_wait(3, increment(7, 3), 8, latency);
+    queue[0].push_back(increment(7, 0));
+    step(5);
+    check(grant_cycle[0].size() == 0, "clear, shared: merge refused while slice 3 re-keys");
+    rekey = 4'b0000;
+    step(4);
+    check(grant_cycle[0].size() == 1, "clear, shared: merge taken once the bit is clear");
+    retire("clear, shared: entry of a re-keying slice retires with a merge", 1'b1, 7, counts(3, 1, 0, 1), 4'b1001);
+    check(!head_valid, "clear, shared: table empty");
+  endtask
+
+  // Count at 15 and a re-key bit on one entry: each refusal holds alone
+  task automatic test_rekey_count_limit();
+    int latency;
+    reset_table();
+    for (int count = 1; count <= 15; count++) begin
+      request_and_wait(2, increment(8, 6), 8, latency);
+    end
+    check_head("count limit: child 6 at 15", 1'b1, 1'b1, 8, counts(6, 15), 4'b0100);
+    rekey = 4'b0100;
+    queue[1].push_back(increment(8, 5));
+    queue[2].push_back(increment(8, 6));
+    step(8);
+    check(grant_cycle[1].size() == 0, "count limit: slice 1 refused, the holder re-keys");
+    check(grant_cycle[2].size() == 15, "count limit: slice 2 refused, count and bit");
+    rekey = 4'b0000;
+    step(4);
+    check(grant_cycle[1].size() == 1, "count limit: slice 1 merges once the bit is clear");
+    check(grant_cycle[2].size() == 15, "count limit: slice 2 still refused on the count");
+    close = 1'b1;
+    step();
+    wait_idle();
+    check(grant_cycle[2].size() == 16, "count limit: slice 2 allocates after the close");
+    check_head("count limit: closed entry", 1'b1, 1'b0, 8, counts(6, 15, 5, 1), 4'b0110);
+  endtask
+
+  // Random requests, bits and retires, checked against the reference
+  task automatic test_rekey_random();
+    int closed_at;
+    reset_table();
+    closed_at = -1;
+    for (int count = 0; count < 3000; count++) begin
+      for (int slice = 0; slice < HOSTS; slice++) begin
+        if (queue[slice].size() == 0 && $urandom_range(3) == 0) begin
+          queue[slice].push_back($urandom_range(5) == 0 ? read($urandom_range(3), $urandom_range(7))
+                                                        : increment($urandom_range(3), $urandom_range(7)));
+        end
+      end
+      if ($urandom_range(15) == 0) begin
+        rekey = 4'($urandom());
+      end
+      if (closed_at < 0 && head_valid && $urandom_range(3) == 0) begin
+        close = 1'b1;
+        closed_at = cycle;
+      end
+      else if (closed_at >= 0 && cycle > closed_at && $urandom_range(1) == 0) begin
+        free = 1'b1;
+        closed_at = -1;
+      end
+      step();
+    end
+    rekey = '0;
+    check(mismatches == 0, $sformatf("re-key random: %0d cycles differ from the reference", mismatches));
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -484,6 +770,23 @@
     $display("test_four_at_once done at %0d passed, %0d failed", passed, failed);
     test_mask();
     $display("test_mask done at %0d passed, %0d failed", passed, failed);
+    test_rekey_requester();
+    $display("test_rekey_requester done at %0d passed, %0d failed", passed, failed);
+    test_rekey_holder();
+    $display("test_rekey_holder done at %0d passed, %0d failed", passed, failed);
+    test_rekey_all();
+    $display("test_rekey_all done at %0d passed, %0d failed", passed, failed);
+    test_rekey_overtaken();
+    $display("test_rekey_overtaken done at %0d passed, %0d failed", passed, failed);
+    test_rekey_overtaken_merge();
+    $display("test_rekey_overtaken_merge done at %0d passed, %0d failed", passed, failed);
+    test_rekey_clear_shared();
+    $display("test_rekey_clear_shared done at %0d passed, %0d failed", passed, failed);
+    test_rekey_count_limit();
+    $display("test_rekey_count_limit done at %0d passed, %0d failed", passed, failed);
+    test_rekey_random();
+    $display("test_rekey_random done at %0d passed, %0d failed", passed, failed);
+    check(mismatches == 0, $sformatf("%0d cycles differ from the reference", mismatches));
 
     $display("%0d passed, %0d failed", passed, failed);
     $finish(0);
--- a/tests/lock_table/run.sh
+++ b/tests/lock_table/run.sh
@@ -6,6 +6,6 @@
 mkdir -p build/lock
 verilator --binary --timing --assert -j 4 --timescale 1ns/1ps --top-module lock_table_tb \
   -Mdir build/lock/obj -o lock_table_tb \
-  rtl/ite_pkg.sv rtl/lock_table.sv tests/lock_table/lock_table_tb.sv > build/lock/build.log 2>&1 \
+  rtl/ite_pkg.sv rtl/lock_table.sv model/lock_table_reference.sv tests/lock_table/lock_table_tb.sv > build/lock/build.log 2>&1 \
   || { tail -30 build/lock/build.log; exit 1; }
 exec build/lock/obj/lock_table_tb "$@"
--- a/tests/top/ite_top_tb.sv
+++ b/tests/top/ite_top_tb.sv
@@ -641,7 +641,14 @@
     for (int address = 12'h010; address <= 12'h034; address += 4) begin
       reg_read_check(12'(address), 32'd0);
     end
+    // REKEY keeps bits [3:0], and 0x041 to 0x043 are not decoded
     reg_write_check(12'h040, 32'hFFFF_FFFF);
+    reg_read_check(12'h040, 32'h0000_000F);
+    reg_write_check(12'h040, 32'd0);
+    for (int address = 12'h041; address <= 12'h043; address++) begin
+      reg_write_check(12'(address), 32'hFFFF_FFFF);
+      reg_read_check(12'(address), 32'd0);
+    end
     reg_read_check(12'h040, 32'd0);
     reg_read_check(12'h100, 32'd0);
     reg_read_check(12'h006, 32'd0);
@@ -1060,6 +1067,46 @@
     trace_walker = 1'b0;
   endtask
 
+  // ==========================================================================
+  // Close to free
+  // ==========================================================================
+  // The walker frees an entry no earlier than the fourth cycle after its
+  // close. A refused INCREMENT is picked again within four cycles of the
+  // close, so an entry of its node is held throughout its wait, which bounds
+  // how often it can be overtaken.
+  localparam int CLOSE_TO_FREE_MIN = 4;
+
+  int closed_at = -1;
+  int close_kind;
+  int retirements [2];
+  int least_distance [2] = '{-1, -1};
+
+  always @(posedge clk_core) begin
+    if (!dut.core_reset_n) begin
+      closed_at = -1;
+    end
+    else begin
+      if (dut.lock_free) begin
+        int distance;
+        distance = cycle - closed_at;
+        check(closed_at >= 0 && distance >= CLOSE_TO_FREE_MIN,
+              $sformatf("close to free: entry freed %0d cycles after its close, expected %0d or more", distance,
+                        CLOSE_TO_FREE_MIN));
+        if (closed_at >= 0) begin
+          retirements[close_kind]++;
+          if (least_distance[close_kind] < 0 || distance < least_distance[close_kind]) begin
+            least_distance[close_kind] = distance;
+          end
+        end
+        closed_at = -1;
+      end
+      if (dut.lock_close) begin
+        closed_at  = cycle;
+        close_kind = int'(dut.head_increment);
+      end
+    end
+  end
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
@@ -1119,6 +1166,8 @@
 
   // the result is the last line printed
   final begin
+    $display("close to free: %0d READ entries, least %0d cycles; %0d INCREMENT entries, least %0d cycles",
+             retirements[0], least_distance[0], retirements[1], least_distance[1]);
     $display("%0d passed, %0d failed", passed, failed);
   end
 
--- a/tests/xcheck/run.sh
+++ b/tests/xcheck/run.sh
@@ -40,9 +40,9 @@
 fi
 
 # From an unknown start state, and from a register side that powers up
-# with a CONTROL write pending
+# with a CONTROL or a REKEY write pending
 result=0
-for start in unknown powerup; do
+for start in unknown powerup rekey; do
   echo "== start $start"
   timeout 600 vvp -n "$out/xcheck.vvp" +start=$start > "$out/run_$start.log" 2>&1
   status=$?
