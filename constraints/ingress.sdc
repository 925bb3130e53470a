# =============================================================================
# ingress.sdc : ingress stream budgets, west edge
# =============================================================================

set ingress_budget  350.0
set ingress_inputs  [get_ports {in_valid in_data[*] in_bytes[*] in_flow[*] in_dir in_open in_fin in_time[*]}]
set ingress_outputs [get_ports in_ready]

set clk_arrival [at_mean_arrival clk]
set_input_delay  {*}$clk_arrival -max $ingress_budget $ingress_inputs
set_input_delay  {*}$clk_arrival -min 0.0             $ingress_inputs
set_output_delay {*}$clk_arrival -max $ingress_budget $ingress_outputs
set_output_delay {*}$clk_arrival -min 0.0             $ingress_outputs
