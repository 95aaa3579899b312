diff --git a/rtl/osem_engine.sv b/rtl/osem_engine.sv
index d9d2bb8..00d6684 100644
--- a/rtl/osem_engine.sv
+++ b/rtl/osem_engine.sv
@@ -144,6 +144,7 @@ module osem_engine #(
   logic         ratio_valid;
   logic [15:0]  ratio_value;
   logic [9:0]   ratio_target;
+  logic         ratio_clipped;
   logic         queue_valid;
   logic [25:0]  queue_head;
   logic         queue_pop;
@@ -188,7 +189,8 @@ module osem_engine #(
     .command_done_load   (command_done_load),
     .command_done_unload (command_done_unload),
     .error_count         (error_count),
-    .subset_count        (subset_count)
+    .subset_count        (subset_count),
+    .ratio_clipped       (ratio_valid && ratio_clipped)
   );
 
   // stream input and sequencer
@@ -389,7 +391,8 @@ module osem_engine #(
     .in_scale  (scale),
     .out_valid (ratio_valid),
     .out_ratio (ratio_value),
-    .out_bin   (ratio_target)
+    .out_bin   (ratio_target),
+    .out_clipped (ratio_clipped)
   );
 
   osem_fifo #(
diff --git a/rtl/osem_ratio_unit.sv b/rtl/osem_ratio_unit.sv
index 4fef4f3..093d9d5 100644
--- a/rtl/osem_ratio_unit.sv
+++ b/rtl/osem_ratio_unit.sv
@@ -9,7 +9,9 @@ module osem_ratio_unit (
   input  logic [2:0]  in_scale,
   output logic        out_valid,
   output logic [15:0] out_ratio,
-  output logic [9:0]  out_bin
+  output logic [9:0]  out_bin,
+  // added in release 1.1: the ratio beside out_valid was clipped to 0xFFFF
+  output logic        out_clipped
 );
 
   localparam int RECIPROCAL_STAGES = 5;
