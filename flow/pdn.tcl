# Frame store power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# Supply connections
connect_supplies
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 rails are the block's supply pins; TopMetal1 straps carry them down
# to the Metal1 rails of the rows.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 45.6 -offset 12.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 48.0 -offset 16.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins stand upright on Metal4 every 5.6 um. Metal5 straps
# cross them and join the TopMetal1 straps of the core grid above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 19.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage 2_pdn
