# ==============================================================================
# feldspar_fti.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/feldspar_fti.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def   = "build/be/vt_recovery/vt_recovery.def"
gds   = "build/be/views/feldspar_fti.gds"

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
