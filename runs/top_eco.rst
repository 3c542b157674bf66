Top: sign-off of T24, its partition branch, and the ECO on the routed top (T24e, T25e)
=====================================================================================

Every figure here rests on the SRAMs' typical-only timing views and is an
estimate.

T24's sign-off
--------------

``signoff run --only layout,timing,logic -j 4`` on T24's final layout
(flow of ``8319435``, P20v's views with their wires, own ``--out``, 30
minutes, the routing group most of it):

.. code-block:: text

   setup            met at every corner (+2.1 ps at SS)
   hold             -102.3 ps SS (377 endpoints), -115.0 ps TT (768), -126.5 ps FF (1,327)
                    worst: c01's rv_ready and db_data into partition 0
   slew             3,091 pins over 0.32 ns at SS (worst 0.67 ns), 1,390 at TT, 1,048 at FF
   static IR drop   2.474% VDD at wire6458 (51.5, 88.8 um), 2.392% VSS at wire6479 (south cap)
   port skew        79.7 ps SS, 74.0 ps TT, 71.2 ps FF against 55.6 ps (232, 194, 167 registers over)
   clock-pin slew   33.4 ps at TT (passes; T22: 113 ps on one pin)
   routing          418 router markers, 275 of them in the north cap (x 80-140 um, y 880-900 um)
   placement        no verdict (the tool row: check_placement's range error on the fences)
   equiv, rtl       the 8 rewired scan inputs of partition 3 (the tool rows)
   size             48,740 logic cells against 45,000

Flat timing (``scripts/flat_timing.py`` on T24's and P20v's sign-off
parasitics, 201 s): setup -68.5 ps at SS, hold -122.1 ps at SS and
-136.7 ps at FF. Of the crossing edges, setup passes on every one and
hold fails on partition 0's inputs (both edges, -122.1 ps at SS and
-136.7 ps at FF), and on 10 more edges at FF by 0.7 to 98.0 ps (worst:
partition 1's north outputs, -98.0 ps; its north inputs, -37.1 ps).

The routed branch of partition 0
--------------------------------

Each partition's clock pin hangs on a branch of its own from the root
(``flow/cts.tcl``), whose pads were set on placement estimates with the
clock wires taken as M5. On T24's routed wires (the flow's extraction,
6_final against 4_cts, SS):

.. code-block:: text

                 pin at 4_cts   pin routed   register mean   lead routed (set: 210)
   partition 0      576.6         640.2          665.4            25
   partition 1      524.7         458.5          665.4           207
   partition 2      549.4         490.5          665.4           175
   partition 3      559.8         450.2          665.4           215

Partition 0's branch runs from the root at y = 461 um over partition 1
and partition 0 to its pin near y = 843 um, in two nets of about 185 um
each on M7, the only layer over the partitions. The two nets took 350 ps
at SS routed against 219 ps estimated. The first net, block_clknet_1,
carries 54.5 fF, of which 46.6 fF is coupling: it runs on M7 beside the
signal wires that cross the partition. Partition 3's first branch net is
as long, on M7 too, and carries 24.5 fF (18.1 fF coupling): 83 ps. T24
routed every clock net without a non-default rule (``route_clock_ndr
0``), so nothing kept the neighbours away. Partition 0's pin therefore
arrived 25 ps before its registers instead of 210 ps, and its inputs
missed hold by up to 126 ps.

The ECO on the routed top
-------------------------

The ECO stage (``flow/eco.tcl``) had passed the top's routed database on
untouched. It now runs at the top with four additions in the top's
settings:

- ``eco_tap_correction``: each macro's clock pin is measured on the
  extracted wires, and the pads beside the pin are taken away or added
  once, chosen from the pads' own arrivals (a pin without k pads arrives
  as the k-th pad's input does, plus the last wire). Estimating the
  changed nets at that point crashed the estimator (signal 11 in
  ``computeAverageCutResistance``), so they are estimated after the
  repair with the other changed nets.
- ``eco_reroute full``: the resizer buffers along global routes, and the
  routed database keeps none (``repair_design`` stopped with signal 11 in
  ``getPinGridPositions``), so every wire is cleared and the block is
  routed globally with the global-route stage's set-up
  (``flow/route_setup.tcl``: the ceiling layer and the released
  partitions) before the repair, and again after it. An incremental
  global route at the top had run 45 minutes and stopped with GRT-0232
  (T20).
- ``eco_hold_margin_ps`` 15 and ``eco_setup_margin_ps`` 5.
- ``eco_route_iterations`` 5: six detailed passes from no wires.

``check_placement`` stops there with the range error on the fences (index
1715 against 671), as in the placement and final stages, so the ECO
reports it and leaves legality to sign-off and
``scripts/legal_placement.py``.

T24e: the ECO on T24's routed database
--------------------------------------

T24e ran the ECO on T24's 5_2_route database, 8 threads, then the
threshold-swap and final stages. On the extraction before repair: 2,948
pins over the slew limit, setup -124.6 ps (TNS -13,580.7 ps), hold
-161.4 ps at FF. The taps:

.. code-block:: text

   pin               at (SS)   target   pads   then (estimate)
   u_history SRAM     588.1     625.3    +1       618.4
   ingress bank 0     561.9     625.3    +2       623.6
   ingress bank 1     608.3     625.3    +1       639.1
   partition 0        722.2     484.6    -7       457.7
   partition 1        519.5     451.4    -2       442.5
   partition 2        521.4     459.5    -1       472.3
   partition 3        509.6     474.5    -1       460.3

