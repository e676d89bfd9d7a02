--- a/model/replay_model_pkg.sv
+++ b/model/replay_model_pkg.sv
@@ -9,6 +9,7 @@
   localparam int HEADER_BYTES = 16;
   localparam int QUEUE_ENTRIES = 256;
   localparam longint unsigned DELTA_MAX = 64'hFFFF_FFFF;
+  localparam int unsigned COUNT_MAX = 32'hFFFF;
 
   // ERR_CAUSE and IRQ_STATUS bits
   localparam int CAUSE_LENGTH = 1;
@@ -299,8 +300,10 @@
         wirelen = (wirelen << 8) | stream_byte(result, memory, offset + 12 + j);
       end
       if (caplen == 0) begin
-        result.zero_count++;
-        zeros++;
+        if (result.zero_count < COUNT_MAX)
+          result.zero_count++;
+        if (zeros < COUNT_MAX)
+          zeros++;
         offset += HEADER_BYTES;
         continue;
       end
@@ -390,7 +393,7 @@
     function void departed(longint unsigned departure, longint unsigned release_at,
                            longint unsigned timestamp, bit late, int unsigned slack);
       release_time = sent == 0 ? departure << 14 : release_at;
-      if (late)
+      if (late && late_count < COUNT_MAX)
         late_count++;
       last_departure = departure;
       last_timestamp = timestamp;
