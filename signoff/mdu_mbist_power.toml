# -----------------------------------------------------------------------------
# mdu_mbist_power.toml : study configuration for the memory test's power
# -----------------------------------------------------------------------------
# The power and static drop of the final layout while the memory test runs
# over every bank, at the 162 MHz grade, run for those checks alone with an
# output folder of its own:
#
#   signoff run signoff/mdu_mbist_power.toml --only power,ir --out build/signoff/mbist_power
#
# The workload is the bench run that holds a whole test of the six banks,
# at 6.173 ns; the window is the test itself, from the two FIGURE lines the
# run prints at its start and end. The locked workload's power is judged by
# signoff/mdu.toml and signoff/mdu_162.toml; this configuration judges no
# release.
include  = "signoff/mdu_162.limits.toml"
name     = "mdu_mbist_power"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/mdu.synth.v"
def   = "build/flow/mdu.final.def"
gds   = "build/flow/mdu.final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mdu_162.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=ahb +period_ns=6.173"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
