--- a/rtl/fwp_report_tx.v
+++ b/rtl/fwp_report_tx.v
@@ -15,6 +15,7 @@
 );
 
   reg         report_run;
+  reg         reset_request;
   reg  [7:0]  byte_out;
   reg         byte_valid;
   reg  [7:0]  skid_byte;
@@ -35,26 +36,37 @@
   wire [7:0]  byte_if_ready;
   wire [7:0]  byte_if_stalled;
   wire        in_record;
+  wire        reset_wanted;
+  wire        start_allowed;
   wire        ready;
 
   // report reset, asserted only while no record is in progress
+  // A request is held until the reset has been applied, because the
+  // receiver may stall a record for longer than the bit stays set.
   assign in_record = byte_valid | skid_valid | next_valid | bytes_left;
+  assign reset_wanted = adc_reset | reset_request;
 
   always @(posedge clk_free or negedge hard_rst_n) begin
-    if (!hard_rst_n)
+    if (!hard_rst_n) begin
       report_run <= 1'b0;
-    else
-      report_run <= ~adc_reset | in_record;
+      reset_request <= 1'b0;
+    end else begin
+      report_run <= ~reset_wanted | in_record;
+      reset_request <= reset_wanted & report_run;
+    end
   end
 
   assign rst_n_out = test_mode ? hard_rst_n : report_run;
 
   // record bytes into the next byte register
-  // byte 0 comes straight from the prefetch register; a new record starts
-  // only while the adc soft reset is low
+  // Byte 0 comes straight from the prefetch register. A record starts only
+  // once every byte of the one before has left the byte path and no reset
+  // is wanted, so that the transmitter holds one record besides the one on
+  // the bus.
   assign bytes_left = record_left != 3'd0;
   assign next_taken = next_valid & ~skid_valid;
-  assign load_next = (~next_valid | next_taken) & (bytes_left | (prefetch_valid & ~adc_reset));
+  assign start_allowed = prefetch_valid & ~reset_wanted & ~in_record;
+  assign load_next = (~next_valid | next_taken) & (bytes_left | start_allowed);
   assign starting = load_next & ~bytes_left;
 
   always @(posedge clk or negedge rst_n_out) begin
