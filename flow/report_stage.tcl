# DESIGN
# One corner a session, as sign-off times them, so that clock arrivals and slacks are those of that corner alone.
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

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set prefix $reports/${stage}_$corner

# PARASITICS
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics
    write_spef $prefix.spef
    read_spef $prefix.spef
  }
  default {
    error "report: unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

# SLACK
set summary [open $prefix.rpt w]
puts $summary "stage $stage, corner $corner, parasitics $::env(REPORT_PARASITICS), propagated clocks"
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    puts $summary [format "worst %-8s slack %8.3f ns  clock %-10s endpoint %s" [$path check_role] \
      [get_property $path slack] [expr {$clock eq "" ? "none" : [get_name $clock]}] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]

# CLOCKS
# Insertion delay and skew are taken over register clock pins, late arrivals with the SDC's derates. Memory clock
# pins are left out of the skew, since their branch leads the registers on purpose, and their lead over the mean
# register arrival is given instead.
set registers [dict create]
set memories {}
foreach pin [get_pins -hierarchical */*] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set arrival [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [get_full_name $pin] $arrival]
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend registers [get_name $clock] $arrival
  }
}
set means [dict create]
dict for {clock arrivals} $registers {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  puts $summary [format "clock %-8s registers %5d  insertion %.3f to %.3f ns, mean %.3f ns  skew %.3f ns" \
    $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}
# The BIST clock pins only sample the test's inputs and launch nothing, so the timer does not count them as
# register clocks. They are taken from the macros by name.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![string match *BIST_CLK $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend memories [list $name [get_property [get_pins $name] arrival_max_rise]]
  }
}
foreach item [lsort -index 0 $memories] {
  lassign $item name arrival
  puts $summary [format "memory clock %-48s arrival %.3f ns, %.3f ns ahead of the mean register" $name $arrival \
    [expr {[dict get $means $::env(MEMORY_CLOCK)] - $arrival}]]
}

# CLOCK GATES
# An enable with no timed path gets the word none in place of its slack.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CTS_CLOCK_GATE)} {
    lappend gates [$inst getName]
  }
}
foreach name [lsort $gates] {
  set slack [get_property [get_pins $name/GATE] slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    set slack none
  } else {
    set slack [format %.3f $slack]
  }
  puts $summary [format "clock gate %-52s enable setup slack %s ns" $name $slack]
}

# ELECTRICAL
# The test pins are released from case analysis here, because the timer gives a constant net neither wires nor
# slew, while sign-off holds those nets to the limits too.
foreach spec $::env(TEST_TREES) {
  unset_case_analysis [get_ports [lindex [split $spec :] 0]]
}
if {$::env(REPORT_PARASITICS) ne "extracted"} {
  estimate_parasitics -$::env(REPORT_PARASITICS)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.violators
set file [open $prefix.violators]
set violators [read $file]
close $file
file delete $prefix.violators
set counts [dict create slew 0 capacitance 0 fanout 0]
foreach line [split $violators \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    continue
  }
  if {[string match "*VIOLATED*" $line]} {
    dict incr counts $kind
  }
}
puts $summary [format "pins over their limit: slew %d, capacitance %d, fanout %d" {*}[dict values $counts]]
puts $summary "\n$violators"
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > ${prefix}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> ${prefix}_paths.rpt
