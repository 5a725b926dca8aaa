# DESIGN
read_db $::env(FLOW_DIR)/1_floorplan.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
# The scan twin has two more pins, so the flop is replaced by a new instance of the same name. This must happen
# before the power grid exists, because replacing cells under the grid crashes on this kit.
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  set twin($plain) [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists twin($plain)]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin($plain) "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm SCE] eq "NULL"} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped, [llength $flops] scan flops"

# FIRST PLACEMENT
global_placement -skip_io -density $::env(SCAN_PLACE_DENSITY)

# CLOCK DOMAINS
# Clock port of each flop
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie {inst} {
  return [expr {[lsearch -exact $::env(TIE_CELLS) [[$inst getMaster] getName]] >= 0}]
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach flop $flops {
  set domain($flop) [clock_port [$flop findITerm CLK]]
}

# A chain must not end on the first stage of a synchronizer, whose D comes from another clock domain or, in a reset
# synchronizer, from a tie cell.
proc first_sync_stage {flop} {
  global domain
  set driver [driver_of [[$flop findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[is_tie $source] || ([info exists domain($source)] && $domain($source) ne $domain($flop))}]
}

# CHAIN ORDER
# The flops of a clock are cut into chains of equal length by their x position. Each chain runs up its strip in
# bands of four rows, west to east and back, and ends on the last flop in that order that is no synchronizer stage.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock count
  set members {}
  foreach flop $flops {
    if {$domain($flop) eq $clock} {
      lappend members [list $flop {*}[center $flop]]
    }
  }
  if {[llength $members] < $count} {
    error "scan: $clock has [llength $members] flops for $count chains"
  }
  set members [lsort -integer -index 1 $members]
  for {set i 0} {$i < $count} {incr i} {
    set strip {}
    set first [expr {$i * [llength $members] / $count}]
    set last [expr {($i + 1) * [llength $members] / $count - 1}]
    foreach member [lrange $members $first $last] {
      lassign $member flop x y
      set row [expr {$y / $band}]
      lappend strip [list $flop $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $strip]] {lindex $member 0}]
    for {set k [expr {[llength $order] - 1}]} {$k >= 0 && [first_sync_stage [lindex $order $k]]} {incr k -1} {}
    if {$k < 0} {
      error "scan: every flop of a $clock chain is a synchronizer stage"
    }
    lappend chains [list $clock [concat [lreplace $order $k $k] [list [lindex $order $k]]]]
  }
}

# STITCHING
# The scan outputs leave synthesis driven by a constant, most often through a port buffer. That buffer, or a new
# one where the tie cell drives the port directly, takes the end of the chain.
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set out_buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $scan_out]
  if {$driver ne "" && ![is_tie [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
  }
  puts $report "chain $index clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr index
}
close $report

# Unused tie cells
foreach inst [$block getInsts] {
  if {![is_tie $inst]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# SCAN ENABLE TREE
# This tree serves only until the cells are legal, since placement moves its loads and then builds it again.
source [file join [file dirname [info script]] buffer_tree.tcl]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
foreach flop $flops {
  [$flop findITerm SCE] connect $enable_net
}
lassign [buffer_tree $enable_net SCE [$db findMaster $::env(SCAN_ENABLE_BUFFER)] $::env(SCAN_ENABLE_FANOUT) scan_enable] \
  sinks buffers levels
puts "scan: [llength $chains] chains, scan enable to $sinks pins through $buffers buffers in $levels levels"

# CHECKPOINT
write_db $::env(FLOW_DIR)/2_scan.odb
write_def $::env(FLOW_DIR)/2_scan.def
