# DESIGN
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# PATCH TABLE
set table [open $::env(ECO_TABLE)]
set header [gets $table]
if {$header ne "action\tinstance\tpin\tnet\treason"} {
  error "eco: unexpected header in $::env(ECO_TABLE): $header"
}
set renames {}
set connections {}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "eco: line $line_number has [llength $fields] fields"
  }
  lassign $fields action instance pin net reason
  switch -- $action {
    rename { lappend renames [list $instance $net] }
    connect { lappend connections [list $instance $pin $net] }
    default { error "eco: line $line_number has the unknown action $action" }
  }
}
close $table

global_route -start_incremental

# SPARE FLOPS
# A used spare flop takes the name of the register that synthesis of the changed RTL gives, so that the
# constraints and the netlist comparison find it.
foreach rename $renames {
  lassign $rename old new
  set inst [$block findInst $old]
  if {$inst eq "NULL" || ![string match spare_* $old]} {
    error "eco: $old is not a spare cell of the database"
  }
  $inst rename $new
}

# CONNECTIONS
# Each row takes a pin off its net (a tie net for a spare input) and puts it on the named net, which is made
# when it does not exist yet. Every net whose pins change loses its wires and is routed again.
set touched [dict create]
set created 0
foreach connection $connections {
  lassign $connection instance pin name
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    incr created
  }
  $iterm connect $net
  dict set touched $name $net
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $renames] spare flops renamed, [llength $connections] pins connected, $created nets made,\
  [dict size $touched] nets touched, $destroyed of them unrouted"

# ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# CHECKS
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.rpt
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set touched_file [open $reports/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

# CHECKPOINT
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v
