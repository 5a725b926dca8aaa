# DESIGN
# One corner a session. Every setup endpoint under PATHS_SLACK_LIMIT is listed with its worst path and a class,
# and the worst path of each class is reported in full.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
read_db $::env(FLOW_DIR)/$stage.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing

set reports $::env(FLOW_DIR)/reports
set prefix $reports/${stage}_${corner}_paths

# CLASSES
# A path takes the first class that it matches, in this order.
proc pin_cell {pin} {
  if {[string first / $pin] < 0} {
    return ""
  }
  return [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
}

proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  if {[string match RM_IHPSG13_* [pin_cell $start]]} {
    return sram_read
  }
  if {[string match RM_IHPSG13_* [pin_cell $end]]} {
    return sram_write
  }
  if {[string match sg13g2_*lgcp_* [pin_cell $end]]} {
    return clock_gate_enable
  }
  if {[regexp {u_multipl(y|ier)} $end]} {
    return multiplier
  }
  return other
}

# ENDPOINTS UNDER THE LIMIT
set limit $::env(PATHS_SLACK_LIMIT)
set table [open $prefix.tsv w]
puts $table "slack_ns\tclass\tstart_clock\tend_clock\tstartpoint\tendpoint"
set worst [dict create]
set count [dict create]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  set slack [get_property $path slack]
  set class [path_class $start $end $start_clock $end_clock]
  puts $table [format "%.4f\t%s\t%s\t%s\t%s\t%s" $slack $class $start_clock $end_clock $start $end]
  dict incr count $class
  if {$slack < 0} {
    incr failing
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}
close $table

# SUMMARY
set summary [open $prefix.rpt w]
puts $summary "stage $stage, corner $corner, parasitics global_routing, propagated clocks"
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, failing endpoints %d" [sta::worst_slack_cmd max] \
  [sta::total_negative_slack_cmd max] $failing]
puts $summary [format "endpoints under %.3f ns by class" $limit]
foreach class {multiplier clock_gate_enable sram_read sram_write port crossing other} {
  if {![dict exists $count $class]} {
    puts $summary [format "class %-18s endpoints %6d" $class 0]
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts $summary [format "class %-18s endpoints %6d  worst %8.3f ns  from %s  to %s" $class \
    [dict get $count $class] $slack $start $end]
}
close $summary

# WORST PATH OF EACH CLASS
set details $prefix.txt
file delete $details
dict for {class entry} $worst {
  lassign $entry slack start end
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $details
}

# MEMORY PATHS
# The worst read and write of each macro port, whether it fails or not. A read starts at the data output, whose
# arrival holds the clock's latency to the macro, so its clock-to-output is that arrival less the clock pin's.
set memory [open $prefix.memory.rpt w]
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  set name [get_full_name $inst]
  foreach side {A B} {
    set outputs [get_pins -quiet $name/${side}_DOUT*]
    if {[llength $outputs] == 0} {
      continue
    }
    set clock_arrival [get_property [get_pins $name/${side}_CLK] arrival_max_rise]
    foreach path [find_timing_paths -path_delay max -from $outputs -group_path_count 1 -endpoint_path_count 1] {
      set output [get_property [lindex [get_property $path points] 0] pin]
      set clock_to_output [expr {[get_property [lindex [get_property $path points] 0] arrival] - $clock_arrival}]
      puts $memory [format "read   %-44s slack %7.3f ns  clock to output %6.3f ns  from %s  to %s" $name \
        [get_property $path slack] $clock_to_output [get_full_name $output] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -path_delay max -to [get_pins $name/${side}_*] -group_path_count 1 \
                    -endpoint_path_count 1] {
      puts $memory [format "write  %-44s slack %7.3f ns  from %s  to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $memory
