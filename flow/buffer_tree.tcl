# Drives every pin whose name matches pin_name (a glob) that hangs on net, directly or behind buffers, by a new
# tree of buffers clustered by position, with at most fanout loads on each buffer. The old buffers go; other
# loads stay on net.
# Masters are given by level from the leaves up, and the last one serves every higher level. With a reach (um), no
# leaf buffer's loads spread over more than the reach (half the perimeter of their box), and the tree ends in one
# buffer at the driver or port, and a load of it that lies farther away gets a chain of repeaters.
proc buffer_tree {net pin_name masters fanout prefix {reach 0}} {
  set block [ord::get_db_block]

  # SINKS AND OLD BUFFERS
  set sinks {}
  set old_buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst] && $pin eq "A" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$iterm isInputSignal] && [string match $pin_name $pin]} {
        lappend sinks $iterm
      }
    }
  }

  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach inst [lreverse $old_buffers] {
    set buffered [[$inst findITerm X] getNet]
    if {[llength [$buffered getITerms]] + [llength [$buffered getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $buffered
    }
  }

  # TREE
  set span [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set count 0
  set level 0
  while {[llength $items] > $fanout || ($level == 0 && $span > 0 && [llength $items] > 1 && [spread $items] > $span)} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    foreach group [clusters $items $fanout [expr {$level == 0 ? $span : 0}]] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      lappend next [new_buffer $master $prefix $count $group $x $y]
      incr count
    }
    set items $next
    incr level
  }

  # ROOT
  if {$reach > 0} {
    set master [lindex $masters end]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    lassign [driver_location $net] root_x root_y
    set top {}
    foreach item $items {
      lassign [lrange $item 1 2] x0 y0
      set steps [expr {int(ceil(double(abs($x0 - $root_x) + abs($y0 - $root_y)) / $reach))}]
      for {set k 1} {$k < $steps} {incr k} {
        set x [expr {$x0 + ($root_x - $x0) * $k / $steps}]
        set y [expr {$y0 + ($root_y - $y0) * $k / $steps}]
        set item [new_buffer $master $prefix $count [list $item] $x $y]
        incr count
      }
      lappend top $item
    }
    set items [list [new_buffer $master $prefix $count $top $root_x $root_y]]
    incr count
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  return [list [llength $sinks] $count $level]
}

# A buffer at x, y driving the items of group, returned as an item itself
proc new_buffer {master prefix index group x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
  set branch [odb::dbNet_create $block "${prefix}_$index"]
  [$buffer findITerm X] connect $branch
  foreach item $group {
    [lindex $item 0] connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Centre of the port on net, or else of the instance that drives it
proc driver_location {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [[[$net getFirstOutput] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  set signals [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
  return [expr {[llength $signals] == 2 && [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"}]
}

# Half the perimeter of the box around the items
proc spread {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of at most size items, by halving the set across its longer side until each part is small enough and,
# with a span (database units), until no part spreads over more than the span.
proc clusters {items size {span 0}} {
  if {[llength $items] <= 1 || ([llength $items] <= $size && ($span <= 0 || [spread $items] <= $span))} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  if {[llength $items] <= $size} {
    set half [expr {([llength $items] + 1) / 2}]
  } else {
    set half [expr {int(ceil([llength $items] / double($size) / 2)) * $size}]
  }
  return [concat [clusters [lrange $items 0 [expr {$half - 1}]] $size $span] \
                 [clusters [lrange $items $half end] $size $span]]
}

# Inverters that hang on net or behind its buffers. Their outputs are held by case analysis as the net is, so
# repair leaves them alone too.
proc inverted_copies {net} {
  set copies {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match "sg13g2_inv_*" [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend copies [[$inst findITerm Y] getNet]
      }
    }
  }
  return $copies
}

# Two inverters in a row behind a test port are a buffer, which synthesis may map so, but the trees stop at the
# first of them. The second inverter's loads move to the port's net and the pair is removed, so that one tree
# drives them. Returns the number of pairs removed.
proc fold_double_inversions {net} {
  set folded 0
  foreach copy [inverted_copies $net] {
    set first [lindex [lmap iterm [$copy getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set seconds {}
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_inv_*" [[$inst getMaster] getName]]
          && [[$inst findITerm Y] getNet] ne "NULL" && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
        lappend seconds $inst
      }
    }
    foreach inst $seconds {
      set out [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$out getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr folded
    }
    set others [lmap iterm [$copy getITerms] {expr {[$iterm getInst] eq $first ? [continue] : $iterm}}]
    if {$first ne "" && [llength $others] == 0 && [llength [$copy getBTerms]] == 0} {
      odb::dbInst_destroy $first
      odb::dbNet_destroy $copy
    }
  }
  return $folded
}
