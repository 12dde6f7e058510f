bench: loopback length limits in the model, the recirc run's loopbacks of out-of-range length, and an error limit by plusarg

--- a/model/esw_model.sv
+++ b/model/esw_model.sv
@@ -20,6 +20,10 @@
   localparam int RECIRC_BEATS = 512;
   localparam int MAX_EXTRA_PASSES = 2;
 
+  // a loopback's in_tuser length must lie above the first and below the second
+  localparam int LOOP_LENGTH_MIN = 32;
+  localparam int LOOP_LENGTH_LIMIT = 16349;
+
   typedef struct {
     int tags;
     bit [47:0] mac;
@@ -472,6 +476,8 @@
 
         // loopback admission
         if (kind == KIND_LOOPBACK) begin
+          if (frame.length_field <= LOOP_LENGTH_MIN || frame.length_field >= LOOP_LENGTH_LIMIT)
+            return exception_expect(frame, "loopback length");
           length = frame.length_field;
           if (vlan_op == VLAN_PUSH)
             length = length + 4;
--- a/tb/esw_tb.sv
+++ b/tb/esw_tb.sv
@@ -80,6 +80,7 @@
   bit [255:0] shadow[3][256];
 
   int error_count;
+  int error_limit = 25;
   bit finished;
   bit trace;
 
@@ -87,7 +88,7 @@
   function automatic void fail(string message);
     error_count = error_count + 1;
     $display("%0t ns BENCH ERROR %s", $realtime, message);
-    if (error_count >= 25 && !finished) begin
+    if (error_count >= error_limit && !finished) begin
       finished = 1;
       $display("too many errors");
       $display("BENCH FAIL");
@@ -2045,6 +2046,60 @@
     $display("looped three-beat frames: parser beats per kcycle %0d", per_kcycle);
     if (per_kcycle < 990)
       fail($sformatf("looped three-beat frames reach %0d parser beats per 1000 cycles, under 990", per_kcycle));
+
+    loop_lengths();
+  endtask
+
+  // Loopbacks of two and more beats whose in_tuser length is out of range go to the exception
+  // function unedited, and leave the recirculation buffer as it was, so a loopback that fits
+  // follows each. A pushed length of 16,380 bytes and more wraps in the stored 14 bits, so those
+  // cases go last.
+  task automatic loop_lengths();
+    int lengths[10] = '{0, 2, 4, 31, 32, 33, 9600, 16348, 16349, 16380};
+    int sizes[2] = '{64, 200};
+    string names[3] = '{"unchanged", "pushed", "popped"};
+    frame_spec_t specs[3];
+    frame_spec_t spec;
+
+    // first pass: a rewrite, a push and a pop, then a peer
+    specs[0] = tagged_spec(163, 1, 12'h130, 0, 3);
+    specs[1] = tagged_spec(164, 0, 0, 0, 3);
+    specs[2] = tagged_spec(165, 1, 12'h150, 0, 3);
+    foreach (lengths[l])
+      foreach (specs[k])
+        foreach (sizes[s])
+          if (k != 1 || lengths[l] < 16380)
+            loop_length_case(specs[k], sizes[s], lengths[l], names[k]);
+
+    // later passes: 152 loops unchanged, 162 pushes twice, 165 pops to 32 bytes
+    spec = tagged_spec(152, 0, 0, 0, 4);
+    loop_length_case(spec, 64, 33, "looped unchanged");
+    loop_length_case(spec, 64, 16348, "looped unchanged");
+    spec = tagged_spec(162, 0, 0, 0, 3);
+    loop_length_case(spec, 60, 16345, "pushed twice");
+    loop_length_case(spec, 60, 100, "pushed twice");
+    loop_length_case(specs[2], 64, 36, "popped");
+
+    foreach (sizes[s])
+      loop_length_case(specs[1], sizes[s], 16380, names[1]);
+    loop_length_case(specs[1], 64, 16383, names[1]);
+  endtask
+
+  task automatic loop_length_case(frame_spec_t spec, int size, int length, string action);
+    esw_frame frame;
+    frame_spec_t follower;
+
+    spec.length = size;
+    frame = make(spec);
+    frame.length_field = length;
+    $display("loop length %0d, %s, %0d bytes: serial %0d", length, action, size, frame.serial);
+    enqueue(frame);
+    drain(3000);
+
+    follower = tagged_spec(163, 1, 12'h130, 0, 3);
+    follower.length = 100;
+    send(follower);
+    drain(3000);
   endtask
 
   // entries for the limits of recirculation
@@ -2794,6 +2849,8 @@
       ;
     if ($value$plusargs("seed=%d", seed))
       ;
+    if ($value$plusargs("error_limit=%d", error_limit))
+      ;
     if ($value$plusargs("period_ns=%f", core_period))
       ;
     mac_phase = ((seed * 977 + test_name.len() * 131) % 2560) / 1000.0;
