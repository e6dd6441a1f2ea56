--- a/rtl/sfe_tap.sv
+++ b/rtl/sfe_tap.sv
@@ -20,7 +20,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b1001;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h15FE0001;
+  localparam logic [31:0] IDCODE = 32'h25FE0001;
   localparam int STATUS_BITS = 141;
 
   // CONTROLLER STATES
--- a/rtl/sfe_update.sv
+++ b/rtl/sfe_update.sv
@@ -30,6 +30,7 @@
   logic [255:0] steps;
   logic [7:0]  cap_q;
   logic [15:0] threshold_q;
+  logic        fixed_stop_q;      // release 1.3: stop at a fixed point
   logic [5:0]  b_shift_q;
   logic [4:0]  step_shift_q;
   logic [4:0]  m_shift_q;
@@ -69,9 +70,11 @@
     if (!rst_n) begin
       cap_q <= '0;
       threshold_q <= '0;
+      fixed_stop_q <= 1'b0;
     end else begin
       cap_q <= param_wr_data[7:0];
       threshold_q <= param_wr_data[31:16];
+      fixed_stop_q <= param_wr_data[8];
     end
   end
 
@@ -325,7 +328,7 @@
 
   assign count_next = count_q + 8'd1;
   assign cap_effective = (cap_q == 8'd0) ? 8'd1 : cap_q;
-  assign below = largest_q < threshold_q;
+  assign below = largest_q < threshold_q || (fixed_stop_q && largest_q == 16'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
