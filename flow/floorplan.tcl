# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# AREA TO PLACE
# Flops are counted at the size of their scan twins, because the swap follows the outline.
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  set twin($plain) [$db findMaster $scan]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[info exists twin([$master getName])]} {
    set master $twin([$master getName])
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# The margin is rounded up to whole rows and sites, because the core corner snaps to them.
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set ratio $::env(ASPECT_RATIO)
set margin_x [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($site_width))) * $site_width}]
set margin_y [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($row_height))) * $row_height}]

# The outline was sized at RTL freeze and is held since then (DIE_SIZE), so a later netlist changes the
# utilization, not the die. Without DIE_SIZE it is sized from the netlist at CORE_UTILIZATION.
if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
  lassign $::env(DIE_SIZE) width_um height_um
  set die_height [expr {round($height_um * $dbu)}]
  set core_height [expr {(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
  set die_width [expr {round($width_um * $dbu)}]
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) * $dbu * $dbu}]
  set b [expr {2.0 * ($ratio * $margin_y + $margin_x)}]
  set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
  set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [expr {round($ratio * $die_height)}]
}
set core_width [expr {(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($core_x0) / $dbu}] [expr {double($core_y0) / $dbu}] \
                   [expr {double($core_x1) / $dbu}] [expr {double($core_y1) / $dbu}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}]]

# TRACKS
foreach layer $::env(TRACK_LAYERS) {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
make_tracks TopMetal1 -x_offset [expr {double([$top_layer getOffset]) / $dbu}] -x_pitch [expr {double([$top_layer getPitch]) / $dbu}] \
  -y_offset [expr {double([$top_layer getOffset]) / $dbu}] -y_pitch [expr {double([$top_layer getPitch]) / $dbu}]

# MACROS
proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance matches $name"
}

# Pin edge of a memory
proc pins_on_south_edge {master} {
  set pin_y 0
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
    }
  }
  return [expr {$pin_y / $pins < [$master getHeight] / 2}]
}

set halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
set edge [expr {round($::env(MACRO_EDGE_MARGIN) * $dbu)}]

set south_row {}
set south_width [expr {2 * $edge - $spacing}]
foreach name $::env(MACRO_SOUTH_ROW) {
  set inst [find_macro $block $name]
  lappend south_row $inst
  set south_width [expr {$south_width + [[$inst getMaster] getWidth] + $spacing}]
}
set band_macro {}
if {$south_width > $core_width} {
  set band_macro [find_macro $block $::env(MACRO_BAND_FALLBACK)]
  set south_row [lsearch -all -inline -not -exact $south_row $band_macro]
  puts "floorplan: the south row is [expr {double($south_width) / $dbu}] um wide, so [$band_macro getName] stands in the band"
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# South row from the west, pins to the north
set x [expr {$core_x0 + $edge}]
set south_top $core_y0
foreach inst $south_row {
  set master [$inst getMaster]
  set orient [expr {[pins_on_south_edge $master] ? "MX" : "R0"}]
  place_fixed $inst $x [expr {$core_y0 + $edge}] $orient
  set pin_edge [expr {$core_y0 + $edge + [$master getHeight]}]
  set west [expr {$inst eq [lindex $south_row 0] ? $core_x0 : $x - $spacing}]
  odb::dbBlockage_create $block $west $core_y0 [expr {$x + [$master getWidth] + $spacing}] [expr {$pin_edge + $halo}]
  set south_top [expr {max($south_top, $pin_edge + $halo)}]
  set x [expr {$x + [$master getWidth] + $spacing}]
}

# North row from the east, pins to the south
set x [expr {$core_x1 - $edge}]
set north_bottom $core_y1
set north_west $core_x1
foreach name $::env(MACRO_NORTH_ROW) {
  set inst [find_macro $block $name]
  set master [$inst getMaster]
  set orient [expr {[pins_on_south_edge $master] ? "R0" : "MX"}]
  set x [expr {$x - [$master getWidth]}]
  set y [expr {$core_y1 - $edge - [$master getHeight]}]
  place_fixed $inst $x $y $orient
  set east [expr {$name eq [lindex $::env(MACRO_NORTH_ROW) 0] ? $core_x1 : $x + [$master getWidth] + $spacing}]
  odb::dbBlockage_create $block [expr {$x - $spacing}] [expr {$y - $halo}] $east $core_y1
  set north_bottom [expr {min($north_bottom, $y - $halo)}]
  set north_west [expr {min($north_west, $x - $spacing)}]
  set x [expr {$x - $spacing}]
}

if {$north_west - $core_x0 < $::env(IO_NORTH_SEGMENT) * $dbu} {
  error "floorplan: the north row leaves [expr {double($north_west - $core_x0) / $dbu}] um for the north pins"
}

# Raw delay in the band, against the east edge with its pins to the north
if {$band_macro ne ""} {
  set master [$band_macro getMaster]
  set orient [expr {[pins_on_south_edge $master] ? "MX" : "R0"}]
  set x [expr {$core_x1 - $edge - [$master getWidth]}]
  set y [expr {$south_top + $spacing}]
  place_fixed $band_macro $x $y $orient
  odb::dbBlockage_create $block [expr {$x - $spacing}] $south_top $core_x1 [expr {$y + [$master getHeight] + $halo}]
}

# Rows under the memories would carry rails into their Metal1 obstructions, and rows in their margins would hold
# rails that no via stack can reach.
cut_rows -halo_width_x $::env(MACRO_EDGE_MARGIN) -halo_width_y $::env(MACRO_PIN_HALO)

# Band for the bit slices
odb::dbStringProperty_create $block band_y0 [expr {double($south_top) / $dbu}]
odb::dbStringProperty_create $block band_y1 [expr {double($north_bottom) / $dbu}]

# PINS
# Every signal pin stands where the LEF of release 1.0 has it, so that a later netlist drops into the SoC in its
# place. The pins are fixed here and no later stage places them again.
set table [open $::env(PIN_TABLE)]
set rows [split [string trim [read $table]] \n]
close $table

set placed {}
foreach row $rows {
  if {[string match "#*" $row] || [string match "pin,*" $row]} {
    continue
  }
  lassign [split $row ,] name direction use layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: $name of the pin table is no port of the netlist"
  }
  if {[$bterm getIoType] ne $direction} {
    error "floorplan: $name is [$bterm getIoType] in the netlist and $direction in the pin table"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend placed $name
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] has no place in the pin table"
  }
}
puts "floorplan: [llength $placed] pins fixed from the pin table"

# CHECKPOINT
write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
