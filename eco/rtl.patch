diff -ruN a/rtl/ric_apb_regs.sv b/rtl/ric_apb_regs.sv
--- a/rtl/ric_apb_regs.sv
+++ b/rtl/ric_apb_regs.sv
@@ -21,6 +21,7 @@
   output logic                 config_commit,
   input  ric_pkg::ric_status_t status_value,
   input  logic                 status_is_new,
+  input  logic                 status_saturated,
   input  logic                 status_load,
 
   // MEMORY TEST
@@ -65,6 +66,7 @@
   logic [7:0]  alpha;
   logic [7:0]  beta;
   logic        beat_overflow;
+  logic        out_saturated;
   logic        status_new;
   logic [15:0] chirp_count;
   logic [1:0]  track_valid;
@@ -124,6 +126,7 @@
         address_writable = 1'b1;
         read_value[0] = beat_overflow;
         read_value[1] = status_new;
+        read_value[2] = out_saturated;
         read_value[31:16] = chirp_count;
       end
       ADDRESS_TRACK0: begin
@@ -318,11 +321,14 @@
     if (!presetn) begin
       beat_overflow <= 1'b0;
       status_new <= 1'b0;
+      out_saturated <= 1'b0;
     end else begin
       beat_overflow <= (status_load && status_value.beat_overflow)
                     || (beat_overflow && !(write_status && apb_pwdata[0]));
       status_new <= (status_load && status_is_new)
                  || (status_new && !(write_status && apb_pwdata[1]));
+      out_saturated <= (status_load && status_saturated)
+                    || (out_saturated && !(write_status && apb_pwdata[2]));
     end
   end
 
@@ -441,13 +447,20 @@
     end
   end
 
-  // GATE CHECK
+  // GATE CHECKS
   // While the response gate is closed the free clock would load what the registers hold.
   // verilator lint_off SYNCASYNCNET
   response_closed_holds : assert property (
     @(posedge pclk) disable iff (!presetn)
     !response_load |-> apb_pready && (apb_prdata == '0) && !apb_pslverr
   );
+
+  // The saturation flag loads only at edges where the status flags gate is open.
+  flags_closed_holds : assert property (
+    @(posedge pclk) disable iff (!presetn)
+    !(status_load || write_status) |-> (((status_load && status_saturated)
+                                         || (out_saturated && !(write_status && apb_pwdata[2]))) == out_saturated)
+  );
   // verilator lint_on SYNCASYNCNET
 
 endmodule
diff -ruN a/rtl/ric_config_sync.sv b/rtl/ric_config_sync.sv
--- a/rtl/ric_config_sync.sv
+++ b/rtl/ric_config_sync.sv
@@ -10,6 +10,7 @@
   input  logic                 config_request,
   input  logic                 status_request,
   input  ric_pkg::ric_status_t core_status,
+  input  logic                 saturation_event,
   output logic                 status_taken,
   output ric_pkg::ric_config_t pending_config,
 
@@ -18,6 +19,7 @@
   input  logic                 config_commit,
   output ric_pkg::ric_status_t status_value,
   output logic                 status_is_new,
+  output logic                 status_saturated,
   output logic                 status_load
 );
 
@@ -29,6 +31,7 @@
   // CORE SIDE STATE
   logic                  config_wanted;       // set at reset exit
   logic                  status_wanted;
+  logic                  saturation_wanted;   // a clipped output beat since the last start
   logic [GUARD_BITS-1:0] guard_count;
   logic                  transfer_loaded;     // status loaded, request rises next cycle
   logic                  request;             // to the APB side
@@ -48,6 +51,7 @@
   // Only the handshake loads them and neither reset clears them, so a reset of one side can't mix old and new bits.
   ric_pkg::ric_status_t  status_transfer;
   logic                  status_transfer_new;
+  logic                  saturation_transfer;
   ric_pkg::ric_config_t  config_transfer;
   logic                  config_transfer_commit;
 
@@ -56,7 +60,7 @@
                && !request
                && !acknowledge_synced
                && guard_count == '0
-               && (config_wanted || status_wanted);
+               && (config_wanted || status_wanted || saturation_wanted);
   assign finish = request && acknowledge_synced;
   assign pending_load = finish && request_config && config_transfer_commit;
   assign status_taken = start;
@@ -69,7 +73,7 @@
   logic clk_guard;
 
   assign control_load = start || transfer_loaded || request || acknowledge_synced
