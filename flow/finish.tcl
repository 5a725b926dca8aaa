# DESIGN
read_db $::env(FLOW_DIR)/7_antenna.odb

set reports $::env(FLOW_DIR)/reports

# FILL
# Plain fill cells only, because the kit's decap cells break the Metal1 spacing rule beside some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
# The fill is checked against the routed wires once more, because sign-off allows no marker.
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# CHECKPOINT
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v
