# =============================================================================
# pdn.tcl : M1 to M7 power grid, pins on M7
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid: rails, M5 and M7 upright, M6 across
# -----------------------------------------------------------------------------

# Over the logic band the M6 and M7 straps stay under a quarter of the
# tracks, which the ingress bus and the lane to flow store buses need.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch -offset $pdn_m7_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 cuts stand 34 nm apart; the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# -----------------------------------------------------------------------------
# Macro grids: M5 over each SRAM to its M4 pins, denser M6 and M7
# -----------------------------------------------------------------------------

# Only AHB and scan wires cross the macro rows, so the grid takes more of
# M5 and M6 there to carry the SRAM current (M7 gets added straps below).
# The halo is 0.5 um upright, inside the rows cut by the row halo, so that
# the core's M5 straps still reach the first rail beside each macro.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo $pdn_macro_halo
add_pdn_stripe -grid sram -layer M5 -width $pdn_macro_m5_width -pitch $pdn_macro_m5_pitch -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width $pdn_macro_m6_width -pitch $pdn_macro_m6_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

pdngen

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# M6 strap ends clear of the side ports
# -----------------------------------------------------------------------------

set m6_layer  [$tech findLayer M6]
set m6_left   [expr {[$die xMin] + round($pdn_m6_edge_gap * $units)}]
set m6_right  [expr {[$die xMax] - round($pdn_m6_edge_gap * $units)}]
set m6_trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set trims {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box xMin] >= $m6_left && [$box xMax] <= $m6_right} continue
      lappend trims $box
    }
    foreach box $trims {
      set x_lo [expr {max([$box xMin], $m6_left)}]
      set x_hi [expr {min([$box xMax], $m6_right)}]
      set y_lo [$box yMin]
      set y_hi [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$x_hi > $x_lo} {
        odb::dbSBox_create $swire $m6_layer $x_lo $y_lo $x_hi $y_hi $shape
      }
      incr m6_trimmed
    }
  }
}
# Port shapes that pdngen left on the strap ends at the die edge go too
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set on_edge 0
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6" && ([$box xMax] <= $m6_left || [$box xMin] >= $m6_right)} {
          set on_edge 1
        }
      }
      if {$on_edge} {
        odb::dbBPin_destroy $bpin
        incr m6_trimmed
      }
    }
  }
}
puts "pdn: $m6_trimmed M6 strap ends and ports cut back [format %.2f $pdn_m6_edge_gap] um inside the side edges"

# -----------------------------------------------------------------------------
# Added M7 straps over the macro rows
# -----------------------------------------------------------------------------

proc row_span {upper} {
  set mid [expr {([$::core yMin] + [$::core yMax]) / 2}]
  set span {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne $::macro_row_orient} continue
    set box [$inst getBBox]
    if {([$box yMin] > $mid) != $upper} continue
    if {$span eq ""} { set span [list [$box yMin] [$box yMax]] }
    lassign $span lo hi
    set span [list [expr {min($lo, [$box yMin])}] [expr {max($hi, [$box yMax])}]]
  }
  return $span
}

proc um {value} { return [expr {round($value * $::units)}] }

# True where a strap lies over a macro of the row, not over a pin channel
proc over_macro {upper x_lo x_hi} {
  set mid [expr {([$::core yMin] + [$::core yMax]) / 2}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne $::macro_row_orient} continue
    set box [$inst getBBox]
    if {([$box yMin] > $mid) != $upper} continue
    if {[$box xMin] <= $x_lo && [$box xMax] >= $x_hi} { return 1 }
  }
  return 0
}

