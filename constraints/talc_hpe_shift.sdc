# =============================================================================
# talc_hpe_shift.sdc : scan shift mode constraints
# =============================================================================

set talc_mode        shift
set constraints_dir  [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# Shift mode holds the scan enable high at every scan flop, so each flop
# takes its scan input. The case stands on the flops' own SE pins, not on
# the port: a kit clock gate (ICG) whose SE is held at 1 passes no rising
# clock edge in OpenSTA, which would leave every register behind a gate
# untimed. The gates' SE pins stay on the scan_en net, which scan.sdc
# times as an input in this mode, so the gates pass the clock and their
# test enable keeps its gating checks. The scan flops exist from the scan
# swap of the layout flow on; before it the collection is empty.
set scan_flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
                        -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables]} {
  # Shift mode: every scan flop selects its scan input.
  set_case_analysis 1 $scan_flop_enables
}

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

source $constraints_dir/ingress.sdc
source $constraints_dir/record.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/crossings.sdc
