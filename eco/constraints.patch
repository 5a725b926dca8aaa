diff -ruN a/flow/sunbird_ric_common.sdc b/flow/sunbird_ric_common.sdc
--- a/flow/sunbird_ric_common.sdc
+++ b/flow/sunbird_ric_common.sdc
@@ -90,11 +90,12 @@
 set_false_path -hold -from [get_clocks clk_core] -to $synchronizer_inputs
 
 # Handshake transfer registers: each is loaded one sender clock before its request or acknowledge rises and is
-# read only after that has passed its synchronizer. The bound keeps the data ahead of its qualifier.
+# read only after that has passed its synchronizer. The bound keeps the data ahead of its qualifier. The
+# saturation mark of release 1.3 is loaded and read with the status transfer register.
 set config_transfer [get_cells {*.config_transfer*}]
 set_max_delay 5.0 -ignore_clock_latency -from $config_transfer -to [get_clocks clk_core]
 set_false_path -hold -from $config_transfer -to [get_clocks clk_core]
-set status_transfer [get_cells {*.status_transfer*}]
+set status_transfer [get_cells {*.status_transfer* *.saturation_transfer*}]
 set_max_delay 5.0 -ignore_clock_latency -from $status_transfer -to [get_clocks pclk]
 set_false_path -hold -from $status_transfer -to [get_clocks pclk]
 
