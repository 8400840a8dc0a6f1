# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells in the band and channels: Metal1 rails, TopMetal1 straps across
# them and TopMetal2 straps over the whole die, which are the engine's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 45.6 -offset 11.4
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slices: their TopMetal1 straps are their supply pins, and the TopMetal2 straps
# above join them where they cross
define_pdn_grid -name slices -macro -cells mig_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