(These arrivals are before the threshold-swap stage, which had moved 31
of the branches' buffers to SLVT in T24.) The repair added 1,584 buffers
for slew and capacitance and took hold from -135.1 ps to +15.0 ps; the
stage added 10,067 cells in all, resized 2 and removed 12, and changed
16,605 nets. On its estimates afterwards: 504 pins over the slew limit
(worst 142.8 ps over), setup -4.9 ps, hold +15.0 ps.

T25: the tree's strong buffers apart, and the branches under a rule
-------------------------------------------------------------------

T25 ran the clock-tree and global-route stages again on T22's placement
with three changes:

- ``clock_buffer_padding``: every BUFx12, BUFx16f and BUFx24 that drives
  a clock net keeps 22 sites (1.188 um) free on each side whenever the
  tree is legalized. T24's static drop peaked beside rows of three to five
  such buffers side by side in the south cap. After the tree, T24 had 16
  pairs of them abutted and up to 5 within 10 um of one row; T25 has none
  closer than 2.38 um and at most 3 within 10 um.
- ``clock_ndr root_only`` and ``block_branch_ndr``: the tree builder's
  rule (CTS_NDR_0, double spacing) on the root, and on the 9 nets of the
  partitions' branches (block_clknet_*, tap_routenet_*).
- ``route_clock_ndr 1``: the global route keeps the rule.

After the tree: setup +2.7 ps, hold -20.7 ps (T24: +1.9 ps, +8.9 ps), with
23,163 buffers against T24's 23,256; the pins within 11 ps of their
targets. Global route: overflow 3, and 13 after the repair's last full
route (T24: 0 and 18); setup -5.4 ps, hold -4.1 ps on the global routes
(T24: +0.2 ps, -20.8 ps).

After the ECO's six detailed passes (25,510, 8,515, 8,310, 1,209, 566 and
365 violations; the stage took 2 hours on 8 threads beside T25's route),
the threshold-swap stage read on its own extraction setup -195.0 ps (TNS
-26,025.3 ps) and hold -70.6 ps at FF and -85.0 ps at SS before its
swaps, and -46.1 ps, -70.6 ps and -48.1 ps after 2,775 (21 of them the
partitions' branch buffers, 579 data stages slowed for hold; 972
endpoints left under its target with no stage to swap). The routes drawn
anew from no wires undid part of the repair: it was judged on the old
extraction for the nets it left alone and on estimates for those it
changed, while every net was routed again.

Sign-off on T24e (``--only layout,timing,logic -j 4``, own ``--out``, 44
minutes beside T25's route):

.. code-block:: text

   setup            -35.3 ps at SS (24 endpoints, partition 0's pt_valid into the reduction stage); met at TT and FF
   hold             -41.3 ps SS (143 endpoints), -52.3 ps TT (481), -63.9 ps FF (839);
                    worst: scan inputs in the link queue, the reduction stage and channel c12
   slew             2,234 pins over at SS (worst 0.63 ns), 1,255 at TT, 1,068 at FF
   port skew        75.7 ps SS, 71.7 ps TT, 69.7 ps FF (291, 177, 143 registers over); clock-pin slew passes
   static IR drop   2.402% VDD at wire6480 (50.3, 88.8 um), 2.564% VSS at wire6479 (50.6, 88.6 um), south cap
   routing          2,348 markers: 1,337 shorts and 646 spacing on M8, 272 shorts on M3 and 93 others,
                    most of those in the north cap (x 80-140 um, y 840-900 um)
   placement        no verdict (the tool row; scripts/legal_placement.py: 801,198 cells, none off a row or site, no overlap)
   equiv, rtl       the 8 rewired scan inputs of partition 3 (the tool rows)

Flat timing on T24e's and P20v's sign-off parasitics (214 s): setup
-77.2 ps at SS, on partition 0's north outputs, hold -41.3 ps at SS and
-63.9 ps at FF. Partition 0's inputs now miss hold by 14.1 and 24.8 ps at
FF (T24: 119.7 and 136.7 ps). Setup is over budget on the north outputs
of partitions 0 to 2; hold fails, by flat slack or against a budget, on
6 edges at SS and 9 at FF, the worst flat slack among them -38.1 ps
(partition 3's south inputs at FF).

The project's scripts on T24e's final netlist and database: scan shift
through all 8 chains (6,308 to 6,313 cells each, no SRAM enabled in 6,513
cycles), the four-state reset run with P20v (28 passed, 0 failed), channel
width 11.88 um in c23, c12 and c01, SLVT share 5.3% (4,420 of 84,144
cells), and the legality check (801,198 cells, none off a row or a site,
no overlap): all pass.

T25's six detailed-route passes (6 threads, beside T24e's) left 22,604,
6,525, 6,388, 1,039, 447 and 287 violations, against T24's 418 from the
same placement. It was stopped at the start of its ECO stage, so its
timing, drop and branch delays on routed wires are not yet measured.

The 1,983 markers on M8 are new with the ECO. T24e's final layout holds
2,332 um of signal wire on M8 (T24: none), and the final stage's supply
mesh, laid on M8 and M9 after routing, shorts it. The ECO sets the routing
layers back to M2 to M7 after its global route, whose ceiling layer is M8,
but its detailed route runs in the same session, and the router still
took M8; the detailed-route stage, in a session of its own on the saved
global routes, drew nothing there. ``detailed_route -top_routing_layer``
is refused as deprecated (DRT-0509). The candidate fix, untested, is to
save the ECO's global routes and route them in a fresh session as the
detailed-route stage does.

The ECO's detailed route in a session of its own (flow ``f6ab861``)
-------------------------------------------------------------------

With ``eco_reroute full`` the ECO stage now saves the repaired database,
routed globally and without wires, as 5_3_eco_unrouted, and
``flow/eco_route.tcl`` routes it in a fresh session with the layers set
before the router first reads the design, as ``flow/detail_route.tcl``
does with 5_1_grt. After the route it counts signal wire paths and vias
above the highest routing layer (``flow/wire_ceiling.tcl``) and stops on
any. On T24e's ECO database the count is 4,776 above M7; on T25e's, none.

T25e: T25 through the ECO stage
-------------------------------

T25e ran the ECO stage of ``f6ab861`` (full mode) on T25's routed
database, 8 threads, then the threshold-swap and final stages. On the
extraction before repair: 2,818 pins over the slew limit (T24: 2,948),
setup -77.0 ps (TNS -5,894.5 ps; T24: -124.6 ps), hold -67.7 ps at FF
(T24: -161.4 ps): the branch rule kept the partitions' clock pins nearer
their targets. The taps (mean register arrival 650.2 ps at SS):

.. code-block:: text

   pin               at (SS)   target   pads   then (estimate)
   u_history SRAM     542.8     610.2    +2       603.2
   ingress bank 0     536.8     610.2    +2       598.5
   ingress bank 1     588.0     610.2    +1       618.8
   partition 0        444.6     474.7    +1       477.4
   partition 1        486.3     428.5    -1       436.8
   partition 2        515.3     438.4    -2       440.6
   partition 3        504.1     458.7    -1       454.6

(T24e took 7 pads off partition 0's branch; T25e moved no branch by more
than 2.) The repair added 8,580 cells, resized 11, removed 10 and changed
14,900 nets; on its estimates afterwards 481 pins over the slew limit,
setup +3.2 ps, hold +15.0 ps. The detailed route in its own session took
88 minutes on 8 threads (peak 20.2 GB): 24,376, 7,706, 7,025, 953, 463
and 312 violations, with no signal wire above M7. The threshold-swap
stage read setup -151.4 ps and hold -60.9 ps at FF and -43.0 ps at SS on
its extraction, and -37.1 ps, -60.9 ps and -43.0 ps after 2,034 swaps
(666 endpoints left under its target with no stage to swap).

Sign-off on T25e (``--only layout,timing,logic -j 4``, own ``--out``, 54
minutes beside another run):

.. code-block:: text

   setup            met at every corner (+2.6 ps at SS)
   hold             -35.3 ps SS (63 endpoints), -47.1 ps TT (231), -55.0 ps FF (577)
                    worst: scan inputs of the broadcast FIFO (u_broadcast.g_fifo[1]) from u_history
   slew             2,275 pins over at SS (worst 0.595 ns), 1,355 at TT, 1,166 at FF
   port skew        104.1 ps SS, 95.0 ps TT, 89.8 ps FF (278, 179, 116 of 1,005 registers over);
                    the latest u_ingress_fifo.bank_enable[1] (north cap, x 37 um, y 898 um)
   static IR drop   1.45% VDD at wire6525 (83.5, 651.5 um), 1.53% VSS at gain3540 (57.7, 859.7 um): passes
   routing          306 markers, none on M8: 268 on M3 (most shorts against VDD), 23 on M2,
                    12 on M4, 3 others; 181 in the north cap, 111 in the south cap
   placement        no verdict (the tool row; scripts/legal_placement.py: 804,112 cells pass)
   equiv, rtl       the 8 rewired scan inputs of partition 3 (the tool rows)
   size             48,740 logic cells against 45,000

The static drop passes for the first time at the top: the strong clock
buffers kept apart (T25's padding) took it from 2.40% and 2.56% (T24e) to
1.45% and 1.53%. Setup passes; hold is 6 to 9 ps better than T24e's at
each corner, with under half the failing endpoints. Port skew is worse:
the ingress FIFO's registers in the north cap's west corner, on leaf
clknet_leaf_106_clk, are the latest.

Flat timing on T25e's and P20v's sign-off parasitics (236 s): setup
-38.5 ps at SS, hold -35.3 ps at SS and -55.0 ps at FF. Every crossing
path's flat slack is -4.4 ps or better. Against the budgets, setup is over
on the north outputs of partitions 0, 1 and 2 (90, 129 and 86 paths) and
partition 3's north inputs (1 path); hold is over on partition 0's north
and south inputs at SS, and at FF on those two and five more edges.

The project's scripts on T25e's final netlist and database: scan shift
through all 8 chains (6,308 to 6,313 cells each, no SRAM enabled in 6,513
cycles), the four-state reset run with P20v (28 passed, 0 failed), channel
width 11.88 um in c23, c12 and c01, SLVT share 4.5% (3,687 of 82,136
cells), and the legality check (804,112 cells, none off a row or a site,
no overlap): all pass.

T24i: routing only the changed nets
-----------------------------------

T24i tried, on T24's routed database, an ECO that keeps every unchanged
net's wires (the mode ``eco_reroute changed`` of ``f6ab861``, taken out
by the next commit): the incremental global route started before any
edit, the wires of the 9,098 changed nets that had wires were destroyed,
and the route ended incrementally. Its repair added 14,330 cells and
changed 25,534 nets (on its estimates: 225 pins over the slew limit,
setup +3.2 ps, hold +15.0 ps). Without the level's congestion arguments
the incremental route had not ended after 90 minutes on one thread; with
them (``-allow_congestion``, 8 overflow passes) it ended in 45 minutes,
with congestion. The detailed router, started in a session of its own
from the kept wires and the new guides, found 505,718 violations a tenth
of the way into its first pass, as E15 had on the partition, and the run
was stopped. Routing every net again stays the ECO's method at the top.

LVS at the top on T25e
----------------------

``signoff run --only lvs -j 4`` on T25e's GDS (own ``--out``, 526 s, under
3 GB): the partitions are traced to their pins and not inside, since
P20v's run passed drc and lvs on the same GDS file; on T16 the top was
traced with the four partitions drawn in and grew past 43.5 GB before it
was stopped.

.. code-block:: text

   gds/wires, gds/cells   pass (0 missing, 0 differing)
   wells, devices, ports  pass (0 of 927 ports without their label)
   opens                  pass (0 of 83,179 nets)
   shorts                 4: VDD to VSS to _00085_ to _00405_, net14419 to reduce_in_data[136],
                          _21678_ to _50230_, net17793 to net19347

Each short lies at one of sign-off's routing markers in the north cap
(x 110 to 121 um, y 889 to 897 um): _00405_ and _00085_ are shorted on M3
to the VDD and VSS pads of the M2-to-M7 via stacks, which joins the two
rails through them.

DRC at the top on T25e
----------------------

``signoff run --only drc -j 7`` on T25e's GDS (own ``--out``, 36 minutes):
the deck ran on 364 of the die's 1,820 windows, with the partitions' insides
not checked again. 3 of 7 items pass.

.. code-block:: text

   M4.S.2        4 markers, at the north cap's routing shorts (x 110 um, y 895 um)
   V7.S.1-2-3    1,274 markers  (V7 spacing, 45 nm)
   V8.S.1-2        296 markers  (V8 spacing, 57 nm)
   V8.W.1          280 markers  (V8 width)
   not judged    425,117 markers in 20 rules that stock blocks break too

Every V7 and V8 marker lies in channel c23 (y about 275 um) or c12 (y
about 465 um), none in c01 or over the partitions: the vias that join
M7, M8 and M9 there, between the core grid and the partitions' macro
grids, stand closer than the rules allow. The M4 markers are the router's
north-cap shorts.

T26: the tree's whole trunk under its rule, to global route
-----------------------------------------------------------

On T25e's routed wires the nets of the tree between the root and the
leaves, apart from the root and the partitions' branches, carried no rule:
the 79 of them over 20 fF had 55.6% of their capacitance as coupling
(clknet_7_41_0_clk: 44.0 of 52.3 fF), while partition 0's ruled branch net
carried 25.6 fF with 11.9 fF of coupling (T24, unruled: 54.5 fF with
46.6 fF). T25e's worst hold path at FF (-55.0 ps, two registers of the
broadcast FIFO on neighbouring leaves) had 121 ps of clock skew, 123 ps at
FF in the stage after clknet_7_41_0_clk against 41 ps on the launch side.

``clock_trunk_ndr`` (``flow/cts.tcl``) gives the tree's rule to every net
of the tree that drives a cell of the tree (the tree builder's dummy loads,
which drive nothing, aside): on T25's tree 388 more nets, with 1,102 leaf
nets left without it. T26 ran the clock-tree and global-route stages with
it on T22's placement, 8 threads a stage:

.. code-block:: text

                            T25 (branches ruled)    T26 (whole trunk ruled)
   after the tree           setup +2.7, hold -20.7  the same (the rule acts on routing)
   first global route       overflow 3              overflow 0 (demand 2,129,867 against 2,066,939)
   after the repair         overflow 13             overflow 0
   on the global routes     setup -5.4, hold -4.1   setup -8.4 (TNS -47.4), hold -37.3

The rule costs 3% of routing demand and leaves no overflow. Its effect on
coupling shows only on routed and extracted wires.

T26 routed: the ruled trunk on extracted wires
----------------------------------------------

T26's detailed-route stage (8 threads, beside other runs) took 4 hours
and left more violations than T25's: 28,605, 8,727, 7,553, 1,615, 770
and 506 after its six passes (T25: 22,604 to 287). The ECO stage was
started on it for its extraction and its first figures, and stopped in
the repair, since its second detailed route could not end within the
session. Both on the ECO's extraction of the routed database, before any
repair:

.. code-block:: text

                                 T25 (branches ruled)    T26 (whole trunk ruled)
   setup at SS                   -77.0 (TNS -5,894.5)    -62.6 (TNS -1,964.0)
   hold at FF                    -67.7 (TNS -17,071.7)   -46.8 (TNS -15,575.1)
   pins over the slew limit      2,818                   2,837
   SRAM taps' target, SS         610.2 ps                569.0 ps (the registers' mean, 41 ps earlier)
   partitions' pins against
   their targets                 -30 to +77 ps           +70 to +109 ps (pads -2 or -3)
   port registers, arrival from
   their mean at SS              -63.8 to +61.8 ps,      -52.7 to +47.9 ps, none over
                                 139 of 1,074 over 55.6

