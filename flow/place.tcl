# =============================================================================
# place.tcl : timing-driven global and detailed placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 8_scan_stitch

# Port and repair buffers come in LVT, so that SLVT stays where synthesis
# put it for timing and under its quarter of the instances.
set_dont_use $place_dont_use
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers

# The platform's clock wire value is for M2-like wires; the tree runs on M5
set_wire_rc -clock -layer M5

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair in functional mode. The flow leaves scan_en free, and its
# paths to every scan flop would otherwise lead the repair until the clock
# tree stage gives scan_en its buffer tree.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -max_utilization $place_max_utilisation
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement

save_stage 9_place
report_stage 9_place

# Congestion, from a trial route that changes nothing
with_output_to_variable congestion {
  set routable [check_routability -report_file $build_dir/9_place_congestion.rpt]
}
set file [open $build_dir/9_place.rpt a]
puts $file "routable        $routable"
puts $file "congestion      [string trim $congestion]"
close $file
report_checks -path_delay max -group_path_count 5 > $build_dir/9_place_paths.rpt
