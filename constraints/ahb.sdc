# =============================================================================
# ahb.sdc : AHB-Lite budgets, north edge
# =============================================================================

set ahb_budget  1100.0
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

set hclk_arrival [at_mean_arrival hclk]
set_input_delay  {*}$hclk_arrival -max $ahb_budget $ahb_inputs
set_input_delay  {*}$hclk_arrival -min 0.0         $ahb_inputs
set_output_delay {*}$hclk_arrival -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0.0         $ahb_outputs
