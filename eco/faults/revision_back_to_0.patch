deliberate test bug: the RTL patch leaves the metal revision in STATUS at 0

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -6,7 +6,7 @@
    logic [31:0] status_word;
  
 -  assign status_word = {20'd0, 4'(BANKS), 4'd0, credit_error};
-+  assign status_word = {20'd1, 4'(BANKS), 4'd0, credit_error};
++  assign status_word = {20'd0, 4'(BANKS), 4'd0, credit_error};
  
    always_ff @(posedge clk) begin
      if (reset) begin
