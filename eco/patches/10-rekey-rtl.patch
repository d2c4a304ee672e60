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
@@ -136,6 +136,7 @@
   logic                               control_enable;
   logic [63:0]                        key_top;
   logic [HOSTS-1:0][63:0]             key_slice;
+  logic [HOSTS-1:0]                   rekey;
 
   // ==========================================================================
   // Slices, west to east
@@ -413,7 +414,8 @@
     .core_reset_n   (core_reset_n),
     .control_enable (control_enable),
     .key_top        (key_top),
-    .key_slice      (key_slice)
+    .key_slice      (key_slice),
+    .rekey          (rekey)
   );
 
   // ==========================================================================
@@ -440,6 +442,7 @@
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
@@ -107,7 +108,7 @@
         open_hit[slice][entry]  = entry_open[entry] & (entry_node[entry] == req_node[slice]);
         // The re-key change adds one more input to this AND, taken from the
         // holder mask and a flop, so it stays off the critical path.
-        merge_hit[slice][entry] = open_hit[slice][entry] & ~|(entry_saturated[entry] & child_select[slice]);
+        merge_hit[slice][entry] = open_hit[slice][entry] & ~|(entry_saturated[entry] & child_select[slice]) & ~rekey[slice] & ~|(entry_holders[entry] & rekey);
       end
       merge_ok[slice]    = req_increment[slice] & |merge_hit[slice];
       allocate_ok[slice] = ~table_full & (req_increment[slice] ? ~|open_hit[slice] : ~|node_hit[slice]);
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -20,7 +20,8 @@
   input  logic                   core_reset_n,
   output logic                   control_enable,
   output logic [63:0]            key_top,
-  output logic [HOSTS-1:0][63:0] key_slice
+  output logic [HOSTS-1:0][63:0] key_slice,
+  output logic [HOSTS-1:0]       rekey
 );
 
   // ==========================================================================
@@ -140,29 +141,32 @@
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
@@ -178,6 +182,7 @@
   always_ff @(posedge clk_core) begin
     if (!core_reset_n) begin
       control_enable <= 1'b0;
+      rekey          <= '0;
       key_shadow     <= '0;
       key_active     <= '0;
     end
@@ -185,6 +190,9 @@
       if (write_control) begin
         control_enable <= hold_wdata[0];
       end
+      if (write_rekey) begin
+        rekey <= hold_wdata[HOSTS-1:0];
+      end
       for (int key = 0; key < KEYS; key++) begin
         if (write_low[key]) begin
           key_shadow[key] <= hold_wdata;
