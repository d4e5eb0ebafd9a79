# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizing. At 90 mW and 1.2 V the block draws 75 mA. Fed from one end only, a TopMetal1
# strap carries the current of its pitch P, spread evenly over the core height L, and drops
# (I * P / W) * (0.021 ohm * L / w) / 2. With W = 2.03 mm, L = 1.34 mm, w = 3 um and P = 75.6 um
# that is 13 mV, 1.1% of the supply. The Metal1 rails between straps and the via stacks add
# under 0.1 mV, and the Metal5 straps carry under 2 mA into each SRAM, so each rail stays well
# inside its 3%. Every TopMetal1 strap is a block pin, so a chip grid that lands along them
# halves that figure or better.

# standard cells, with the block pins on TopMetal1 and nothing on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -spacing 34.8 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams: Metal5 straps east to west across their Metal4 supply stripes
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
