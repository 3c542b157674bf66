# damselfly_qeq implementation settings

# Synthesis
# The partition is a black box here, timed and placed from its own abstract.
set top_module damselfly_qeq
set rtl_files [design_files designs/damselfly_qeq.json]
# PARTITION_VIEWS names the early views of an unrouted partition
# (make partition-abstract-early), with which the top is placed and its tree
# built while the partition routes.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
} else {
  set partition_views build/qeq_partition/abstract
}
set synth_blackboxes {qeq_partition}
set block_lefs [list $partition_views/qeq_partition.lef]
set block_gds [list build/qeq_partition/6_final.gds]
array set block_libs [list \
  ss $partition_views/qeq_partition_ss.lib \
  tt $partition_views/qeq_partition_tt.lib \
  ff $partition_views/qeq_partition_ff.lib]
set abc_delay_ps 900
# Clock gates on banks of 4 flops or more
set synth_clock_gate_width 4
set clock_gate_cell ICGx2_ASAP7_75t_R
set abc_load_ff 3.898

# Constraints by mode, with func driving placement and repair
set sdc_files(func) constraints/damselfly_qeq_func.sdc
set sdc_files(shift) constraints/damselfly_qeq_shift.sdc

# Outline
# A strip as wide as a partition, from south to north: south cap, partition 3,
# channel c23, partition 2, c12, partition 1, c01, partition 0, north cap.
# Heights are whole rows.
lassign [apply {{} {
  source flow/qeq_partition.tcl
  list $die_width $die_height
}}] partition_width partition_height
set south_cap_height 90.18
# Channels are 44 rows, just under the 12 um allowed. At 38 rows the repair
# buffers of the nets that cross a partition and the scan_en tree no
# longer fitted into channel c12.
set channel_height 11.88
# The north cap's logic east of the FIFO banks filled its 46.44 um at about
# 70% of the area (run T20), and two thirds of the routing markers lay
# there. At 61.56 um it is at about 53%, as in the partitions.
set north_cap_height 61.56
set core_margin_y 1.08
set die_width $partition_width
set die_height [expr {$south_cap_height + 4 * $partition_height + 3 * $channel_height + $north_cap_height}]

# Macros by role
set macro_roles {
  partition_0 {qeq_partition u_partition_0}
  partition_1 {qeq_partition u_partition_1}
  partition_2 {qeq_partition u_partition_2}
  partition_3 {qeq_partition u_partition_3}
  history     {fakeram_256x128 u_history.u_memory.*}
  fifo_bank0  {fakeram_256x64 u_ingress_fifo.g_bank[[]0[]].u_bank.*}
  fifo_bank1  {fakeram_256x64 u_ingress_fifo.g_bank[[]1[]].u_bank.*}
}
set allowed_orientations {R0 R180 MX MY}

# Keep-outs
# Two rows only, because the rows cut around each partition come out of its
# channels, and a 2.16 um halo left a 10 um channel less than 6 um of rows.
set macro_halo 0.54

# Cap SRAM origins sit on the M4 track pitch, so that their pins land on track
set macro_grid_y 0.048

# Cap macros
# The FIFO banks stand against the north edge and face each other across
# the FIFO's own logic, a pair_ port column in from the west edge.
set fifo_west_margin 10.8
set fifo_gap 12.0
# The history stands upright in the east of the south cap, its pins facing
# west, 12 um in from the east edge for the egress unit and the charge_
# pins. At the west end (run T19c) it put the history unit's logic beside
# the link and the broadcast unit under the partition's db_* and rv_* bands:
# the cap's busiest cut, at x = 27 um, carried 3,590 nets against about
# 3,800 tracks, and the history's path from its read word to x0_data read
# -531.8 ps on the detoured global routes. It meets only the broadcast unit,
# through registers at both ends.
set history_east_margin 12.0

# Fences by unit
set fences {
  north_cap {u_ingress_fifo u_dealer u_sequencer u_divider_s u_divider_t u_reduction}
  c01 {u_channel_c01}
  c12 {u_channel_c12 u_reset_sync}
  c23 {u_channel_c23}
  south_cap {u_link u_broadcast u_history u_egress}
}

