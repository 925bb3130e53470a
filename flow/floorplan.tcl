# =============================================================================
# floorplan.tcl : die, core, rows and tracks of the frozen outline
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

# The die is the outline frozen with the RTL, 1.4 times as tall as wide. A
# later netlist must still fill the core at the starting utilisation, which
# the check below holds within its tolerance.
set margin      $fp_core_margin
set die_width   $fp_die_width
set die_height  $fp_die_height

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
