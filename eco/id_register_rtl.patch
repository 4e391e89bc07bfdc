diff -ruN a/rtl/smu_pkg.sv b/rtl/smu_pkg.sv
--- a/rtl/smu_pkg.sv
+++ b/rtl/smu_pkg.sv
@@ -25,6 +25,13 @@
   localparam logic [7:0] ADDR_ERROR = 8'h04;
   localparam logic [7:0] ADDR_ACTIVE_SHAPE = 8'h05;
   localparam logic [7:0] ADDR_ACTIVE_BOUNDARY = 8'h06;
+  localparam logic [7:0] ADDR_ID = 8'h07;
+
+  // identification, read from ADDR_ID with the metal revision below
+  localparam logic [15:0] ID_BLOCK = 16'h3d57;
+  localparam logic [3:0] ID_MAJOR = 4'd1;
+  localparam logic [3:0] ID_MINOR = 4'd2;
+  localparam logic [7:0] ID_REVISION = 8'h00;
 
   // cycles from an accepted slot (I1) until it has left S5
   localparam int PIPE_DEPTH = 6;
diff -ruN a/rtl/smu_reg_host.sv b/rtl/smu_reg_host.sv
--- a/rtl/smu_reg_host.sv
+++ b/rtl/smu_reg_host.sv
@@ -1,4 +1,6 @@
-module smu_reg_host (
+module smu_reg_host
+  import smu_pkg::*;
+(
   input  logic        reg_clk,
   input  logic        reg_rst,
 
@@ -82,12 +84,29 @@
     end
   end
 
+  // identification, each revision bit from a tie cell of its own
+  logic [7:0]  revision;
+  logic [31:0] identification;
+
+  for (genvar i = 0; i < 8; i++) begin : g_revision
+    smu_tie_pair #(
+      .VALUE (ID_REVISION[i])
+    ) u_tie (
+      .value (revision[i])
+    );
+  end
+
+  assign identification = {ID_BLOCK, ID_MAJOR, ID_MINOR, revision};
+
   // read data
+  // The identification is constant, so it is selected here in reg_clk and
+  // never crosses from the core. The access still waits for the core's
+  // acknowledge, as every other one does.
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       reg_rdata <= '0;
     end else if (host_request & ack & ~command_write) begin
-      reg_rdata <= core_read_data;
+      reg_rdata <= (command_address == ADDR_ID) ? identification : core_read_data;
     end
   end
 
diff -ruN a/rtl/smu_tie_pair.sv b/rtl/smu_tie_pair.sv
--- a/rtl/smu_tie_pair.sv
+++ b/rtl/smu_tie_pair.sv
@@ -0,0 +1,25 @@
+module smu_tie_pair #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // The cell of the other value stands unused beside the driving one, so
+  // that a change in metal alone can take the bit to either value.
+  if (VALUE) begin : g_high
+    (* keep *) TIEHIx1_ASAP7_75t_R u_drive (
+      .H (value)
+    );
+    (* keep *) TIELOx1_ASAP7_75t_R u_other (
+      .L ()
+    );
+  end else begin : g_low
+    (* keep *) TIELOx1_ASAP7_75t_R u_drive (
+      .L (value)
+    );
+    (* keep *) TIEHIx1_ASAP7_75t_R u_other (
+      .H ()
+    );
+  end
+
+endmodule
