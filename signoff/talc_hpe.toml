# ==============================================================================
# talc_hpe.toml : sign-off configuration of the Talc-HPE engine
# ==============================================================================

include = ["signoff/talc_hpe.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/talc_hpe/synth/talc_hpe.v"
def   = "build/talc_hpe/13_eco.def"
gds   = "build/talc_hpe/talc_hpe.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/talc_hpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/talc_hpe_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports, added in layout
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.17]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.17]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.5]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ------------------------------------------------------------------------------
# Seven-metal platform, derived from the kit at build time
# ------------------------------------------------------------------------------

[platform]
lef = ["build/talc_hpe/stack/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
