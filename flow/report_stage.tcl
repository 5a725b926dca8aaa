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

# CLOCK TREE NETS
# The memory clock's tree is traced from its port through buffers, inverters and clock gates, as the clock check
# traces it in the DEF, and each of its nets is given with its loads and the worst slew at them.
set root [[$block findBTerm $::env(MEMORY_CLOCK)] getNet]
set queue [list $root]
set traced [dict create [$root getName] 1]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set pin [get_pins [$inst getName]/$pin_name]
    set slew [tcl::mathfunc::max $slew [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]

    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs [$mterm getName]
      }
    }
    if {$pin_name eq "CLK" && "GCLK" in $outputs} {
      set output GCLK
    } elseif {$pin_name eq "A" && $inputs eq "A" && [llength $outputs] == 1} {
      set output [lindex $outputs 0]
    } else {
      continue
    }
    set next [[$inst findITerm $output] getNet]
    if {$next ne "NULL" && ![dict exists $traced [$next getName]]} {
      dict set traced [$next getName] 1
      lappend queue $next
    }
  }
  puts $summary [format "clock net %-40s loads %3d  slew %.3f ns" [string map {\\ {}} [$net getName]] $loads $slew]
}

# MEMORY LEAD
# Each memory port's clock pin against its own registers: those that launch into the port's driven inputs and
# those that capture its read data. Inputs held by tie cells launch nothing and are left out. The port's BIST
# inputs count among its inputs, and its BIST clock pin is covered by the line of its clock pin.
set memory_inputs {ADDR DIN BM MEN WEN REN BIST_EN BIST_ADDR BIST_DIN BIST_BM BIST_MEN BIST_WEN BIST_REN}
set input_pattern "^(A|B)_([join $memory_inputs |])(\\\[\[0-9\]+\\\])?$"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach macro [lsort $macros] {
  set inst [$block findInst $macro]
  foreach port {A B} {
    set clock_term [$inst findITerm ${port}_CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins $macro/${port}_CLK] arrival_max_rise]

    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [string index $pin_name 0] ne $port} {
        continue
      }
      if {[string match ${port}_DOUT* $pin_name]} {
        lappend outputs [get_pins $macro/$pin_name]
        continue
      }
      if {![regexp $input_pattern $pin_name]} {
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $::env(TIE_CELLS)} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend inputs [get_pins $macro/$pin_name]
      }
    }

    # Launch and capture registers of this clock, by their clock pins
    set launch [dict create]
    set unlaunched 0
    foreach input $inputs {
      set found 0
      foreach start [get_fanin -to $input -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} {
          continue
        }
        if {$::env(MEMORY_CLOCK) ni [lmap clock [get_property $start clocks] {get_name $clock}]} {
          continue
        }
        if {[[[$block findInst [get_full_name [get_property $start instance]]] getMaster] isBlock]} {
          continue
        }
        dict set launch [get_full_name $start] [get_property $start arrival_max_rise]
        set found 1
      }
      if {!$found} {
        incr unlaunched
      }
    }
    set capture [dict create]
    if {[llength $outputs] > 0} {
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        set end_inst [get_property $end instance]
        set master [[$block findInst [get_full_name $end_inst]] getMaster]
        if {[$master isBlock] || [$master getName] eq $::env(CTS_CLOCK_GATE)} {
          continue
        }
        foreach pin [get_pins -of_objects $end_inst] {
          if {[get_property $pin is_register_clock]} {
            dict set capture [get_full_name $pin] [get_property $pin arrival_max_rise]
          }
        }
      }
    }

    set line [format "memory lead %-44s arrival %.3f ns  inputs %3d unlaunched %d" $macro/${port}_CLK $arrival \
      [llength $inputs] $unlaunched]
    foreach {kind registers} [list launch $launch capture $capture] {
      set arrivals [dict values $registers]
      append line [format "  %s %4d regs" $kind [llength $arrivals]]
      if {[llength $arrivals] > 0} {
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        append line [format " at %.3f to %.3f ns, lead %.3f to %.3f ns" $low $high \
          [expr {$low - $arrival}] [expr {$high - $arrival}]]
      }
    }
    puts $summary $line
  }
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
