# =============================================================================
# drt.tcl : detailed route, fill and final database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_post.tcl
source $flow_dir/corners.tcl
open_corner_stage 11_grt

set_routing_layers -signal $grt_signal_layers -clock $grt_clock_layers
set_thread_count [need_env FLOW_THREADS]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

lassign [split $grt_signal_layers -] bottom_layer top_layer
set drc_file $build_dir/12_route_drc.rpt
file delete -force $drc_file
detailed_route \
  -output_drc           $drc_file \
  -droute_end_iter      $drt_end_iteration \
  -or_seed              $drt_seed \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage 12_route
report_stage 12_route 0

# Markers after fill, from a check of the saved wiring. The router's report
# is empty when it finds none, so the count is read from its own summary.
set check_file $build_dir/12_route_check.rpt
tee -quiet -variable check_log [list detailed_route -check_only -output_drc $check_file]
if {![regexp {Number of violations = (\d+)} $check_log -> markers]} {
  error "drt: the router's check printed no violation count"
}

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

set file [open $build_dir/12_route.rpt a]
puts $file [format "%-15s %d" router_drc $markers]
puts $file [format "%-15s %d" unrouted_nets $unrouted]
close $file
if {$unrouted > 0} { error "drt: $unrouted signal nets have no wire" }

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
set rules [file join [stack_kit] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $build_dir/12_route.spef
foreach corner $post_corners {
  read_spef -corner $corner $build_dir/12_route.spef
}
report_corner_slack 12_route
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/12_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/12_route_hold.rpt
