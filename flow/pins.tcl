# =============================================================================
# pins.tcl : ports on their planned edges
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 2_macros

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Band between the macro rows, from the placed macros
# -----------------------------------------------------------------------------

set band_ly [expr {double([$die yMin]) / $units}]
set band_uy [expr {double([$die yMax]) / $units}]
set row_ux  [expr {double([$die xMin]) / $units}]
set mid_y   [expr {($band_ly + $band_uy) / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne $macro_row_orient} continue
  set box [$inst getBBox]
  set ly [expr {double([$box yMin]) / $units}]
  set uy [expr {double([$box yMax]) / $units}]
  if {$uy < $mid_y} { set band_ly [expr {max($band_ly, $uy)}] }
  if {$ly > $mid_y} {
    set band_uy [expr {min($band_uy, $ly)}]
  }
}
set band_mid [expr {($band_ly + $band_uy) / 2.0}]

# West half of the north row, above HG0 to HG3
set north_ux [expr {double([$die xMax]) / $units / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}

# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------

set west_ports  [port_names {clk rst_n in_*}]
set east_ports  [port_names {out_*}]
set north_ports [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}]
set south_ports [port_names {scan_*}]

set west_range  [format "%.3f-%.3f" [expr {$band_mid - $pin_west_span / 2.0}] [expr {$band_mid + $pin_west_span / 2.0}]]
set east_range  [format "%.3f-%.3f" [expr {$band_mid - $pin_east_span / 2.0}] [expr {$band_mid + $pin_east_span / 2.0}]]
set north_range [format "%.3f-%.3f" 2.0 $north_ux]

set_io_pin_constraint -pin_names $west_ports  -region left:$west_range
set_io_pin_constraint -pin_names $east_ports  -region right:$east_range
set_io_pin_constraint -pin_names $north_ports -region top:$north_range
set_io_pin_constraint -pin_names $south_ports -region bottom:*

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -min_distance $pin_min_distance -min_distance_in_tracks -corner_avoidance 2.0

# -----------------------------------------------------------------------------
# Save and report
# -----------------------------------------------------------------------------

save_stage 3_pins
report_stage 3_pins 0
set file [open $build_dir/3_pins.rpt a]
puts $file [format "band_um         %.3f - %.3f" $band_ly $band_uy]
puts $file "west_ports      [llength $west_ports] in $west_range"
puts $file "east_ports      [llength $east_ports] in $east_range"
puts $file "north_ports     [llength $north_ports] in $north_range"
puts $file "south_ports     [llength $south_ports]"
close $file
