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
source [file join [file dirname [info script]] buffer_tree.tcl]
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

# REGISTER TREE TOP LEVEL
# The register tree starts with an inverter beside the clock port, which drives a trunk to the centre of the band.
# From there an H of equal arms reaches a tap at the centre of each column group, and one more arm of the same
# length reaches the tracker and control area north of the west arm. Every path from the port to a tap passes the
# same three inverters, the same small buffer at the tap's input and the same length of wire, so the taps differ
# only by their loads. The small input buffer keeps the arm's load the same when delay is added behind it. The
# floorplan note derives the points and cells.
proc clock_cell {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    } else {
      [$inst findITerm [$mterm getName]] connect $input
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($south_top + $north_bottom) / 2}]
set group_width [expr {([$core xMax] - [$core xMin]) / $::env(CTS_COLUMN_GROUPS)}]
set arm [expr {$group_width}]
set branch [expr {$group_width / 2}]
puts [format "cts: band centre %.1f %.1f um, arms %.1f um, branches %.1f um" [expr {double($centre_x) / $dbu}] \
  [expr {double($centre_y) / $dbu}] [expr {double($arm) / $dbu}] [expr {double($branch) / $dbu}]]

set register_clock_net [[$block findBTerm $::env(MEMORY_CLOCK)] getNet]
set top_master [$db findMaster $::env(CTS_TOP_CELL)]
set tap_input_master [$db findMaster [lindex $::env(CTS_TAP_INPUT_CELLS) 0]]
set port_box [[$block findBTerm $::env(MEMORY_CLOCK)] getBBox]
set root_x [expr {[$port_box xMin] - round(10 * $dbu)}]
set root_y [expr {[$port_box yMin] - round(20 * $dbu)}]
set trunk [clock_cell $top_master clock_top_root $root_x $root_y $register_clock_net]
set centre [clock_cell $top_master clock_top_centre $centre_x $centre_y $trunk]
set west [clock_cell $top_master clock_top_west [expr {$centre_x - $arm}] $centre_y $centre]
set east [clock_cell $top_master clock_top_east [expr {$centre_x + $arm}] $centre_y $centre]
set taps [dict create]
set index 0
foreach {node x y} [list $west [expr {$centre_x - $arm - $branch}] $centre_y \
                         $west [expr {$centre_x - $arm + $branch}] $centre_y \
                         $east [expr {$centre_x + $arm - $branch}] $centre_y \
                         $east [expr {$centre_x + $arm + $branch}] $centre_y \
                         $west [expr {$centre_x - $arm}] [expr {$centre_y + $branch}]] {
  set input [clock_cell $tap_input_master clock_top_input_$index $x $y $node]
  dict set taps [clock_cell $top_master clock_top_tap_$index $x $y $input] [list $x $y]
  incr index
}

