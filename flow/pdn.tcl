# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 for the cells and the SRAMs, and
# wide straps on M8 and M9 that carry the current from the bumps. Narrow M7
# straps under the M8 and M9 pitch join the two halves, since the grid
# builder makes no via stack from M6 to M8.
# The M5 and M6 straps run at half the pitch of the kit's stock grid. At
# 10.8 um the static drop beside the south SRAM row read 4.3% against 3%.
# Wider M5 straps (0.216 um) took it lower, to 2.6%, but the router then
# left a knot at an SRAM's pin edge.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set pitch $::env(MAIN_STRAP_PITCH)
set offset $::env(MAIN_STRAP_OFFSET)
set width $::env(MAIN_STRAP_WIDTH)
set spacing $::env(MAIN_STRAP_SPACING)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$width + $spacing - 0.544}] -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 cut spacing, and M8 to M9 arrays break
# the wire rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# The macros' supply stripes are horizontal on M4; the core grid's M5
# straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY} -halo $plan_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
