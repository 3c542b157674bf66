# qeq_partition implementation settings

# Synthesis
set top_module qeq_partition
set rtl_files [design_files designs/qeq_partition.json]
set synth_blackboxes {}
set block_lefs {}
set block_gds {}
array set block_libs {ss {} tt {} ff {}}
set abc_delay_ps 900
set abc_load_ff 3.898

# Constraints by mode, with func driving placement and repair
set sdc_files(func) constraints/qeq_partition_func.sdc
set sdc_files(shift) constraints/qeq_partition_shift.sdc

# Outline
# The width gives 54% utilization at the floorplan for the first synthesized
# netlist, 8,130 um2 of cells after the scan swap and 10,685 um2 of SRAM over
# a core of 197.964 x 176.04 um. The height holds two pair-list macros
# stacked, with margins. The core keeps four rows clear at the north and
# south edges, where a rail on the die edge would lose its vias, and runs to
# the west and east edges so that the pair lists stand flush with them.
set die_width 197.964
set die_height 178.2
set core_margin_y 1.08

# Macros by role, each found by master and instance path
set macro_roles {
  list_lane0_first  {fakeram_256x128 g_lane[[]0[]].u_lane.u_list_first.*}
  list_lane0_second {fakeram_256x128 g_lane[[]0[]].u_lane.u_list_second.*}
  list_lane1_first  {fakeram_256x128 g_lane[[]1[]].u_lane.u_list_first.*}
  list_lane1_second {fakeram_256x128 g_lane[[]1[]].u_lane.u_list_second.*}
  copy_lane0        {fakeram_256x128 g_lane[[]0[]].u_lane.u_copy.*}
  copy_lane1        {fakeram_256x128 g_lane[[]1[]].u_lane.u_copy.*}
  kernel_table      {fakeram_256x64 u_kernel.u_table.*}
  row_state         {fakeram7_64x256 u_update.u_row_state.*}
}
set allowed_orientations {R0 R180 MX MY}

# Macro spacing
# Origins sit on a 2.16 um grid, a whole number of rows and of M4 tracks, so
# the SRAM pins land on track. The lane column between a pair list and its
# copy holds the lane and the hold buffers at both macros' pins.
set macro_grid_y 2.16
set macro_halo 2.16
set lane_column_width 34.0
set centre_gap 12.0

# Pins
# Scan chain ends are spread so that each chain owns a strip. The buses that
# face the top's channels lie in disjoint bands across the width, each as
# wide as the channel stage that meets it needs at about 70% use: the south
# edge's direction bus and row values in the west, the north edge's pair
# results, partial sums and scalars east of them. A channel faces the south
# edge of one partition and the north edge of the next, so its stages no
# longer compete for one stretch. With every bus between x = 82.5 and 155 um
# (run T18c), the channel stages needed about 150 um of rows against 73 um
# of pins, spilled past both ends and overflowed the channels at twice their
# east-west tracks (runs/top_route.rst). The same bands serve all four
# instances, so each bus crosses the partitions at one x.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch_tracks 2
set pin_depth 0.24
set pin_groups {
  {north {scan_out*} spread}
  {south {scan_in*} spread}
  {north {clk rst_n} centre}
  {north {pr_*} {band 76 85}}
  {north {pt_*} {band 85 161}}
  {north {sc_*} {band 161 173}}
  {south {db_*} {band 17 41}}
  {south {rv_* scan_en} {band 41 70}}
}

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Power grid
set pdn_script flow/pdn_partition.tcl

# Scan
# Each chain climbs its strip in bands of 2.7 um, ten rows, turning at each
# end of a band.
set scan_chains 8
set scan_exempt {}
set scan_band 2.7
# Shift enable: a buffer for each 8 um tile of its loads. Buffered by
# repair_design alone, its tree took 614 BUFx24 whose loads lay far apart,
# 12% of the partition's wire, named in 3,554 of run P14's 12,363
# violations; with the tiles its half-perimeter fell from 54.2 mm to
# 13.8 mm (run P15b).
set scan_enable_tile_um 8
set scan_enable_tile_buffer BUFx8_ASAP7_75t_L

