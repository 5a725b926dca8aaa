set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# ROWS
# Slots are taken on whole sites of existing rows, and each span that a slot takes is kept per row.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

proc free_x {y x width} {
  global segments taken site_width
  foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
    lassign $segment x0 x1
    set x [expr {$x0 + max(0, ($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
    foreach span [lsort -integer -index 0 [dict get $taken $y]] {
      lassign $span used0 used1
      if {$x < $used1 && $x + $width > $used0} {
        set x [expr {$x0 + (($used1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    if {$x + $width <= $x1} {
      return $x
    }
  }
  return ""
}

proc take_slot {inst x y} {
  global segments taken
  set width [[$inst getMaster] getWidth]
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x + $width <= $x1} {
      $inst setOrient $orient
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

set taken [dict create]
foreach y $row_ys {
  dict set taken $y {}
}

# REGISTER NAMES
# A flat register is named after its hierarchy, register and indexes, such as
# u_fft_engine.u_stage1.delay_re_q[31][16]$_DFF_PP0_. The unit is the first name, the array the name without
# indexes, and the bit the last index.
proc register_name {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"}]
}

# Rows beyond the halo of a memory pin, nearest first
proc pin_rows {macro pin} {
  global row_ys row_height
  set box [$macro getBBox]
  if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
    return [lmap y $row_ys {expr {$y >= [$box yMax] ? $y : [continue]}}]
  }
  return [lreverse [lmap y $row_ys {expr {$y + $row_height <= [$box yMin] ? $y : [continue]}}]]
}

# The nearest row with room within two register widths of the pin, else the last row's first room east of it
proc place_at_pin {flop macro rows pin_x} {
  set width [[$flop getMaster] getWidth]
  set wanted [expr {$pin_x - $width / 2}]
  foreach y $rows {
    set x [free_x $y $wanted $width]
    if {$x ne "" && $x - $wanted <= 2 * $width} {
      break
    }
  }
  if {$x eq ""} {
    error "bitslice: no room for [register_name $flop] at [$macro getName]"
  }
  take_slot $flop $x $y
  return [list $x $y]
}

# Registers, memory input pins and ports that a register reaches through logic alone. Only the D pin of a
# register counts, so the scan chain links no registers.
proc reach_forward {inst} {
  set registers [dict create]
  set pins {}
  set ports 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} {
      set ports 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} {
        lappend pins $load
      } elseif {[is_register $cell]} {
        if {[[$load getMTerm] getName] eq "D"} {
          dict set registers $cell 1
        }
      } elseif {![$master isSequential]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list [dict keys $registers] $pins $ports]
}

set slots {}

# CAPTURE REGISTERS
# A register whose D is a memory output bit stands at that pin, in the first row beyond the pin halo, where the
# rows begin again.
set captured [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match "*DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set rows [pin_rows $macro $pin]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![is_register $flop] || [[$load getMTerm] getName] ne "D" || [dict exists $captured $flop]} {
        continue
      }
      lassign [place_at_pin $flop $macro $rows $pin_x] x y
      dict set captured $flop 1
      lappend capture_x([$macro getName]) $pin_x
      lappend slots [list [$flop getName] capture [$macro getName] - - $x $y]
    }
  }
}

# MEMORY TEST
# The test slice of each SRAM wrapper compares the macro's read data, so its failure record stands at the middle of
# the wrapper's DOUT capture registers, whatever unit holds the wrapper. The sequence registers stand beside the
# controller, where the first placement put the controller's registers. Left free, both would follow the
# broadcast into the middle of the band.
proc place_group {insts rows center_x per_row label} {
  global slots captured
  set index 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set wanted [expr {round($center_x + (($index % $per_row) - $per_row / 2.0) * $width)}]
    set x ""
    foreach y $rows {
      set x [free_x $y $wanted $width]
      if {$x ne "" && abs($x - $wanted) <= 2 * $width} {
        break
      }
      set x ""
    }
    if {$x eq ""} {
      error "bitslice: no room for [register_name $inst] beside $label"
    }
    take_slot $inst $x $y
    lappend slots [list [$inst getName] test $label - - $x $y]
    dict set captured $inst 1
    incr index
  }
}

set records [dict create]
set sequence {}
set control_x {}
set control_y {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $captured $inst]} {
    continue
  }
  set name [register_name $inst]
  if {[regexp "^(.*)$::env(BITSLICE_TEST_PATTERN)" $name -> wrapper]} {
    dict lappend records $wrapper $inst
  } elseif {[string first "$::env(BITSLICE_TEST_SEQUENCE)." $name] == 0} {
    lappend sequence $inst
  } elseif {[string first "$::env(BITSLICE_TEST_CONTROL)." $name] == 0} {
    lassign [$inst getLocation] x y
    lappend control_x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    lappend control_y $y
  }
}
if {[dict size $records] == 0 || [llength $sequence] == 0 || [llength $control_x] == 0} {
  error "bitslice: memory test registers found: [dict size $records] records, [llength $sequence] of the sequence,\
    [llength $control_x] of the controller"
}

dict for {wrapper insts} $records {
  set macro [$block findInst "${wrapper}.u_macro"]
  if {$macro eq "NULL"} {
    error "bitslice: no macro ${wrapper}.u_macro for its failure record"
  }
  if {![info exists capture_x([$macro getName])]} {
    error "bitslice: the failure record of $wrapper has no DOUT capture register to stand by"
  }
  set xs $capture_x([$macro getName])
  set rows [pin_rows $macro [[lindex [$macro getITerms] 0] getBBox]]
  foreach iterm [$macro getITerms] {
    if {[string match "*BIST_CLK" [[$iterm getMTerm] getName]]} {
      set rows [pin_rows $macro [$iterm getBBox]]
    }
  }
  place_group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] $rows \
    [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] 7 [$macro getName]
  puts "bitslice: failure record of $wrapper, [llength $insts] registers at the middle of its capture registers"
}

set center_x [expr {[tcl::mathop::+ {*}$control_x] / double([llength $control_x])}]
set center_y [expr {[tcl::mathop::+ {*}$control_y] / double([llength $control_y])}]
set rows [lmap pair [lsort -real -index 1 [lmap y $row_ys {list $y [expr {abs($y - $center_y)}]}]] {lindex $pair 0}]
place_group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sequence] $rows $center_x 6 \
  $::env(BITSLICE_TEST_CONTROL)
