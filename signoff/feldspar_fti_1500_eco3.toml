# ==============================================================================
# feldspar_fti_1500_eco3.toml : sign-off configuration of functional ECO 3
# ==============================================================================

include = "signoff/feldspar_fti_1500.limits.toml"
design  = "eco/3/design.json"

[files]
synth = "build/g1500/eco3/flow/synth/synth.v"
def   = "build/g1500/eco3/be/eco3/eco3.def"
gds   = "build/g1500/eco3/be/views/feldspar_fti.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The functional constraints take the core period from CLK_PERIOD (ps).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "666" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta"]
modes  = ["func"]
reason = "the core reset is asynchronous at its pin and synchronized in clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta"]
modes  = ["func"]
reason = "the ring reset is asynchronous at its pin and synchronized in ring_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_up_sync.meta"]
modes  = ["func"]
reason = "the ring reset pin is also synchronized in clk, where it holds off ring requests while the ring is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.enable", "u_coef_ring.request", "u_snapshot_ring.request",
          "u_coef_core.ack", "u_snapshot_core.ack"]
reason = "enable level and the request and acknowledge of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_ring.g_data[*].stored", "u_coef_ring.cmd_phase", "u_coef_ring.cmd_read"]
reason = "staged coefficient word and command, held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_core.hold_word"]
reason = "read holding register, held while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_core.snapshot"]
reason = "status snapshot, held while the synchronized acknowledge is high"

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------
# Feed points at the bumps that the specification assumes over the block:
# VDD at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um from the die
# origin, 16 um pads. Each point lies on one of the three M9 straps of the
# pad's own net that pass wholly under the pad, on the pad's centre line.
[power]
sources.VDD = [
    ["M9", 14.285, 20.0], ["M9", 19.999, 20.0], ["M9", 25.713, 20.0],
    ["M9", 14.285, 60.0], ["M9", 19.999, 60.0], ["M9", 25.713, 60.0],
    ["M9", 54.283, 20.0], ["M9", 59.997, 20.0], ["M9", 65.711, 20.0],
    ["M9", 54.283, 60.0], ["M9", 59.997, 60.0], ["M9", 65.711, 60.0],
    ["M9", 94.281, 20.0], ["M9", 99.995, 20.0], ["M9", 105.709, 20.0],
    ["M9", 94.281, 60.0], ["M9", 99.995, 60.0], ["M9", 105.709, 60.0],
    ["M9", 134.279, 20.0], ["M9", 139.993, 20.0], ["M9", 145.707, 20.0],
    ["M9", 134.279, 60.0], ["M9", 139.993, 60.0], ["M9", 145.707, 60.0],
]
sources.VSS = [
    ["M9", 34.284, 40.0], ["M9", 39.998, 40.0], ["M9", 45.712, 40.0],
    ["M9", 34.284, 80.0], ["M9", 39.998, 80.0], ["M9", 45.712, 80.0],
    ["M9", 74.282, 40.0], ["M9", 79.996, 40.0], ["M9", 85.710, 40.0],
    ["M9", 74.282, 80.0], ["M9", 79.996, 80.0], ["M9", 85.710, 80.0],
    ["M9", 114.280, 40.0], ["M9", 119.994, 40.0], ["M9", 125.708, 40.0],
    ["M9", 114.280, 80.0], ["M9", 119.994, 80.0], ["M9", 125.708, 80.0],
]

# ------------------------------------------------------------------------------
# Frozen grade layout
# ------------------------------------------------------------------------------
# The ECO is a stage on the grade's final layout, rebuilt from committed files.
# The clock tree gains only the ECO's new flops, each on a leaf of the tree or
# gate that its register takes in the patched RTL.
[frozen]
start  = "build/g1500/be/vt_recovery/vt_recovery.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # lane saturation decisions, stage gate 4
    "u_interp.g_lane[*].u_lane.clipped*",
    # group decisions, output data gate
    "u_output_stage.saturated_q*",
    # segment flag, saturation count, core flag and error count full, free-running clk
    "u_snapshot_core.segment_saturated*",
    "u_snapshot_core.saturated_count*",
    "u_snapshot_core.saturated_flag*",
    "u_snapshot_core.error_full*",
    # count and flag in the snapshot register, snapshot gate
    "u_snapshot_core.snapshot[36]*", "u_snapshot_core.snapshot[37]*", "u_snapshot_core.snapshot[38]*",
    "u_snapshot_core.snapshot[39]*", "u_snapshot_core.snapshot[40]*", "u_snapshot_core.snapshot[41]*",
    "u_snapshot_core.snapshot[42]*", "u_snapshot_core.snapshot[43]*", "u_snapshot_core.snapshot[44]*",
    "u_snapshot_core.snapshot[45]*", "u_snapshot_core.snapshot[46]*", "u_snapshot_core.snapshot[47]*",
    "u_snapshot_core.snapshot[48]*", "u_snapshot_core.snapshot[49]*", "u_snapshot_core.snapshot[50]*",
    "u_snapshot_core.snapshot[51]*", "u_snapshot_core.snapshot[52]*",
    # shadow of the count, shadow gate
    "u_snapshot_ring.saturated_count*",
    # STATUS bit 4, control gate
    "u_regfile.sticky[4]*",
]
reason = "the ECO's new flip-flops join the clock tree at the leaves of their registers' clocks, and no start cell is removed"

# ------------------------------------------------------------------------------
# ECO goals
# ------------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 800

[[goal]]
figure = "cells_removed"
max    = 50

[[goal]]
figure = "cells_resized"
max    = 50

# ------------------------------------------------------------------------------
# Outline, frozen at RTL freeze
# ------------------------------------------------------------------------------
# The outline never grows after the freeze: core 159.732 x 88.020 um inside a
# die of 164.052 x 92.340 um.
[[goal]]
figure = "core_width_um"
max    = 159.732

[[goal]]
figure = "core_height_um"
max    = 88.02

[[goal]]
figure = "die_area_um2"
max    = 15148.6
