# DESIGN
read_db $::env(FLOW_DIR)/5_cts.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
source [file join [file dirname [info script]] spare_hold.tcl]
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Hold into the memories keeps the wider uncertainty of the clock tree step.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend memory_clock_pins $pin
      }
    }
  }
}
set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins

# CAPACITY
# Metal2 gives up most of its tracks here, because the cells' pins and the memories' pins crowd it and detailed
# routing slows down where its global routes are dense.
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns > $reports/global_route_slack_before_repair.rpt
report_tns >> $reports/global_route_slack_before_repair.rpt
report_worst_slack -min >> $reports/global_route_slack_before_repair.rpt
report_tns -min >> $reports/global_route_slack_before_repair.rpt

# REPAIR ON GLOBAL ROUTES
# Slew keeps a margin here, because extraction of the routed wires lengthened a few edges that the estimates put
# right at the limit, and sign-off's slow corner takes the rules' capacitance times 1.12. At a margin of 10% two
# scan and data nets of the first gated layout still reached 0.74 ns there, and at 20% one multiplier tree net
# of the next layout reached 0.703 ns. At 30% the enable of the engine's output gate, one buffer driving 1.4 mm
# from the gate's flush counter in the engine's first column, reached 0.705 ns, so nets longer than any that met
# the limit get repeaters by length as well. At 800 um the repeaters cost the engine's gate enables 0.3 ns.
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
repair_timing -skip_pin_swap -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
detailed_placement_spares_held
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt
global_connect
estimate_parasitics -global_routing

# REPORTS
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_design_area

# CHECKPOINT
write_db $::env(FLOW_DIR)/6_global_route.odb
write_def $::env(FLOW_DIR)/6_global_route.def
write_guides $::env(FLOW_DIR)/6_global_route.guide
