# Power grid, M1 to M9

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid
# The chip's M8 and M9 straps land on ours, so our straps on those two layers
# stand at a fifth of the chip's pitch, in phase with it, and carry the
# block's supply pins on M9. At the chip's pitch alone, 1.6 um straps dropped
# 6.2% from the bumps, because the kit's M8 and M9 are as resistive as M7.
# The 1.4 um width keeps the 1 um space that long straps need between rails.
set chip_pitch $::env(POWER_STRAP_PITCH)
set top_pitch [expr {$chip_pitch / 5}]
define_pdn_grid -name block -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins

# Straps over the logic
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid block -layer M8 -width 1.4 -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_stripe -grid block -layer M9 -width 1.4 -pitch $top_pitch -offset [expr {$top_pitch / 4}]

# Vias
# V6 and V7 arrays at the default pitch stand 34 nm apart against a rule of
# 45 nm, and V8 arrays break the deck too, so they get cut pitches of their own.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each macro's supply pins run east-west on M4. M5 straps cross them over the
# whole macro and join the block's M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
