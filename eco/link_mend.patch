diff --git a/rtl/osem_handshake.sv b/rtl/osem_handshake.sv
index 3e041bd..3d605ab 100644
--- a/rtl/osem_handshake.sv
+++ b/rtl/osem_handshake.sv
@@ -7,7 +7,13 @@ module osem_handshake #(
   input  logic [WIDTH-1:0] source_data,
   output logic             source_idle,
   input  logic             destination_clk,
-  input  logic             destination_reset,
+  // destination_block holds the destination half: no take, acknowledge kept.
+  // destination_clear returns the acknowledge to 0, and may be high only
+  // while the source half is in its own reset or after that reset has begun,
+  // so the source never takes the cleared acknowledge for the acknowledge of
+  // a copy it still holds.
+  input  logic             destination_block,
+  input  logic             destination_clear,
   output logic             destination_take,
   output logic [WIDTH-1:0] held
 );
@@ -44,12 +50,12 @@ module osem_handshake #(
     .q(request_synced)
   );
 
-  assign destination_take = !destination_reset && request_synced != acknowledge;
+  assign destination_take = !destination_block && !destination_clear && request_synced != acknowledge;
 
   always_ff @(posedge destination_clk) begin
-    if (destination_reset)
+    if (destination_clear)
       acknowledge <= 1'b0;
-    else
+    else if (!destination_block)
       acknowledge <= request_synced;
   end
 
diff --git a/rtl/osem_regs.sv b/rtl/osem_regs.sv
index 82512ac..e061bfc 100644
--- a/rtl/osem_regs.sv
+++ b/rtl/osem_regs.sv
@@ -39,6 +39,8 @@ module osem_regs (
   logic        link_block;
   logic        cfg_link_reset;
   logic        cfg_link_block;
+  logic        link_clear;
+  logic        cfg_link_clear;
   logic        cfg_core_in_reset;
 
   logic        access;
@@ -119,6 +121,8 @@ module osem_regs (
     .link_block(link_block),
     .cfg_link_reset(cfg_link_reset),
     .cfg_link_block(cfg_link_block),
+    .link_clear(link_clear),
+    .cfg_link_clear(cfg_link_clear),
     .cfg_core_in_reset(cfg_core_in_reset)
   );
 
@@ -289,7 +293,8 @@ module osem_regs (
     .source_data({unload_generation, load_generation, control_scale}),
     .source_idle(config_idle),
     .destination_clk(clk),
-    .destination_reset(link_block),
+    .destination_block(link_block),
+    .destination_clear(link_clear),
     .destination_take(config_take),
     .held(config_held)
   );
@@ -384,7 +389,8 @@ module osem_regs (
     .source_data({error_event, saturation_count, config_valid, subset_count, error_count, done_unload_event, done_load_event}),
     .source_idle(status_idle),
     .destination_clk(cfg_clk),
-    .destination_reset(cfg_link_block || cfg_rst),
+    .destination_block(cfg_link_block || cfg_rst),
+    .destination_clear(cfg_link_clear),
     .destination_take(status_take),
     .held(status_held)
   );
diff --git a/rtl/osem_reset_join.sv b/rtl/osem_reset_join.sv
index 444bfff..8a4b72c 100644
--- a/rtl/osem_reset_join.sv
+++ b/rtl/osem_reset_join.sv
@@ -7,6 +7,8 @@ module osem_reset_join (
   output logic link_block,
   output logic cfg_link_reset,
   output logic cfg_link_block,
+  output logic link_clear,
+  output logic cfg_link_clear,
   output logic cfg_core_in_reset
 );
 
@@ -90,4 +92,11 @@ module osem_reset_join (
   assign cfg_link_block = cfg_link_reset || core_hold_synced;
   assign cfg_core_in_reset = core_hold_synced;
 
+  // The other side's hold or seen, synchronized, shows that its link reset has
+  // begun, so a receiving half may clear its acknowledge only then. Every link
+  // reset of a side raises its hold or its seen, and each stays high until the
+  // other side has seen it, so every round brings a clear to both sides.
+  assign link_clear = cfg_hold_synced || cfg_seen_synced;
+  assign cfg_link_clear = core_hold_synced || core_seen_synced;
+
 endmodule
