# =============================================================================
# record.sdc : record stream budgets, east edge
# =============================================================================

set record_budget  435.0
set record_inputs  [get_ports out_ready]
set record_outputs [get_ports {out_valid out_data[*]}]

set clk_arrival [at_mean_arrival clk]
set_input_delay  {*}$clk_arrival -max $record_budget $record_inputs
set_input_delay  {*}$clk_arrival -min 0.0            $record_inputs
set_output_delay {*}$clk_arrival -max $record_budget $record_outputs
set_output_delay {*}$clk_arrival -min 0.0            $record_outputs
