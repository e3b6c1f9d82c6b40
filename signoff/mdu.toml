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

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.need",
          "u_config_cdc.status_request", "u_config_cdc.status_acknowledge"]
modes  = ["func"]
reason = "four-phase handshake bits of the configuration and status transfers, each into a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.holding"]
to     = ["u_config_cdc.received"]
modes  = ["func"]
reason = "configuration words held in the fabric domain while the request is high; the core captures them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.status_holding"]
to     = ["u_config_cdc.status_error", "u_config_cdc.status_picture", "u_config_cdc.status_taken"]
modes  = ["func"]
reason = "status words held in the core domain while the status request is high; the fabric captures them through a clock gate enabled by the synchronized status request"

# =============================================================================
# Decks
# =============================================================================
[decks]
extra_rules = false

# =============================================================================
# Planted faults for the project's own checks
# =============================================================================
[[fault]]
patch   = "tests/faults/unreset_hreadyout.patch"
command = "make xcheck"
says    = "XCHECK FAIL"