The port figures come from an OpenSTA query outside the flow on the ECO's
extraction (each port register's clock-pin arrival against their own
mean), not from sign-off. The ruled trunk brings the registers' clocks in 41 to 43 ps
earlier, so the partitions' ruled branches now arrive late against their
targets and the ECO takes two or three pads from each; it takes 21 ps
off the worst hold miss and 14 ps off the worst setup miss, and on its
wires the egress registers in the south cap (mean -24.6 ps, T25: -53.2)
and the ingress FIFO in the north cap (+12.5 ps, T25: +49.9) lie within
the port skew limit. What the ECO's second route makes of that is not
yet measured: on T25 it moved the ingress FIFO from +49.9 ps to +57 ps on
average (+86 ps at worst, T25e).

T25s and T25p: slew and port clocks by threshold swaps
------------------------------------------------------

The threshold-swap stage changes no placement or wire, so it can act on
what the ECO's second route left. Two passes were added to it, each set
by the level (the partition sets neither):

* ``vt_slew_passes`` (``f8f8dec``): the driver of each pin over its slew
  limit at SS moves to SLVT, undone where the hold slack through the cell
  falls below its target and its value before.
* ``vt_port_skew_ps`` (``5b1b7e8``): the port registers, found by tracing
  the netlist from the ports (1,000 on T25e; sign-off counts 1,005), have
  the leaf buffers of those more than 45 ps late move to SLVT, then their
  parents a level at a time, and the leaf buffers of the early ones move
  to RVT; a level is kept only where the worst deviation falls, setup and
  hold stay within their bounds and the total negative hold slack grows
  by less than a tenth.

