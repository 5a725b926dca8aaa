# DESIGN
read_db $::env(FLOW_DIR)/4_place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
source [file join [file dirname [info script]] spare_hold.tcl]
# Estimates follow the extraction rules, since the platform's wire values gave some routed nets half the load
# and slew that extraction finds.
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports

# MEMORY CLOCK PINS
# The memories leave the register tree and get a branch of their own from the root once it is built, so that
# their clock arrives ahead of the registers that capture DOUT and of those that launch into their inputs.
set memory_clock_net [[$block findBTerm $::env(MEMORY_CLOCK)] getNet]
set memory_pins [dict create]
foreach iterm [$memory_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend memory_pins $inst $iterm
    $iterm disconnect
  }
}

# CLOCK TREES
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# MEMORY BRANCHES
# The memories hang on a small tree of their own from a buffer beside the clock port. Each branch runs south from
# the port and then along the band to a last buffer at the memory's clock pins, with a repeater every reach on the
# way. Repeaters are shared where branches run together, so the south row has one trunk. The branches keep to the
# band, because a straight line from the north-west corner would cross the north row of memories.
proc memory_branch {root_net pins master reach taps} {
  set block [ord::get_db_block]
  set box [[$root_net getFirstOutput] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set x1 0
  set y1 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x1 [expr {$x1 + ([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {$y1 + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x1 [expr {$x1 / [llength $pins]}]
  set y1 [expr {$y1 / [llength $pins]}]

  set down [expr {abs($y1 - $y0)}]
  set length [expr {$down + abs($x1 - $x0)}]
  set steps [expr {max(1, round(double($length) / $reach))}]
  set net $root_net
  for {set k 1} {$k <= $steps} {incr k} {
    set run [expr {$k < $steps ? $k * $reach : $length}]
    if {$run <= $down} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $run : -$run)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? $run - $down : $down - $run)}]
      set y $y1
    }
    if {[dict exists $taps $x,$y]} {
      set net [dict get $taps $x,$y]
      continue
    }
    set index [dict size $taps]
    set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$index"]
    set next [odb::dbNet_create $block "memory_clock_$index"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set taps $x,$y $next
    set net $next
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  return $taps
}

set memory_master [$db findMaster $::env(MEMORY_CLOCK_BUFFER)]
set memory_root [odb::dbInst_create $block $memory_master memory_clock_root_buffer]
set memory_root_net [odb::dbNet_create $block memory_clock_trunk]
$memory_root_net setSigType CLOCK
[$memory_root findITerm A] connect $memory_clock_net
[$memory_root findITerm X] connect $memory_root_net
set port_box [[$block findBTerm $::env(MEMORY_CLOCK)] getBBox]
$memory_root setLocation [$port_box xMin] [expr {[$port_box yMin] - round(20 * $dbu)}]
$memory_root setPlacementStatus PLACED

set reach [expr {round($::env(MEMORY_CLOCK_REACH) * $dbu)}]
set taps [dict create]
foreach inst [lsort [dict keys $memory_pins]] {
  set taps [memory_branch $memory_root_net [dict get $memory_pins $inst] $memory_master $reach $taps]
}
puts "cts: [dict size $memory_pins] memories clocked through [dict size $taps] buffers below the root"

# TREE ROOT AT THE PORT
# The port is driven from outside by a small buffer, so its own net must stay short. The tree builder put its
# root buffer 600 um from the port on the first gated netlist, and that wire made the memory branch 0.1 ns later
# at the slow corner. The root buffers of the register tree stand beside the memory root instead, and their own
# strong outputs drive the long wires.
set offset 0
foreach iterm [$memory_clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $memory_root || [$iterm isOutputSignal]} {
    continue
  }
  incr offset [expr {round(10 * $dbu)}]
  $inst setLocation [expr {[$port_box xMin] - $offset}] [expr {[$port_box yMin] - round(20 * $dbu)}]
  $inst setPlacementStatus PLACED
  puts "cts: [$inst getName] moved beside the clock port"
}

# PCLK PORT BUFFER
# The tree builder leaves the roots of the pclk tree where its registers are, 475 to 674 um from the port. The
# SoC's driver then sees that wire behind the block's pin, which a timing model lumps into a pin load, so flat
# timing and the models differed by 24 ps. A strong buffer beside the port drives the long wires instead.
set apb_port [$block findBTerm $::env(APB_CLOCK)]
set apb_box [$apb_port getBBox]
set apb_location [list [expr {double([$apb_box xMin]) / $dbu}] [expr {double([$apb_box yMin]) / $dbu - 20.0}]]
set apb_inserted [insert_buffer -net [[$apb_port getNet] getName] -buffer_cell $::env(APB_CLOCK_BUFFER) \
  -buffer_name "$::env(APB_CLOCK)_port_buffer" -net_name "$::env(APB_CLOCK)_root" -location $apb_location]
set apb_buffer [$block findInst [get_full_name $apb_inserted]]
$apb_buffer setPlacementStatus PLACED
set apb_root [[$apb_buffer findITerm X] getNet]
$apb_root setSigType CLOCK
puts "cts: [$apb_buffer getName] beside the $::env(APB_CLOCK) port drives [expr {[llength [$apb_root getITerms]] - 1}] pins"

# SMALL GATED CLOCKS
# The tree builder leaves a gated clock of a few registers unbuffered, and sign-off wants a tree on every clock.
# Each such gate output gets one buffer, which also keeps the gate's own load small.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_CLOCK_GATE)} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set unbuffered 0
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr unbuffered
    }
  }
  if {$unbuffered == 0} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  insert_buffer -net [$gated getName] -buffer_cell $::env(CTS_SMALL_CLOCK_BUFFER) -buffer_name ${name}_clkbuf \
    -net_name ${name}_gclk
  puts "cts: [$inst getName] drives $unbuffered registers, now through one buffer"
}