puts [format "bitslice: memory test sequence, %d registers beside the controller at %.1f %.1f um" [llength $sequence] \
  [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]

# BIT-SLICE REGISTERS
# A register belongs to the I or Q slice by its name, or by its bit where it holds a whole {Q, I} word. Registers
# wider than a slice, such as a multiplier's tree registers, spread their bits over all bands, because the
# partial products of every operand bit meet in them.
set bits $::env(BITSLICE_BITS)
set word $::env(BITSLICE_WORD_WIDTH)
set sliced {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $captured $inst]} {
    continue
  }
  set name [register_name $inst]
  set unit [lindex [split $name ./] 0]
  if {[lsearch -exact $::env(BITSLICE_UNITS) $unit] < 0 || ![regexp {\[(\d+)\]$} $name -> bit]} {
    continue
  }
  set array [regsub -all {\[\d+\]} $name {}]
  lappend sliced [list $inst $unit $array $bit]
  if {![info exists size_of($array)] || $size_of($array) <= $bit} {
    set size_of($array) [expr {$bit + 1}]
  }
}

set members [dict create]
set copies [dict create]
foreach register $sliced {
  lassign $register inst unit array bit
  set unit_of($array) $unit
  set size $size_of($array)
  if {[regexp $::env(BITSLICE_COPY_PATTERN) [lindex [split $array ./] end]]} {
    regexp {^[^\[]*\[(\d+)\]} [register_name $inst] -> copy
    dict lappend copies $array [list $inst $copy]
    continue
  } elseif {[regexp $::env(BITSLICE_RE_PATTERN) $array]} {
    set component 0
  } elseif {[regexp $::env(BITSLICE_IM_PATTERN) $array]} {
    set component 1
  } elseif {$size == $word} {
    set component [expr {$bit >= $word / 2}]
    set bit [expr {$bit % ($word / 2)}]
    set size [expr {$word / 2}]
  } else {
    continue
  }
  if {$size > $bits} {
    set bit [expr {$bit * $bits / $size}]
  }
  set band($inst) [expr {2 * $bit + $component}]
  set slice($inst) [list [expr {$component ? "Q" : "I"}] $bit]
  dict lappend members $array $inst
  set width_of($array) [expr {min($size, $bits)}]
}

# STAGES
# Arrays of registers are linked where logic leads from one to the D pin of the other. Each array stands in the
# column of its longest chain of arrays from the unit's inputs, so a delay line and its butterfly keep one column.
# The logic that an array drives is counted too, as it is to be placed in the gap east of its column.
# The scan chain is stitched by now, and its links into the SCD pins must not count, or the chain order would set
# the columns instead of the data flow.
proc fanout_arrays {array insts} {
  global array_of unit_of logic_of
  set logic_of($array) 0.0
  set cells [dict create]
  set nets {}
  foreach inst $insts {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {[info exists array_of($inst)]} {
        if {[[$load getMTerm] getName] eq "D" && $array_of($inst) ne $array
            && $unit_of($array_of($inst)) eq $unit_of($array)} {
          dict set found $array_of($inst) 1
        }
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      set logic_of($array) [expr {$logic_of($array) + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

dict for {array insts} $members {
  foreach inst $insts {
    set array_of($inst) $array
  }
}
set successors [dict create]
dict for {array insts} $members {
  dict set successors $array [fanout_arrays $array $insts]
}

# Depth by longest path over a depth-first order, in which edges back to an array on the current path are dropped.
proc visit {array} {
  global successors state order
  set state($array) open
  foreach next [dict get $successors $array] {
    if {![info exists state($next)]} {
      visit $next
    }
  }
  set state($array) done
  lappend order $array
}

set order {}
foreach array [dict keys $members] {
  if {![info exists state($array)]} {
    visit $array
  }
}
set order [lreverse $order]
foreach array $order {
  set depth($array) 0
  set position($array) [llength [array names position]]
}
foreach array $order {
  foreach next [dict get $successors $array] {
    if {$position($next) > $position($array)} {
      set depth($next) [expr {max($depth($next), $depth($array) + 1)}]
    }
  }
}

# SELECT COPIES
# A select register is copied for groups of bit slices, the first half of the copies for I and the second for
# Q. Each copy stands in the column of the registers that it drives, in the middle band of the bits it serves.
dict for {array entries} $copies {
  set driven [fanout_arrays $array [lmap entry $entries {lindex $entry 0}]]
  if {[llength $driven] == 0} {
    continue
  }
  set depth($array) [tcl::mathfunc::min {*}[lmap next $driven {set depth($next)}]]
  set logic_of($array) 0.0
  set served [tcl::mathfunc::max {*}[lmap next $driven {set width_of($next)}]]
  set count [expr {[tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] + 1}]
  set per_component [expr {max(1, $count / 2)}]
  foreach entry $entries {
    lassign $entry inst copy
    set component [expr {$copy >= $per_component}]
    set bit [expr {int(($copy % $per_component + 0.5) * $served / $per_component)}]
    set band($inst) [expr {2 * $bit + $component}]
    set slice($inst) [list [expr {$component ? "Q" : "I"}] $bit]
    dict lappend members $array $inst
  }
}
dict for {array insts} $members {
  foreach inst $insts {
    set array_of($inst) $array
  }
}

# OTHER REGISTERS
# Every other register of the units, such as a ROM operand, a twiddle, a counter or a valid flag, gets its slot
# from the first rule below that applies to its array. The rules are taken in passes, each against the slots
# given so far, so that a chain of control registers follows the slot of the register at its end.
# - memory: an array that drives memory input pins, or feeds only registers of its unit that stand at such pins,
#   stands at those pins as the capture registers do.
# - feeds: an array that feeds slotted registers of its unit stands one column west of the middle column of
#   those, beside the registers that feed the same logic, and each of its registers in the middle band of the
#   registers that it feeds.
# - output: an array that feeds only other units or ports stands in its unit's last column, in the middle band.
# - unit: any other array, such as the counter behind a clock gate, stands in its unit's first column, in the
#   middle band.

proc unit_of_inst {inst} {
  return [lindex [split [register_name $inst] ./] 0]
}

proc middle {values} {
  set values [lsort -integer -unique $values]
  return [lindex $values [expr {([llength $values] - 1) / 2}]]
}

proc middle_band {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

set others [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $captured $inst] || [info exists band($inst)]} {
    continue
  }
  set unit [unit_of_inst $inst]
  if {[lsearch -exact $::env(BITSLICE_UNITS) $unit] < 0} {
    continue
  }
  set array [regsub -all {\[\d+\]} [register_name $inst] {}]
  set unit_of($array) $unit
  dict lappend others $array $inst
}

# Memory
set rule_count [dict create]
dict for {array insts} $others {
  foreach inst $insts {
    lassign [reach_forward $inst] targets pins ports
    set forward($inst) [list $targets $ports]
    if {[llength $pins] > 0} {
      set pins_of($inst) $pins
    }
  }
}
set placed_at_pins 1
while {$placed_at_pins} {
  set placed_at_pins 0
  dict for {array insts} $others {
    set reached [dict create]
    set direct 0
    set own 0
    foreach inst $insts {
      set pins {}
      if {[info exists pins_of($inst)]} {
        set pins $pins_of($inst)
        set direct 1
      }
      foreach target [lindex $forward($inst) 0] {
        if {[unit_of_inst $target] ne $unit_of($array) || [lsearch -exact $insts $target] >= 0} {
          continue
        }
        if {[info exists pins_of($target)] && [dict exists $captured $target]} {
          lappend pins {*}$pins_of($target)
        } else {
          set own 1
        }
      }
      if {[llength $pins] > 0} {
        dict set reached $inst $pins
      }
    }
    if {[dict size $reached] == 0 || ($own && !$direct)} {
      continue
    }
    foreach inst $insts {
      set pins [expr {[dict exists $reached $inst] ? [dict get $reached $inst] : [concat {*}[dict values $reached]]}]
      set pins_of($inst) $pins
      set macro [[lindex $pins 0] getInst]
      set pin_x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {[$pin getBBox] xCenter}]] / double([llength $pins]))}]
      lassign [place_at_pin $inst $macro [pin_rows $macro [[lindex $pins 0] getBBox]] $pin_x] x y
      dict set captured $inst 1
      lappend slots [list [$inst getName] memory [$macro getName] - - $x $y]
    }
    dict incr rule_count memory [llength $insts]
    dict unset others $array
    set placed_at_pins 1
  }
}

