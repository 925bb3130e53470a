# =============================================================================
# talc_hpe_shift.sdc : scan shift mode constraints
# =============================================================================

set talc_mode        shift
set constraints_dir  [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# Shift mode holds the scan enable high, so every scan flop shifts and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

source $constraints_dir/ingress.sdc
source $constraints_dir/record.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/crossings.sdc
