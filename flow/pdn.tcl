# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND SUPPLY PINS
# The Metal1 rails join the TopMetal1 straps, which are the block's supply
# pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 34.8 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# The straps alternate VDD and VSS every 15.12 um (four rows), so at least
# one strap of each net crosses the 38.8 um VDD! pin segment at the pin edge
# of every SRAM. Each is centred between two rails, clear of the rails' via
# stacks. They form a grid of their own because, parallel to the rails in
# the rail grid, they leave those stacks unrepairable (PDN-0179).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 5.67
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM PINS
# The macros block Metal1 to Metal4 only, so the straps pass over them and
# drop onto their upright Metal4 supply pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}
