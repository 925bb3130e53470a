# =============================================================================
# pins.tcl : ports on their planned edges, buses in index order
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 2_macros

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $units}]
set die_uy [expr {double([$die yMax]) / $units}]

# -----------------------------------------------------------------------------
# Band between the macro rows, from the placed macros
# -----------------------------------------------------------------------------

set band_ly [expr {double([$die yMin]) / $units}]
set band_uy $die_uy
set mid_y   [expr {($band_ly + $band_uy) / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne $macro_row_orient} continue
  set box [$inst getBBox]
  set ly [expr {double([$box yMin]) / $units}]
  set uy [expr {double([$box yMax]) / $units}]
  if {$uy < $mid_y} { set band_ly [expr {max($band_ly, $uy)}] }
  if {$ly > $mid_y} { set band_uy [expr {min($band_uy, $ly)}] }
}
set band_mid [expr {($band_ly + $band_uy) / 2.0}]

# -----------------------------------------------------------------------------
# Ports of each edge in order
# -----------------------------------------------------------------------------

# A bus name expands to its bits from bit 0 up
proc ordered_ports {names} {
  set ordered {}
  foreach name $names {
    set scalar [get_ports -quiet $name]
    if {[llength $scalar] == 1} {
      lappend ordered [get_name $scalar]
      continue
    }
    set bits {}
    foreach port [get_ports -quiet "$name\\\[*\\\]"] {
      if {[regexp {\[(\d+)\]$} [get_name $port] -> index]} {
        lappend bits [list $index [get_name $port]]
      }
    }
    if {$bits eq {}} {
      error "pins: no port or bus $name"
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend ordered [lindex $bit 1] }
  }
  return $ordered
}

set edge_ports [dict create]
foreach edge {west east north south} {
  dict set edge_ports $edge [ordered_ports [set pin_${edge}_order]]
}

set listed [lsort [concat {*}[dict values $edge_ports]]]
set design [lsort [lmap port [get_ports *] { get_name $port }]]
if {$listed ne $design} {
  error "pins: the edge orders list [llength $listed] ports, the design has [llength $design]"
}

# -----------------------------------------------------------------------------
# Stretch and layers of each edge
# -----------------------------------------------------------------------------

# The west and east stretches lie in the band, the north one above HG0 to HG3
set edge_span [dict create \
  west  [list [expr {$band_mid - $pin_west_span / 2.0}] [expr {$band_mid + $pin_west_span / 2.0}]] \
  east  [list [expr {$band_mid - $pin_east_span / 2.0}] [expr {$band_mid + $pin_east_span / 2.0}]] \
  north [list $pin_corner_avoidance [expr {$die_ux / 2.0}]] \
  south [list $pin_corner_avoidance [expr {$die_ux - $pin_corner_avoidance}]]]

set edge_layers [dict create west $pin_hor_layers east $pin_hor_layers north $pin_ver_layers south $pin_ver_layers]

# Track origin, count and pitch across a layer's direction, in microns
proc track_pattern {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    set pattern [$grid getGridPatternY 0]
  } else {
    set patterns [$grid getNumGridPatternsX]
    set pattern [$grid getGridPatternX 0]
  }
  if {$patterns != 1} {
    error "pins: $layer_name has $patterns track patterns, one expected"
  }
  lassign $pattern origin count step
  return [list [expr {double($origin) / $::units}] $count [expr {double($step) / $::units}]]
}

proc on_track {position layer_name} {
  lassign [track_pattern $layer_name] origin count step
  set index [expr {round(($position - $origin) / $step)}]
  set index [expr {min(max($index, 0), $count - 1)}]
  return [expr {$origin + $index * $step}]
}

proc edge_location {edge position} {
  switch $edge {
    west  { return [list 0.0 $position] }
    east  { return [list $::die_ux $position] }
    north { return [list $position $::die_uy] }
    south { return [list $position 0.0] }
  }
}

# -----------------------------------------------------------------------------
# Pins spread evenly along each stretch
# -----------------------------------------------------------------------------

# Neighbouring pins take the edge's layers in turn. Each pin goes to the
# track of its layer nearest to its even share of the stretch.
dict for {edge ports} $edge_ports {
  lassign [dict get $edge_span $edge] lo hi
  set layers [dict get $edge_layers $edge]
  set share [expr {($hi - $lo) / [llength $ports]}]
  set last [dict create]
  set previous -1.0
  set number 0
  foreach port $ports {
    set layer [lindex $layers [expr {$number % [llength $layers]}]]
    set position [on_track [expr {$lo + ($number + 0.5) * $share}] $layer]
    set least [expr {$pin_min_distance * [lindex [track_pattern $layer] 2]}]
    if {$position <= $previous} {
      error "pins: $port at $position um is not beyond the pin before it on the $edge edge"
    }
    if {[dict exists $last $layer] && $position - [dict get $last $layer] < $least - 1e-6} {
      error "pins: $port on $layer is closer than $pin_min_distance tracks to the pin before it"
    }
    place_pin -pin_name $port -layer $layer -location [edge_location $edge $position] -force_to_die_boundary
    dict set last $layer $position
    set previous $position
    incr number
  }
}

# -----------------------------------------------------------------------------
# Save and report
# -----------------------------------------------------------------------------

save_stage 3_pins
report_stage 3_pins 0
set file [open $build_dir/3_pins.rpt a]
puts $file [format "band_um         %.3f - %.3f" $band_ly $band_uy]
dict for {edge ports} $edge_ports {
  lassign [dict get $edge_span $edge] lo hi
  puts $file [format "%-15s %d in %.3f-%.3f on %s" ${edge}_ports [llength $ports] $lo $hi [join [dict get $edge_layers $edge] ,]]
}
close $file
