# =============================================================================
# common.tcl : stage set-up shared by the layout scripts
# =============================================================================

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}

set flow_dir    [file dirname [file normalize [info script]]]
set build_dir   [need_env FLOW_BUILD]
set stack_dir   [need_env FLOW_STACK]
source $flow_dir/settings.tcl
set_thread_count [need_env FLOW_THREADS]

# Views of the seven-metal stack, cells and macros
proc read_views {} {
  read_lef $::stack_dir/asap7_tech_7m.lef
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

# The functional constraints, with scan_en left free so that shift paths
# are placed and repaired too
proc read_constraints {} {
  set ::talc_scan_en_free 1
  read_sdc [need_env FLOW_SDC_FUNC]
  source $::stack_dir/setRC.tcl
}

proc open_stage {previous} {
  read_views
  read_db $::build_dir/$previous.odb
  read_constraints
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Utilisation, cell counts and slack of a stage
proc report_stage {name {with_timing 1}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cell_area 0.0
  set macro_area 0.0
  set counts [dict create]
  set vts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      dict incr counts macro
    } else {
      set cell_area [expr {$cell_area + $area}]
      dict incr counts [cell_kind [$master getName]]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr vts $vt }
    }
  }
  set file [open $::build_dir/$name.rpt w]
  puts $file "stage           $name"
  puts $file [format "core_area_um2   %.1f" $core_area]
  puts $file [format "cell_area_um2   %.1f" $cell_area]
  puts $file [format "macro_area_um2  %.1f" $macro_area]
  puts $file [format "utilisation_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {kind count} [lsort -stride 2 -index 0 $counts] {
    puts $file [format "cells_%-10s %d" $kind $count]
  }
  set vt_total [expr {max(1, [tcl::mathop::+ {*}[dict values $vts]])}]
  dict for {vt count} $vts {
    puts $file [format "vt_%-12s %.1f" ${vt}_pct [expr {100.0 * $count / $vt_total}]]
  }
  if {$with_timing} {
    estimate_parasitics -placement
    puts $file [format "setup_wns_ps    %.1f" [sta::worst_slack -max]]
    puts $file [format "setup_tns_ps    %.1f" [sta::total_negative_slack -max]]
  }
  close $file
}

proc cell_kind {master} {
  switch -glob $master {
    SDF*      { return scan_flop }
    DFF*      { return flop }
    ICG*      { return clock_gate }
    TAPCELL*  { return tap }
    BUF*      { return buffer }
    INV*      { return inverter }
    TIE*      { return tie }
    FILL* -
    DECAP*    { return fill }
    default   { return logic }
  }
}
