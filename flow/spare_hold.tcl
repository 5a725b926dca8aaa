# Detailed placement with the spare cells held where placement put them. Legalization after the clock tree and
# after the repairs on global routes otherwise pushes a spare that stands in the way of a new cell: one tie cell
# of a cluster moved 32 um when the tree's buffers and gates arrived beside it, 51.4 um from its cluster's centre.
# The other cells legalize around the spares, which keep their sites.
proc detailed_placement_spares_held {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "spares: [llength $held] held in place through detailed placement"
}
