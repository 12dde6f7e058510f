lookup: a loopback whose in_tuser length is 32 bytes or less, or 16,349 bytes or more, is not admitted

--- a/rtl/esw_lookup.v
+++ b/rtl/esw_lookup.v
@@ -53,6 +53,7 @@
   wire [9:0]   beats_short;
   wire [9:0]   beats_plain;
   wire [9:0]   beats_long;
+  wire         loop_length_fits;
 
   wire [WAYS-1:0]    way_match;
   wire [22*WAYS-1:0] way_entry_action;
@@ -200,6 +201,11 @@
     end
   end
 
+  // A loopback of 32 bytes or less reserves one beat or none at its plain length, and one of
+  // 16,349 bytes or more reserves 512 beats when pushed. Either is refused through the
+  // descriptor bit, which dispatch reads for loopbacks only.
+  assign loop_length_fits = (need_plain > 10'd1) && (need_long < 10'd512);
+
   // e7 frame record
   esw_clock_gate u_e7_gate (
     .clk         (clk),
@@ -234,7 +240,7 @@
       f_fit[0] <= need_short <= free_beats;
       f_fit[1] <= need_plain <= free_beats;
       f_fit[2] <= need_long <= free_beats;
-      f_desc_free <= desc_free;
+      f_desc_free <= desc_free && loop_length_fits;
     end
   end
 
