# Plane partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M1 rails carry the rows, doubled on M2. Vertical M5 straps cross the rails
# and the SRAMs' horizontal M4 supply pins. Horizontal M6 straps tie the M5
# straps together and are the block's supply pins, for the top's M7 to land
# on. The partition's share of the drop is 0.6%, and at an M5 pitch of
# 5.4 um the rows beside the macro corners dropped 1.2% at SS, so the M5
# straps stand at half that pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $top_power_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.352 -pitch 9.6 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
define_pdn_grid -macro -name sram -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
