diff -ruN a/rtl/smu_pkg.sv b/rtl/smu_pkg.sv
--- a/rtl/smu_pkg.sv
+++ b/rtl/smu_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [15:0] ID_BLOCK = 16'h3d57;
   localparam logic [3:0] ID_MAJOR = 4'd1;
   localparam logic [3:0] ID_MINOR = 4'd2;
-  localparam logic [7:0] ID_REVISION = 8'h00;
+  localparam logic [7:0] ID_REVISION = 8'h01;
 
   // cycles from an accepted slot (I1) until it has left S5
   localparam int PIPE_DEPTH = 6;
diff -ruN a/rtl/smu_registers.sv b/rtl/smu_registers.sv
--- a/rtl/smu_registers.sv
+++ b/rtl/smu_registers.sv
@@ -117,7 +117,7 @@
       ADDR_CTRL: read_value = {31'd0, enable};
       ADDR_SHAPE: read_value = {15'd0, shadow_periodic, shadow_depth, shadow_height};
       ADDR_BOUNDARY: read_value = shadow_boundary;
-      ADDR_STATUS: read_value = {29'd0, pipe_busy, flush_busy, stream_active};
+      ADDR_STATUS: read_value = {28'd0, |error, pipe_busy, flush_busy, stream_active};
       ADDR_ERROR: read_value = {29'd0, error};
       ADDR_ACTIVE_SHAPE: read_value = {15'd0, active_periodic, active_depth, active_height};
       ADDR_ACTIVE_BOUNDARY: read_value = active_boundary;
