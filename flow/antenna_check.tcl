# Antenna check as sign-off makes it: OpenROAD's checker on the database that the DEF builds, with the technology,
# cell and macro LEFs. The router's own check reads its database, whose wires it splits otherwise, and passed a
# Metal2 net into an SRAM address pin that this check put at a ratio of 210 against 200. Every violated pin is
# written to ANTENNA_PINS as "instance pin", and the count of nets is held to the checker's own count, so that a
# report that is not read in full fails the stage.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_REPORT)
file delete -force $report
check_antennas -report_file $report
set nets [ant::antenna_violation_count]

set pins {}
set seen_nets 0
set pin ""
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line]} {
      incr seen_nets
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst name]} {
      set pin [list $inst $name]
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "antenna check: a violation with no pin in $report"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $file
}
if {$seen_nets != $nets} {
  error "antenna check: the checker counts $nets nets, the report names $seen_nets"
}
set file [open $::env(ANTENNA_PINS) w]
foreach pin $pins {
  puts $file [join $pin " "]
}
close $file
puts "antenna check: $nets nets, [llength $pins] pins violated"
