--- a/model/ite_model_pkg.sv
+++ b/model/ite_model_pkg.sv
@@ -130,6 +130,11 @@
   logic [31:0] key_shadow;
   int          control_state;
 
+  // REKEY as the lock table sees it, and the value of a write in flight
+  logic [HOSTS-1:0] rekey_bits;
+  logic [HOSTS-1:0] rekey_written;
+  bit               rekey_changing;
+
   int unsigned   confirmed [line_address_t];
   int unsigned   issued    [line_address_t];
   line_t         line_data [line_address_t];
@@ -176,6 +181,9 @@
     end
     key_shadow = '0;
     control_state = 0;
+    rekey_bits = '0;
+    rekey_written = '0;
+    rekey_changing = 0;
     confirmed.delete();
     issued.delete();
     line_data.delete();
@@ -189,6 +197,35 @@
     tamper_read.delete();
   endfunction
 
+  // ==========================================================================
+  // Re-key bits
+  // ==========================================================================
+  // A write takes effect in the core cycle of its access, before reg_ack
+  // rises, so the bits are uncertain only while the write is in flight.
+  function automatic void rekey_write_start(logic [31:0] data);
+    rekey_written = data[HOSTS-1:0];
+    rekey_changing = 1;
+  endfunction
+
+  function automatic void rekey_write_done();
+    rekey_bits = rekey_written;
+    rekey_changing = 0;
+  endfunction
+
+  // Bits [31:HOSTS] read as zero
+  function automatic bit rekey_read_matches(logic [31:0] value);
+    if (value[31:HOSTS] != '0) begin
+      return 0;
+    end
+    return value[HOSTS-1:0] == rekey_bits || (rekey_changing && value[HOSTS-1:0] == rekey_written);
+  endfunction
+
+  // An INCREMENT of a slice joins an open entry of its node only while
+  // neither the slice nor any holder of the entry is re-keying.
+  function automatic bit merge_allowed(int slice, logic [HOSTS-1:0] holders);
+    return !rekey_bits[slice] && (holders & rekey_bits) == '0;
+  endfunction
+
   function automatic int unsigned issued_count(line_address_t line);
     return issued.exists(line) ? issued[line] : 0;
   endfunction
--- a/model/lock_table_reference.sv
+++ b/model/lock_table_reference.sv
@@ -12,6 +12,7 @@
   input  logic [HOSTS-1:0]                            req_increment,
   input  logic [HOSTS-1:0][L5_NODE_BITS-1:0]          req_node,
   input  logic [HOSTS-1:0][2:0]                       req_child,
+  input  logic [HOSTS-1:0]                            rekey,
   output logic [HOSTS-1:0]                            grant,
 
   output logic                                        head_valid,
@@ -86,7 +87,8 @@
         node_found = 1'b1;
         if (entry_open[entry]) begin
           open_found = 1'b1;
-          if (entry_increment[entry] && entry_count[entry][picked_child] != COUNT_MAX) begin
+          if (entry_increment[entry] && entry_count[entry][picked_child] != COUNT_MAX
+              && !rekey[picked] && (entry_holders[entry] & rekey) == '0) begin
             merge_found        = 1'b1;
             merge_entry[entry] = 1'b1;
           end
--- a/rtl/ite.sv
+++ b/rtl/ite.sv
@@ -144,6 +144,7 @@
   logic                               control_enable;
   logic [63:0]                        key_top;
   logic [HOSTS-1:0][63:0]             key_slice;
+  logic [HOSTS-1:0]                   rekey;
 
   // ==========================================================================
   // Slices, west to east
@@ -422,7 +423,8 @@
     .port_reset_n   (port_reset_n),
     .control_enable (control_enable),
     .key_top        (key_top),
-    .key_slice      (key_slice)
+    .key_slice      (key_slice),
+    .rekey          (rekey)
   );
 
   // ==========================================================================
@@ -449,6 +451,7 @@
     .req_increment  (lock_req_increment),
     .req_node       (lock_req_node),
     .req_child      (lock_req_child),
+    .rekey          (rekey),
     .grant          (lock_grant),
     .head_valid     (head_valid),
     .head_increment (head_increment),
--- a/rtl/lock_table.sv
+++ b/rtl/lock_table.sv
@@ -12,6 +12,7 @@
   input  logic [HOSTS-1:0]                      req_increment,
   input  logic [HOSTS-1:0][L5_NODE_BITS-1:0]    req_node,
   input  logic [HOSTS-1:0][2:0]                 req_child,
+  input  logic [HOSTS-1:0]                      rekey,
   output logic [HOSTS-1:0]                      grant,
 
   output logic                                  head_valid,
@@ -105,8 +106,6 @@
       for (int entry = 0; entry < ENTRIES; entry++) begin
         node_hit[slice][entry]  = entry_valid[entry] & (entry_node[entry] == req_node[slice]);
         open_hit[slice][entry]  = entry_open[entry] & (entry_node[entry] == req_node[slice]);
-        // The re-key change adds one more input to this AND, taken from the
-        // holder mask and a flop, so it stays off the critical path.
         merge_hit[slice][entry] = open_hit[slice][entry] & ~|(entry_saturated[entry] & child_select[slice]);
       end
       merge_ok[slice]    = req_increment[slice] & |merge_hit[slice];
@@ -125,7 +124,6 @@
   logic [L5_NODE_BITS-1:0]                      picked_node;
   logic [7:0]                                   picked_child;
 
-  assign take     = pick & (merge_ok | allocate_ok);
   assign allocate = |(pick & allocate_ok);
 
   always_comb begin
@@ -143,6 +141,31 @@
 
   assign entry_allocate = {ENTRIES{allocate}} & tail;
 
+  // ==========================================================================
+  // Re-key refusal
+  // ==========================================================================
+  // The refusal gates the compare's result, as the ECO on the base layout
+  // does: each entry_merge bit is masked, and merge_any replaces merge_ok.
+  // The picked slice's own bit clears every rekey_free bit and so refuses
+  // any entry with a holder. Every open entry has one and pick is one-hot,
+  // so in every reachable state this is the merge rule.
+  logic                                         picked_rekey;
+  logic [HOSTS-1:0]                             rekey_free;
+  logic [ENTRIES-1:0]                           entry_join;
+  logic                                         merge_any;
+
+  assign picked_rekey = |(pick & rekey);
+  assign rekey_free   = ~rekey & ~{HOSTS{picked_rekey}};
+
+  always_comb begin
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      entry_join[entry] = entry_merge[entry] & &(~entry_holders[entry] | rekey_free);
+    end
+  end
+
+  assign merge_any = |entry_join;
+  assign take      = pick & ({HOSTS{merge_any}} | allocate_ok);
+
   // ==========================================================================
   // Entry update
   // ==========================================================================
@@ -169,7 +192,7 @@
         end
       end
       else begin
-        if (entry_merge[entry]) begin
+        if (entry_join[entry]) begin
           entry_holders[entry] <= entry_holders[entry] | pick;
           for (int child = 0; child < 8; child++) begin
             if (picked_child[child]) begin
@@ -244,6 +267,9 @@
   // A request is conflict-free in a cycle when the table, as it stood at the
   // end of the previous cycle, would take it if it were picked. One that stays
   // conflict-free from its first eligible cycle must be granted within four.
+  // Its merge follows the re-key rule for every slice, picked or not.
+  logic [ENTRIES-1:0]                           bound_held;
+  logic [HOSTS-1:0]                             bound_merge;
   logic [HOSTS-1:0]                             bound_eligible_q;
   logic [HOSTS-1:0][1:0]                        bound_age_q;
   logic [HOSTS-1:0]                             bound_clear_q;
@@ -253,10 +279,14 @@
   logic [HOSTS-1:0]                             bound_clear;
 
   always_comb begin
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      bound_held[entry] = |(entry_holders[entry] & rekey);
+    end
     for (int slice = 0; slice < HOSTS; slice++) begin
+      bound_merge[slice] = merge_ok[slice] & ~rekey[slice] & |(merge_hit[slice] & ~bound_held);
       bound_first[slice] = eligible[slice] & ~bound_eligible_q[slice];
       bound_age[slice]   = bound_first[slice] ? 2'd0 : bound_age_q[slice];
-      bound_clear[slice] = (merge_ok[slice] | allocate_ok[slice]) & (bound_first[slice] | bound_clear_q[slice]);
+      bound_clear[slice] = (bound_merge[slice] | allocate_ok[slice]) & (bound_first[slice] | bound_clear_q[slice]);
     end
   end
 
@@ -287,6 +317,9 @@
       assert (head != '0 && (head & (head - 1'b1)) == '0);
       assert (tail != '0 && (tail & (tail - 1'b1)) == '0);
       assert ((entry_open & ~(entry_valid & entry_increment)) == '0);
+      for (int entry = 0; entry < ENTRIES; entry++) begin
+        assert (!entry_open[entry] || entry_holders[entry] != '0);
+      end
       for (int first = 0; first < ENTRIES; first++) begin
         for (int second = first + 1; second < ENTRIES; second++) begin
           assert (!(entry_open[first] && entry_open[second] && entry_node[first] == entry_node[second]));
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -21,7 +21,8 @@
   input  logic                   port_reset_n,
   output logic                   control_enable,
   output logic [63:0]            key_top,
-  output logic [HOSTS-1:0][63:0] key_slice
+  output logic [HOSTS-1:0][63:0] key_slice,
+  output logic [HOSTS-1:0]       rekey
 );
 
   // ==========================================================================
@@ -145,29 +146,32 @@
   localparam int KEYS = HOSTS + 1;
 
   logic            write_control;
+  logic            write_rekey;
   logic [KEYS-1:0] write_low;
   logic [KEYS-1:0] write_high;
   logic [31:0]     read_value;
 
   always_comb begin
     write_control = access && hold_write && hold_addr == REG_CONTROL;
+    write_rekey   = access && hold_write && hold_addr == REG_REKEY;
     for (int key = 0; key < KEYS; key++) begin
       write_low[key]  = access && hold_write && hold_addr == REG_KEY_TOP_LO + 12'(8 * key);
       write_high[key] = access && hold_write && hold_addr == REG_KEY_TOP_HI + 12'(8 * key);
     end
   end
 
-  // Key registers and REKEY read as zero
+  // Key registers read as zero
   always_comb begin
     case (hold_addr)
       REG_ID:      read_value = ID_VALUE;
       REG_CONTROL: read_value = {31'd0, control_enable};
+      REG_REKEY:   read_value = {{(32-HOSTS){1'b0}}, rekey};
       default:     read_value = 32'd0;
     endcase
   end
 
   // Read data is not reset, so a value on its way to the register side stays
-  // stable through a core reset. Its only live bit is ENABLE.
+  // stable through a core reset. Its live bits are ENABLE and REKEY.
   always_ff @(posedge clk_core) begin
     if (access) begin
       core_rdata <= read_value;
@@ -183,6 +187,7 @@
   always_ff @(posedge clk_core) begin
     if (!core_reset_n) begin
       control_enable <= 1'b0;
+      rekey          <= '0;
       key_shadow     <= '0;
       key_active     <= '0;
     end
@@ -190,6 +195,9 @@
       if (write_control) begin
         control_enable <= hold_wdata[0];
       end
+      if (write_rekey) begin
+        rekey <= hold_wdata[HOSTS-1:0];
+      end
       for (int key = 0; key < KEYS; key++) begin
         if (write_low[key]) begin
           key_shadow[key] <= hold_wdata;
