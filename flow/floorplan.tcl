# =============================================================================
# floorplan.tcl : die, core, rows and tracks from the netlist
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog [need_env FLOW_NETLIST]
link_design talc_hpe
read_constraints

# -----------------------------------------------------------------------------
# Area of the synthesized cells and macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

# The core holds the netlist at the starting utilisation. The die, with an
# even margin, is exactly 1.4 times as tall as wide, so the core is found
# from (w + 2m)(a(w + 2m) - 2m) = area, solved for the die width.
set core_target [expr {$netlist_area / $fp_utilisation}]
set margin      $fp_core_margin
set aspect      $fp_die_aspect
set quad_b      [expr {-2.0 * $margin * (1.0 + $aspect)}]
set quad_c      [expr {4.0 * $margin * $margin - $core_target}]
set die_width   [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]

# Snap the die to 0.005 um so that 1.4 times it stays on the 0.001 um grid
set die_width   [expr {round($die_width / 0.005) * 0.005}]
set die_height  [expr {round($die_width * $aspect * 1000.0) / 1000.0}]

# Rows fill the core from its lower edge; the rest of the core height stays
# inside the margin.
set core_width  [expr {floor(($die_width - 2.0 * $margin) / $fp_site_width) * $fp_site_width}]
set core_rows   [expr {int(floor(($die_height - 2.0 * $margin) / $fp_row_height))}]
set core_height [expr {$core_rows * $fp_row_height}]

initialize_floorplan -site $fp_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $stack_dir/make_tracks.tcl

# -----------------------------------------------------------------------------
# Checks and report
# -----------------------------------------------------------------------------

set utilisation [expr {$netlist_area / ($core_width * $core_height)}]
set die_aspect  [expr {$die_height / $die_width}]
if {abs($utilisation - $fp_utilisation) > $fp_utilisation_tol} {
  error "floorplan: utilisation [format %.4f $utilisation] is off $fp_utilisation"
}

# Two rows of eight macros with a pin channel each must fit the core width
set row_need [expr {8 * (16.72 + $macro_pin_channel)}]
if {$core_width < $row_need} {
  error "floorplan: core width [format %.2f $core_width] um is below the $row_need um that a macro row needs"
}

save_stage 1_floorplan
report_stage 1_floorplan 0
set file [open $build_dir/1_floorplan.rpt a]
puts $file [format "netlist_area_um2 %.1f" $netlist_area]
puts $file [format "start_util_pct  %.2f" [expr {100.0 * $utilisation}]]
puts $file [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $file [format "die_aspect      %.4f" $die_aspect]
puts $file [format "core_um         %.3f x %.3f" $core_width $core_height]
close $file