# Unit extents: first and last column, and the middle of the bands that its registers use
foreach unit $::env(BITSLICE_UNITS) {
  set unit_depths($unit) {}
  set unit_bands($unit) {}
}
dict for {array insts} $members {
  lappend unit_depths($unit_of($array)) $depth($array)
  foreach inst $insts {
    lappend unit_bands($unit_of($array)) $band($inst)
  }
}

# Slotted registers of the same unit among some registers, as a list of depths and a band for each
proc slotted_targets {array targets} {
  global band depth array_of unit_of
  set depths {}
  set target_bands {}
  foreach target $targets {
    if {[info exists band($target)] && $unit_of($array_of($target)) eq $unit_of($array)} {
      lappend depths $depth($array_of($target))
      lappend target_bands $band($target)
    }
  }
  return [list $depths $target_bands]
}

while {[dict size $others] > 0} {
  set found [dict create]

  # Feeds
  dict for {array insts} $others {
    set depths {}
    set array_bands {}
    foreach inst $insts {
      lassign [slotted_targets $array [lindex $forward($inst) 0]] inst_depths inst_bands
      lappend depths {*}$inst_depths
      lappend array_bands {*}$inst_bands
      set wanted_bands($inst) $inst_bands
    }
    if {[llength $depths] > 0} {
      dict set found $array [list feeds [expr {max(0, [middle $depths] - 1)}] [middle_band $array_bands]]
    }
  }

  # Output
  if {[dict size $found] == 0} {
    dict for {array insts} $others {
      set own 0
      set outside 0
      foreach inst $insts {
        lassign $forward($inst) targets ports
        set outside [expr {$outside || $ports}]
        foreach target $targets {
          if {[unit_of_inst $target] ne $unit_of($array)} {
            set outside 1
          } elseif {[lsearch -exact $insts $target] < 0} {
            set own 1
          }
        }
      }
      if {$outside && !$own} {
        set unit $unit_of($array)
        set last [tcl::mathfunc::max {*}$unit_depths($unit)]
        dict set found $array [list output $last [middle_band $unit_bands($unit)]]
      }
    }
  }

  # Unit
  if {[dict size $found] == 0} {
    dict for {array insts} $others {
      set unit $unit_of($array)
      dict set found $array [list unit [tcl::mathfunc::min {*}$unit_depths($unit)] [middle_band $unit_bands($unit)]]
    }
  }

  # An array whose registers would all share one band is spread one register a band around it, to keep its
  # column narrow.
  dict for {array rule} $found {
    lassign $rule kind depth($array) array_band
    set logic_of($array) 0.0
    set named [lmap inst [dict get $others $array] {list [register_name $inst] $inst}]
    set insts [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
    set inst_bands [lmap inst $insts {
      expr {$kind eq "feeds" && [llength $wanted_bands($inst)] > 0 ? [middle_band $wanted_bands($inst)] : $array_band}
    }]
    if {[llength [lsort -unique $inst_bands]] == 1} {
      set first [expr {max(0, min(2 * $bits - [llength $insts], $array_band - [llength $insts] / 2))}]
      set inst_bands [lmap inst $insts {expr {$first + [lsearch -exact $insts $inst]}}]
    }
    foreach inst $insts b $inst_bands {
      set band($inst) $b
      set slice($inst) [list [expr {$b % 2 ? "Q" : "I"}] [expr {$b / 2}]]
      set rule_of($inst) $kind
      set array_of($inst) $array
      dict lappend members $array $inst
    }
    dict incr rule_count $kind [llength $insts]
    dict unset others $array
  }
}

# COLUMNS
# Columns run west to east, unit by unit. In each band a column's registers take the band's rows in turn, each at
# its own width. A column starts where the last column that used one of its bands ends, so every band keeps its
# stages in order while columns with no band in common may overlap. The gap behind each column grows with the
# logic that the column drives, scaled so that the columns span the core.
set band_y0 [expr {round([[odb::dbStringProperty_find $block band_y0] getValue] * $dbu)}]
set band_y1 [expr {round([[odb::dbStringProperty_find $block band_y1] getValue] * $dbu)}]
set band_rows [lmap y $row_ys {expr {$y >= $band_y0 && $y + $row_height <= $band_y1 ? $y : [continue]}}]
set band_rows [lrange $band_rows $::env(BITSLICE_CAPTURE_ROWS) end-$::env(BITSLICE_CAPTURE_ROWS)]
set bands [expr {2 * $bits}]
for {set b 0} {$b < $bands} {incr b} {
  set rows_of($b) [lrange $band_rows [expr {$b * [llength $band_rows] / $bands}] [expr {($b + 1) * [llength $band_rows] / $bands - 1}]]
}

# Order of the registers in a column. Select copies come first, at the west edge. A delay line is folded, its
# entries taken alternately from its two ends, so that the entry that the butterfly writes and the one that it
# reads stand at the west edge too. The butterfly then sits between them and the column before, instead of
# sending its sum back across the whole delay line.
proc column_order {array insts} {
  set names [lmap inst $insts {register_name $inst}]
  if {[regexp $::env(BITSLICE_COPY_PATTERN) [lindex [split $array ./] end]]} {
    return [lmap name $names {string cat "0 " $name}]
  }
  set length 0
  foreach name $names {
    if {![regexp {\[(\d+)\]\[\d+\]$} $name -> entry] || ![regexp $::env(BITSLICE_DELAY_PATTERN) $array]} {
      return [lmap name $names {string cat "1 " $name}]
    }
    set length [expr {max($length, $entry + 1)}]
  }
  return [lmap name $names {
    regexp {^(.*)\[(\d+)\](\[\d+\])$} $name -> prefix entry bit
    format "1 %s\[%d\]%s" $prefix [expr {2 * $entry < $length ? 2 * $entry : 2 * ($length - 1 - $entry) + 1}] $bit
  }]
}

set columns {}
foreach unit $::env(BITSLICE_UNITS) {
  set deepest -1
  foreach array [dict keys $members] {
    if {$unit_of($array) eq $unit} {
      set deepest [expr {max($deepest, $depth($array))}]
    }
  }
  for {set d 0} {$d <= $deepest} {incr d} {
    set logic 0.0
    set entries {}
    foreach array [dict keys $members] {
      if {$unit_of($array) eq $unit && $depth($array) == $d} {
        set logic [expr {$logic + $logic_of($array)}]
        foreach order [column_order $array [dict get $members $array]] inst [dict get $members $array] {
          lappend entries [list $order $inst]
        }
      }
    }
    if {[llength $entries] == 0} {
      continue
    }
    set column [llength $columns]
    set used_bands [dict create]
    foreach entry [lsort -dictionary -index 0 $entries] {
      set inst [lindex $entry 1]
      set b $band($inst)
      set rows $rows_of($b)
      dict lappend used_bands $b $inst
      set k [expr {[llength [dict get $used_bands $b]] - 1}]
      set row [expr {$k % [llength $rows]}]
      if {![info exists row_end($column,$b,$row)]} {
        set row_end($column,$b,$row) 0
      }
      set slot_offset($inst) $row_end($column,$b,$row)
      set row_of($inst) [lindex $rows $row]
      set row_end($column,$b,$row) [expr {$row_end($column,$b,$row) + [[$inst getMaster] getWidth]}]
      set band_width($column,$b) [expr {max([info exists band_width($column,$b)] ? $band_width($column,$b) : 0, $row_end($column,$b,$row))}]
    }
    lappend columns [list $column $unit $d $logic [dict keys $used_bands] [dict values $used_bands]]
  }
}

# A band ends where its shortest row ends, before a memory that stands in the band.
for {set b 0} {$b < $bands} {incr b} {
  set band_end($b) [tcl::mathfunc::min {*}[lmap y $rows_of($b) {tcl::mathfunc::max {*}[lmap segment [dict get $segments $y] {lindex $segment 1}]}]]
}

# The columns' reach past the end of their bands, negative where all fit.
proc lay_out {scale} {
  global columns bands band_width band_end column_x core extent
  for {set b 0} {$b < $bands} {incr b} {
    set cursor($b) [$core xMin]
  }
  set excess [expr {-[$core dx]}]
  set extent 0
  foreach column $columns {
    lassign $column index unit d logic used
    set x [tcl::mathfunc::max {*}[lmap b $used {set cursor($b)}]]
    set column_x($index) $x
    foreach b $used {
      set excess [expr {max($excess, $x + $band_width($index,$b) - $band_end($b))}]
      set extent [expr {max($extent, $x + $band_width($index,$b) - [$core xMin])}]
      set cursor($b) [expr {$x + $band_width($index,$b) + round($scale * $logic)}]
    }
  }
  return $excess
}

set core [$block getCoreArea]
if {[lay_out 0] > 0} {
  error "bitslice: the columns reach [expr {double([lay_out 0]) / $dbu}] um past the end of their bands"
}
set low 0.0
set high 1e-6
while {[lay_out $high] <= 0 && $high < 1e3} {
  set high [expr {$high * 2}]
}
for {set i 0} {$i < 40} {incr i} {
  set middle [expr {($low + $high) / 2}]
  if {[lay_out $middle] <= 0} {
    set low $middle
  } else {
    set high $middle
  }
}
lay_out 0
set packed $extent
lay_out $low
puts [format "bitslice: columns %.0f um wide packed, %.0f um with their logic gaps" \
  [expr {double($packed) / $dbu}] [expr {double($extent) / $dbu}]]

foreach column $columns {
  lassign $column index unit d logic used insts
  foreach list $insts {
    foreach inst $list {
      set wanted [expr {$column_x($index) + $slot_offset($inst)}]
      set slot_x [free_x $row_of($inst) $wanted [[$inst getMaster] getWidth]]
      if {$slot_x eq ""} {
        error "bitslice: no room for [register_name $inst] in band $band($inst)"
      }
      take_slot $inst $slot_x $row_of($inst)
      lassign $slice($inst) component bit
      set kind [expr {[info exists rule_of($inst)] ? $rule_of($inst) : "column"}]
      lappend slots [list [$inst getName] $kind $unit $component $bit $slot_x $row_of($inst)]
    }
  }
}

# SLOT TABLE
set table [open $::env(FLOW_DIR)/reports/bitslice_slots.tsv w]
puts $table "instance\tkind\tunit\tcomponent\tbit\tx_um\ty_um"
foreach slot $slots {
  lassign $slot name kind unit component bit x y
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $kind $unit $component $bit \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $table
puts "bitslice: [llength $columns] columns, [llength $slots] registers in slots, [dict size $captured] of them at memory pins"
puts "bitslice: slots by rule, [join [lmap {kind count} $rule_count {format "%s %d" $kind $count}] {, }]"
