# ============================================================================
# dundeen_cbc.toml    sign-off configuration of dundeen_cbc
# ============================================================================

include = "signoff/dundeen_cbc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/dundeen_cbc.v"
odb   = "build/flow/final/dundeen_cbc.odb"
gds   = "build/flow/final/dundeen_cbc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Typical views only, without the kit's placeholder power (run-time copies
# made by make views), since the limits add each macro's estimate.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib   = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib   = { typical = "build/views/fakeram7_128x64.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so scan controls the reset directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "both edges of the core reset pass two flip-flops before any register sees them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_q"]
reason = "MBIST start level from the TAP into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done"]
reason = "MBIST done level from the core clock into the TAP"

[[crossing]]
scheme   = "qualified"
from     = ["u_mbist.fail"]
gated_by = ["u_tap.u_done_sync.sync_stage2_q"]
reason   = "fail bits are static while done is set, and are captured only behind the synchronized done"
