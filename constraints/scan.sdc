# =============================================================================
# scan.sdc : scan chain port budgets, south edge
# =============================================================================

# Chain 0 holds the hclk flops, chains 1 to 15 the clk flops. The tester side
# gets a quarter of the shift period, and a fifth of the period in the other
# modes, where the chain ports carry no traffic but still toggle.
if {$talc_mode eq "shift"} {
  set scan_share 0.25
} else {
  set scan_share 0.20
}

set clk_arrival  [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

set core_chains     {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set chain0_inputs   [get_ports {scan_in[0]}]
set chain0_outputs  [get_ports {scan_out[0]}]
set chain_inputs    [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set chain_outputs   [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

set_input_delay  {*}$hclk_arrival -max [expr {$scan_share * $hclk_period}] $chain0_inputs
set_input_delay  {*}$hclk_arrival -min 0.0                                 $chain0_inputs
set_output_delay {*}$hclk_arrival -max [expr {$scan_share * $hclk_period}] $chain0_outputs
set_output_delay {*}$hclk_arrival -min 0.0                                 $chain0_outputs

set_input_delay  {*}$clk_arrival  -max [expr {$scan_share * $clk_period}]  $chain_inputs
set_input_delay  {*}$clk_arrival  -min 0.0                                 $chain_inputs
set_output_delay {*}$clk_arrival  -max [expr {$scan_share * $clk_period}]  $chain_outputs
set_output_delay {*}$clk_arrival  -min 0.0                                 $chain_outputs

# The enable is a static test input. It is timed in shift mode, where it
# reaches the clock gates' SE pins (the scan flops' SE pins are held by case
# analysis, talc_hpe_shift.sdc), and where the flow leaves it free in the
# other modes. Its budget is a fifth of the core period in both, so that
# the gates of hclk, which it reaches through the clk to hclk crossing
# bound of crossings.sdc, keep that bound too.
if {$talc_mode eq "shift" || ([info exists ::talc_scan_en_free] && $::talc_scan_en_free)} {
  set_input_delay {*}$clk_arrival -max [expr {0.20 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$clk_arrival -min 0.0                          [get_ports scan_en]
}
