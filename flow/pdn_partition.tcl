# Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, which the M5 straps
# cross and pick up.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -orient $allowed_orientations -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