@@ -160,9 +162,16 @@ module osem_ratio_unit (
     end
   end
 
+  // a ratio is clipped where it is taken to 0xFFFF from a larger value; a
+  // zero sum or count gives 0 and is not clipped
+  logic clipped;
+
+  assign clipped = !zero_7 && (saturate_7 || overflow);
+
   always_ff @(posedge gclk) begin
     out_ratio <= ratio;
     out_bin <= bin_7;
+    out_clipped <= clipped;
   end
 
 endmodule
diff --git a/rtl/osem_regs.sv b/rtl/osem_regs.sv
index 3fe1159..0ac469d 100644
--- a/rtl/osem_regs.sv
+++ b/rtl/osem_regs.sv
@@ -22,7 +22,9 @@ module osem_regs (
   input  logic        command_done_load,
   input  logic        command_done_unload,
   input  logic [15:0] error_count,
-  input  logic [15:0] subset_count
+  input  logic [15:0] subset_count,
+  // added in release 1.1: one pulse for each clipped ratio
+  input  logic        ratio_clipped
 );
 
   localparam logic [5:0] CONTROL_ADDRESS = 6'h00;
@@ -30,6 +32,7 @@ module osem_regs (
   localparam logic [5:0] STATUS_ADDRESS = 6'h02;
   localparam logic [5:0] ERROR_COUNT_ADDRESS = 6'h03;
   localparam logic [5:0] SUBSET_COUNT_ADDRESS = 6'h04;
+  localparam logic [5:0] SATURATION_COUNT_ADDRESS = 6'h05;
 
   logic        link_reset;
   logic        link_block;
@@ -60,6 +63,8 @@ module osem_regs (
   logic        core_ready;
   logic [15:0] error_copy;
   logic [15:0] subset_copy;
+  logic [15:0] saturation_copy;
+  logic [15:0] saturation_count;
 
   logic        command_allowed;
   logic        request_load;
@@ -79,12 +84,13 @@ module osem_regs (
   logic [4:0]  config_held;
 
   logic        status_take;
-  logic [34:0] status_held;
+  logic [50:0] status_held;
   logic        arrived_done_load;
   logic        arrived_done_unload;
   logic [15:0] arrived_error_count;
   logic [15:0] arrived_subset_count;
   logic        arrived_ready;
+  logic [15:0] arrived_saturation_count;
 
   logic        load_requested;
   logic        unload_requested;
@@ -133,6 +139,7 @@ module osem_regs (
       STATUS_ADDRESS: read_value = {23'd0, core_ready, 4'd0, status_command_abort, status_core_abort, status_format_error, status_done};
       ERROR_COUNT_ADDRESS: read_value = {16'd0, error_copy};
       SUBSET_COUNT_ADDRESS: read_value = {16'd0, subset_copy};
+      SATURATION_COUNT_ADDRESS: read_value = {16'd0, saturation_copy};
       default: read_value = '0;
     endcase
   end
@@ -219,8 +226,11 @@ module osem_regs (
       status_command_abort <= 1'b0;
     end else begin
       status_done <= (status_done && !(write_status && cfg_wdata[0])) || finish_load || finish_unload;
-      status_format_error <= (status_format_error && !(write_status && cfg_wdata[1])) || (status_take && core_ready && arrived_error_count != error_copy);
-      status_core_abort <= (status_core_abort && !(write_status && cfg_wdata[2])) || (cfg_core_in_reset && core_ready);
+      // A core reset clears the status copy at its source while a copy may still be
+      // on its way, so a copy that says the core is not ready stands for the reset
+      // and never for a format error.
+      status_format_error <= (status_format_error && !(write_status && cfg_wdata[1])) || (status_take && core_ready && arrived_ready && arrived_error_count != error_copy);
+      status_core_abort <= (status_core_abort && !(write_status && cfg_wdata[2])) || (cfg_core_in_reset && core_ready) || (status_take && core_ready && !arrived_ready);
       status_command_abort <= (status_command_abort && !(write_status && cfg_wdata[3])) || refuse || (cfg_core_in_reset && (pending_load || pending_unload));
     end
   end
@@ -234,16 +244,21 @@ module osem_regs (
   assign arrived_error_count = status_held[17:2];
   assign arrived_subset_count = status_held[33:18];
   assign arrived_ready = status_held[34];
+  assign arrived_saturation_count = status_held[50:35];
 
+  // cleared as soon as the core's reset is seen, so that no count from before it
+  // is read after it
   always_ff @(posedge register_clk) begin
-    if (cfg_link_reset) begin
+    if (cfg_link_reset || cfg_core_in_reset) begin
       core_ready <= 1'b0;
       error_copy <= '0;
       subset_copy <= '0;
+      saturation_copy <= '0;
     end else if (status_take) begin
       core_ready <= arrived_ready;
       error_copy <= arrived_error_count;
       subset_copy <= arrived_subset_count;
+      saturation_copy <= arrived_saturation_count;
     end
   end
 
@@ -310,10 +325,18 @@ module osem_regs (
   assign command_load = load_requested != load_finished && !command_done_load;
   assign command_unload = unload_requested != unload_finished && !command_done_unload;
 
+  // clipped ratios since the core reset, held at 0xFFFF
+  always_ff @(posedge clk) begin
+    if (rst)
+      saturation_count <= '0;
+    else if (ratio_clipped && saturation_count != 16'hffff)
+      saturation_count <= saturation_count + 16'd1;
+  end
+
   // core status to the register file
   assign done_load_event = done_load_waiting || command_done_load;
   assign done_unload_event = done_unload_waiting || command_done_unload;
-  assign status_changed = {config_valid, subset_count, error_count} != status_held[34:2];
+  assign status_changed = {saturation_count, config_valid, subset_count, error_count} != status_held[50:2];
   assign status_launch = (status_changed || done_load_event || done_unload_event) && status_idle && !link_reset;
 
   always_ff @(posedge clk) begin
@@ -327,12 +350,12 @@ module osem_regs (
   end
 
   osem_handshake #(
-    .WIDTH(35)
+    .WIDTH(51)
   ) u_status_link (
     .source_clk(clk),
     .source_reset(link_reset),
     .source_send(status_launch),
-    .source_data({config_valid, subset_count, error_count, done_unload_event, done_load_event}),
+    .source_data({saturation_count, config_valid, subset_count, error_count, done_unload_event, done_load_event}),
     .source_idle(status_idle),
     .destination_clk(cfg_clk),
     .destination_reset(cfg_link_block),