T25s ran the threshold-swap stage of ``f8f8dec`` on T25e's ECO database,
and T25p that of ``5b1b7e8``, each then through the final stage (with the
mesh of ``5cb3f61``) and the layout, timing and logic groups of sign-off
(own ``--out``), 2 threads a stage. On the stage's extraction:

.. code-block:: text

                               T25e          T25s             T25p
   slew pass                   -             593 drivers,     as T25s
                                             2,203 -> 1,694
   port registers' worst
   deviation, SS (own)         85.8 ps       85.8 ps          70.3 ps (51 buffers:
                                                              18, 3 kept, 1 undone
                                                              SLVT levels; 29 RVT leaves)
   setup, hold at FF           -37.1, -60.9  -37.1, -60.9     -37.1, -60.9

Sign-off (layout, timing and logic groups):

.. code-block:: text

                               T25e              T25s              T25p
   setup at SS                 +2.6              +3.7              +3.7
   hold SS / TT / FF           -35.3/-47.1/-55.0 -35.3/-47.1/-55.0 -31.1/-47.1/-55.0
   slew pins SS / TT / FF      2,275/1,355/1,166 1,803/1,273/1,125 1,803/1,273/1,125
   port skew SS (over)         104.1 (278)       104.2 (277)       90.6 (278)
   static drop VDD / VSS       1.45 / 1.53%      pass              1.46 / 1.53%
   routing markers             306               306               306