# TEST PIN TREES
# The tree builder moves each clock gate to the middle of its registers, which left the SCE pin of one gate
# 1,200 um from its scan_en leaf buffer. Repair leaves alone the nets that case analysis holds constant, so the
# trees of the test pins are built again from the new positions, as placement builds them. They are then kept
# from repair, which does not take an inverted copy of a port for a constant and, once the global-route repair
# also buffered by length, resized the roots of the port trees down to buf_1.
source [file join [file dirname [info script]] buffer_tree.tcl]
set test_buffers [lmap name $::env(TEST_TREE_BUFFERS) {$db findMaster $name}]
foreach spec $::env(TEST_TREES) {
  lassign [split $spec :] port pin
  set net [[$block findBTerm $port] getNet]
  set copies [inverted_copies $net]
  lassign [buffer_tree $net $pin $test_buffers $::env(TEST_TREE_FANOUT) "${port}_rebuilt_tree" $::env(TEST_TREE_REACH)] \
    sinks buffers levels
  puts "cts: $port to $sinks pins through $buffers buffers in $levels levels"
  set_dont_touch [concat [get_nets -quiet "${port}_rebuilt_tree_*"] [get_nets [$net getName]]]
  set_dont_touch [get_cells -quiet "${port}_rebuilt_tree_buffer_*"]
  set index 0
  foreach copy $copies {
    lassign [buffer_tree $copy * $test_buffers $::env(TEST_TREE_FANOUT) "${port}_inverted_rebuilt_tree_$index" \
      $::env(TEST_TREE_REACH)] sinks buffers levels
    puts "cts: inverted $port to $sinks pins through $buffers buffers in $levels levels"
    set held [get_nets -quiet "${port}_inverted_rebuilt_tree_${index}_*"]
    set_dont_touch [concat $held [get_nets [$copy getName]]]
    set_dont_touch [get_cells -quiet "${port}_inverted_rebuilt_tree_${index}_buffer_*"]
    incr index
  }
}
detailed_placement_spares_held

# TIMING REPAIR
# The SDC is read again with the tree in place, so that clocks are propagated and the port delays follow the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Hold into the memories is repaired against a wider uncertainty on their clock pins. Their hold times reach
# 1.4 ns at the slow corner, so any shift of the register tree after extraction falls on these paths, and with
# the plain margin the first routed run missed one by 8 ps.
set memory_clock_pins {}
foreach inst [dict keys $memory_pins] {
  foreach iterm [dict get $memory_pins $inst] {
    lappend memory_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins
estimate_parasitics -placement
report_wns > $reports/cts_slack_before_repair.rpt
report_tns >> $reports/cts_slack_before_repair.rpt
report_worst_slack -min >> $reports/cts_slack_before_repair.rpt
report_tns -min >> $reports/cts_slack_before_repair.rpt

# Repair keeps the logic as synthesis built it (no pin swaps or rebuilt cones), so that the layout netlist stays
# easy to prove equal to the RTL. Repair of slew and load runs again afterwards, because timing repair downsizes
# drivers of paths that meet.
repair_design
repair_timing -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design
detailed_placement_spares_held
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_cts -out_file $reports/cts_tree.rpt
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_design_area

# CHECKPOINT
write_db $::env(FLOW_DIR)/5_cts.odb
write_def $::env(FLOW_DIR)/5_cts.def
write_verilog $::env(FLOW_DIR)/5_cts.v