# Pins
# The pair_ ports enter beside the FIFO, charge_ leaves beside the egress unit
# at the east end of the south cap, and clk and rst_n enter at c12. The link
# ports stand under partition 3's direction and row-value bands, which the
# link unit and the broadcast unit meet. Centred at x = 92 to 135 um, with
# the direction bus at 17 to 41 um, the link's configuration queue sat
# 60 um east of the broadcast's direction registers, and its select path
# into them missed setup by 139 ps after the tree (run T19).
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch_tracks 2
set pin_depth 0.24
set c12_middle [expr {$south_cap_height + 2 * $partition_height + 1.5 * $channel_height}]
set pin_groups [list \
  {north {scan_out*} spread} \
  {south {scan_in*} spread} \
  {west {pair_*} fifo_bank0} \
  [list west {clk rst_n} $c12_middle] \
  [list east {charge_*} [expr {$south_cap_height / 2}]] \
  {north {reduce_in_*} centre} \
  {north {reduce_out_*} centre} \
  {south {link_in_*} {band 12 46}} \
  {south {link_out_* scan_en} {band 46 80}}]

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Power grid
set pdn_script flow/pdn_top.tcl
# M8 and M9 straps are filled in to this pitch in the final stage
# (flow/power_mesh.tcl). At the floorplan's 25 um the static drop of run
# T16 was 4.69% on VDD and 4.49% on VSS; with the mesh added to T16's
# database, 2.30% and 2.07%, against the top's 2.0%.
set top_mesh_pitch_um 5.0

# Scan
# The synchronizer stays plain. Each chain runs through partitions 3, 2, 1
# and 0 and then the top's own flops.
set scan_chains 8
set scan_exempt {u_reset_sync.*}
set scan_band 2.7
set scan_blocks {u_partition_3 u_partition_2 u_partition_1 u_partition_0}
set scan_block_record build/qeq_partition/scan_chains.txt

# Placement
set place_density 0.62
set setup_margin_ps 0
# Each repair pass at the top retimes the long nets across the strip and
# takes seconds, so the top gets fewer passes than the partition.
set repair_passes 200
# The scan_en tree is left to a later stage at the top. Buffered with the
# other nets here, it spread buffers over the partitions that the channel
# fences could not take (DPL-0017).
set buffer_scan_enable 0
# With the partial sums added in the channels, the adders in c12 and c01
# drive the nets that cross partitions 1 and 0, and the placement repair
# buffered 8,830 nets where the flops had driven them before (6,906). Those
# buffers all joined the channels at the x where the repair left them, and
# the default window of 27 um could not legalize channel c01 (DPL-0017).
set place_displacement {1500 300}