# SINKS TO TAPS
# Each clock gate hangs on the tap nearest the centre of its registers, and each ungated register on its own
# nearest tap.
proc nearest_tap {taps x y} {
  set best ""
  set distance 0
  dict for {net point} $taps {
    lassign $point tap_x tap_y
    set d [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  return $best
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set tap_gates [dict create]
set tap_registers [dict create]
foreach iterm [$register_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match clock_top_* [$inst getName]]} {
    continue
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $::env(CTS_CLOCK_GATE)} {
    set gated [[$inst findITerm GCLK] getNet]
    lassign [centre_of [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]] x y
    set tap [nearest_tap $taps $x $y]
    $iterm connect $tap
    dict incr tap_gates [$tap getName]
  } else {
    lassign [centre_of [list $iterm]] x y
    dict lappend tap_registers [nearest_tap $taps $x $y] [list $iterm $x $y]
  }
}
dict for {name count} $tap_gates {
  set registers [expr {[dict exists $tap_registers [$block findNet $name]] ? \
    [llength [dict get $tap_registers [$block findNet $name]]] : 0}]
  puts "cts: $name takes $count gates and $registers ungated registers"
}

# TREES BELOW THE TAPS
# The tree builder builds from clock sources and balances through the clock gates, so for the build each tap
# becomes the source of a clock of its own, and clk_core leaves the port. The pclk tree is built in the same run
# from its port. The constraints are read again once the trees stand.
delete_clock [get_clocks $::env(MEMORY_CLOCK)]
set tap_clocks {}
foreach net [dict keys $taps] {
  set name [[[$net getFirstOutput] getInst] getName]
  create_clock -name $name -period $::env(CORE_PERIOD) [get_pins $name/Y]
  lappend tap_clocks $name
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_CELLS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_slew $::env(CTS_MAX_SLEW)
delete_clock [get_clocks $tap_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# UNGATED REGISTERS
# The ungated registers of each tap stand in clusters of the leaf size, each behind its own leaf buffer, and a
# buffer on the tap drives the clusters, through a small tree of buffers clustered by position where there are
# more than a leaf's worth. Delay in front of each leaf buffer later brings its cluster to the mean arrival.
proc clock_distribution {net items masters fanout prefix} {
  set count 0
  set level 0
  while {[llength $items] > $fanout} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    foreach group [clusters $items $fanout] {
      lassign [centre_of [lmap item $group {lindex $item 0}]] x y
      lappend next [new_buffer $master $prefix $count $group $x $y]
      incr count
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  return $count
}

set leaf_master [$db findMaster $::env(CTS_UNGATED_LEAF_CELL)]
set distribution_masters [lmap name $::env(CTS_DISTRIBUTION_CELLS) {$db findMaster $name}]
set ungated_leaves {}
set index 0
dict for {tap_net registers} $tap_registers {
  set leaves {}
  foreach group [clusters $registers $::env(CTS_CLUSTER_SIZE)] {
    lassign [centre_of [lmap item $group {lindex $item 0}]] x y
    set item [new_buffer $leaf_master clock_ungated_$index [llength $leaves] $group $x $y]
    lappend leaves $item
    lappend ungated_leaves [[lindex $item 0] getInst]
  }
  set root_net [odb::dbNet_create $block clock_ungated_root_$index]
  set cells [clock_distribution $root_net $leaves $distribution_masters $::env(CTS_CLUSTER_SIZE) clock_ungated_tree_$index]
  set tap [[$tap_net getFirstOutput] getInst]
  set box [$tap getBBox]
  set root [odb::dbInst_create $block [lindex $distribution_masters end] clock_ungated_root_buffer_$index]
  [$root findITerm A] connect $tap_net
  [$root findITerm X] connect $root_net
  $root setLocation [$box xMin] [$box yMin]
  $root setPlacementStatus PLACED
  puts "cts: [$tap getName] drives [llength $registers] ungated registers in [llength $leaves] clusters through [expr {$cells + 1}] buffers"
  incr index
}
foreach net [$block getNets] {
  if {[string match clock_ungated_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

proc clock_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend pins "[$inst getName]/CLK"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Largest cell of delay, from a list of CELL:DELAY longest first, that fits into gap with at most overshoot
proc delay_cell {cells gap overshoot} {
  foreach item $cells {
    lassign [split $item :] name delay
    if {$gap >= $delay - $overshoot} {
      return [list $name $delay]
    }
  }
  return {}
}

# DELAY BELOW THE GATES
# The builder balances a small gate against the large ones with a chain of buffers in front of the gate, and that
# chain switches while the gate is closed too. Each such chain is taken out, and its delay goes back behind the
# gate instead, where it switches only while the gate is open, as long as the gate's enable keeps
# CTS_GATE_SLACK_MARGIN of setup slack beyond it. Otherwise, and where a gate's own tree is too short, the delay goes
# back in front as delay cells. Each gate keeps the mean register arrival that the builder gave it.
estimate_parasitics -placement
set aims [dict create]
set removed 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CTS_CLOCK_GATE)} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set pins [clock_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set chain {}
  while {[llength [$net getITerms]] == 2} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clock_top_* [$driver getName]] || ![is_buffer $driver]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  dict set aims [$inst getName] [mean_arrival $pins]
  $clock disconnect
  foreach cell $chain {
    set output [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
  }
  $clock connect $net
}
puts "cts: [dict size $aims] gates lose $removed buffers of delay in front"

set pad_count 0
set pads_behind 0
for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set padded 0
  dict for {name aim} $aims {
    set gap [expr {$aim - [mean_arrival [clock_registers [[[$block findInst $name] findITerm GCLK] getNet]]]}]
    set behind [delay_cell $::env(CTS_PAD_CELLS_BEHIND) $gap $::env(CTS_PAD_OVERSHOOT)]
    set front [delay_cell $::env(CTS_PAD_CELLS_FRONT) $gap $::env(CTS_PAD_OVERSHOOT)]
    if {$front eq ""} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {$behind ne "" && \
        [get_property [get_pins $name/GATE] slack_max] - [lindex $behind 1] > $::env(CTS_GATE_SLACK_MARGIN)} {
      insert_buffer -net [get_name [get_nets -of_objects [get_pins $name/GCLK]]] -buffer_cell [lindex $behind 0] \
        -buffer_name clock_delay_$pad_count -net_name clock_delay_$pad_count -location $location
      incr pads_behind
    } else {
      insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell [lindex $front 0] \
        -buffer_name clock_delay_$pad_count -net_name clock_delay_$pad_count -location $location
    }
    incr pad_count
    incr padded
  }
  if {$padded == 0} {
    break
  }
}
puts "cts: $pad_count cells of delay put back, $pads_behind of them behind the gates"
estimate_parasitics -placement
dict for {name aim} $aims {
  set mean [mean_arrival [clock_registers [[[$block findInst $name] findITerm GCLK] getNet]]]
  puts [format "cts: %-56s aim %.3f ns, mean %.3f ns" $name $aim $mean]
}

# TAPS IN STEP
# Each tap's tree ends at its own latency, set by its slowest gate. Each round puts one buffer in front of the tap
# inverter of every tap whose mean gated register arrival at the slow corner lies before the latest tap's by at least a
# buffer's delay less CTS_PAD_OVERSHOOT. The latest tap is taken once, before the first round. A slower cell at
# the tap's input then takes up what is left, where that brings the tap nearer to the latest.
proc tap_means {tap_pins} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {tap pins} $tap_pins {
    dict set means $tap [mean_arrival $pins]
  }
  return $means
}

set gated_pins {}
set is_gated [dict create]
foreach inst $clock_gates {
  if {[get_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne $::env(MEMORY_CLOCK)} {
    continue
  }
  foreach pin [clock_registers [[$inst findITerm GCLK] getNet]] {
    lappend gated_pins $pin
    dict set is_gated $pin 1
  }
}
set tap_pins [dict create]
foreach net [dict keys $taps] {
  dict set tap_pins [[[$net getFirstOutput] getInst] getName] \
    [lmap pin [clock_registers $net] {expr {[dict exists $is_gated $pin] ? $pin : [continue]}}]
}
set means [tap_means $tap_pins]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set tap_pads 0
for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
  set padded 0
  dict for {tap mean} $means {
    if {[delay_cell $::env(CTS_TAP_PAD_CELLS) [expr {$latest - $mean}] $::env(CTS_PAD_OVERSHOOT)] eq ""} {
      continue
    }
    set cell [lindex [delay_cell $::env(CTS_TAP_PAD_CELLS) [expr {$latest - $mean}] $::env(CTS_PAD_OVERSHOOT)] 0]
    set box [[$block findInst $tap] getBBox]
    insert_buffer -load_pins [get_pins $tap/A] -buffer_cell $cell -buffer_name ${tap}_delay_$tap_pads \
      -net_name ${tap}_delay_$tap_pads -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr tap_pads
    incr padded
  }
  set means [tap_means $tap_pins]
  if {$padded == 0} {
    break
  }
}
puts "cts: $tap_pads buffers put in front of the taps"

foreach name [lrange $::env(CTS_TAP_INPUT_CELLS) 1 end] {
  set master [$db findMaster $name]
  set swapped {}
  dict for {tap mean} $means {
    if {$latest - $mean > $::env(CTS_TAP_TOLERANCE)} {
      set input [$block findInst [string map {_tap_ _input_} $tap]]
      lappend swapped [list $tap $input [$input getMaster]]
      $input swapMaster $master
    }
  }
  set means [tap_means $tap_pins]
  foreach item $swapped {
    lassign $item tap input old
    if {[dict get $means $tap] > $latest + $::env(CTS_TAP_TOLERANCE)} {
      $input swapMaster $old
    } else {
      puts [format "cts: %s takes %s, mean %.3f ns against %.3f ns" [$input getName] $name [dict get $means $tap] $latest]
    }
  }
  set means [tap_means $tap_pins]
}
dict for {tap mean} $means {
  puts [format "cts: %s mean register arrival %.3f ns at the slow corner" $tap $mean]
}

# UNGATED CLUSTERS IN STEP
# Each cluster of ungated registers gets cells of delay in front of its leaf buffer, each the longest that keeps
# the cluster's mean within CTS_PAD_OVERSHOOT of the mean arrival of the gated registers.
set trimmed 0
for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set mean [mean_arrival $gated_pins]
  set padded 0
  foreach leaf $ungated_leaves {
    set gap [expr {$mean - [mean_arrival [clock_registers [[$leaf findITerm X] getNet]]]}]
    set cell [delay_cell $::env(CTS_PAD_CELLS_FRONT) $gap $::env(CTS_PAD_OVERSHOOT)]
    if {$cell eq ""} {
      continue
    }
    insert_buffer -load_pins [get_pins [$leaf getName]/A] -buffer_cell [lindex $cell 0] \
      -buffer_name clock_trim_$trimmed -net_name clock_trim_$trimmed
    incr trimmed
    incr padded
  }
  if {$padded == 0} {
    break
  }
}
puts [format "cts: %d cells of delay in front of the ungated clusters, mean gated arrival %.3f ns" $trimmed $mean]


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
set memory_root [odb::dbInst_create $block [$db findMaster $::env(MEMORY_CLOCK_ROOT_BUFFER)] memory_clock_root_buffer]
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

# LONG CLOCK WIRES
# The trunk, the H and the memory branches run on Metal4 and Metal5, whose wires have a quarter of the resistance of
# the lower layers. Repair keeps its hands off these cells, whose sizes the floorplan note derives.
set long_nets [concat [get_nets clock_top_*] [get_nets memory_clock_*]]
set_net_routing -layers $::env(CTS_TOP_LAYERS) $long_nets
set_dont_touch $long_nets
set_dont_touch [concat [get_cells clock_top_*] [get_cells memory_clock_*]]
puts "cts: [llength $long_nets] long clock nets on $::env(CTS_TOP_LAYERS)"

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
