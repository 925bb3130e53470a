# ==============================================================================
# talc_hpe.limits.toml : specification limits of the Talc-HPE engine
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Planned size, about 80,000 placed instances (the size check allows 1.5 times)
cells = 80000

[limits]
ir_drop_pct = 3.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.8695

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8695
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["clk", "hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Ingress stream, west edge, reassembly block abuts
[[timing.port]]
name      = ["in_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Record stream, east edge, export block across the die
[[timing.port]]
name      = ["out_ready"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.435]

[[timing.port]]
name      = ["out_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.435]
load_ff   = 10.0

# AHB-Lite, north edge
[[timing.port]]
name      = ["h*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Layers, power and goals
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 1.8

# Sustained workload, four flows, planned lane count
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 32.0

# Outline 1.4:1, taller than wide
[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.386
max    = 1.414

# Outline at RTL freeze, 66% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max    = 63400
