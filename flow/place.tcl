# DESIGN
read_db $::env(FLOW_DIR)/3_power_grid.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The first pass is not timing driven, because timing-driven placement may buffer a memory output ahead of the
# register that must capture it at the pin.
global_placement -routability_driven -density $::env(PLACE_DENSITY)

# BIT SLICES
# This pass keeps none of the buffers that timing-driven placement tries, because it strings resets into chains.
source [file join [file dirname [info script]] bitslice.tcl]
global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# RESET TREES
source [file join [file dirname [info script]] buffer_tree.tcl]
set block [ord::get_db_block]
set roots [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || [lsearch -exact $::env(TIE_CELLS) [[[$driver getInst] getMaster] getName]] < 0} {
    dict set roots $net 1
  }
}
set reset_buffer [[ord::get_db] findMaster $::env(RESET_TREE_BUFFER)]
foreach net [dict keys $roots] {
  lassign [buffer_tree $net RESET_B $reset_buffer $::env(RESET_TREE_FANOUT) "reset_[$net getId]"] sinks buffers levels
  puts "place: reset [$net getName] to $sinks pins through $buffers buffers in $levels levels"
}

# PORT BUFFERS
# Ports held by case analysis get none here, and clocks get theirs from the tree.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement

# TEST PIN TREES
# Repair leaves alone the nets that case analysis holds constant, which are scan_en and test_mode in both modes,
# and placement has moved their loads since the scan step. Their trees are therefore built again from the legal
# positions, with repeaters where a load lies far from its port. An inverted copy of a test port, such as the one
# that holds the memories idle in shift, is constant as well and gets a tree of its own.
set db [ord::get_db]
set test_buffers [lmap name $::env(TEST_TREE_BUFFERS) {$db findMaster $name}]
foreach spec $::env(TEST_TREES) {
  lassign [split $spec :] port pin
  set net [[$block findBTerm $port] getNet]
  puts "place: $port, [fold_double_inversions $net] inverter pairs removed"
  set copies [inverted_copies $net]
  lassign [buffer_tree $net $pin $test_buffers $::env(TEST_TREE_FANOUT) "${port}_tree" $::env(TEST_TREE_REACH)] \
    sinks buffers levels
  puts "place: $port to $sinks pins through $buffers buffers in $levels levels"
  set index 0
  foreach copy $copies {
    lassign [buffer_tree $copy * $test_buffers $::env(TEST_TREE_FANOUT) "${port}_inverted_tree_$index" \
      $::env(TEST_TREE_REACH)] sinks buffers levels
    puts "place: inverted $port to $sinks pins through $buffers buffers in $levels levels"
    incr index
  }
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# CHECKPOINT
write_db $::env(FLOW_DIR)/4_place.odb
write_def $::env(FLOW_DIR)/4_place.def
write_verilog $::env(FLOW_DIR)/4_place.v
