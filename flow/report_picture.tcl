# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(FLOW_DIR)/$stage.def
set reports $::env(FLOW_DIR)/reports
set picture [string map {6_global_route global_route} $stage]

# CONGESTION
# OpenROAD routes the placed design again with the flow's layer adjustments, since only its own routes feed the
# heat map. Display controls work only in the graphical session, which runs the commands below and closes again.
set commands {
  {gui::set_display_controls "Misc/Scale bar" visible true}
  {gui::fit}
}
if {$stage eq "6_global_route"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -allow_congestion
  lappend commands \
    {gui::set_display_controls "Nets/*" visible false} \
    "save_image -width $::env(IMAGE_WIDTH) $reports/$picture.png" \
    {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
    "save_image -width $::env(IMAGE_WIDTH) $reports/${picture}_congestion.png" \
    "save_image -width $::env(DOC_IMAGE_WIDTH) $reports/${picture}_congestion_small.png"
} else {
  lappend commands \
    "save_image -width $::env(IMAGE_WIDTH) $reports/$picture.png" \
    "save_image -width $::env(DOC_IMAGE_WIDTH) $reports/${picture}_small.png" \
    {gui::set_display_controls "Nets/*" visible false} \
    {gui::set_display_controls "Nets/Clock" visible true} \
    {gui::set_display_controls "Instances/StdCells/*" visible false} \
    "save_image -width $::env(IMAGE_WIDTH) $reports/${picture}_clock.png"
}
gui::show [join $commands \n] false
