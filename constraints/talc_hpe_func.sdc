# =============================================================================
# talc_hpe_func.sdc : functional mode constraints
# =============================================================================

set talc_mode        func
set constraints_dir  [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# The flow may leave scan_en free so that placement and repair also see the
# shift paths; sign-off reads this file with the case analysis in force.
if {![info exists ::talc_scan_en_free] || !$::talc_scan_en_free} {
  # Functional mode holds the scan enable low, so registers take their data.
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

source $constraints_dir/ingress.sdc
source $constraints_dir/record.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/crossings.sdc
