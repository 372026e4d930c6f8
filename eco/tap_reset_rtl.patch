--- a/rtl/tre_reset_sync.v
+++ b/rtl/tre_reset_sync.v
@@ -11,8 +11,8 @@
     reg stage1;
     reg stage2;
 
-    // These two are the only flops with an asynchronous clear, so they stay
-    // off the scan chains.
+    // These two clear on the raw reset pin, which no test mode controls, so
+    // they stay off the scan chains.
     always @(posedge clk or negedge arst_n) begin
         if (!arst_n) begin
             stage1 <= 1'b0;
--- a/rtl/tre_tap.v
+++ b/rtl/tre_tap.v
@@ -3,6 +3,8 @@
 // data registers share one shift register whose serial input enters at the
 // selected register's length. MBIST_CTRL drives the start and abort levels
 // into the core, and MBIST_STATUS reads back done, pass and the fail bits.
+// The controller, the instruction and the BIST controls clear at once when
+// the synchronized reset rises, with tck running or not.
 
 module tre_tap #(
     parameter STATUS_BITS = 16
@@ -73,7 +75,9 @@
     // not from a decode of the state bits, which could glitch.
     reg tap_reset_reg;
 
-    always @(posedge tck) begin
+    // rst is asserted as soon as trst_n falls and released on tck, so these
+    // flops clear with tck stopped, as 1149.1 asks of TRST*.
+    always @(posedge tck or posedge rst) begin
         if (rst) begin
             state <= TEST_LOGIC_RESET;
             tap_reset_reg <= 1'b1;
@@ -95,8 +99,10 @@
         end
     end
 
-    always @(posedge tck) begin
-        if (rst || next_state == TEST_LOGIC_RESET) begin
+    always @(posedge tck or posedge rst) begin
+        if (rst) begin
+            instruction <= BYPASS;
+        end else if (next_state == TEST_LOGIC_RESET) begin
             instruction <= BYPASS;
         end else if (state == UPDATE_IR) begin
             instruction <= ir_shift;
@@ -134,8 +140,10 @@
         end
     end
 
-    always @(posedge tck) begin
-        if (rst || next_state == TEST_LOGIC_RESET) begin
+    always @(posedge tck or posedge rst) begin
+        if (rst) begin
+            control <= 2'b00;
+        end else if (next_state == TEST_LOGIC_RESET) begin
             control <= 2'b00;
         end else if (state == UPDATE_DR && select_control) begin
             control <= dr_shift[1:0];
