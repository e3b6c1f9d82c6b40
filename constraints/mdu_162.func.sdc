# -----------------------------------------------------------------------------
# mdu_162.func.sdc : functional mode at the 162 MHz grade
# -----------------------------------------------------------------------------
# Six times the 27 MHz video clock. The layout flow closes to this file; the
# same layout is signed off with mdu.func.sdc at 135 MHz too.

set core_period    6.173
set fabric_period  10.0

source [file join [file dirname [info script]] mdu.func_body.sdc]
