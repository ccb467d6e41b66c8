diff -ru a/rtl/brs_config_port.sv b/rtl/brs_config_port.sv
--- a/rtl/brs_config_port.sv
+++ b/rtl/brs_config_port.sv
@@ -89,7 +89,7 @@
 
   logic [31:0] status_word;
 
-  assign status_word = {20'd0, 4'(BANKS), 4'd0, credit_error};
+  assign status_word = {20'd1, 4'(BANKS), 4'd0, credit_error};
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/einbeck_brs.sv b/rtl/einbeck_brs.sv
--- a/rtl/einbeck_brs.sv
+++ b/rtl/einbeck_brs.sv
@@ -6,7 +6,7 @@
 module einbeck_brs #(
   parameter int BANKS = 8,
   parameter int QUEUE_DEPTH = 4,
-  parameter int RELEASE_CREDITS = 8,
+  parameter int RELEASE_CREDITS = 12,
   parameter int RESET_HOLD_CYCLES = 16
 ) (
   input  logic core_clk,