# Clock tree
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The tree builder takes the clock gates' pins as plain leaves beside the
# ungated registers, so each gate's flops arrive its delay and its subtree's
# later, about 120 ps on average at SS. Left to balance the subtrees itself,
# it put the gates on a tree of their own and delayed the registers' tree
# to match: gate pins from 724 to 1,710 ps, and 26 delay buffers (680 ps)
# ahead of the registers' root (run T28, first tree).
set clock_tree_options {-no_insertion_delay}
# Each register group (a gate's registers, or an ungated leaf's) short of
# the registers' 90th percentile arrival gets buffers ahead of it
# (flow/cts.tcl): on T28's tree the group means spread from 579 to 894 ps
# at SS, and the hold repair took 29,333 buffers.
set clock_balance_quantile 0.9
set clock_balance_tolerance_ps 10
set clock_balance_step_ps 25
set clock_balance_rounds 8
set clock_balance_buffer BUFx4_ASAP7_75t_L
# The chains' own segments are ordered along the tree once it is built
# (flow/cts.tcl): on T29's tree, with its hold buffers taken out, the
# endpoints that missed hold at FF fell from 5,678 to 2,535, the scan
# inputs among them from 3,659 to 639.
set scan_reorder_leaves 1
# A leaf's registers more than this many places apart along a chain stay in
# groups of their own: joined, they gave T30 571 pins over the slew limit,
# scan inputs up to 1.7 ns, on wires between the chain's two passes.
set scan_reorder_window 40
# The tree builder's non-default rule (double spacing) on the root alone,
# and on the partitions' long branches (block_branch_ndr, flow/cts.tcl)
set clock_ndr root_only
set block_branch_ndr 1
# and on every other net of the trunk, leaves aside (clock_trunk_ndr,
# flow/cts.tcl): T25e's unruled trunk nets carried 75 to 86% of their
# capacitance as coupling on the routed wires
set clock_trunk_ndr 1
# Strong clock buffers keep a cell's width free on each side (22 sites of
# 0.054 um), so that no row holds three to five of them side by side as in
# T22 and T24, whose static drop peaked beside such rows
set clock_buffer_padding {{BUFx12* BUFx16f* BUFx24*} 22}
set sram_clock_lead_ps 40
# The taps leave the register tree for branches of their own from the root
# (flow/cts.tcl), so the tree's own passes are not needed. On the tree, the
# nearest level of it left the pins 77 ps late to 85 ps early of their
# targets (run T14), and moving taps up the tree raised the mean arrival by
# 69 ps in one round (T15). On their own branches the seven pins landed
# within 26 ps of their targets and the mean fell by 27 ps (T16).
set tap_passes 0
set tap_route_buffer BUFx12_ASAP7_75t_L
set tap_pad_buffer BUFx4_ASAP7_75t_L
# A BUFx4 pad adds about 18 ps at SS
set tap_pad_delay_ps 18
set tap_pad_tolerance_ps 10
# The pins were still 19 to 32 ps early after four rounds (run T18b) and
# within 11 ps of their targets after eight (T18c).
set tap_pad_rounds 8
set sram_clock_buffer BUFx8_ASAP7_75t_L
# A tap arrives about 65 ps before the SRAM pin behind its buffer
set sram_buffer_delay_ps 65
# Lead of a partition's clock pin over the top's registers that it meets
# (block_clock_reference local: the mean of the arrivals of the registers
# that capture its outputs and of those that launch its inputs), at SS.
# From the pin, the final views put the partition's outputs 259 ps out at
# SS and 149 ps at FF, and hold its inputs 108 ps and 65 ps (medians), and
# the pins' pad branches scale by 0.57 to 0.63 from SS to FF against the
# registers' 0.65 to 0.69, so one arrival seldom serves both corners. Led
# from the mean of all the top's registers, a lead of 250 ps (tuned on the
# early views, whose registers lay 339 ps behind the pin) gave 18,782 hold
# buffers (run T18) and 140 ps gave 13,426 (T18b), most of them on
# partition 2's outputs in channel c12, whose registers arrive 65 ps after
# partition 1's in c01. Led from its own registers by 115 ps, the middle of
# the corners' windows, the top took 11,835 (T18c).
# Those views had no wires (flow/abstract.tcl had extracted the partition
# without annotating the timer). On P20v's views with their wires, T22,
# built with the lead of 115 ps, read the partitions' outputs at setup
# -73.0, -67.2, -36.2 and +315.2 ps at SS (partitions 1, 2, 0, 3), their
# inputs' hold at -122.2, -85.3, -149.4 and -170.3 ps, their inputs' setup
# at +511.6 ps or more and their outputs' hold at +3.0 ps or more at FF. A
# lead longer by x moves the first two by +x and the last two by -x (by
# about 0.6x at FF): 95 ps more puts every output's setup 22 ps or more
# clear and leaves hold, on paths with setup to spare, to the repair.
set block_clock_reference local
set block_clock_latency_ps 210
# The tree's buffers over the partitions are moved to the nearest fence,
# which can lie further than the legalizer's default window of 27 um. The
# windows are in um.
set clock_displacement {1500 300}
# Flat timing reads hold at the partitions' inputs about 30 ps worse than
# the views do (T22: the 5% derate on the partition's own clock path, which
# the views do not carry, about 20 ps, and the clock pin's slew about 10),
# so the partitions' inputs get 10 ps of margin more than the 5 ps that
# covers the flow's own error against sign-off: their clock pins take a
# hold uncertainty of 18 ps, the SDC's 8 ps and those 10, while the flow
# repairs and swaps for hold (flow/common.tcl). A margin of 15 ps on every
# endpoint put 10,104 of them under it on T29's tree, 22,679 hold buffers.
set hold_margin_ps 5
set block_hold_uncertainty_ps 18
set hold_displacement {1500 300}
# Slew rounds on the scan_en tree after the tree (flow/cts.tcl), with a
# margin in percent: on T22's clock-tree database two rounds added 288
# buffers and left 27 of its pins over the limit, the worst at 0.50 ns
# (4.79 ns before).
set tree_slew_rounds 2
set tree_slew_margin 20
set hold_buffer_percent 40

