# =============================================================================
# crossings.sdc : clock domain crossings and asynchronous resets
# =============================================================================

set crossing_bound $core_period

# clk and hclk are asynchronous. Every crossing ends in a 2-stage synchronizer
# or in data held stable by the request and acknowledge handshake, so each
# path is bounded to one core period and has no hold relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n and hresetn are asynchronous and enter only through their 2-stage
# reset synchronizers, so their paths are bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The synchronizers make the release safe at any phase, so no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]