# Placement
# The two partial-sum banks held 72% of run P14's violations: at a target
# density of 0.62 the cells added after global placement filled them to
# 0.9 and more. At the placer's suggested 0.48, routability-driven, with a
# site of padding beside the banks' select cells and no BUFx24 (8% of the
# cell area, on the select trees), the 50 worst 5 um bins reach 0.80
# instead of 0.97 after global routing, and three detailed-route passes
# leave 2,985 violations instead of 12,363 (run P15b).
set place_density 0.48
set place_routability 1
set place_padding {{OA222x2_ASAP7_75t_* OA211x2_ASAP7_75t_*} 1}
lappend dont_use_cells BUFx24_ASAP7*
set setup_margin_ps 0
set repair_passes 10000
set buffer_scan_enable 1

# Clock tree
# The SRAM clock pins take a tap about 40 ps ahead of the registers' mean
# arrival. Hold is repaired with a margin for the few picoseconds that flat
# timing at the top loses against the partition alone.
set min_clock_layer M4
# The tree's double-spacing rule on its root level only (the tool's default,
# half of the levels, put it on 128 row clocks across the banks), and
# BUFx4 and BUFx8 leaves, as run P15b was built. P15b misses sign-off's
# clock slew (102.8 ps at TT against 60 ps on 374 pins of the banks' row
# clocks); run P16, the same placement with BUFx12 among the leaves as in
# P13, missed it too (225.4 ps on 202 pins, in lane 1's bank, where
# row-clock nets are among the router's unresolved shorts) and routed
# worse, so the list stays as P15b had it.
set clock_ndr root_only
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Leaf buffers more than 10 um from the mean of their loads move beside
# them. P15b's slow row clocks (102.8 ps on 374 pins) are leaves about 57 um
# from their flops, across lane 1's direction-copy SRAM; the leaves' own
# output slew is 24 to 34 ps, the rest is the wire.
set clock_leaf_pull_um 10
# Leaves whose loads spread over more than 40 um (half-perimeter) split at
# the widest gap between them; after the pull, 27 leaves stay over 10 um
# from their loads, lane 1's row clocks with flops on both sides of the
# SRAM (7 to 8 flops over 60 to 75 um, run P18 as first built).
set clock_leaf_split_um 40
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_lead_ps 40
# Taps judged up to three times
set tap_passes 3
set sram_clock_buffer BUFx8_ASAP7_75t_L
# A tap arrives about 65 ps before the SRAM pin behind its buffer
set sram_buffer_delay_ps 65
set block_clock_latency_ps 0
set clock_displacement {27 27}
set hold_margin_ps 5
# Legalization windows in um. The default is 500 sites and 100 rows (27 um
# each way). Once the hold buffers are in, a cell may move anywhere in the
# partition, because the default window failed with 10,900 of them around
# the update unit.
set hold_displacement {1500 300}
set hold_buffer_percent 40

# Routing
# Each layer is derated on its own, the lower ones most. At a quarter on
# every layer the router took 55 minutes of overflow passes to reach zero
# overflow. At a tenth on every layer it reached zero in 2 minutes, but put
# 37% of M3's tracks and 29% of M2's to use against 15 to 21% above, and
# detailed routing then met 46,524 violations after its first pass, mostly
# on M2 to M4, and took 65 minutes a pass on 8 threads. With 0.4 on M2, 0.3
# on M3 and less above, zero overflow took 2 minutes and the upper layers
# carry a fifth more wire (M4 to M6 at 19 to 26%).
set route_adjustment {M2 0.4 M3 0.3 M4 0.1 M5 0.05 M6 0.05}
# Three detailed-route passes (iterations 0 to 2). The first pass routes
# every net along its guides, the next two rip up and route again; the
# later passes, which rework only the areas around a violation, are for
# closure. Run P12 (placed at a density of 0.62) left 10,964 violations
# after three passes in 3 hours 4 minutes; run P15b, placed as above, left
# 17,608, 3,773 and 2,985 after each of its passes, in 65 minutes on 8
# threads.
set route_iterations 2
# Timing ECO on the routed database (flow/eco.tcl): slew, setup and hold are
# repaired on extracted parasitics and the block is routed again in three
# passes. On P18 the repair brought 27 slow pins to 3 and hold at FF from
# -3.5 ps to +5.0 ps, and sign-off on the result met timing at every corner
# with 9 slow pins left (run P18e).
# On P19e the ECO's own extraction read setup 0.0 ps and hold +5.0 ps, and
# sign-off read -4.3 ps (SS) and -0.7 ps (FF) on the same paths, to the port
# registers, so the ECO repairs to a 10 ps margin each way. After the three
# passes that route every net again, seven more rework only the areas
# around the violations left (P19e: 1,370 after three).
set eco_setup_margin_ps 10
set eco_hold_margin_ps 10
set eco_route_iterations 9
