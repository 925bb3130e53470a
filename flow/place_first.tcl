# =============================================================================
# place_first.tcl : first global placement, for scan stitching
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 6_scan

set_routing_layers -signal $place_signal_layers -clock $place_clock_layers

# Wire length only: the chains are stitched by where the flops land here
global_placement -density $place_first_density -random_seed $place_seed -skip_routability

save_stage 7_place_first
report_stage 7_place_first 0
