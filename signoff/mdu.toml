# -----------------------------------------------------------------------------
# mdu.toml : sign-off configuration of the MDU block
# -----------------------------------------------------------------------------
include = "signoff/mdu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/mdu.synth.v"
def   = "build/flow/mdu.final.def"
gds   = "build/flow/mdu.final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mdu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdu.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# =============================================================================
# Scan inserted by the layout flow
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous resets released through their own two-stage synchronizers"

# =============================================================================
# Planted faults for the project's own checks
# =============================================================================
[[fault]]
patch   = "tests/faults/unreset_hreadyout.patch"
command = "make xcheck"
says    = "XCHECK FAIL"
