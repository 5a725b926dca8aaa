# DESIGN
read_db $::env(ECO_DB)
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
read_spef $::env(PATCH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)

# NETS OF THE PATCH
# Every net of the patch table but the tie nets and the clock leaves, whose paths are those of their registers.
set table [open $::env(ECO_TABLE)]
gets $table
set names {}
set clock_nets {}
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] action instance pin net
  if {$action ne "connect"} {
    continue
  }
  if {$pin eq "CLK"} {
    lappend clock_nets $net
  } elseif {![regexp {^spare_\d+_tie(lo|hi)_\d+_net$} $net]} {
    lappend names $net
  }
}
close $table

# WORST PATHS THROUGH EACH NET
set out [open $::env(PATCH_OUT) w]
puts $out "net\tsetup_ns\tsetup_from\tsetup_to\thold_ns\thold_from\thold_to"
set unreached {}
foreach name [lsort -unique $names] {
  if {$name in $clock_nets} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "patch paths: no net $name in the layout"
  }
  set row [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend row none - -
      lappend unreached "$name ($delay)"
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.4f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  puts $out [join $row "\t"]
}
close $out

# A net with no timed path at all would be a hole in the constraints. A missing hold path alone is that of the
# handshake's transfer registers, whose hold is cut by the crossing constraints.
foreach name [lsort -unique $names] {
  if {"$name (max)" in $unreached && "$name (min)" in $unreached} {
    error "patch paths: no timed path through $name"
  }
}
puts "patch paths: [llength [lsort -unique $names]] nets, no hold path through [llength $unreached]:\
  [join $unreached {, }]"
