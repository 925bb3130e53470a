# =============================================================================
# grt.tcl : global route, repair on routes, antennas
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_post.tcl
source $flow_dir/corners.tcl
open_corner_stage 10_cts

set_routing_layers -signal $grt_signal_layers -clock $grt_clock_layers
foreach {layer share} $grt_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# -----------------------------------------------------------------------------
# Routes and their overflow
# -----------------------------------------------------------------------------

# The router accepts edges over their reduced capacity while they still have
# free tracks, and writes no congestion file when nothing overflows. The
# overflow is therefore read from its own final table, which must be there.
proc route_overflow {log} {
  set found 0
  set total ""
  foreach line [split $log \n] {
    if {[string match "*Final congestion report*" $line]} { set found 1 }
    if {$found && [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total]} {
      break
    }
  }
  if {$total eq ""} { error "grt: no final congestion table in the router's output" }
  return $total
}

proc congestion_table {log} {
  set table {}
  set found 0
  foreach line [split $log \n] {
    if {[string match "*Final congestion report*" $line]} { set found 1; continue }
    if {$found} {
      lappend table $line
      if {[string match Total* $line]} break
    }
  }
  return [join $table \n]
}

set congestion_file $build_dir/11_grt_congestion.rpt
file delete -force $congestion_file
tee -variable route_log [list global_route -verbose \
  -congestion_iterations $grt_congestion_iterations -congestion_report_file $congestion_file]
set overflow_first [route_overflow $route_log]
set table_first [congestion_table $route_log]
if {$overflow_first > 0} {
  error "grt: $overflow_first tracks of overflow after global route; see $congestion_file"
}

# -----------------------------------------------------------------------------
# Timing repair on the routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
file delete -force $build_dir/11_grt_before.rpt
report_corner_slack 11_grt_before
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_max_buffer_pct
detailed_placement
check_placement
tee -variable route_log [list global_route -end_incremental -verbose \
  -congestion_report_file $congestion_file]
set overflow [route_overflow $route_log]
set table [congestion_table $route_log]

# The incremental pass reroutes only the repaired nets, without the rip-up
# rounds that spread the first route. Where it leaves a track over, every
# net is routed again with them.
if {$overflow > 0} {
  puts "grt: $overflow tracks of overflow after repair; routing every net again"
  tee -variable route_log [list global_route -verbose \
    -congestion_iterations $grt_congestion_iterations -congestion_report_file $congestion_file]
  set overflow [route_overflow $route_log]
  set table [congestion_table $route_log]
}
if {$overflow > 0} {
  error "grt: $overflow tracks of overflow after repair; see $congestion_file"
}
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The ASAP7 technology LEF carries no antenna rules and the kit has no diode
# cell, so the check is expected to find nothing; a finding stops the flow
# because nothing here can repair it.
set antenna_nets [check_antennas -report_file $build_dir/11_grt_antenna.rpt]
if {$antenna_nets > 0} {
  error "grt: $antenna_nets antenna violations, and the kit has no diode cell"
}

# -----------------------------------------------------------------------------
# Database and reports
# -----------------------------------------------------------------------------

save_stage 11_grt
write_guides $build_dir/11_grt.guide
report_stage 11_grt 0
report_corner_slack 11_grt

set file [open $build_dir/11_grt.rpt a]
puts $file [format "%-15s %d" overflow_first $overflow_first]
puts $file [format "%-15s %d" overflow $overflow]
puts $file [format "%-15s %d" antenna_nets $antenna_nets]
puts $file ""
puts $file "Layer adjustments"
foreach {layer share} $grt_layer_adjustment { puts $file [format "  %-4s %.2f" $layer $share] }
puts $file ""
puts $file "Congestion after the first route"
puts $file $table_first
puts $file ""
puts $file "Congestion after repair"
puts $file $table
close $file

report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/11_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/11_grt_hold.rpt
