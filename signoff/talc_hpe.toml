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

# In shift mode the scan flops hold their SE pins at 1 by case analysis,
# and scan_en is timed as an input to the clock gates' test enables.
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 0.17]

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

# ------------------------------------------------------------------------------
# Structure and crossings
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] is read"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.sync_q1", "u_rst_sync.sync_q2"]
reason = "the core reset enters only through its 2-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hrst_sync.sync_q1", "u_hrst_sync.sync_q2"]
reason = "the fabric reset enters only through its 2-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "u_ahb.u_core.ack", "u_ahb.u_fabric.request"]
reason = "core ready flag and the four-phase request and acknowledge, each through a 2-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_fabric.cross_write", "u_ahb.u_fabric.cross_wdata", "u_ahb.u_fabric.cross_addr"]
reason = "held stable while the request is high, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_core.rdata"]
reason = "held stable while the acknowledge is high, and taken by the fabric only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Rate goals
# ------------------------------------------------------------------------------

# The full 32-byte beat every cycle across four or more connections, on each
# stream of the bench's rate sweep, on sixteen connections of body beats, on
# nine connections after ten, on the nine dense-exchange streams, on eight
# connections in pairs after four (with and without a quiet gap), on twelve
# in pairs, on nine in pairs after eight, on sixteen after fifteen and on the
# two binding cases (the rate and onebank runs print both as
# bytes_per_cycle_other, so the minimum over the runs covers both).
# Single-flow and one-bank figures have their own limits in the
# specification and no goal here.
[[goal]]
figure = "bench_bytes_per_cycle_4"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_5"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_6"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_7"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_8"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_9"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_10"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_11"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_12"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_16"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_20"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_64"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_16_body"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_a"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_b"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_nine_after_ten"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_interleaved"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_six_after_stop"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_eight_resumed"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_eight_pairs"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_nine_pairs"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_half_4"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_half_8"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_uneven"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_eight_pairs_after_four"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_pairs_no_gap"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_12_pairs"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_set_1"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_set_2"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_set_3"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_dense_set_4"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_nine_pairs_after_eight"
min    = 32.0

[[goal]]
figure = "bench_bytes_per_cycle_sixteen_after_fifteen"
min    = 32.0

[[goal]]
figure = "bench_min_bytes_per_cycle_other"
min    = 32.0
