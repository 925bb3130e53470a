# =============================================================================
# taps.tcl : well taps and row end caps
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 3_pins

# The end caps are taps as well, so the short rows in the pin channels are
# tied at both ends.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
report_stage 4_taps 0
