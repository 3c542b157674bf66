# Top grid: rails in the caps and channels, M7 over everything, M8 and M9 mesh

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# The final stage fills M8 and M9 in to the mesh pitch (flow/power_mesh.tcl)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
# The kit's via spacing above M6 needs wider cut pitches than pdngen's default
# Two cuts across: the stack's pads on M3 to M6 then close two or three
# tracks under each M7 strap instead of seven, like the partition's M5
# straps (T25e: 233 of its 306 routing markers were M3 shorts against the
# seven-cut stacks' pads, 181 of them in the north cap under the pins). At
# a few microamperes a rail crossing the stack's drop stays far under 1 mV.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 supply pins are picked up by M7 straps that run over the whole
# partition and join the M8 straps above.
define_pdn_grid -name partition -macro -cells qeq_partition -voltage_domains CORE -orient R0
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# SRAMs
# M5 straps cross their M4 supply bars. M5 and M7 both run north and south,
# so M6 straps across the macro join the two.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -orient $allowed_orientations -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
