Partition routing
=================

P10's global route (``flow/global_route.tcl`` of ``3e6ae6b``, every layer
derated by a tenth) ended with zero overflow and setup at +0.305 ps after the
second setup repair. Its database was taken into detailed routing
(``make partition-route``, 8 threads, up to 64 passes).

The first pass left 46,524 violations and took 65 minutes on 8 threads, with
25 GB of memory. The second took 94 minutes, with other runs sharing the
cores, and left 21,300.

.. code-block:: text

   after the first pass
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   1205      0    875      0    150      0
   EOL                  0   1709      0   1267      0    675      0    228      0     19
   Metal Spacing       27   1168      0   3969      0   1497      0    589      0     90
   Short                0   4807    385   3214     84   1654     79    554     35     99
   eolKeepOut           0   8277      0   4194      0   3787      0   1200      0     96

   after the second pass
   CutSpcTbl            0      0      0      0    761      0    630      0    125      0
   EOL                  0    620      0    667      0    481      0    175      0     26
   Metal Spacing        8    466      0   2350      0    787      0    315      0     44
   Short                0   1296    164   1738     45    965     43    395     17     70
   eolKeepOut           0   2739      0   2182      0   2739      0   1013      0    147

Global route had used 37% of M3's tracks and 29% of M2's, against 15 to 21%
on M4 to M6, so the lower layers were left to carry most of the detailed
wiring. Two global routes of the P10 clock-tree database, without pin
access, tried a derating for each layer:

.. list-table::
   :header-rows: 1

   * - derating M2, M3, M4, M5, M6
     - overflow
     - usage M2, M3, M4, M5, M6
     - wire length (um)
   * - 0.1 on every layer (P10)
     - 0 in 1 min 11 s
     - 29, 37, 21, 15, 16%
     - 678,943
   * - 0.5, 0.35, 0.15, 0.1, 0.1
     - still in overflow passes after 3 min, stopped
     -
     -
   * - 0.4, 0.3, 0.1, 0.05, 0.05
     - 0 in 2 min 12 s
     - 34, 41, 26, 20, 19%
     - 685,336

The last is now the partition's setting. Its whole global-route stage
(run P11: pin access, repair, and the incremental reroutes, which took most
of its 84 minutes) ended with zero overflow, setup at −9.8 ps (TNS −75.2 ps)
and hold at −17.5 ps after its last reroute. P10's detailed routing was
stopped in its fourth pass, after 4 hours 20 minutes, since the second and
third passes had gained little (21,300 to 20,737), and P11's was started on
10 threads. Its first pass left 30,338 violations against P10's 46,524, in
56 minutes and about the same processor time (8 h 57 min against 8 h 29
min), with 23 to 26 GB of memory:

.. code-block:: text

   P11, after the first pass
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    816      0    710      0    164      0
   EOL                  0    988      0    515      0    516      0    179      0     21
   Metal Spacing       27    664      0   2487      0   1414      0    552      0     97
   Recheck              3   2180      0   1370      0    715      0    239      0     36
   Short                0   1978    123   1256     49   1341     81    597     22    169
   eolKeepOut           0   5418      0   1800      0   2791      0    906      0    114

P11's detailed routing went on into its second pass and was stopped there;
no routed partition database exists yet. M2's end-of-line keep-out and
shorts are still the largest classes.

P12: the first routed partition
-------------------------------

P12 took P11's global-route database into detailed routing with the flow
of ``9e4295b`` on 14 threads, stopped after the router's first three
passes (iterations 0 to 2, each of which reroutes every net), and went on
to the final database and GDS with the violations that remained.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 1
     - 30,338 (as in P11)
     - 44 min
   * - 2
     - 11,433
     - 71 min
   * - 3
     - 10,964
     - 69 min

With pin access and setup, the stage took 3 hours 4 minutes (34 hours of
processor time), with 29 GB of memory and a peak of 34 GB. The wiring is
607,100 um. After the third pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      0      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0    413      0    428      0    122      0
   EOL                  0    271      0    260      0    306      0    158      0     27
   Metal Spacing        5    217      0   1229      0    500      0    275      0     54
   Recheck              3     48      0     53      0      7      0      0      0      0
   Short                0    457     44    632     14    515     13    272     13     52
   eolKeepOut           0   1236      0    869      0   1546      0    801      0    123

The derating of each layer left less than half of P10's count after two
passes (11,433 against 21,300). The third pass gained 4%, as P10's did, so
the passes that rework only the areas around a violation come next.
End-of-line keep-out (4,575), shorts (2,012) and metal spacing on M3
(1,229) are the largest classes; the shorts on M2 to M5 alone make LVS fail.

P13: one pass, on a new machine
-------------------------------

