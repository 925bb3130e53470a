# =============================================================================
# route_picture.tcl : picture of the routed layout
# =============================================================================

foreach name {FLOW_STACK FLOW_LEFS PICTURE_DEF PICTURE_PNG} {
  if {![info exists env($name)] || $env($name) eq ""} { error "route_picture: $name is not set" }
}

read_lef $env(FLOW_STACK)/asap7_tech_7m.lef
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)

# Signal and clock wires over the cells; fill, supply nets and the lowest
# layers would hide them at this scale.
gui::set_display_controls "Layers/*"              visible true
gui::set_display_controls "Layers/M1"             visible false
gui::set_display_controls "Nets/Power"            visible false
gui::set_display_controls "Nets/Ground"           visible false
gui::set_display_controls "Instances/Physical/*"  visible false
gui::set_display_controls "Misc/Instances/Names"  visible false

save_image -width 1400 $env(PICTURE_PNG)
if {![file exists $env(PICTURE_PNG)]} { error "route_picture: no picture written" }
