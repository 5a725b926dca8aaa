# DESIGN
read_db $::env(FLOW_DIR)/7_detail_route.odb
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] spare_hold.tcl]

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
if {$diode eq "NULL"} {
  error "antenna repair: no cell $::env(ANTENNA_DIODE)"
}
set diode_pin [[lindex [lmap mterm [$diode getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}}] 0] getName]

# PINS OF THE SIGN-OFF CHECK
# Each pin that the antenna check of the detailed routes found violated gets a diode of its own beside it, on
# its net. The diode's wire reaches the pin's net on the lowest layer, so it discharges the metal that the check
# counted against the pin's gate.
set pins {}
set file [open $::env(ANTENNA_PINS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend pins $line
  }
}
close $file

if {[llength $pins] > 0} {
  global_route -start_incremental
  set touched {}
  set index 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna repair: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna repair: no net on $inst_name/$pin_name"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMin]
    }
    set cell [odb::dbInst_create $block $diode "antenna_signoff_$index"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm $diode_pin] connect $net
    lappend touched $net
    puts "antenna repair: [$cell getName] on [$net getName] at $inst_name/$pin_name"
    incr index
  }
  detailed_placement_spares_held
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
puts "antenna repair: [llength $pins] pins"
check_placement -verbose

# CHECKPOINT
write_db $::env(FLOW_DIR)/7_antenna.odb
write_def $::env(FLOW_DIR)/7_antenna.def
