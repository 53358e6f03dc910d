# ==============================================================================
# feldspar_fti_compact_base.toml : sign-off configuration of the spare base
# ==============================================================================

include = "signoff/feldspar_fti_compact.limits.toml"
design  = "outlines/compact/design.json"

[files]
synth = "build/compact/flow/synth/synth.v"
def   = "build/compact/base/be/spares/spares.def"
gds   = "build/compact/base/be/views/feldspar_fti.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# origin, 16 um pads wholly inside the die. The derivative's die, 128.736 um
# wide, holds six VDD pads (x = 20, 60 and 100 um) and six VSS pads (x = 40, 80
# and 120 um). Each point lies on one of the three M9 straps of the pad's own
# net that pass wholly under the pad, on the pad's centre line.
[power]
sources.VDD = [
    ["M9", 14.285, 20.0], ["M9", 19.999, 20.0], ["M9", 25.713, 20.0],
    ["M9", 14.285, 60.0], ["M9", 19.999, 60.0], ["M9", 25.713, 60.0],
    ["M9", 54.283, 20.0], ["M9", 59.997, 20.0], ["M9", 65.711, 20.0],
    ["M9", 54.283, 60.0], ["M9", 59.997, 60.0], ["M9", 65.711, 60.0],
    ["M9", 94.281, 20.0], ["M9", 99.995, 20.0], ["M9", 105.709, 20.0],
    ["M9", 94.281, 60.0], ["M9", 99.995, 60.0], ["M9", 105.709, 60.0],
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
# Spare cells
# ------------------------------------------------------------------------------
# The spares need no structure allowance: their inputs sit on tie nets and
# their outputs drive nothing, which the structure check does not report.
# The project's spare check holds them to their groups, ties and places.

# ------------------------------------------------------------------------------
# Frozen derivative layout
# ------------------------------------------------------------------------------
# The base is a stage on the derivative's final layout, rebuilt from committed
# files. It adds the spare groups and routes their tie nets, and nothing else
# moves, changes size or goes. The spares need no except entry: an added cell
# is no change of placement, and an entry that matches nothing fails.
[frozen]
start  = "build/compact/be/vt_recovery/vt_recovery.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the base adds only the spare groups, in the windows that their fill and decap left, and routes only their tie nets"

# ------------------------------------------------------------------------------
# Base goals
# ------------------------------------------------------------------------------
# No start cell moves or goes, and the groups add at most 3% of the
# derivative's 20,609 placed cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 618

# ------------------------------------------------------------------------------
# Outline of the derivative, frozen at its first full pass
# ------------------------------------------------------------------------------
[[goal]]
figure = "core_width_um"
max    = 124.416
