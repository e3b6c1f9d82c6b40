# -----------------------------------------------------------------------------
# mdu_decks.toml : study configuration for the kit's full rule deck
# -----------------------------------------------------------------------------
# The kit's extra DRC rules and its density rules on a routed layout, run
# alone with --only drc and an --out of its own:
#
#   signoff run signoff/mdu_decks.toml --only drc --out build/signoff/decks_LABEL \
#       -D layout=FOLDER
#
# FOLDER holds the layout's mdu.synth.v, mdu.final.def and mdu.final.gds.
# The density rules are a report for the chip, which adds the fill
# (TopMetal2 is the chip's), so this configuration judges no release.
include = "signoff/mdu.limits.toml"
name    = "mdu_decks"
design  = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "$layout/mdu.synth.v"
def   = "$layout/mdu.final.def"
gds   = "$layout/mdu.final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mdu.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = true
density     = true
