# CORE GRID
# Rails on M1 and M2, M5 and M6 straps as in the banks, then M7 across the whole L. M8 and M9 carry
# the supplies from the bumps: pairs of VDD and VSS straps centred under each row and column of bumps.
# M8 has pairs between the rows too, because an M7 strap over a bank is fed only where it meets M8 of
# its rail. M8_STRAP_PITCH must divide the bump pitch, so that every row of bumps keeps its pair.
set bump_pitch $::env(BUMP_PITCH)
set bump_width $::env(BUMP_STRAP_WIDTH)
set bump_spacing 2.0
set bump_offset [expr {$bump_pitch / 2.0 - $bump_spacing / 2.0 - $bump_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing 0.544 -pitch $::env(M7_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $bump_width -spacing $bump_spacing -pitch $::env(M8_STRAP_PITCH) -offset $bump_offset
add_pdn_stripe -grid core -layer M9 -width $bump_width -spacing $bump_spacing -pitch $bump_pitch -offset $bump_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts and 114 nm between V8 cuts, wider than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
# The banks' supply pins are their M6 straps. The top's M7 straps continue over them and land on those.
# Above and below a bank the core grid keeps out of less than the rows' keep-out. The first row beyond
# it has its rail on the keep-out's edge, which no M5 strap reached when both were equal (route-13: the
# row above bank 2 was fed from its two ends only). The sides, toward the pins, keep the whole keep-out.
define_pdn_grid -macro -name banks -cells bnc_bank -grid_over_boundary -voltage_domains CORE \
  -halo [list $::env(MACRO_ROW_HALO) $::env(BANK_GRID_HALO) $::env(MACRO_ROW_HALO) $::env(BANK_GRID_HALO)]
add_pdn_stripe -grid banks -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing 0.544 -pitch $::env(M7_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

# WAITING STORE
define_pdn_grid -macro -name memories -cells fakeram7_128x64 -grid_over_boundary -voltage_domains CORE \
  -halo [list $::env(MACRO_ROW_HALO) $::env(MACRO_ROW_HALO) $::env(MACRO_ROW_HALO) $::env(MACRO_ROW_HALO)]
add_pdn_stripe -grid memories -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
