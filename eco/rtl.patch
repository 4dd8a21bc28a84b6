--- a/rtl/comb_rp/deskew.sv
+++ b/rtl/comb_rp/deskew.sv
@@ -34,7 +34,8 @@
   output logic [INDEX_BITS-1:0]             data_index,
   output logic                              data_last,
   output logic                              abort_token,
-  output logic                              realign
+  output logic                              realign,
+  output logic                              discard_overflow
 );
 
   localparam int CREDIT_BITS = $clog2(CREDITS + 1);
@@ -75,6 +76,10 @@
   assign credit_ok = (credits != '0);
   assign cut       = ~cfg_enable | ~(&running) | (|overflow);
 
+  // Words dropped while an overflow discard is still emptying the buffers
+  // belong to that discard and raise no event of their own.
+  assign discard_overflow = (|overflow) & ~overflow_pending;
+
   always_comb begin
     seq_equal = 1'b1;
     for (int i = 1; i < LANES; i++) begin
--- a/rtl/comb_rp/comb_rp.sv
+++ b/rtl/comb_rp/comb_rp.sv
@@ -175,6 +175,7 @@
   logic                   data_last;
   logic                   abort_token;
   logic                   realign;
+  logic                   discard_overflow;
 
   deskew #(
     .CREDITS (FIFO_DEPTH)
@@ -201,7 +202,8 @@
     .data_index     (data_index),
     .data_last      (data_last),
     .abort_token    (abort_token),
-    .realign        (realign)
+    .realign        (realign),
+    .discard_overflow (discard_overflow)
   );
 
   logic [LENGTH_BITS-1:0] length_m1;
@@ -355,7 +357,7 @@
       evt_hdr_bad  <= 1'b0;
       evt_abort    <= 1'b0;
     end else begin
-      evt_overflow <= |overflow;
+      evt_overflow <= discard_overflow;
       evt_realign  <= realign;
       evt_hdr_bad  <= sync_error | header_bad;
       evt_abort    <= op_valid & op_abort;
