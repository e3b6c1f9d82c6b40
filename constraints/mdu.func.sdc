# -----------------------------------------------------------------------------
# mdu.func.sdc : functional mode at the 135 MHz grade
# -----------------------------------------------------------------------------

set core_period    7.407
set fabric_period  10.0

source [file join [file dirname [info script]] mdu.func_body.sdc]
