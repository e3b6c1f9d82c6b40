# -----------------------------------------------------------------------------
# pdn.tcl : supply grid on Metal5 and TopMetal1, SRAM straps
# -----------------------------------------------------------------------------

source flow/setup.tcl

load_stage $::env(STAGE_IN)

# Supply connections
# The banks take VDD! and VDDARRAY! from the one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# Core grid
# Metal1 rails climb to the TopMetal1 straps, which are the block's supply
# pins and are fed from TopMetal2 by the chip.
define_pdn_grid -name core -pins {TopMetal1} -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -followpins -width 0.44
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The banks' supply pins run upright on Metal4, VDD! over the lower 38.8 um
# of the bank and VDDARRAY! above it. Metal5 straps cross them and meet the
# TopMetal1 straps above. Starting with VDD, a pitch of 25 um is the widest
# that still puts a VDD strap over both pins of the short bank in either
# orientation, so the rest of Metal5 over the banks carries east-west
# signals.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0 -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