Flat timing: T25s setup -38.8 ps at SS, hold -35.3 ps at SS and -55.0 ps
at FF, as T25e; T25p -37.0 ps, -31.1 ps and -55.0 ps. The scan-shift and target scripts pass on T25s (8 of 8
chains; SLVT share 5.2%, 4,280 of 82,136 cells). The late port registers
sit four or more levels below the branch that they share with the rest,
so the swaps near the leaves move them by 15 ps at most; the ruled trunk
(T26) acts on the cause. Sign-off counts the same 278 registers over the
limit after the swaps, against 69 over in the project's own measure of
T25e: its set of port registers or its mean differs from the stage's,
which the stage cannot see.

T27: the top grid's via stacks two cuts across
----------------------------------------------

233 of T25e's 306 routing markers were M3 shorts at the top grid's
M2-to-M7 via stacks, whose pads on M3 to M6 followed the M7 straps' width
(seven cuts, 0.496 um) and closed seven M3 tracks under every strap; the
partition's M5 straps close two. ``f291940`` limits the stacks to two
cuts across (pads 0.106 um). T27 ran the top from the floorplan with it
(and with the ruled trunk of ``c6d0c11`` and the mesh of ``5cb3f61``), 6
threads a stage, beside other runs:

.. code-block:: text

                             T26 (seven-cut stacks)     T27 (two-cut stacks)
   placed setup at SS        +1.1 (T22's placement)     +3.0
   after the tree            setup +2.7, hold -20.7     setup +2.4, hold -23.8
   M3 and M5 resources       1,015,780 and 1,055,772    1,105,995 and 1,141,920
   first global route        overflow 0                 16 (M6 14, M7 2: gcells of
                                                        no capacity at partitions' edges)
   after the repair          overflow 0                 16
   on the global routes      setup -8.4, hold -37.3     setup -12.4 (TNS -30.3), hold -6.1
   detailed route            28,605, 8,727, 7,553,      21,923, 4,656 (stopped in
                             1,615, 770, 506            the third pass)

T25f: the mesh's straps apart from the grid's
---------------------------------------------

The V7 and V8 markers of T25e's layout check lie where two M8 straps of
one rail overlap: the floorplan's grid lays one strap a rail off the 25 um
pitch (VDD at y = 273.156 um in channel c23, VSS at y = 464.356 um in c12),
and the final stage's mesh laid its own strap at the 5 um pitch 0.876 um
from each, with its own V7 and V8 arrays, so two arrays stood a fraction of
a cut pitch out of step. ``5cb3f61`` leaves out any mesh strap that would
come within the layer's spacing of a strap already on that layer. On
T25e's threshold-swap database the mesh then leaves out 2 of its 350
straps, and no two M8 or M9 straps stand closer than the spacing (the
same query on the old mesh finds the 2 overlaps).

T25f is that database through the final stage of ``5cb3f61``; ``signoff
run --only drc -j 2`` on its GDS (own ``--out``, 104 minutes beside two
runs, the same 364 windows):

.. code-block:: text

                    T25e     T25f
   V7.S.1-2-3      1,274     pass
   V8.S.1-2          296     pass
   V8.W.1            280     pass
   M4.S.2              4        4   (the north cap's routing shorts)

3 of 4 items pass; what is left is the north cap's routing.

The narrower stacks add 9% to the global router's M3 resources and 8% to
M5's, and the first two detailed passes leave 23% and 47% fewer
violations than T26's, whose placement and tree were T22's and T25's.
T27 was stopped in its third pass in the first attempt.

T27 routed, through the ECO and sign-off
----------------------------------------

T27's detailed-route stage ran again from its global-route database, 14
threads (1 hour 56 minutes), then the ECO, threshold-swap and final
stages of ``e81054a`` (the settings and the ECO are those of
``f291940``; the threshold-swap stage measures port registers against
the mean of all registers), 14 threads:

.. code-block:: text

                              T25 / T25e                T27
   detailed route, passes     22,604 ... 287            21,923, 4,656, 3,915, 426, 181, 112
   ECO's extraction before    setup -77.0, hold -67.7   setup -113.1 (TNS -2,687.8),
                                                        hold -64.7 (TNS -17,116.5)
   ECO's taps (partitions)    -                         pads -3, -1, -3, -2
   ECO repair (estimates)     setup +3.2, hold +15.0    setup +5.4, hold +15.0
                                                        (7,459 cells added; 381 slow pins)
   ECO route, passes          ... 312                   22,352, 4,896, 4,369, 342, 106, 64
                                                        (1 hour 50 minutes)
   threshold swap, before     setup -151.4, hold -60.9  setup -131.2, hold -28.2 (FF),
                                                        -29.4 (SS)
   threshold swap, after      setup -37.1, hold -60.9   setup +5.1, hold -28.2 (FF),
                                                        -8.9 (SS); 1,174 swaps
   port registers (stage)     93.2 (T25q)               90.0 ps; every step undone
                                                        (setup or hold bound)
   slew pins at SS (stage)    2,203 -> 1,694            2,068 -> 1,598

The ECO's 64 router violations: 30 in the north cap, 10 in the south cap,
24 over the partitions and channels (M6 and M7 shorts beside the
partitions' edges and the tree's ruled nets).

Port skew: the mean of all registers
------------------------------------

Sign-off's port-skew item on T25p names the mean it counts from: 0.662 ns
at SS, the same in the shift mode, where all 10,500 registers are port
registers. The SDC library that the constraints source
(``::clock_arrival::measure``) takes every register's latency midway
between early and late and averages over all registers of the clock,
SRAMs and partitions aside. The threshold-swap stage of ``5b1b7e8``
averaged over the port registers alone. Sign-off's own list of port
registers (its timing audit) holds the same registers that the stage
traces from the ports, five more aside. Against the mean of all registers,
on T25p's sign-off latencies at SS:

.. code-block:: text

   unit             port registers   deviation from the mean, ps      over 55.6
                                     least    mean    most
   u_ingress_fifo   87                +9.1   +66.4   +90.6             63
   u_reduction      514              -18.4   +27.8   +64.1            164
   u_link           261              -15.2   +27.2   +63.6             51
   u_egress         138              -20.2    -9.1    -0.1              0
   others           5                -29.2   -20.1    -8.0              0
   all              1,005                    +25.7                    278

The port registers arrive 26 ps after the mean on average, and none is
early beyond the limit; against their own mean only 61 were over. The
"early ones in the south cap" of the earlier records and the T26 figure
"none over" came from the port registers' own mean and do not hold
against sign-off's.

``e81054a`` makes the stage measure as the library does. On T25e's ECO
database (runs T25q and T25s, one thread, beside T27) it starts from
105.5 ps (sign-off on T25e: 104.1 ps) and keeps 94 leaf and 9 parent
swaps to SLVT, for 93.2 ps; the next two levels were undone. Its new
step, RVT for the leaf buffers that drive no port register (to move the
mean toward the late port registers), took the worst deviation to 88.2 ps
with the 500 leaves whose registers keep 10 ps of hold slack beyond the
target, and was undone because the total hold miss grew by more than a
tenth; with all 832 such leaves (run T25r) the worst hold slack fell from
-60.9 ps to -64.6 ps. Threshold swaps move these registers by 10 to
15 ps, against the 35 ps by which the ingress FIFO's are over.

Sign-off of T27 (``signoff run --only layout,timing,logic -j 8``, with
``--only drc -j 5`` and then ``--only lvs -j 2`` beside it, own ``--out``
each), against T25p's:

.. code-block:: text

                               T25p                     T27
   setup at SS                 +3.7                     -1.1 (3 endpoints, 2.3 ps in all)
   hold SS / TT / FF           -31.1 / -47.1 / -55.0    -1.6 / -15.0 / -21.7
                               (51 / 228 / 569)         (1 / 16 / 83)
   slew pins SS / TT / FF      1,803 / 1,273 / 1,125    1,718 / 1,160 / 1,033
   port skew SS / TT / FF      90.6 / 86.2 / 84.4       85.8 / 76.0 / 70.3
   (over, of 1,004 or 1,005)   278 / 179 / 118          120 / 105 / 64
   clock-pin slew at TT        pass                     149.4 ps on 3 pins (c12)
   static drop VDD / VSS       1.46 / 1.53%             1.99 / 1.53% (pass; VDD at tap_pad_17)
   layout check (drc)          T25f: 4 M4.S.2           every item passes
   routing markers             306                      72 (28 north cap, 43 on M6 and
                                                        M7 at and over the partitions,
                                                        1 south cap; 28 shorts)
   lvs shorts                  T25e: 4                  12, all at routing markers
   groups                      -                        SIGNOFF PARTIAL, 11 pass; open:
                                                        size, equiv, rtl, placement,
                                                        routing, slack, clocks, electrical

The worst hold paths are still scan inputs of the broadcast FIFO
(``u_broadcast.g_fifo[1]``), now 21.7 ps short at FF against 55.0 ps.
The worst setup paths run from the reduction unit's carries to its
``reduce_out`` registers. Flat timing (``scripts/flat_timing.py`` on
T27's and P20v's sign-off parasitics, 235 s): setup -3.9 ps (TNS
-10.1 ps), hold -1.6 ps at SS and -21.7 ps at FF (TNS -566.1 ps);
crossing paths over budget on 5 of 16 edges for setup at SS (the north
outputs of partitions 0, 1 and 2 with 83, 136 and 117 paths, one path on
partition 1's south outputs and one on partition 3's north inputs), on
partition 0's south inputs for hold at SS (10 paths) and on its north and
south inputs at FF (48 and 73 paths); the worst crossing path's flat
slack is -1.4 ps at FF (``u_broadcast.db_data[19]`` into partition 3).
The scan-shift script passes (8 of 8 chains, no SRAM enabled in 6,513
cycles), the four-state simulation passes 28 of 28 on T27's and P20v's
final netlists, and the target script passes (channels 11.88 um, SLVT
3.7%).

The whole trunk under the tree's rule took the hold loss of the ECO's
second route from 76 ps (T25e: +15.0 to -60.9 ps at FF) to 43 ps (+15.0
to -28.2 ps). The misses left are small enough for a last ECO on the
routed database.

T31: detailed route of two passes, the ECO stage, and the ECO's route
---------------------------------------------------------------------

With the flow of ``90378c5`` the top's detailed-route stage stops after
two passes, since the ECO stage routes every net again and needs only
wires close enough to extract. T31 (RTL ``3ace290``, P21's final views)
ran that stage again from its global-route database on 14 threads: 19,845
and 4,490 violations after the two passes, as before, in 2 hours
6 minutes. The ECO stage (``flow/eco.tcl``, 14 threads, 12 minutes) read
on the routed extraction, before and after its repair:

.. code-block:: text

                              before                  after (the ECO's own estimate)
   slew pins over at SS       1,346                   150
   setup at SS                -37.5 ps (TNS -97.8)    +1.2 ps
   hold                       -39.8 ps (TNS -5,547.4) +5.0 ps
   partition clock pins       629.2 / 621.3 / 651.0 / 607.7 ps
     (partitions 0 to 3)      -> 552.0 / 545.6 / 576.1 / 558.3 ps
                              (targets 563.0 / 558.0 / 570.9 / 575.8 ps)

The macro clock taps kept the history bank's pads and gave each ingress
bank one more; the partitions' taps lost two pads each on partitions 0 to
2 and one on partition 3. Slew repair added 1,265 buffers on 1,835 nets,
setup repair took its 10 failing endpoints from -30.9 ps to +5.1 ps (the
worst in the reduction unit's ``low_sum``), and hold repair added 143
buffers and resized 20 cells; in all 6,832 cells added, 14 resized and 11
removed, on 11,848 nets.

Sign-off's equivalence and RTL checks, run alone on the ECO's netlist
before its route (``--only equiv,rtl``, own ``--out``), pass 6 of 6 items
each (39 s and 97 s, with ``scan_en`` at 0). On the same database the
scan-shift script passes 8 of 8 chains (6,309 to 6,314 cells, no SRAM
enabled in 6,514 shift cycles) and the four-state simulation, on a netlist
written from it with P21's final partition netlist, passes 28 of 28.

The ECO's route of every net (six passes, 14 threads) read 19,988, 4,673
and 4,046 violations after its first three passes (T27's ECO route:
22,352, 4,896 and 4,369), about 70 minutes a pass, and was stopped in its
fourth when the machine's runs ended; no routed ECO database was saved,
so the threshold-swap and final stages, the final netlist's checks and
sign-off did not run on T31.

T32: the top from synthesis on a new machine, to the ECO stage
--------------------------------------------------------------

T32 ran the flow of ``90378c5`` (RTL ``3ace290``) from synthesis on a new
machine, 7 threads a stage, beside P22: placement, tree and global route
on P22's early views (its LEF equals the final one), global route with no
overflow (setup -7.0 ps, hold -5.1 ps at FF), and the two-pass detailed
route, 19,596 and 4,509 violations (T31: 19,845 and 4,490) in 3 hours
52 minutes on 7 threads. The ECO stage then ran with P22's final views on
14 threads in 15 minutes:

.. code-block:: text

                              before                  after (the ECO's own estimate)
   slew pins over at SS       1,394                   186
   setup at SS                +5.2 ps                 +6.6 ps
   hold                       -37.0 ps (TNS -3,160.4) +5.0 ps
   partition clock pins       580.1 / 573.9 / 652.2 / 571.5 ps
     (partitions 0 to 3)      -> 580.1 / 573.9 / 577.2 / 571.5 ps
                              (targets 587.8 / 566.6 / 572.5 / 561.5 ps)

The macro clock taps gave the ingress banks two pads and one, and
partition 2's tap lost two. Slew repair added 1,266 buffers on 1,850
nets, setup repair 4 buffers and 17 threshold swaps on 29 endpoints, and
hold repair 17 buffers; in all 6,231 cells added, 19 resized and 25
removed, on 11,212 nets.

On the ECO's netlist, before its route, each check run alone with its own
``--out``: sign-off's equivalence and RTL checks pass 6 of 6 items each
(``--only equiv,rtl``, 36 s and 96 s, ``scan_en`` at 0), its gatesim check
passes 24 of 24 (the bench's twelve runs on the synthesized and on this
netlist, ``--only gatesim``, 270 s), and the scan-shift script passes 8 of
8 chains (6,309 to 6,314 cells, none of the 35 SRAMs enabled in 6,514
shift cycles); the four-state simulation, on a netlist written from the
ECO's database with P22's final partition netlist, passes 28 of 28 (8
minutes). Gatesim had passed 24 of 24 on T32's global-route netlist
too.

T32: the ECO's route, taken from its fifth pass
-----------------------------------------------

The ECO's route of every net (``flow/eco_route.tcl`` of ``97328ca``, 15
threads) saved its database after each pass. Its passes, from no wires:

.. code-block:: text

   pass   violations   minutes   ripped up
   0      21,027       51        every net (the first route)
   1       5,173       78        every net
   2       3,768       46        every net
   3         471       37        nets at violations
   4         317       22        nets at violations
   5           -        -        stopped at its start

The route was stopped when its fifth pass (pass 4) had ended, so that the
threshold-swap and final stages and sign-off could run in the session, and
``flow/eco_route_last_pass.tcl`` took that pass's database as the stage's
result (no signal wire above M7). T27's ECO route had 342, 106 and 64
violations after its fourth to sixth passes.

One way to shorten the route was tried first and not taken: routing one
pass from no wires and then repairing in a router session of its own
fails on time: started from a routed database (T32's detailed-route stage,
4,509 violations, 4 threads), the router's first pass reached a tenth in
23.5 minutes, as slow as a pass from no wires, since its first three
passes still take every net with wires in their windows.

T32: final stages and sign-off
------------------------------

On the ECO's routes (pass 4) the threshold-swap stage (``flow/vt_eco.tcl``,
15 threads, 8 minutes) read setup -53.1 ps (TNS -3,961.8 ps) at SS and hold
-32.3 ps at FF: the routes drawn again after the ECO's repair lost what it
had met on the detailed-route stage's wires (its estimate: setup +6.6 ps,
hold +5.0 ps). Two setup passes swapped 265 and 5 cells and met setup
(+5.2 ps); hold passes swapped 323 and 7 and left -32.3 ps (461 endpoints
under the 5 ps target, no stage left to swap); the port-clock swaps (297
buffers) were undone by the hold bound; the slew pass moved 449 drivers
to SLVT (1,407 to 1,324 pins over at SS). The stage wrote 1,053 swaps to
the routed database. The final stage and the GDS took under 2 minutes.

Sign-off on T32's final layout, each group run alone with its own
``--out`` beside the others (15 cores in all):

.. code-block:: text

   --only logic -j 2        PASS  size, structure, crossings; equiv 6 of 6, rtl 6 of 6
                                  (scan_en at 0)                                   167 s
   --only gatesim -j 4      PASS  24 of 24 (the bench's twelve runs, synthesized and final) 428 s
   --only timing -j 5       PASS  corners, parasitics, sdc, constrained, exceptions
                            PASS  clocks: port skew 36.0 ps at SS, 34.7 TT, 33.9 FF
                                  (at most 55.6; 0 of 940 port registers over),
                                  clock-pin slew 30.3 ps at TT (at most 60)
                            OPEN  slack: setup +5.1 ps at SS; hold -20.9 ps at SS (46 of
                                  22,424 endpoints), -28.6 ps at TT (127), -30.8 ps at FF (366)
                            OPEN  electrical: slew 1,404 pins over at SS, 1,110 TT, 843 FF
                                  (worst 0.542 ns at SS, SI of u_channel_c12 own_data[144])
                                                                                   1,065 s
   --only lvs -j 2          OPEN  6 of 7: 29 shorts, VDD to VSS through _00099_ and
                                  _00108_ among them                               672 s
   --only layout -j 2       PASS  grid, macros, power; ir 1.90% VDD, 1.56% VSS
                            OPEN  placement: legal item (tool row), 3 of 4 items pass
                            OPEN  routing: 4 of 28 items; 295 markers, 108 shorts,
                                  253 in the north cap (x 77 to 125 um, y 889 to 898 um),
                                  35 between the caps, 7 in the south cap       2,358 s

The clocks check passes on the top for the first time (T27: port skew
85.8 ps, 3 clock pins over the slew limit): the clock gates' register
groups, balanced after the tree, and the chains ordered along it leave
the port registers within 36 ps of the mean arrival. The clocks pending
row goes. The worst hold paths are short: u_link's ``halo_words`` into
u_broadcast's ``step_halo_words`` at SS and TT, and the c12 channel
stage's scan inputs (``own_valid`` into ``landed_data[254]`` SI) at FF.

The scan-shift script passes 8 of 8 chains on the final database (6,309
to 6,314 cells, none of the 35 SRAMs enabled in 6,514 shift cycles, 9
minutes).

Flat timing on the sign-off netlists and parasitics of T32 and P22
(``scripts/flat_timing.py --worst 3``, 5 minutes):

.. code-block:: text

   corner check   WNS ps   TNS ps      result
   SS     setup   -72.6    -6,166.0    FAIL
   SS     hold    -32.3      -803.8    FAIL
   FF     hold    -30.8    -3,360.8    FAIL
   crossing edges over budget: setup 0 of 16; hold 3 of 16 at SS
   (partition 0's north and south inputs, partition 2's south inputs),
   3 at FF (partition 0's north and south inputs, partition 3's south
   outputs into the broadcast FIFO, -16.8 ps)

Every crossing path meets its setup budget, so the flat setup miss lies on
paths that stay inside one level; the script lists only crossing paths,
and the miss has not yet been traced. Sign-off on the partition's views
reads setup +5.1 ps.

On T32's final database and netlist the four-state reset simulation, with
P22's final partition netlist, passes 28 of 28 (10 minutes), the target
script passes (channels 11.88 um, SLVT 4.5%: 2,706 of 60,185 cells) and
``scripts/legal_placement.py`` passes 848,842 placed cells (none unplaced,
off a row or site, or overlapping).
