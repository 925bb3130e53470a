# =============================================================================
# environment.sdc : port drivers, loads and derates
# =============================================================================

# Drivers and loads (fF)
set port_driver      BUFx4_ASAP7_75t_L
set port_load        4.0
set record_load      10.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load   [all_outputs]
set_load $record_load [get_ports {out_valid out_data[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so their delays take 10%.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
