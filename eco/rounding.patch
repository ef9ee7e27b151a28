--- a/rtl/dfu_round.sv
+++ b/rtl/dfu_round.sv
@@ -45,6 +45,8 @@
   localparam logic [2:0] RM_TOWARD_ZERO     = 3'd2;
   localparam logic [2:0] RM_TOWARD_POSITIVE = 3'd3;
   localparam logic [2:0] RM_TOWARD_NEGATIVE = 3'd4;
+  localparam logic [2:0] RM_AWAY_FROM_ZERO  = 3'd5;
+  localparam logic [2:0] RM_HALF_TO_ZERO    = 3'd6;
 
   // ==========================================================================
   // Align
@@ -227,7 +229,7 @@
   // Increment decision. This cone reads only the round digit, sticky, least
   // significant digit, sign and rounding code registers, and keep holds its
   // output net by name so that a rounding-code change stays inside it.
-  // Codes 5, 6 and 7 round to nearest even.
+  // Code 7 rounds to nearest even.
   logic            round_lsd_odd;
   (* keep *) logic round_increment;
 
@@ -239,6 +241,8 @@
       RM_TOWARD_ZERO:     round_increment = 1'b0;
       RM_TOWARD_POSITIVE: round_increment = ~round_sign & (round_digit != 4'd0 | round_sticky);
       RM_TOWARD_NEGATIVE: round_increment = round_sign & (round_digit != 4'd0 | round_sticky);
+      RM_AWAY_FROM_ZERO:  round_increment = round_digit != 4'd0 | round_sticky;
+      RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd5 | round_digit == 4'd5 & round_sticky;
       default:            round_increment = round_digit > 4'd5
                                           | round_digit == 4'd5 & (round_sticky | round_lsd_odd);
     endcase
