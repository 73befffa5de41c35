# Power grid

# Connect supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Build core grid
# The met5 straps are the block's supply pins, and the top level owns the rest of met5.
lassign $strap_met4 met4_width met4_pitch met4_offset
lassign $strap_met5 met5_width met5_pitch met5_offset
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join SRAM supplies
# The SRAMs bring vccd1 and vssd1 up on met4 along their side edges. Each met5 strap that
# crosses a macro drops a via onto those pins.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_master \
  -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Limit signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
