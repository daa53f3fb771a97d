diff -ruN a/rtl/pdv_control.v b/rtl/pdv_control.v
--- a/rtl/pdv_control.v
+++ b/rtl/pdv_control.v
@@ -236,6 +236,7 @@
         .field_queued(field_valid),
         .field_failed(field_valid & field_failed),
         .flag_increment(flag_increment),
+        .tile_info({pass_info[14], pass_info[13:6] != 8'd0, compare_fail_count != 11'd0, pass_info[5:0]}),
         .enable(enable),
         .threshold(threshold),
         .irq(irq)
diff -ruN a/rtl/pdv_regs.v b/rtl/pdv_regs.v
--- a/rtl/pdv_regs.v
+++ b/rtl/pdv_regs.v
@@ -14,12 +14,13 @@
     input field_queued,
     input field_failed,
     input [2:0] flag_increment,
+    input [8:0] tile_info,
     output reg enable,
     output reg [15:0] threshold,
     output reg irq
 );
 
-    localparam [31:0] IDENTITY = 32'h50445601;
+    localparam [31:0] IDENTITY = 32'h50445602;
 
     reg [2:0] status;
     reg [2:0] irq_enable;
@@ -27,8 +28,11 @@
     reg [31:0] tile_fail_count;
     reg [31:0] field_count;
     reg [31:0] flag_count;
+    reg first_valid;
+    reg [8:0] first_info;
+    reg [7:0] first_field;
 
-    assign access_error = access_addr > 10'd8;
+    assign access_error = access_addr > 10'd9;
 
     wire write = access_valid & access_write & ~access_error;
     wire write_ctrl = write & (access_addr == 10'd0);
@@ -75,6 +79,27 @@
         end
     end
 
+    // FIRST_FAIL keeps the first failing tile record until a write of 1 to STATUS bit [0], which
+    // clears it. A failing record queued in the cycle of that write is captured, as the event wins.
+    wire first_clear = write_status & access_data[0];
+    wire first_capture = tile_failed & (~first_valid | first_clear);
+
+    always @(posedge clk) begin
+        if (rst) begin
+            first_valid <= 1'b0;
+            first_info <= 9'd0;
+            first_field <= 8'd0;
+        end else if (first_capture) begin
+            first_valid <= 1'b1;
+            first_info <= tile_info;
+            first_field <= field_count[7:0];
+        end else if (first_clear) begin
+            first_valid <= 1'b0;
+            first_info <= 9'd0;
+            first_field <= 8'd0;
+        end
+    end
+
     always @(*) begin
         case (access_addr[3:0])
             4'd0: read_data = {31'd0, enable};
@@ -86,6 +111,7 @@
             4'd6: read_data = field_count;
             4'd7: read_data = flag_count;
             4'd8: read_data = IDENTITY;
+            4'd9: read_data = {first_valid, 7'd0, first_field, 7'd0, first_info};
             default: read_data = 32'd0;
         endcase
     end
