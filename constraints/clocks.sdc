# =============================================================================
# clocks.sdc : core and fabric clocks by mode
# =============================================================================

# Periods and uncertainty (ps)
set core_period          869.5
if {$talc_mode eq "shift"} {
  set clk_period         10000.0
  set hclk_period        10000.0
  set clk_setup_margin   75.0
  set hclk_setup_margin  75.0
} else {
  set clk_period         $core_period
  set hclk_period        2500.0
  set clk_setup_margin   26.0
  set hclk_setup_margin  75.0
}
set hold_margin          8.0

# Core clock
create_clock -name clk  -period $clk_period  [get_ports clk]
set_clock_uncertainty -setup $clk_setup_margin  [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin       [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_margin [get_clocks hclk]
set_clock_uncertainty -hold  $hold_margin       [get_clocks hclk]

# Propagated after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