# Each row gets straps of its own, evenly between the core grid's, from the
# die edge to the band, since a macro grid's M7 would end at its halo. They
# reach the edge so that the chip's M7 meets them as it meets the core
# straps, and they are pins like those. Via arrays tie them to every M6 strap
# they cross, at the cut pitch that V6 spacing needs.
set m7_layer  [$tech findLayer M7]
set via67     [$tech findVia VIA67]
lassign $pdn_m6_m7_cut_pitch cut_x cut_y
# A cut of 32 nm with 11 nm of metal round it
set via_span  0.054
set added_straps 0
set added_cuts   0
foreach upper {0 1} {
  lassign [row_span $upper] row_lo row_hi
  # The straps stop short of the band, where wires turn into the rows
  if {$upper} {
    set strap_lo [expr {$row_lo + [um $pdn_row_m7_setback]}]
    set strap_hi [$die yMax]
  } else {
    set strap_lo [$die yMin]
    set strap_hi [expr {$row_hi - [um $pdn_row_m7_setback]}]
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m6_boxes {}
    set core_straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name eq "M6" && [$box yMin] >= $strap_lo && [$box yMax] <= $strap_hi} {
          lappend m6_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$layer_name eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
          lappend core_straps [$box xMin]
        }
      }
    }
    set port [lindex [$net getBTerms] 0]
    set swire [odb::dbSWire_create $net ROUTED]
    set starts {}
    foreach first [lsort -integer -unique $core_straps] {
      for {set step 1} {$step <= $pdn_row_m7_straps} {incr step} {
        lappend starts [expr {$first + [um [expr {$pdn_m7_pitch * $step / ($pdn_row_m7_straps + 1.0)}]]}]
      }
    }
    foreach x $starts {
      if {$x + [um $pdn_m7_width] > [$core xMax]} continue
      set x_hi [expr {$x + [um $pdn_m7_width]}]
      set x_mid [expr {($x + $x_hi) / 2}]
      set crossings {}
      foreach m6 $m6_boxes {
        lassign $m6 bx0 by0 bx1 by1
        if {$bx0 <= $x && $bx1 >= $x_hi} { lappend crossings [list $by0 $by1] }
      }
      # Wires into the macros' pins come down the pin channels on M3 to M7,
      # so the channels get no added strap.
      if {[llength $crossings] > 0 && [over_macro $upper $x $x_hi]} {
        odb::dbSBox_create $swire $m7_layer $x $strap_lo $x_hi $strap_hi STRIPE
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m7_layer $x $strap_lo $x_hi $strap_hi
        $pin setPlacementStatus FIRM
        incr added_straps
        foreach crossing $crossings {
          lassign $crossing by0 by1
          set rows [expr {max(1, int((($by1 - $by0) / double($units) - $via_span) / $cut_y) + 1)}]
          set cols [expr {max(1, int(($pdn_m7_width - $via_span) / $cut_x) + 1)}]
          set y0 [expr {($by0 + $by1) / 2 - round(($rows - 1) * $cut_y * $units / 2)}]
          set x0 [expr {$x_mid - round(($cols - 1) * $cut_x * $units / 2)}]
          for {set row 0} {$row < $rows} {incr row} {
            for {set col 0} {$col < $cols} {incr col} {
              odb::dbSBox_create $swire $via67 [expr {$x0 + round($col * $cut_x * $units)}] \
                [expr {$y0 + round($row * $cut_y * $units)}] STRIPE
              incr added_cuts
            }
          }
        }
      }
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# -----------------------------------------------------------------------------
# Track share of the M6 and M7 straps by region
# -----------------------------------------------------------------------------

# Share of a layer's tracks that supply wires take along a cut line: each
# strap blocks its width and one spacing on either side.
proc strap_share {layer_name vertical position span_lo span_hi} {
  set layer [$::tech findLayer $layer_name]
  set pitch [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]
  set spacing [$layer getSpacing]
  set used 0
  foreach net_name {VDD VSS} {
    set net [$::block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$vertical} {
          if {[$box yMin] > $position || [$box yMax] < $position} continue
          if {[$box xMax] < $span_lo || [$box xMin] > $span_hi} continue
          incr used [expr {[$box dx] + 2 * $spacing}]
        } else {
          if {[$box xMin] > $position || [$box xMax] < $position} continue
          if {[$box yMax] < $span_lo || [$box yMin] > $span_hi} continue
          incr used [expr {[$box dy] + 2 * $spacing}]
        }
      }
    }
  }
  return [expr {100.0 * $used / ($span_hi - $span_lo)}]
}

set band_ly [$core yMin]
set band_uy [$core yMax]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne $macro_row_orient} continue
  set box [$inst getBBox]
  if {[$box yMax] < $mid_y} { set band_ly [expr {max($band_ly, [$box yMax])}] }
  if {[$box yMin] > $mid_y} { set band_uy [expr {min($band_uy, [$box yMin])}] }
}
set band_mid  [expr {($band_ly + $band_uy) / 2}]
set south_mid [expr {([$core yMin] + $band_ly) / 2}]
set band_x    [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 3}]
set macro_x   [expr {[$core xMin] + round(($macro_pin_channel + 8.0) * $units)}]

save_stage 5_pdn
report_stage 5_pdn 0
set file [open $build_dir/5_pdn.rpt a]
puts $file "m7_added_straps     $added_straps, $added_cuts cuts"
puts $file [format "m7_share_band_pct   %.1f" [strap_share M7 1 $band_mid  [$core xMin] [$core xMax]]]
puts $file [format "m7_share_south_pct  %.1f" [strap_share M7 1 $south_mid [$core xMin] [$core xMax]]]
puts $file [format "m6_share_band_pct   %.1f" [strap_share M6 0 $band_x    $band_ly $band_uy]]
puts $file [format "m6_share_macro_pct  %.1f" [strap_share M6 0 $macro_x   [$core yMin] $band_ly]]
close $file
