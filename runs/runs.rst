Runs
====

Each row is one run of the flow on the full design. Timing is the flow's
own, at the SS corner in functional mode with 5% OCV and 35 ps of setup
uncertainty, and hold at FF, after the repair of the stage reached: ideal
clocks at placement, propagated clocks and estimated placement parasitics
after the clock tree. Every figure rests on the SRAMs' typical-only timing
views and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells placed
   * - P1
     - ``a4c9060``
     - partition
     - placement, repair stopped
     - −1,421 at the start of repair
     - −1.39e6
     - not run
     - not run
     - not run
     - 52,000 nets
   * - P2
     - ``362657e``
     - partition
     - placement
     - −79.1
     - −23,053
     - not run
     - not run
     - not run
     - 49,051
   * - P3
     - ``03b3969``
     - partition
     - placement
     - −12.2
     - −20.5
     - not run
     - not run
     - not run
     - 49,060
   * - T1
     - ``03b3969``
     - top
     - placement
     - −484.5
     - −125,327
     - not run
     - not run
     - not run
     - 59,980
   * - T2
     - ``03b3969``
     - top
     - placement
     - −561.7
     - −122,871
     - not run
     - not run
     - not run
     - 59,948
   * - P4
     - ``03b3969``
     - partition
     - clock tree; global route stopped
     - −50.7
     - −4,790
     - +6.9
     - not reached
     - not run
     - 60,686
   * - P6 to P9
     - ``ea477b5``
     - partition
     - clock tree, failed in hold repair or legalization
     - +0.35 before hold
     -
     -
     - not run
     - not run
     -
   * - P10
     - ``ea477b5``
     - partition
     - clock tree, global route, detailed route stopped after three passes
     - +3.3 after the tree, +0.305 at global route before its last reroute
     - 0 after the tree
     - −2.7 after the tree, −4.7 at global route
     - 0 (layers derated by a tenth)
     - 20,737 after three passes (46,524 after the first)
     - see record
   * - P11
     - ``ea477b5``
     - partition
     - global route of P10's tree, each layer derated on its own; detailed
       route stopped in its second pass
     - −9.8
     - −75.2
     - −17.5
     - 0
     - 30,338 after the first pass
     - see record
   * - P12
     - ``ea477b5``
     - partition
     - P11's global route, three detailed-route passes, final layout, GDS
       and sign-off (signed-off timing in this row)
     - −52.7
     - −2,102
     - −16.7
     - 0
     - 10,964 from the router; 755 DRC markers and 313 LVS shorts at
       sign-off
     - 62,211 cells
   * - P13
     - ``5f9a167``
     - partition
     - rebuilt on a new machine: placement, tree, global route, one
       detailed-route pass, final layout, GDS and sign-off (signed-off
       timing in this row)
     - −156.8 (output), −79.3 inside
     - −2,725
     - −7.3
     - 0
     - 30,639 from the router; 1,276 DRC markers and 964 LVS shorts at
       sign-off
     - 62,391 cells
   * - P14
     - ``5f9a167``
     - partition
     - P13's global route, three detailed-route passes; no final stage
     - not timed
     - not timed
     - not timed
     - 0
     - 12,363 from the router
     - as P13
   * - T3
     - ``5f9a167``
     - top
     - placement
     - −1.9
     - −1.9
     - not run
     - not run
     - not run
     - 58,488
   * - T4
     - ``5f9a167``
     - top
     - placement
     - −9.5
     - −46.8
     - not run
     - not run
     - not run
     - 58,621
   * - T5
     - ``5f9a167``
     - top
     - clock tree, global route started
     - 0.0
     - 0
     - −22.4
     - not reached
     - not run
     - see record
   * - T6
     - ``5f9a167``
     - top
     - clock tree
     - −9.7
     - −140.0
     - −63.9
     - not run
     - not run
     - see record
   * - T7
     - ``5f9a167``
     - top
     - clock tree
     - −0.9
     - −1.7
     - −27.3
     - not run
     - not run
     - see record
   * - T8
     - ``5f9a167``
     - top
     - clock tree
     - −2.1
     - −2.1
     - −27.2
     - not run
     - not run
     - see record
   * - T9
     - ``5f9a167``
     - top
     - clock tree, global route stopped in overflow passes
     - −4.3
     - −5.4
     - +3.0
     - not reached
     - not run
     - see record
   * - T10
     - ``5f9a167``
     - top
     - clock tree, taps judged three times
     - −5.9
     - −10.8
     - −34.6
     - not run
     - not run
     - see record
   * - T12
     - ``5f9a167``
     - top
     - clock tree, tap buffers at the tap (not taken)
     - −46.0
     - −659.3
     - −1.0
     - not run
     - not run
     - see record
   * - T13
     - ``5f9a167``
     - top
     - global route with its overflow handed on (T9's tree)
     - −638.4 on detour routes
     - −49,216
     - −298.7
     - 509,138
     - not run
     - see record

   * - T14
     - ``5f9a167``
     - top
     - rebuilt on P13's early views: placement, tree with taps on the
       register tree, global route with its overflow handed on
     - −9.9 placed, +0.6 after the tree
     - −51.4 placed
     - −9.1
     - 512,415
     - not run
     - 58,622 placed
   * - T15
     - ``5f9a167``
     - top
     - clock tree, taps moved up the tree and padded (not taken)
     - +0.5
     - 0
     - +1.4
     - not run
     - not run
     - see record
   * - T16
     - ``5f9a167``
     - top
     - clock tree with branches of their own from the root, global route
       with its overflow handed on, one detailed-route pass
     - +0.4 after the tree, −382.0 on detour routes
     - 0 after the tree, −44,540 on detour routes
     - −1.4 after the tree, −243.1 on detour routes
     - 526,949
     - see record
     - see record
   * - T17
     - ``5f9a167``
     - top
     - T16's stage with the partitions' lead cut to 250 ps, global route
       with its overflow handed on
     - −12.8 after the tree, −364.8 on detour routes
     - −12.9 after the tree, −36,188 on detour routes
     - −31.5 after the tree, −151.1 on detour routes
     - 442,869
     - not run
     - see record
   * - T18
     - ``ac7bf81``
     - top
     - partial sums added in the channels; placement, T17's tree on P13's
       final views, global route with its overflow handed on
     - −1.5 placed, −4.5 after the tree, −159.7 on detour routes
     - −8.5 after the tree, −41,999.9 on detour routes
     - −6.1 after the tree, −143.1 on detour routes
     - 634,085
     - not run
     - 58,523 placed
   * - T18b
     - ``ac7bf81``
     - top
     - T18's placement, partitions' lead 140 ps, global route with its
       overflow handed on
     - −2.7 after the tree, −256.4 on detour routes
     - −4.6 after the tree, −18,094.4 on detour routes
     - −2.8 after the tree, −163.4 on detour routes
     - 549,178
     - not run
     - see record
   * - T18c
     - ``ac7bf81``
     - top
     - T18's placement, each partition led 115 ps from the registers it
       meets, global route with its overflow handed on
     - +2.0 after the tree, −202.4 on detour routes
     - 0 after the tree, −6,769.6 on detour routes
     - −4.1 after the tree, −105.3 on detour routes
     - 546,278
     - not run
     - see record
   * - T17c
     - ``5f9a167``
     - top
     - T17's placement with T18c's tree, for the comparison of the RTLs
     - −15.1 after the tree, −609.5 on detour routes
     - −24.4 after the tree, −42,669.7 on detour routes
     - −0.1 after the tree, −167.7 on detour routes
     - 517,362
     - not run
     - see record
   * - T18c
     - ``ac7bf81``
     - top
     - detailed route of T18c's global route, one pass, 12 threads; stopped
       after 3 hours 44 minutes between 80% and 90% of the pass
     - not reached
     - not reached
     - not reached
     - 546,278
     - 5,083,510 at 70% of the pass
     - see record
   * - P15
     - ``ea477b5``
     - partition
     - P13's floorplan placed again with room kept in the banks, to global
       route
     - +0.5 placed, +1.9 after the tree, −2.2 after global route
     - −3.1 after global route
     - +0.6 after the tree, −23.6 after global route
     - 0
     - not run
     - 50,640 cells
   * - P15b
     - ``ea477b5``
     - partition
     - P15 with a buffer per 8 um tile of the shift-enable loads; three
       detailed-route passes, final layout, GDS, views, sign-off
     - +1.4 signed off (SS); −0.5 after global route
     - 0 signed off
     - −9.2 signed off (FF, 33 endpoints); −7.5 after global route
     - 0
     - 2,985 router violations; 153 deck markers
     - 50,975 cells
   * - P16
     - ``ea477b5``
     - partition
     - P15b's placement, tree with BUFx12 leaves again, three detailed-route
       passes, final layout, views, sign-off (own folder)
     - −3.2 signed off (SS, 1 endpoint); +0.2 after global route
     - −0.003 signed off
     - −18.9 signed off (FF, 102 endpoints); −17.3 after global route
     - 0
     - 3,560 router violations
     - see record
   * - P17
     - ``ea477b5``
     - partition
     - P15b's placement, leaf clusters of at most 20 um and 12 sinks;
       stopped in detailed routing (the row clocks' leaves were unchanged)
     - −2.6 after global route
     - −5.1 after global route
     - −14.0 after global route
     - 0
     - not run
     - see record
   * - P18
     - ``ea477b5``
     - partition
     - P15b's placement, clock leaves pulled beside their loads and split
       across the SRAMs; three detailed-route passes, final layout, GDS,
       views, sign-off (own folder)
     - +5.0 signed off (SS); −4.9 after global route
     - 0 signed off
     - −3.5 signed off (FF, 14 endpoints); −4.3 after global route
     - 0
     - 1,827 router violations; 86 deck markers
     - see record
   * - P18e
     - ``ea477b5``
     - partition
     - P18's routed database through the ECO stage (repair on the routed
       extraction, three route passes again), final layout, GDS, views,
       sign-off (own folder)
     - +7.6 signed off (SS)
     - 0 signed off
     - +3.2 signed off (FF)
     - 0
     - 1,721 router violations; 105 deck markers
     - see record
   * - P19
     - ``ea477b5``
     - partition
     - pins in bands; floorplan to three detailed-route passes, 8 threads
     - +3.3 after the tree, −1.4 at global route
     - 0, −4.9
     - +2.7, +0.2
     - 0
     - 1,244 router violations
     - 51,048
   * - P19e
     - ``ea477b5``
     - partition
     - P19 through the ECO stage, final layout, GDS, views, sign-off (own
       folder)
     - −4.3 signed off (SS)
     - −0.0105 ns signed off
     - −0.7 signed off (FF)
     - 0
     - 1,370 router violations; 57 deck markers
     - see record
   * - T19
     - ``ac7bf81``
     - top
     - pins in bands (P19's floorplan LEF, P18's views), floorplan to global
       route, 6 threads
     - −135.7 after the tree
     - −8,316.7
     - −45.1
     - 161,441
     - not run
     - 54,288
   * - T19b
     - ``ac7bf81``
     - top
     - T19 with the link pins under the bands; stopped in its tree
     - −44.9 after placement repair
     - −9,360.3
     - not reached
     - not reached
     - not run
     - 54,322
   * - T19c
     - ``ac7bf81``
     - top
     - T19b with the fences by fan-out cone; floorplan to one detailed-route
       pass, final layout, GDS, sign-off of the layout, timing and logic
       groups (own folder)
     - −91.8 after the tree, −881 signed off (SS)
     - −1,859.9 after the tree
     - −26.5 after the tree, −248 signed off (SS)
     - 128,124
     - 286,094 router violations
     - 54,431
   * - T19d
     - ``ac7bf81``
     - top
     - T19c's global route, detailed route with three passes (settings
       copy), 2 hours 2 minutes on 7 threads
     - not reached
     - not reached
     - not reached
     - 128,124
     - 286,094, 75,313, 72,526 router violations
     - 54,431
   * - P20
     - ``ea477b5``
     - partition
     - P19 rebuilt from synthesis on a new machine, floorplan to three
       detailed-route passes, 8 threads
     - +3.3 after the tree, −1.4 at global route
     - 0, −4.9
     - +2.7, +0.2
     - 0
     - 1,244 router violations
     - 51,048
   * - P20e
     - ``ea477b5``
     - partition
     - P20 through the ECO stage with 10 ps margins and up to ten route
       passes, final layout, GDS, views, sign-off (own folder)
     - −15.1 signed off (SS)
     - −0.0439 ns signed off
     - +2.7 signed off (FF)
     - 0
     - 0 router violations; 0 deck markers
     - see record
   * - P20v
     - ``ea477b5``
     - partition
     - P20e's routed database through the threshold-swap stage (30 cells
       to SLVT, no wire moved), final layout, GDS, views, sign-off (own
       folder)
     - +10.0 signed off (SS)
     - 0
     - +1.5 signed off (FF)
     - 0
     - 0 router violations; 0 deck markers
     - 65,280
   * - P21
     - ``ea477b5``
     - partition
     - P20v rebuilt from synthesis on a new machine with the flow of
       ``65e5361``, 8 threads, to its views; GDS; sign-off (own folders)
     - +10.0 signed off (SS), as P20v
     - 0
     - +1.5 signed off (FF), as P20v
     - 0
     - ECO stage's route 83, 25, 24, 24, 0 in its last passes, as P20e;
       lvs and drc pass
     - 65,280; 30 threshold swaps; SLVT 1,169
   * - P22
     - ``3ace290``
     - partition
     - rebuilt from synthesis on a new machine with the flow of
       ``90378c5``, 8 threads, to its views and GDS; sign-off in both
       modes in one run
     - −11.2 before the threshold swaps, +11.2 signed off (SS)
     - 0
     - +3.2 signed off (FF)
     - 0
     - 16,530, 2,301, 1,330; the ECO stage's route 16,726, 2,289, 1,362,
       74, 9, 9, 0; SIGNOFF PASS
     - 65,214; 27 threshold swaps, 5 undone; SLVT 1,200
   * - T20
     - ``ac7bf81``
     - top
     - history in the east of the south cap, partitions released during
       global routing, two detailed-route passes, final layout, GDS,
       sign-off of the layout, timing and logic groups (own folder), on
       P20's early views and P20e
     - −50.3 at global route, −107 signed off (SS)
     - −1,595.3 at global route
     - −68.7 after the tree, −128 signed off (FF)
     - 0 (138,955 before the release)
     - 25,033, 9,075 router violations
     - 54,465
   * - T21
     - ``ac7bf81``
     - top
     - T20's placement; tree and global route on the final views, repair on
       the global routes with a full global route after each round, four
       detailed-route passes (stopped after the routes)
     - +1.5 after the tree, −53.8 at global route
     - −164.9 at global route
     - −93.8 after the tree, −10.5 at global route
     - 4
     - 24,509, 8,621, 8,511, 2,430 router violations
     - as T20
   * - T22
     - ``ac7bf81``
     - top
     - as T21 from the floorplan, with the north cap at 61.56 um;
       threshold-swap stage, final layout, GDS, sign-off of the layout,
       timing and logic groups (own folder)
     - +1.1 placed, +0.5 at global route, met signed off (SS)
     - 0 at global route
     - −21.3 at global route, −77.5 signed off (FF), −52.9 (SS)
     - 21
     - 20,674, 5,559, 5,156, 654 router violations
     - 54,480
   * - T23
     - ``ac7bf81``
     - top
     - T22's placement; lead 210 ps on P20v's views with wires, slew repaired
       on every net after the tree and after the hold buffers (stopped in
       global route's hold repair)
     - −1.1 after the tree
     - −1.1 after the tree
     - +11.5 after the tree, −185.5 before global route's repair
     - 102,608
     - not run
     - as T22 (80,181 after the tree against T22's 70,832)
   * - T24
     - ``ac7bf81``
     - top
     - as T23 with the slew rounds on the scan_en tree alone, six
       detailed-route passes
     - +1.9 after the tree, +0.2 at global route
     - 0 at global route
     - +8.9 after the tree, −20.8 at global route
     - 18 after the repair's last full global route (0 before)
     - 22,771, 6,893, 6,375, 1,256, 648, 418 router violations (80 minutes); threshold-swap stage: setup −31.0, hold −107.0 (SS) and −133.6 (FF) on its extraction; signed off (layout, timing, logic): setup met, hold −102.3 (SS), −126.5 (FF); flat −68.5, −122.1, −136.7
     - as T22 (72,654 after the tree)
   * - T24e
     - ``ac7bf81``
     - top
     - T24's routed database through the ECO stage (taps measured on the
       routed wires, slew, setup and hold repaired, every net routed
       again), threshold-swap and final stages, GDS, sign-off of the
       layout, timing and logic groups
     - −4.9 on the ECO's estimates, −195.0 routed, −46.1 after the swaps,
       −35.3 signed off (SS); flat −77.2
     - −798.3 after the swaps
     - +15.0 on the ECO's estimates, −70.6 (FF) after the swaps, −41.3
       (SS), −52.3 (TT), −63.9 (FF) signed off; flat −41.3, −63.9
     - 33 before the ECO's repair (its first global route)
     - 25,510, 8,515, 8,310, 1,209, 566, 365 router violations
     - 801,198 placed cells with fill (10,067 cells added by the ECO)
   * - T25
     - ``ac7bf81``
     - top
     - T22's placement; strong clock buffers padded 22 sites a side, the
       tree's rule on its root and the partitions' branch nets, kept by
       the global route; six detailed-route passes (stopped before the
       ECO stage)
     - +2.7 after the tree, −5.4 at global route
     - −13.4 at global route
     - −20.7 after the tree, −4.1 at global route
     - 3, and 13 after the repair's last full global route
     - 22,604, 6,525, 6,388, 1,039, 447, 287 router violations (117 minutes on 6 threads beside T24e)
     - as T22 (23,163 buffers after the tree against T24's 23,256)
   * - T25e
     - ``ac7bf81``
     - top
     - T25's routed database through the ECO stage (taps measured on the
       routed wires, slew, setup and hold repaired, every net routed again,
       the detailed route in a session of its own), threshold-swap and
       final stages, GDS, sign-off of the layout, timing and logic groups
     - +3.2 on the ECO's estimates, −151.4 routed, −37.1 after the swaps,
       met signed off (+2.6, SS); flat −38.5
     - −479.3 after the swaps
     - +15.0 on the ECO's estimates, −60.9 (FF) after the swaps, −35.3
       (SS), −47.1 (TT), −55.0 (FF) signed off; flat −35.3, −55.0
     - as T25 before the ECO's repair
     - 24,376, 7,706, 7,025, 953, 463, 312 router violations (88 minutes
       on 8 threads); 306 sign-off markers, none on M8; static drop 1.45%
       and 1.53% (passes)
     - 804,112 placed cells with fill (8,580 cells added by the ECO)
   * - T24i
     - ``ac7bf81``
     - top
     - T24's routed database through an ECO that keeps the unchanged
       nets' wires (incremental global route, detailed route from the
       kept wires; stopped in the first detailed pass)
     - +3.2 on the ECO's estimates
     - 0 on the ECO's estimates
     - +15.0 on the ECO's estimates
     - incremental route ended with congestion (45 minutes, one thread)
     - 505,718 a tenth of the way into the first pass
     - 14,330 cells added by the ECO
   * - T26
     - ``ac7bf81``
     - top
     - T22's placement; as T25 with the tree's rule on every trunk net
       (388 more nets); six detailed-route passes; the ECO stage stopped
       after its first figures
     - +2.7 after the tree, −8.4 at global route, −62.6 routed (ECO's
       extraction; T25: −77.0)
     - −47.4 at global route, −1,964.0 routed
     - −20.7 after the tree, −37.3 at global route, −46.8 (FF) routed
       (T25: −67.7)
     - 0, and 0 after the repair's last full global route
     - 28,605, 8,727, 7,553, 1,615, 770, 506 router violations (4 hours on
       8 threads beside other runs; T25: 22,604 to 287)
     - as T25
   * - T25f
     - ``ac7bf81``
     - top
     - T25e's threshold-swap database through the final stage of
       ``5cb3f61`` (no mesh strap within M8's or M9's spacing of another),
       GDS, layout check only
     - as T25e
     - as T25e
     - as T25e
     - as T25e
     - layout check: V7.S, V8.S and V8.W pass (T25e: 1,850 markers), 4
       M4.S.2 markers at the north cap's routing shorts
     - as T25e; 2 of 350 mesh straps left out
   * - T25s
     - ``ac7bf81``
     - top
     - T25e's ECO database through the threshold-swap stage of
       ``f8f8dec`` (drivers of slow pins to SLVT) and the final stage,
       sign-off of the layout, timing and logic groups
     - −37.1 after the swaps; met signed off (+3.7, SS); flat −38.8
     - −479.3 after the swaps
     - −60.9 (FF) after the swaps; −35.3 (SS), −47.1 (TT), −55.0 (FF)
       signed off; flat −35.3, −55.0
     - as T25e
     - as T25e (306 sign-off markers); 1,803 pins over the slew limit at
       SS (T25e: 2,275); static drop passes
     - as T25e, 593 drivers in SLVT (SLVT share 5.2%)
   * - T25p
     - ``ac7bf81``
     - top
     - as T25s with the threshold-swap stage of ``5b1b7e8`` (port
       registers' clock buffers toward their mean), sign-off of the
       layout, timing and logic groups
     - −37.1 after the swaps; met signed off (+3.7, SS); flat −37.0
     - −487.2 after the swaps
     - −60.9 (FF) after the swaps; −31.1 (SS), −47.1 (TT), −55.0 (FF) signed off; flat −31.1, −55.0
     - as T25e
     - as T25e (306 sign-off markers); 1,803 pins over the slew limit at SS; port skew 90.6 ps (T25e: 104.1); static drop passes
     - as T25s, 51 clock buffers changed threshold
   * - T27
     - ``ac7bf81``
     - top
     - from the floorplan with the M2-to-M7 via stacks two cuts across
       (``f291940``), the ruled trunk and the new mesh; detailed route;
       the ECO, threshold-swap and final stages of ``e81054a``; sign-off
       of the layout, timing and logic groups, drc and lvs
     - +3.0 placed, +2.4 after the tree, −12.4 at global route, −113.1
       routed (ECO's extraction), +5.1 after the swaps; −1.1 signed off
       (SS, 3 endpoints); flat −3.9
     - −30.3 at global route, −2,687.8 routed
     - −23.8 after the tree, −6.1 at global route, −64.7 (FF) routed,
       −28.2 (FF) after the ECO's route; −1.6 (SS), −15.0 (TT), −21.7
       (FF) signed off; flat −1.6, −21.7
     - 16 (M6 and M7 gcells of no capacity at partitions' edges), 16
       after the repair and after the ECO's repair
     - 21,923, 4,656, 3,915, 426, 181, 112 (1 hour 56 minutes on 14
       threads); the ECO's route 22,352, 4,896, 4,369, 342, 106, 64 (1
       hour 50 minutes); layout check passes; 1,718 pins over the slew
       limit at SS; port skew 85.8 ps
     - 7,459 cells added by the ECO; SLVT share 3.7% (3,139 of 85,047)
   * - T28
     - ``3ace290``
     - top
     - from synthesis with the top's clock gates (``dc70bbd``) and the
       scan chains through the partitions first, on P21's early views;
       placement, tree and global route of ``01f4b0d`` (clock gates as
       plain leaves); detailed route on the early views, stopped in its
       third pass by the end of the session
     - +0.8 placed, −621.1 before the repair with the builder's default
       tree (stopped), +1.4 after the tree, +0.4 at global route
     - 0 at global route
     - −49.7 after the tree (two scan inputs), −32.8 (FF) at global
       route after 902 hold buffers
     - 0, and 0 after the repair
     - 33,079, 13,599 (14 threads, 2 hours 9 minutes, beside P21; T27:
       21,923, 4,656)
     - 36,047 cells at synthesis; 102 clock gates
   * - T29
     - ``3ace290``
     - top
     - tree stage of ``cd78bba`` (register groups balanced) on T28's
       placement with P21's final views; global route stopped in its
       repair
     - +1.4 after the tree
     - 0 after the tree
     - +9.9 after the tree, 22,679 hold buffers (T28: 29,333)
     - overflow passes, not read
     - not run
     - 2,600 balance buffers; group means 865.9 to 899.3 ps at SS (T28:
       579 to 894)
   * - T30
     - ``3ace290``
     - top
     - tree stage of ``5bb1107`` (chains ordered along the tree, hold
       margin 5 ps and 18 ps of hold uncertainty at the partitions' clock
       pins) on T28's placement; global route stopped on a fault of that
       commit
     - +1.6 after the tree
     - 0 after the tree
     - +2.6 after the tree, 8,347 hold buffers
     - not run
     - not run
     - 571 pins over the slew limit at SS after the tree
   * - T31
     - ``3ace290``
     - top
     - flow of ``5024f9b`` from global placement on P21's final views,
       8 threads a stage to global route; detailed route on 14, stopped;
       again with the two-pass stage of ``90378c5``, then the ECO stage;
       the ECO's route stopped in its fourth pass
     - +1.5 after the tree, −3.2 at global route (1 endpoint), −37.5
       routed (ECO's extraction), +1.2 after the ECO (its estimate)
     - −3.2 at global route, −97.8 routed
     - +4.0 after the tree, −11.3 (FF) at global route; 10,126 hold
       buffers; −39.8 routed, +5.0 after the ECO (its estimate)
     - 0
     - 19,845, 4,490, 3,863 (stopped in the fourth pass); again 19,845,
       4,490; the ECO's route 19,988, 4,673, 4,046 (stopped in its
       fourth)
     - 2,600 balance buffers; scan shift passes on the tree's netlist;
       6,832 cells added by the ECO; equiv, rtl, scan shift and
       four-state pass on the ECO's netlist before its route
   * - T32
     - ``3ace290``
     - top
     - flow of ``90378c5`` from synthesis on a new machine, on P22's
       early views to the detailed route, 7 threads a stage, beside P22;
       the ECO stage on P22's final views, 14 threads; its route of every
       net (15 threads) taken after its fifth pass; threshold-swap and
       final stages
     - +2.9 after the tree, −7.0 at global route (the t divider's
       ``remainder_sum``), +5.2 routed (ECO's extraction), +6.6 after
       the ECO (its estimate), −53.1 on the ECO's routes, +5.2 after
       the threshold swaps
     - −15.3 at global route, 0 routed, −3,961.8 on the ECO's routes,
       0 after the swaps
     - +3.8 after the tree (6,186 hold buffers), −5.1 (FF) at global
       route after 467 more; −37.0 routed, +5.0 after the ECO (its
       estimate), −32.3 on the ECO's routes and after the swaps
     - 0
     - 19,596, 4,509 (T31: 19,845, 4,490); the ECO's route 21,027,
       5,173, 3,768, 471, 317
     - 2,616 balance buffers, group means 866.1 to 900.8 ps at SS;
       6,231 cells added by the ECO; gatesim passes on the global-route,
       ECO and final netlists, equiv, rtl, scan shift and four-state on
       the ECO's and the final; sign-off on the final layout: setup
       +5.1, hold −30.8 at FF, port skew 36.0 (passes), 1,404 slew pins,
       29 lvs shorts

The flow scripts of these runs are those of ``c3d8a0d``, apart from comment
wording and the top's grid and macro scripts, which changed after T1. P3 was
rebuilt from a clean stamp set with the flow of ``1a86121`` and gave the same
figures to the picosecond and the cell. T2 is the top on the same flow, with
the caps' reset registers kept apart in synthesis. P4 ran the
clock-tree flow of ``e8f9ffb`` and P10 that of ``e97a786``; P10's global and
detailed route ran the flow of ``3e6ae6b``, and P11 and T9 that of
``74279a2``; P12's detailed route ran that of ``9e4295b``, and its
final stage and sign-off that of ``f5b5db3``. T5 to T9 time the partitions from views written from P10's
clock-tree database. Records of the runs that decided something:
``partition_placement.rst``, ``partition_clock_tree.rst``,
``partition_route.rst``, ``top_placement.rst``, ``top_clock_tree.rst``,
``top_route.rst``, ``partition_signoff.rst`` and
``mutants_slot_insert.rst``. T10 ran the clock-tree
flow of ``096106f``; T11 and T12 ran changes of it that were not taken. T13
ran the global-route stage of ``701e248`` on T9's clock-tree database.
P13, T14 and T16 ran on a new machine, about twice as fast: P13 the flow
of ``e867a24`` (its stages were restamped after the settings' pass count
changed, since that touches only detailed routing), T14 the same on P13's
early views, and T16 the clock-tree stage of ``36ff737`` and global
routing on the same early views, then detailed routing and the final
stage with P13's final views; T17 the stages of ``224253d`` to global
route, on the same views. T18 ran the RTL of ``ac7bf81`` through the
stages of that commit to global route, and T18b the clock-tree and
global-route stages again with the lead changed, both on P13's final
views; T18c and T17c ran those stages with the clock-tree flow of
``37168b4`` and the top settings that ``flow/damselfly_qeq.tcl`` now holds. Pictures of P3 and T4
are ``qeq_partition_placed.png`` and ``damselfly_qeq_placed.png``, and of
the routed P18e ``qeq_partition_routed.png``. P15 and P15b ran the flow of
``2d5b488`` with the partition settings that ``flow/qeq_partition.tcl``
holds at the commit that records them (P15 without the shift-enable tiles
and with one detailed-route pass in its settings, not run); T18c's
detailed route ran the stage of ``48cec8e``.

P17 and P18 ran the flow of ``3b3ab3e`` (P17 its clock-tree stage before
the leaf pull, with the cluster limits) on P15b's placement, 8 threads a
stage; E15, the ECO stage's repair on P15b's routed database, and P18e are
recorded in ``partition_eco.rst``. P19 and P19e ran the flow of ``1b39dd1``
from the floorplan on P18's synthesis. T19 ran it with the link pins
centred and an earlier fence rule (a cell joins the nearest register that
it feeds), T19b with the link pins moved and that rule, and T19c as
committed, each from the floorplan on T18's synthesis (``top_route.rst``). The pictures
``qeq_partition_routed.png``, ``damselfly_qeq_placed.png`` and
``damselfly_qeq_routed.png`` are now P19e's and T19c's.
P20 ran on a new machine with the flow of ``6e0e32d`` to detailed route
and ``e213d8a`` for the ECO stage on, from synthesis. T20 ran the flow of
``963bfd7`` from the floorplan to the clock tree on P20's early views,
its global route on the stage of ``fd1038f`` (the release; its repair was
taken out by ``3b45668``, which ran the global route again, the detailed
route and the final stage); the GDS was streamed once P20e's was written.
The pictures are now P20e's and T20's. P20v ran the threshold-swap stage
of ``1190ff4`` on P20e's routed database, then the final stage, GDS and
views. T21 ran the flow of ``9ac0d57`` from the tree on T20's placement,
and T22 the same flow with the north cap of ``979b595`` from the
floorplan on T18's synthesis, both on P20e's final views for the tree
and P20v's from the global route on, 7 threads a stage;
T22's threshold-swap stage is that of ``552249f``. The pictures are now
P20e's and T22's.
T23 ran the flow of ``eedc7e1`` and T24 that of ``8319435`` from the tree
on T22's placement, with P20v's views (those of ``007eb02``, with their
wires) throughout, 8 threads a stage (``top_clock_tree.rst``).
T24e ran the ECO stage of ``0194e6b`` on T24's routed database (from a
copy that wrote its two full global routes out in place of the one
procedure that the commit gives them, with the same commands, and with
T24's settings for the tree, which the ECO does not read), then the
threshold-swap and final stages of that commit, 8 threads a stage; T25 ran
the clock-tree, global-route and detailed-route stages of ``0194e6b`` on
T22's placement, 6 threads a stage, and was stopped before its ECO stage
(``top_eco.rst``). The picture ``damselfly_qeq_routed.png`` is now T24e's.
T25e ran the ECO stage of ``f6ab861`` in its full mode (the detailed
route in a session of its own) on T25's routed database, then the
threshold-swap and final stages of that commit, 8 threads a stage; T24i
ran that commit's ECO stage in the mode that keeps the unchanged nets'
wires on T24's routed database, 6 threads, and was stopped in its
detailed route (``top_eco.rst``). The picture ``damselfly_qeq_routed.png``
is now T25e's. T26 ran the clock-tree and global-route stages of
``c6d0c11``, 8 threads a stage, on T22's placement, and then its
detailed-route stage, and the ECO stage of ``c6d0c11`` up to its first
figures. T25f ran the final stage of ``5cb3f61`` on T25e's
threshold-swap database, and sign-off's layout check alone on its GDS (2
cores beside two runs). T25s and T25p ran the threshold-swap and final
stages of ``f8f8dec`` and ``5b1b7e8`` on T25e's ECO database, 2 threads,
and sign-off's layout, timing and logic groups on 3 and 4 cores beside
other runs. T27 ran the flow of ``f291940`` with the clock-tree settings
of ``c6d0c11`` from the floorplan, 6 threads a stage, beside other runs,
and was stopped in its detailed route; it ran that stage again from its
global-route database, then the ECO, threshold-swap and final stages of
``e81054a``, 14 threads a stage, and sign-off's layout, timing and logic
groups (8 cores), drc (5) and lvs (2) side by side (``top_eco.rst``).
T25q, T25r and T25s ran threshold-swap stages of ``e81054a`` and two
drafts of it on T25e's ECO database, one thread. T28 ran on a new machine from
synthesis, 7 threads a stage up to global route and 14 for the detailed
route, beside P21; its tree stage ran first with the builder's defaults
and was stopped in its repair, and two drafts of the tree stage ran on its
placement in sessions of their own (``top_clock_tree.rst``). The picture
``damselfly_qeq_routed.png`` is now T27's. T29 ran the tree stage of ``cd78bba``
on T28's placement with P21's final views, 8 threads, and was stopped in
its global route; T30 ran the tree stage of ``5bb1107`` on the same
placement, 7 threads, and its global route stopped on that commit's fault.
T31 ran the flow of ``5024f9b`` from global placement, 8 threads a stage
to global route and 14 for the detailed route, which was stopped in its
fourth pass by the end of the session (``top_route.rst``); it then ran
that stage again with the two-pass setting of ``90378c5`` on 14 threads,
and the ECO stage, whose route was stopped in its fourth pass when the
machine's runs ended (``top_eco.rst``). T32 ran the flow of ``90378c5``
from synthesis on a new machine, 7 threads a stage, on P22's early views
to its detailed route, beside P22's 8 threads; sign-off's gatesim check
ran alone (``--only gatesim``, own ``--out``, 7 cores) on its
global-route database. The detailed route took 3 hours 52 minutes on 7
threads; the ECO stage ran on 14 with P22's final views, and its route
did not run in that session (``top_eco.rst``). The picture
``damselfly_qeq_placed.png`` is now T31's global-route database, its cells
after the tree's and the route's repair.