P13 rebuilt the partition from synthesis with the flow of ``e867a24``, on a
machine about twice as fast as the one that ran P3 to P12: synthesis to
placement took 5.4 minutes on 8 threads, the clock tree 2.8, and the
global-route stage 55 minutes on 8. Placement (setup −1.4 ps) and the
tree (setup +3.4 ps, hold +0.7 ps) gave P10's figures; the global-route
stage ended with zero overflow, setup at −90.9 ps (TNS −489.5 ps) and hold
at −0.3 ps after its last reroute, against P11's −9.8 ps. The partition's
settings now stop the detailed router after its first pass, as the top's
do, so that both levels reach GDS on this machine in one sitting: that
pass took 17.7 minutes in the router (21 minutes for the stage) on 10
threads, with a peak of 26 GB, and left 30,639 violations in P12's classes:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      0      0      0      0      2      0      0      0      0
   CutSpcTbl            0      0      0      0    779      0    810      0    154      0
   EOL                  0    961      0    544      0    545      0    176      0     21
   Metal Spacing       33    614      0   2404      0   1505      0    576      0     86
   Recheck              5   2141      0   1388      0    632      0    207      0     46
   Short                0   2095    157   1255     62   1381     90    624     31    157
   eolKeepOut           0   5388      0   1840      0   2913      0    912      0    105

The wiring is 618,534 um with 769,409 vias. The final stage, GDS and the
three timing views took 2.3 minutes. P12 (three passes, 10,964 violations)
stays the partition's best route; scaled by P12's pass times, its two further passes
would take about an hour on this machine (an estimate).

P14: P13's global route with three passes
-----------------------------------------

P14 ran the detailed-route stage of ``48cec8e`` on P13's saved global route
with three passes (``route_iterations`` 2 in a run-time copy of the
partition's settings), 14 threads: 1 hour 9 minutes, with a peak of
34.3 GB. The first pass ended at P13's 30,639 violations, as it must; the
second and third left 12,363:

.. code-block:: text

   Viol/Layer        M2     M3     M4     M5     M6   (V3, V4, V5 cut spacing 493, 471, 108)
   EOL              297    326    350    162     28
   Metal Spacing    222  1,362    554    250     51
   Short            492    722    644    270     44
   eolKeepOut     1,401  1,051  1,902    802    111

The wiring is 617,039 um. P14 stopped at its routed database: it has no
final stage, GDS or sign-off, and the top keeps P13's layout and views, so
P12 (10,964) stays the partition's best signed-off route. The flow keeps
one pass for the first full pass; three are for the partition's closure
runs.

Where P14's violations lie
--------------------------

P14's router reports after each pass, set beside its databases, place the
violations (5 um bins over the area that the macros leave free):

.. code-block:: text

   area                                  pass 0   pass 1   pass 2
   whole partition                       30,639   12,438   12,363
   50 worst bins (5% of the free area)   13,016    8,579    9,462
   next 50 bins                           4,824    1,945    1,750
   all other bins                        11,641    1,914    1,151

   region (x, y in um)                   free um2  cell density  violations
   lane 1 partial-sum bank (95-140, 65-100)  1,374   0.83    6,700 (54%)
   lane 0 partial-sum bank (25-75, 88-112)   1,200   0.85    2,244 (18%)
   update unit south of the row state          680   0.77    1,203 (10%)
   channel between kernel table and row state  563   0.59      822  (7%)
   elsewhere                                20,378   0.35      934  (8%)

Bins at a cell density of 0.9 or more hold 65% of the violations on 7% of
the free area. Outside the worst 100 bins each pass removes most
violations; inside the worst 50 the count rose from pass 1 to pass 2, and
only 1,207 of pass 2's markers lie within 0.2 um of a pass-1 marker on the
same layer: the router moves them about in the same crowded places, so
more passes of the same kind do not help. The SRAMs' pin edges (0 to 4
markers per 100 um² within 5 um), the partition's pins and pin access (no
pin without an access point) are not the cause. The global route's busy
places are the same (two to three and a half times the use elsewhere, M3
at its derated capacity but not over it), and only 8% of the wire in the
worst bins passes through them, so another derating would move little.

The banks filled up after global placement: in the 50 worst bins the cell
density went from 0.575 after global placement (target 0.62, against the
placer's suggested 0.48) to 0.751 after repair and 0.900 after the clock
tree and hold repair. Of the nets, the shift-enable tree (615 buffers, 614
of them BUFx24, a median of 19 loads over 74 um; 12% of the partition's
wire) is named in 3,554 markers, the banks' read-select trees of BUFx24
(1,874 BUFx24 in the partition, 8% of its cell area) in about 400 to 500
each, and the clock nets that carry the tree's non-default rule (double
spacing on half of the levels by default, 178 nets) in 1,675, thirteen
times the average per length.

So P15 places the partition again from its floorplan with room kept in
the banks, and judges that before any routing: placement density 0.48,
routability-driven global placement, a site of padding on each side of
the banks' OA222x2 and OA211x2 select cells, no BUFx24, the clock tree's
rule on its root only and BUFx4 and BUFx8 leaves (BUFx12 at the root), and
(P15b) a buffer for each 8 um tile of the shift-enable loads, so that the
tree above has only the tile buffers to reach. By 5 um bins:

.. code-block:: text

   run   stage      50 worst bins   bins at 0.9 or more   setup   hold    hold buffers
   P13   3_place    0.877           18                    -1.4
   P15   3_place    0.683            0                    +0.5
   P13   4_cts      0.964           66                    +3.4    +0.7    7,491
   P15   4_cts      0.814           10                    +1.9    +0.6    8,046

