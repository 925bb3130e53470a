# =============================================================================
# macros.tcl : SRAM rows, export macros, halos and channels
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Banks of each unit, by instance name
# -----------------------------------------------------------------------------

set banks [dict create]
dict for {code spec} $macro_units {
  lassign $spec master unit count
  for {set index 0} {$index < $count} {incr index} {
    set path [format {%s.g_bank\[%d\].u_sram.u_macro} $unit $index]
    set inst [$block findInst $path]
    if {$inst eq "" || $inst eq "NULL"} {
      error "macros: $code$index not found as $path"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "macros: $path is a [[$inst getMaster] getName], not a $master"
    }
    dict set banks $code$index $inst
  }
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
foreach name [concat $macro_row_south $macro_row_north $macro_export] {
  if {![dict exists $banks $name]} {
    error "macros: $name is planned but no unit has it"
  }
}
if {$macro_count != 18 || [dict size $banks] != 18} {
  error "macros: $macro_count macros in the netlist and [dict size $banks] banks found, 18 planned"
}

# -----------------------------------------------------------------------------
# Rows of eight along the south and north core edges
# -----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_lx  [expr {double([$core xMin]) / $units}]
set core_ly  [expr {double([$core yMin]) / $units}]
set core_ux  [expr {double([$core xMax]) / $units}]
set core_uy  [expr {double([$core yMax]) / $units}]

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::units}] [expr {double([$master getHeight]) / $::units}]]
}

# Pins face west (R0), so each macro has its channel on its west side. The
# core width left over by the macros is shared out evenly as channels.
set row_width 0.0
foreach name $macro_row_south {
  lassign [macro_size [dict get $banks $name]] width height
  set row_width [expr {$row_width + $width}]
}
set channel [expr {($core_ux - $core_lx - $row_width) / [llength $macro_row_south]}]
if {$channel < $macro_pin_channel} {
  error "macros: channel [format %.2f $channel] um is under $macro_pin_channel um"
}

proc place_row {names y_of} {
  set x $::core_lx
  foreach name $names {
    set inst [dict get $::banks $name]
    lassign [macro_size $inst] width height
    set x [expr {$x + $::channel}]
    set x_snapped [snap $x $::fp_site_width $::core_lx]
    set y [{*}$y_of $height]
    place_macro -macro_name [$inst getName] -location [list $x_snapped $y] -orientation $::macro_row_orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
}

# The macros' M4 pins sit a quarter pitch above a multiple of the M4 pitch
# inside the macro, so the macro's origin must lie on that pitch or every pin
# ends half a track off and the router finds no access point.
proc on_pin_track {y {direction up}} {
  set steps [expr {$y / $::macro_pin_pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * $::macro_pin_pitch}]
}

proc south_y {height} { return [on_pin_track $::core_ly up] }
proc north_y {height} { return [on_pin_track [snap [expr {$::core_uy - $height}] $::fp_row_height $::core_ly] down] }

place_row $macro_row_south south_y
place_row $macro_row_north north_y

# -----------------------------------------------------------------------------
# Export macros at the east end of the band, pins to the east
# -----------------------------------------------------------------------------

lassign [macro_size [dict get $banks FS0]] row_macro_width row_macro_height
set band_ly  [expr {$core_ly + $row_macro_height}]
set band_uy  [expr {[north_y $row_macro_height]}]
set band_mid [expr {($band_ly + $band_uy) / 2.0}]

set stack_height $macro_export_gap
foreach name $macro_export {
  lassign [macro_size [dict get $banks $name]] width height
  set stack_height [expr {$stack_height + $height}]
}
set y [snap [expr {$band_mid - $stack_height / 2.0}] $fp_row_height $core_ly]
foreach name $macro_export {
  set inst [dict get $banks $name]
  lassign [macro_size $inst] width height
  set x [snap [expr {$core_ux - $macro_pin_channel - $width}] $fp_site_width $core_lx]
  set y [on_pin_track $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_export_orient -exact
  $inst setPlacementStatus FIRM
  set y [snap [expr {$y + $height + $macro_export_gap}] $fp_row_height $core_ly]
  set y [expr {$y + $fp_row_height}]
}

# -----------------------------------------------------------------------------
# Halos, rows and channel blockages
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Logic kept out of each pin channel, so that the pin mouths stay open for
# the SRAM's own nets. The blockage is soft: the repair steps may still put
# buffers there, which hold fixing at the SRAM inputs needs.
proc channel_blockage {inst} {
  set box [$inst getBBox]
  set width [expr {round($::macro_pin_channel * $::units)}]
  if {[$inst getOrient] eq "MY"} {
    set lx [$box xMax]
    set ux [expr {min([$box xMax] + $width, [$::core xMax])}]
  } else {
    set lx [expr {max([$box xMin] - $width, [$::core xMin])}]
    set ux [$box xMin]
  }
  set blockage [odb::dbBlockage_create $::block $lx [$box yMin] $ux [$box yMax]]
  $blockage setSoft
}

dict for {name inst} $banks {
  channel_blockage $inst
}

# -----------------------------------------------------------------------------
# Save and report
# -----------------------------------------------------------------------------

save_stage 2_macros
report_stage 2_macros 0
set file [open $build_dir/2_macros.rpt a]
puts $file [format "pin_channel_um  %.3f" $channel]
dict for {name inst} [lsort -stride 2 -index 0 $banks] {
  set box [$inst getBBox]
  puts $file [format "%-4s %-16s %-4s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [$inst getName]]
}
close $file