-                     || config_request || status_request;
+                     || config_request || status_request || saturation_event;
 
   ric_clock_gate u_guard_gate (
     .clk       (clk_core),
@@ -97,12 +101,15 @@
     if (!rst_core_n) begin
       config_wanted <= 1'b1;
       status_wanted <= 1'b0;
+      saturation_wanted <= 1'b0;
     end else if (start) begin
       config_wanted <= 1'b0;
       status_wanted <= 1'b0;
+      saturation_wanted <= 1'b0;
     end else begin
       config_wanted <= config_wanted || config_request;
       status_wanted <= status_wanted || status_request;
+      saturation_wanted <= saturation_wanted || saturation_event;
     end
   end
 
@@ -144,6 +151,7 @@
   always_ff @(posedge clk_status_transfer) begin
     status_transfer <= core_status;
     status_transfer_new <= status_wanted || status_request;
+    saturation_transfer <= saturation_wanted || saturation_event;
   end
 
   // PENDING CONFIGURATION
@@ -219,6 +227,7 @@
 
   assign status_value = status_transfer;
   assign status_is_new = status_transfer_new;
+  assign status_saturated = saturation_transfer;
 
   // GATE CHECKS
   // While a control gate is closed the free clock would load what the registers hold.
@@ -228,6 +237,7 @@
     !control_load |-> !transfer_loaded && !request
                       && ((config_wanted || config_request) == config_wanted)
                       && ((status_wanted || status_request) == status_wanted)
+                      && ((saturation_wanted || saturation_event) == saturation_wanted)
   );
 
   answer_closed_holds : assert property (
diff -ruN a/rtl/ric_subtract.sv b/rtl/ric_subtract.sv
--- a/rtl/ric_subtract.sv
+++ b/rtl/ric_subtract.sv
@@ -21,7 +21,10 @@
   // OUTPUT STREAM
   output logic        m_axis_tvalid,
   output logic [31:0] m_axis_tdata,
-  output logic        m_axis_tlast
+  output logic        m_axis_tlast,
+
+  // SATURATION FLAG
+  output logic        saturated_beat   // the output register loads a clipped beat at this edge
 );
 
   logic        clk_gated;
@@ -134,6 +137,10 @@
     return value[17] ? 16'h8000 : 16'h7fff;
   endfunction
 
+  function automatic logic clipped(input logic [17:0] value);
+    return !((value[17:15] == 3'b000) || (value[17:15] == 3'b111));
+  endfunction
+
   // OUTPUT REGISTER
   // The difference is stable from phase 3 to phase 2 of the next slot, and the beat is loaded in
   // the cycle before its phase.
@@ -159,4 +166,7 @@
   assign m_axis_tdata = {subtract_output_im_q, subtract_output_re_q};
   assign m_axis_tlast = subtract_output_last_q;
 
+  // In bypass the difference is the raw sample times 16, which always fits, so only the subtraction clips.
+  assign saturated_beat = output_load && (clipped(subtract_re_q) || clipped(subtract_im_q));
+
 endmodule
diff -ruN a/rtl/sunbird_ric.sv b/rtl/sunbird_ric.sv
--- a/rtl/sunbird_ric.sv
+++ b/rtl/sunbird_ric.sv
@@ -281,6 +281,8 @@
   ric_status_t status_value;
   logic        status_is_new;
   logic        status_load;
+  logic        saturated_beat;
+  logic        status_saturated;
 
   always_comb begin
     core_status = track_status;
@@ -296,12 +298,14 @@
     .config_request (config_request),
     .status_request (status_request),
     .core_status    (core_status),
+    .saturation_event (saturated_beat),
     .status_taken   (status_taken),
     .pending_config (pending_config),
     .config_set     (config_set),
     .config_commit  (config_commit),
     .status_value   (status_value),
     .status_is_new  (status_is_new),
+    .status_saturated (status_saturated),
     .status_load    (status_load)
   );
 
@@ -321,6 +325,7 @@
     .config_commit (config_commit),
     .status_value  (status_value),
     .status_is_new (status_is_new),
+    .status_saturated (status_saturated),
     .status_load   (status_load),
     .test_request        (test_request),
     .test_select         (test_select),
@@ -510,7 +515,8 @@
     .estimate_im    (estimate_im),
     .m_axis_tvalid  (m_axis_tvalid),
     .m_axis_tdata   (m_axis_tdata),
-    .m_axis_tlast   (m_axis_tlast)
+    .m_axis_tlast   (m_axis_tlast),
+    .saturated_beat (saturated_beat)
   );
 
   // SCAN
