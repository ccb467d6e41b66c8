deliberate test bug: the RTL patch gives the release engines 8 credits again

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -18,7 +18,7 @@
    parameter int BANKS = 8,
    parameter int QUEUE_DEPTH = 4,
 -  parameter int RELEASE_CREDITS = 8,
-+  parameter int RELEASE_CREDITS = 12,
++  parameter int RELEASE_CREDITS = 8,
    parameter int RESET_HOLD_CYCLES = 16
  ) (
    input  logic core_clk,
