# CORE GRID
# Rails on M1 and M2 under every row, then M5 and M6 straps. The M6 straps are the block's supply pins,
# which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width; the M5 straps over them take them up.
set halo $::env(MACRO_ROW_HALO)
define_pdn_grid -macro -name memories -cells {fakeram_256x128 fakeram7_64x28} -grid_over_boundary \
  -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
