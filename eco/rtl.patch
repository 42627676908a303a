diff -ru a/rtl/top/rr_ahb_slave.sv b/rtl/top/rr_ahb_slave.sv
--- a/rtl/top/rr_ahb_slave.sv
+++ b/rtl/top/rr_ahb_slave.sv
@@ -106,17 +106,20 @@
   logic weight_map_window;
   logic kernel_grid_window;
   logic identifier_write;
+  logic clipped_write;
   logic static_error;
 
   assign register_window    = (request_address[15:6] == '0) & (request_address[5:2] <= 4'd13);
   assign weight_map_window  = request_address[15:12] == 4'h4;
   assign kernel_grid_window = request_address[15];
   assign identifier_write   = request_write & (request_address == '0);
+  assign clipped_write      = request_write & (request_address == 14'd3);
 
   assign static_error = (held_size != 3'd2)
                       | (held_byte_offset != 2'd0)
                       | !(register_window | weight_map_window | kernel_grid_window)
-                      | identifier_write;
+                      | identifier_write
+                      | clipped_write;
 
   // --------------------------------------------------------------------------
   // Transfer sequence
diff -ru a/rtl/top/rr_core.sv b/rtl/top/rr_core.sv
--- a/rtl/top/rr_core.sv
+++ b/rtl/top/rr_core.sv
@@ -76,6 +76,7 @@
   logic [71:0]  cfg_weights;
   logic         run_start;
   logic         run_done;
+  logic [1:0]   clip_strobe;
   logic         sample_error;
   logic         mem_valid;
   logic         mem_write;
@@ -111,6 +112,7 @@
     .cfg_weights         (cfg_weights),
     .run_start           (run_start),
     .run_done            (run_done),
+    .clip_strobe         (clip_strobe),
     .sample_error        (sample_error),
     .mem_valid           (mem_valid),
     .mem_write           (mem_write),
@@ -400,7 +402,8 @@
     .out_last      (out_last),
     .out_data      (out_data),
     .out_ready     (out_ready),
-    .run_done      (run_done)
+    .run_done      (run_done),
+    .clip_strobe   (clip_strobe)
   );
 
   // ==========================================================================
diff -ru a/rtl/top/rr_host.sv b/rtl/top/rr_host.sv
--- a/rtl/top/rr_host.sv
+++ b/rtl/top/rr_host.sv
@@ -30,6 +30,7 @@
   output logic [71:0]  cfg_weights,
   output logic         run_start,
   input  logic         run_done,
+  input  logic [1:0]   clip_strobe,
   input  logic         sample_error,
 
   output logic         mem_valid,
@@ -105,6 +106,7 @@
     .cfg_weights         (cfg_weights),
     .run_start           (run_start),
     .run_done            (run_done),
+    .clip_strobe         (clip_strobe),
     .sample_error        (sample_error),
     .mem_valid           (mem_valid),
     .mem_write           (mem_write),
diff -ru a/rtl/top/rr_output_unit.sv b/rtl/top/rr_output_unit.sv
--- a/rtl/top/rr_output_unit.sv
+++ b/rtl/top/rr_output_unit.sv
@@ -23,7 +23,8 @@
   output logic [31:0]  out_data,
   input  logic         out_ready,
 
-  output logic         run_done
+  output logic         run_done,
+  output logic [1:0]   clip_strobe
 );
 
   localparam int PAIRS    = (LANES + 1) / 2;
@@ -275,6 +276,14 @@
     end
   end
 
+  // Full-scale strobes (release 1.1). Bit h is 1 in the cycle after a beat
+  // whose intensity h was 0xFFFF has been accepted on the port. The flops sit
+  // beside the port registers, so out_ready gains only one gate load.
+  always_ff @(posedge clk) begin
+    clip_strobe[0] <= port_valid && out_ready && (&port_data[15:0]);
+    clip_strobe[1] <= port_valid && out_ready && (&port_data[31:16]);
+  end
+
   assign out_valid = port_valid;
   // The data registers carry no reset, so the mark is qualified by the
   // valid bit to keep it at 0 while no beat is offered.
diff -ru a/rtl/top/rr_register_block.sv b/rtl/top/rr_register_block.sv
--- a/rtl/top/rr_register_block.sv
+++ b/rtl/top/rr_register_block.sv
@@ -24,6 +24,7 @@
   output logic [71:0]  cfg_weights,
   output logic         run_start,
   input  logic         run_done,
+  input  logic [1:0]   clip_strobe,
   input  logic         sample_error,
 
   output logic         mem_valid,
@@ -46,6 +47,7 @@
   localparam logic [3:0] INDEX_IDENTIFIER = 4'd0;
   localparam logic [3:0] INDEX_CONTROL    = 4'd1;
   localparam logic [3:0] INDEX_STATUS     = 4'd2;
+  localparam logic [3:0] INDEX_CLIPPED    = 4'd3;
   localparam logic [3:0] INDEX_PASSES     = 4'd4;
   localparam logic [3:0] INDEX_FIRST_PASS = 4'd5;
   localparam logic [3:0] INDEX_SHIFT      = 4'd6;
@@ -242,6 +244,23 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Full-scale count (release 1.1)
+  // --------------------------------------------------------------------------
+  // CLIPPED counts the intensities of the current or last run that left the
+  // port at 0xFFFF, one cycle after the beat's strobe, so it is final in the
+  // cycle that sets DONE. A run has at most 24,576 intensities, so 15 bits
+  // never wrap. START clears it with DONE; fabric reset leaves it.
+  logic [14:0] clipped;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n || start_accept) begin
+      clipped <= '0;
+    end else begin
+      clipped <= clipped + 15'(clip_strobe[0]) + 15'(clip_strobe[1]);
+    end
+  end
+
   assign cfg_passes     = passes;
   assign cfg_first_pass = first_pass;
   assign cfg_shift      = shift;
@@ -261,6 +280,7 @@
     case (register_index)
       INDEX_IDENTIFIER: register_read_data = IDENTIFIER;
       INDEX_STATUS:     register_read_data = {23'd0, sample_error_flag, 6'd0, done, busy};
+      INDEX_CLIPPED:    register_read_data = {17'd0, clipped};
       INDEX_PASSES:     register_read_data = {25'd0, passes};
       INDEX_FIRST_PASS: register_read_data = {23'd0, first_pass};
       INDEX_SHIFT:      register_read_data = {26'd0, shift};
