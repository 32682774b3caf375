# ============================================================================
# joigny_te.toml : sign-off configuration of the joigny_te block
# ============================================================================

include = "signoff/joigny_te.limits.toml"
design  = "design.json"

[files]
synth = "build/joigny_te/synth/joigny_te.v"
def   = "build/joigny_te/6_final.def"
gds   = "build/joigny_te/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/joigny_te.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/joigny_te_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's own model of this register file has other pin names.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
