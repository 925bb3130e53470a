# =============================================================================
# mode_timing.tcl : slow-corner slack of a stage in one mode
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage [need_env TIMING_STAGE]
set mode  [need_env TIMING_MODE]

read_views
read_db $build_dir/$stage.odb

# Sign-off's view of the mode: scan_en held by the mode's case analysis
set ::talc_scan_en_free 0
if {[info exists ::env(TIMING_TREE_BUILT)]} {
  set ::clock_tree_built $::env(TIMING_TREE_BUILT)
}
read_sdc [file join [file dirname [need_env FLOW_SDC_FUNC]] talc_hpe_$mode.sdc]
source $stack_dir/setRC.tcl
estimate_parasitics -placement

set file [open $build_dir/${stage}_${mode}_timing.rpt w]
puts $file [format "stage           %s" $stage]
puts $file [format "mode            %s" $mode]
puts $file [format "setup_wns_ps    %.1f" [sta::worst_slack -max]]
puts $file [format "setup_tns_ps    %.1f" [sta::total_negative_slack -max]]
puts $file [format "hold_wns_ps     %.1f" [sta::worst_slack -min]]
close $file

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $build_dir/${stage}_${mode}_timing.rpt
