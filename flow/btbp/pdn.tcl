# Power grid of btbp

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Define the core grid with its M9 straps as the block's supply pins
define_pdn_grid -name core -pins M9

# Add rails and straps
# M5 straps repeat every 5.4 um, so that each 10 um macro channel gets a
# strap of each net over its rows, and M7 every 10.8 um, so that each macro
# gets one. M8 and M9 carry no signals and are laid dense to keep the drop
# near the macros low.
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -layer M9 -width 1.6 -pitch 21.6 -offset 5.4

# Connect the layers
# The default V6 cuts stand 34 nm apart and V8 cuts too close for the GDS
# checks, so both get a wider cut pitch.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Reach the macro supply pins
# The macro grid has M5 straps only and joins the core grid's M6 straps,
# which run on over the macros, so that every macro meets both nets.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -halo 0
add_pdn_stripe -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_connect -layers {M4 M5}
add_pdn_connect -layers {M5 M6}

pdngen

# Give M8 and M9 resistance
# The kit's technology view gives M8 and M9 none, which stops the drop
# analysis. These are the extraction rules' values in the Liberty units
# (kohm per um), so the libraries must be read first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