(setup at SS and hold at FF in ps, the flow's own.) The shift-enable tree
of P15, with no BUFx24, took 624 BUFx16f and 54.2 mm of half-perimeter
(46.7 mm in P13).

P15 and P15b: global and detailed route
---------------------------------------

Both ran the global-route stage on 3 threads. P15b adds the shift-enable
tiles to P15 (337 tile buffers of BUFx8 for 10,073 loads, in the
stitching step): the tree's half-perimeter after placement is 13.8 mm
against P15's 54.2 mm and P13's 46.7 mm.

.. code-block:: text

   run   stage      50 worst bins  bins at 0.9+  setup   hold    hold buffers  wire (GRT)
   P13   5_1_grt    0.965          73            -90.9   -0.3    7,491 + 7     687,775 um
   P15   5_1_grt    -              -             -2.2    -23.6   8,046 + 2,053 737,414 um
   P15b  3_place    0.669           0            +0.9
   P15b  4_cts      0.795           6            +2.1    +2.5    8,126
   P15b  5_1_grt    0.803           6            -0.5    -7.5    8,126 + 1,067 662,457 um

(hold buffers: the tree stage's, then the global-route stage's.) P15b
went on to three detailed-route passes on 8 threads (65 minutes, with a
peak of 28.4 GB, beside the top's detailed route), then the final stage,
GDS and three timing views:

.. code-block:: text

   pass              0        1       2
   P14 (P13 placed)  30,639   12,438  12,363
   P15b              17,608    3,773    2,985

   Viol/Layer        M2     M3     M4     M5     M6   (V3, V4, V5 cut spacing 105, 92, 20)
   EOL               91     54     49     16      7
   Metal Spacing    104    508    168     73     12
   Short            129    173    108     49      5
   eolKeepOut       387    191    293     96     33

The wiring is 559,575 um (P14: 617,039). Sign-off's routing check places
1,382 of its 2,270 markers in lane 1's partial-sum bank and 238 in lane
0's; that bank is still where the router stops. P15b's LEF equals P13's
line for line, so the top's layout takes it unchanged, and it is the
partition of the build from now on (``runs/partition_signoff.rst``).

P19: pins in bands
------------------

P19 is the partition with its channel-facing pins in bands across the
width (``top_route.rst``), built from the floorplan with the flow of
``1b39dd1`` (``make partition-final partition-abstract``, 8 threads, 2 hours
52 minutes from the floorplan to the views). Synthesis is P18's, since no
setting that it reads changed. The ``db_*`` port registers moved about 70 um
west with their pins, and the ``rv_*`` ones about 60 um:

.. code-block:: text

   stage               P18 (pins centred)            P19 (pins in bands)
   placement           setup +0.0 ps after repair    +2.1 ps (SLVT 1.0%)
   clock tree          +0.6 ps, hold +0.8 ps         +3.3 ps, hold +2.7 ps, 7,444 hold buffers
   global route        -4.9 ps, hold -4.3 ps         -1.4 ps, hold +0.2 ps, 1,209 more, 0 overflow
   detailed route      17,056 / 2,753 / 1,827        16,482 / 2,401 / 1,244
   ECO repair          slew 27 -> 3, hold -3.5 -> +5.0   setup -3.8 -> 0.0, hold -6.3 -> +5.0, 631 buffers
   ECO route           17,405 / 2,603 / 1,721        16,451 / 2,383 / 1,370

The detailed routes are the violations after each of three passes, 20 and
about 15 minutes a pass on 8 threads, with a peak of 28 GB in the ECO's
route. The LEF written from the final layout equals the one written from
the floorplan, which the top used for T19 to T19c.

P20: the ECO with margins and more passes
-----------------------------------------

P20 is the partition rebuilt on a new machine from synthesis with the flow
of ``e213d8a`` (``make partition-final partition-abstract``, 8 threads,
22:08 to 02:05). Up to the detailed route it repeats P19 to the
picosecond and the violation (clock tree +3.3 ps and +2.7 ps, global route
-1.4 ps and +0.2 ps, 16,482, 2,401 and 1,244 violations after three
passes). The ECO stage now repairs to 10 ps of setup and hold margin, since
sign-off had read P19e 4.3 ps and 5.7 ps worse than the ECO's own
extraction, repairs slew with a 20% margin, and routes the block again in
up to ten passes:

.. code-block:: text

   ECO                  P19e                              P20e
   repair               setup -3.8 -> 0.0 ps              setup -3.8 -> +10.1 ps
                        hold -6.3 -> +5.0 ps, 631 cells   hold -6.3 -> +10.0 ps, 2,723 cells
   route passes         16,451 / 2,383 / 1,370            16,870 / 2,533 / 1,461 / 83 / 25 / 24 / 24 / 0
   stage time           69 minutes (P18e)                 2 hours 18 minutes, peak 28.1 GB

The passes after the third rework only the areas around each violation,
and they took the block to no router violation at all: 83 after the
fourth pass (12 minutes), 0 after the eighth. The LEF written from the
final layout equals the one written from the clock-tree database, which
the top used (T20).
