# Power grid: the platform's stock grid and a Metal5 grid over the SRAMs
source $::env(PLATFORM_DIR)/pdn.tcl

# SRAM supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect

# SRAM grid
# The stock grid does not reach the macros' Metal4 supply pins, so Metal5
# pairs cross them every 20 um and join the TopMetal1 straps above. Metal5
# is the only free horizontal layer over a macro, and the pitch leaves
# signals tracks across it.
define_pdn_grid -macro -name {sram} -voltage_domains {CORE} -cells {RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -spacing {3.0} -pitch {20.0} -offset {2.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
