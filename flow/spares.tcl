set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# CLUSTER CONTENT
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

set contents {}
set low_pins 0
set high_pins 0
set cluster_width 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend contents [list $kind $master $count]
  incr cluster_width [expr {$count * [$master getWidth]}]
  foreach pin [input_pins $master] {
    if {$pin in $::env(SPARE_TIE_HIGH_PINS)} {
      incr high_pins $count
    } else {
      incr low_pins $count
    }
  }
}

set fanout $::env(SPARE_TIE_FANOUT)
set ties {}
foreach {setting pins} [list SPARE_TIE_LOW $low_pins SPARE_TIE_HIGH $high_pins] {
  lassign [split $::env($setting) :] kind name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  set count [expr {($pins + $fanout - 1) / $fanout}]
  dict set ties $setting [list $kind $master $count]
  incr cluster_width [expr {$count * [$master getWidth]}]
}

# The cluster starts as a block of a few rows at its site, and detailed placement spreads it into the free sites
# around.
set rows_per_cluster $::env(SPARE_ROWS)
set footprint_width [expr {(($cluster_width / $rows_per_cluster + $site_width - 1) / $site_width) * $site_width}]
set footprint_height [expr {$rows_per_cluster * $row_height}]
set margin [expr {round($::env(SPARE_FIXED_MARGIN) * $dbu)}]

# CELL DENSITY
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set cell_area [dict create]
set row_area [dict create]
set fixed_boxes [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {([$box xCenter] - [$core xMin]) / $bin}]
  set j [expr {([$box yCenter] - [$core yMin]) / $bin}]
  dict incr cell_area $i,$j [expr {[$master getWidth] * [$master getHeight]}]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    dict lappend fixed_boxes $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
  set i0 [expr {([$box xMin] - [$core xMin]) / $bin}]
  set i1 [expr {([$box xMax] - 1 - [$core xMin]) / $bin}]
  set j [expr {([$box yCenter] - [$core yMin]) / $bin}]
  for {set i $i0} {$i <= $i1} {incr i} {
    set x0 [expr {max([$box xMin], [$core xMin] + $i * $bin)}]
    set x1 [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin)}]
    dict incr row_area $i,$j [expr {($x1 - $x0) * $row_height}]
  }
}