# Routing
# M7 is the only layer over the partitions, whose obstructions reach M6, and
# the global router blocks the highest routing layer over such a block: with
# M7 highest it saw no vertical track over any partition and routed the
# 1,050 nets that cross each one through M3 and M5 there. Global routing
# runs up to M8 with M8's capacity taken away.
set route_ceiling_layer M8
# Layers are derated as in the partition, M7 as lightly as M5 and M6. At a
# quarter on every layer the top's global route was still in overflow
# passes after half an hour.
set route_adjustment {M2 0.4 M3 0.3 M4 0.1 M5 0.05 M6 0.05 M7 0.05}
# The global router halved M7 over the partitions by its rule for wide vias
# above a macro's obstruction, so their M6 obstruction is released while it
# runs (flow/global_route.tcl). T20's tree then routed with no overflow in
# 2 minutes, against 138,955 with the rule in force.
set route_block_release_layer M6
# Should overflow remain, the routes are handed on with it after eight
# passes. The router drops a clock net's non-default rule one net at a time
# while overflow remains and starts its passes again after each; T20 and
# T22 took the rule off every clock net first (route_clock_ndr 0). T24's
# global route had no overflow, and the rule now covers the root and the
# partitions' branches alone, so it is kept.
set route_allow_congestion 1
set route_congestion_iterations 8
set route_clock_ndr 1
# Repair on the global routes, each round followed by a full global route.
# On T20's routes the repair met setup (-50.3 ps to 0.0 ps) and hold
# (-79.4 ps to +5.0 ps, 710 buffers), but the incremental global route
# after the buffers were legalized ran 45 minutes on one thread and stopped
# with GRT-0232 (congestion too high).
set route_repair 1
set route_repair_reroute full
# Two detailed-route passes. The ECO stage routes every net again from no
# wires (eco_reroute full), so this route serves only its extraction, and
# the wires stand after two passes: T31's took 48 minutes for the first
# (19,845 violations) and 84 for the second (4,490) on 14 threads, and the
# six that the stage ran before (T27: 21,923, 4,656, 3,915, 426, 181 and
# 112) cleared violations that the ECO's route draws again.
set route_iterations 1

# ECO on the routed database (flow/eco.tcl)
# T24 reached sign-off with setup met, but hold missed by up to 126 ps at
# FF at partition 0's inputs, whose routed clock branch ran 64 ps later at
# SS than estimated (its long nets on M7 beside the wires that cross the
# partition), and 3,091 pins over the slew limit at SS, since nothing
# repaired the top after routing. The ECO measures the taps again on the
# extracted wires and moves their pads, repairs slew, setup and hold on
# those wires, and routes every net again: globally as in the global-route
# stage, then in six detailed passes. Its hold margin is the level's, the
# partitions' inputs again with their wider one (block_hold_uncertainty_ps).
set eco_tap_correction 1
set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
set eco_reroute full
set eco_route_iterations 5
# The threshold-swap stage moves the drivers of slow pins to SLVT
# (flow/vt_eco.tcl)
set vt_slew_passes 2
# and the clock buffers of port registers to SLVT or RVT, toward arrivals
# within 45 ps of their mean (sign-off allows 55.6), up to four levels
# above a late register
set vt_port_skew_ps 45
set vt_port_levels 4