# Bins that are half rows or more, densest first
set ranked {}
dict for {key area} $row_area {
  if {2 * $area < $bin * $bin} {
    continue
  }
  set used [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
  lappend ranked [list $key [expr {double($used) / $area}]]
}
set ranked [lsort -real -decreasing -index 1 $ranked]

# CLUSTER SITES
# A site must lie on whole rows, clear of the memory keep-outs and of the fixed bit-slice registers by the margin.
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc site_is_clear {x y} {
  global segments footprint_width footprint_height row_height margin blockages fixed_boxes core bin rows_per_cluster
  for {set k 0} {$k < $rows_per_cluster} {incr k} {
    set row_y [expr {$y + $k * $row_height}]
    if {![dict exists $segments $row_y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $segments $row_y] {
      lassign $segment x0 x1
      if {$x0 <= $x && $x + $footprint_width <= $x1} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  set wide [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $footprint_width + $margin}] \
    [expr {$y + $footprint_height + $margin}]]
  foreach box $blockages {
    if {[overlaps $wide $box]} {
      return 0
    }
  }
  lassign $wide x0 y0 x1 y1
  for {set i [expr {($x0 - [$core xMin]) / $bin - 1}]} {$i <= ($x1 - [$core xMin]) / $bin + 1} {incr i} {
    for {set j [expr {($y0 - [$core yMin]) / $bin - 1}]} {$j <= ($y1 - [$core yMin]) / $bin + 1} {incr j} {
      if {![dict exists $fixed_boxes $i,$j]} {
        continue
      }
      foreach box [dict get $fixed_boxes $i,$j] {
        if {[overlaps $wide $box]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Nearest clear site to the middle of a bin, searched outwards as far as the next bin's middle
proc site_in_bin {i j} {
  global core bin row_height site_width footprint_width footprint_height
  set x_middle [expr {[$core xMin] + $i * $bin + ($bin - $footprint_width) / 2}]
  set y_middle [expr {[$core yMin] + $j * $bin + ($bin - $footprint_height) / 2}]
  set y_first [expr {[$core yMin] + (($y_middle - [$core yMin]) / $row_height) * $row_height}]
  set x_first [expr {[$core xMin] + (($x_middle - [$core xMin]) / $site_width) * $site_width}]
  set candidates {}
  for {set dy 0} {$dy <= $bin} {incr dy $row_height} {
    for {set dx 0} {$dx <= $bin} {incr dx [expr {4 * $site_width}]} {
      foreach sy [list 1 -1] {
        foreach sx [list 1 -1] {
          lappend candidates [list [expr {$x_first + $sx * $dx}] [expr {$y_first + $sy * $dy}] [expr {hypot($dx, $dy)}]]
        }
      }
    }
  }
  foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate x y
    if {[site_is_clear $x $y]} {
      return [list $x $y]
    }
  }
  return ""
}

set spacing [expr {$::env(SPARE_SPACING) * $dbu}]
set sites {}
foreach item $ranked {
  lassign $item key density
  lassign [split $key ,] i j
  set corner [site_in_bin $i $j]
  if {$corner eq ""} {
    continue
  }
  lassign $corner x y
  set x_middle [expr {$x + $footprint_width / 2}]
  set y_middle [expr {$y + $footprint_height / 2}]
  set near 0
  foreach site $sites {
    if {hypot([lindex $site 0] - $x_middle, [lindex $site 1] - $y_middle) < $spacing} {
      set near 1
      break
    }
  }
  if {$near} {
    continue
  }
  lappend sites [list $x_middle $y_middle $x $y $density]
  if {[llength $sites] == $::env(SPARE_CLUSTERS)} {
    break
  }
}
if {[llength $sites] < $::env(SPARE_CLUSTERS)} {
  error "spares: only [llength $sites] of $::env(SPARE_CLUSTERS) clear cluster sites lie $::env(SPARE_SPACING) um apart"
}

# CLUSTERS
# Clusters are numbered from the west, so the numbers follow the data flow. Every input is tied by a tie cell of
# its cluster, RESET_B high so that a spare flop stays out of reset, and every other pin low, which also keeps a
# spare flop's clock off the trees.
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
set kept {}
set flops {}
set spare_count 0
set cluster 0
foreach site $sites {
  lassign $site x_middle y_middle x0 y0
  set low {}
  set high {}
  set placed {}
  foreach content $contents {
    lassign $content kind master count
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$n"]
      lappend placed $inst
      foreach pin [input_pins $master] {
        if {$pin in $::env(SPARE_TIE_HIGH_PINS)} {
          lappend high [$inst findITerm $pin]
        } else {
          lappend low [$inst findITerm $pin]
        }
      }
      if {[$master isSequential]} {
        lappend flops [$inst getName]
      } else {
        lappend kept [$inst getName]
      }
    }
  }

  foreach {setting loads} [list SPARE_TIE_LOW $low SPARE_TIE_HIGH $high] {
    lassign [dict get $ties $setting] kind master count
    set first 0
    foreach content $contents {
      if {[lindex $content 0] eq $kind} {
        set first [lindex $content 2]
      }
    }
    for {set n 0} {$n < $count} {incr n} {
      set tie [odb::dbInst_create $block $master "spare_${cluster}_${kind}_[expr {$first + $n}]"]
      set net [odb::dbNet_create $block "spare_${cluster}_${kind}_[expr {$first + $n}]_net"]
      [$tie findITerm [output_pin $master]] connect $net
      foreach iterm [lrange $loads [expr {$n * $fanout}] [expr {($n + 1) * $fanout - 1}]] {
        $iterm connect $net
      }
      lappend placed $tie
      lappend kept [$tie getName] [$net getName]
    }
  }

  # Rows of the footprint filled in turn
  set row 0
  set x $x0
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $footprint_width && $row < $rows_per_cluster - 1} {
      incr row
      set x $x0
    }
    $inst setOrient $row_orient([expr {$y0 + $row * $row_height}])
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr x $width
  }
  incr spare_count [llength $placed]
  incr cluster
}

# Repair may not size, buffer or remove the spares and their tie nets. The flops stay free, because the tree
# builder stops on a register that is marked so (ODB-0370), even one whose clock is tied off.
set_dont_touch $kept

# REPORT
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set nearest [tcl::mathfunc::min {*}[lmap site $sites {
    expr {hypot([lindex $site 0] - [$box xCenter], [lindex $site 1] - [$box yCenter])}
  }]]
  set farthest [expr {max($farthest, $nearest)}]
}
set table [open $::env(FLOW_DIR)/reports/spare_sites.tsv w]
puts $table "cluster\tx_um\ty_um\tbin_density"
set cluster 0
foreach site $sites {
  puts $table [format "%d\t%.3f\t%.3f\t%.3f" $cluster [expr {double([lindex $site 0]) / $dbu}] \
    [expr {double([lindex $site 1]) / $dbu}] [lindex $site 4]]
  incr cluster
}
close $table
set densities [lmap site $sites {lindex $site 4}]
puts [format "spares: %d cells in %d clusters (%d flops), bin densities %.2f to %.2f" $spare_count [llength $sites] \
  [llength $flops] [tcl::mathfunc::min {*}$densities] [tcl::mathfunc::max {*}$densities]]
puts [format "spares: every cell within %.0f um of a cluster" [expr {$farthest / $dbu}]]
