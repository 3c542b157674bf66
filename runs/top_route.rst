Top global route
================

Run T9's global-route stage was stopped in its overflow passes. Global
routes of T9's clock-tree database, without pin access and on one thread,
then looked for the cause. Each used the derating of
``flow/damselfly_qeq.tcl`` and wrote its congestion report; figures are
GRT's own.

M7 blocked over the partitions
------------------------------

With M2 to M7 as the routing layers, GRT left no vertical track over any
partition: every vertical edge inside a partition that the congestion report
lists has a capacity of 0, in every gcell column, and the 981 nets that
cross partition 1 had 14,707 guides on M2 and 5,951 on M3 there against 69
on M7. The partition's abstract obstructs M1 to M6 only, so M7 ought to be
free. Neither taking the M6 obstruction off the abstract nor taking the top's
M7 straps away changed it (M7 still carried 1% of the demand). The cause is
a rule of the global router: over a block whose obstructions reach the layer
just below the highest routing layer, that highest layer is blocked too.

The fix keeps M7 from being the highest layer. Global routing runs up to M8
with M8's capacity set to zero (``route_ceiling_layer`` in the settings,
``flow/global_route.tcl``), and detailed routing keeps to M7, so no wire is
drawn on M8, which stays the power grid's.

.. list-table::
   :header-rows: 1

   * - global route of T9's tree
     - passes
     - overflow
     - usage M2, M3, M4, M5, M6, M7
     - wire length (um)
   * - M2 to M7, clock-tree rules kept
     - 3, then restarted for each rule dropped; stopped
     - not reached
     -
     -
   * - M2 to M7, clock-tree rules taken off
     - 3
     - 1,467,054
     - 60, 115, 46, 69, 22, 13%
     - 1,799,775
   * - M2 to M8, M8 at no capacity, rules taken off
     - 8, 31 minutes
     - 509,813
     - 44, 41, 44, 34, 39, 61%
     - 1,840,270

The top's clock-tree nets carry a non-default rule (17 nets). While overflow
remains, the global router drops that rule from one net at a time and starts
its overflow passes again, which is what kept T9's stage in its passes for
almost two hours.

Over the partitions M7 still offers only 3 tracks a gcell edge in the
global router's count, where a 0.57 um gcell holds 8.9 M7 tracks. The
router halves a layer over a block that obstructs the layer below when the
layer's default via is wide against its pitch, and VIA67's M7 shape is
0.054 um long on a 0.064 um pitch; the straps take the rest. That leaves
about 1,040 tracks across a partition for the 1,050 to 1,107 nets that cross
it, so part of the overflow over the partitions is the global router's
count alone: detailed routing sees every M7 track between the straps.

What is left: the channels
--------------------------

With M7 open the remaining overflow lies in the channels and in the rows of
each partition next to them, where only M2, M4 and M6 run east and west.
The report of the third run lists 20,000 overflowing gcell edges (it lists
no more); their overflow, summed by region:

.. code-block:: text

   region               horizontal   vertical
   channels                  8,683          0
   partition edges          16,011      1,235
   over partitions          18,695     15,964
   caps                        190          0

At x = 150 um, 1,077 global-route guides cross channel c01 from east to
west and 1,027 cross c12, where a 0.57 um gcell row offers about 28 tracks
after derating, some 560 over the channel's height. 838 of the 1,077 nets in
c01 are the channel's own stage logic, its hold buffers and its repair
buffers (median span 27 um); the named buses come next (beats_c12_data 109,
beats_c01_data 37, pt_data 29, sc_data 24). The channels' rows are only half
full (c12 49.8%, c01 53.1%), but they hold 6,368 and 6,942 cells, of which
2,178 and 1,573 are hold buffers, legalized up to tens of micrometres from
the registers they serve. The partitions' pin groups sit in short stretches
of each edge (``pr_*`` over the kernel table, ``sc_*`` and ``pt_*`` over the
row state, ``db_*`` and ``rv_*`` at the centre), while the stage registers
that they feed spread over the channel's whole width.

So the top's routing needs fewer cells in the channels, and less sideways
wire there: taps that bring the partitions' clock pins to their target (in
T9 they lay 88 ps early to 75 ps late, which is where the channels' hold
buffers come from), and partition pins placed over the stage logic they meet,
at the same x on each partition so that crossing nets run straight on M7.

T13: the stage with its overflow handed on
------------------------------------------

T13 runs the committed global-route stage (flow of ``701e248``, 8 threads)
on T9's clock-tree database, against the final views of P12. The top's
settings now let the stage hand its routes on with the overflow left in
them, after eight overflow passes, with the clock tree's non-default rule
taken off every clock net first and no repair on the detour routes. The
detailed route that follows stops after its first pass, so that the top
reaches GDS and sign-off with every class of violation in view.

The stage ran through: the rule came off 17 clock nets, pin access and the
eight passes took 41.6 minutes (26.2 of them in the router) and 4.1 GB, and
it saved ``5_1_grt.odb``. The overflow is that of the earlier test, so the
channels still hold it:

.. code-block:: text

   Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
   M2        623414   275675   44.22%     29 /  1 /  40282
   M5        965724   326037   33.76%      2 / 10 / 108731
   M6        794377   308219   38.80%     23 /  1 / 127977
   M7       1825943  1121082   61.40%      2 /  8 / 131270
   Total    6064234  2828751   46.65%     83 / 31 / 509138

On the global routes' parasitics, which carry the detours, the stage reads
setup at −638.4 ps (TNS −49.2 ns) and hold at −298.7 ps. Neither is a
timing figure of the layout, since the detours are not what detailed
routing will draw. The detailed route, the GDS and the top's sign-off have
not run yet.

T14 and T16: the rebuilt top
----------------------------

On the new machine the same global-route stage took 18 minutes on 6
threads for T14 (taps on the register tree) and 19.6 minutes on 5 for T16
(taps on branches of their own, ``runs/top_clock_tree.rst``), both on P13's
early views. The overflow is T13's, in the same layers:

.. code-block:: text

   Layer      T14 overflow   T16 overflow
   M2               40,974         44,239
   M3               46,349         48,133
   M4               50,660         55,455
   M5              108,486        110,970
   M6              131,472        138,951
   M7              134,474        129,201
   Total           512,415        526,949

T16 carries 452 more hold buffers than T14 (13,326 against 12,874), which
is about the difference. On the detoured global routes T16 reads setup at
−382.0 ps (TNS −44.5 ns) and hold at −243.1 ps. T16 goes on to detailed
routing, since its clock pins sit at their targets.

T17 (the partitions' pins 87 ps later at SS, ``runs/top_clock_tree.rst``)
ran the same stage in 12.6 minutes of routing on 6 threads, with 3,810
fewer hold buffers, of which 3,289 fewer in the channels. The layers that
run east and west in the channels gained most:

.. code-block:: text

   Layer      T16 overflow   T17 overflow
   M2               44,239         30,842
   M3               48,133         49,100
   M4               55,455         38,074
   M5              110,970        102,891
   M6              138,951         97,979
   M7              129,201        123,983
   Total           526,949        442,869

On its detoured routes setup reads −364.8 ps (TNS −36.2 ns) and hold
−151.1 ps. The overflow is still far from zero: the channels' own logic
and the buses remain, and partition pins placed over the logic that they
meet come next.

T16's first detailed-route pass, final layout and GDS
-----------------------------------------------------

T16's global route (526,949 of overflow) went into the committed
detailed-route stage with P13's final views, one pass, on 14 threads (a
first start on 8 threads was stopped after 15 minutes and started again on
14). Pin access took 3.6 minutes; the pass reached 70% of its work in about
an hour, then ran for long stretches on one thread in the most crowded
windows, and ended after 2 hours 12 minutes in the router (2 hours 16
minutes for the stage, 14 hours of processor time), with a peak of 31.7 GB.
It left 6,162,309 violations:

.. code-block:: text

   Viol/Layer        M2      M3      M4      M5        M6       V6        M7
   CutSpcTbl          0       0       0       0         0   482185         0
   EOL             3369    3005    1981    1303     10762        0     11000
   Metal Spacing   3964    4256    2442    4777    178709        0     24079
   Recheck         4059    5668    5936    6400      4857        0       703
   Short          45139   28820   56603   47163    471863   555568    674894
   eolKeepOut     19260   13974   34201   50450   1610176        0   1713367
   (V2 to V5 hold 1,911 to 35,868 more, most of them cut spacing and shorts)

Over 90% of them lie on M6, V6 and M7. M7 is the only layer over the
partitions and shares its tracks with the top's M7 straps, and every wire
that leaves M7 for a pin in a channel comes down through V6 beside a
partition whose abstract obstructs M6 to its edge; so the overflow of the
global route shows up as shorts and end-of-line faults there. The wiring is
1,688,039 um, 777,166 um of it on M7, with 1,329,000 vias.

The final stage placed 622,112 filler cells. ``check_placement`` stopped
with a range error on the top's fence regions, as in placement, and is now
reported and left to sign-off there (``flow/finish.tcl``); the stage took
20 seconds and the GDS, merged with P13's, 30 seconds
(341 MB, no orphan cells). The picture is ``damselfly_qeq_routed.png``
(M1 to M6 without vias; the partitions show as their abstracts).

T18: the partial sums added in the channels
-------------------------------------------

T17's congestion report put the overflow in channels c01 and c12 and over
partitions 0 and 1, and the buses listed most often in c01 were the partial
sums (``beats_c12_data`` in 2,483 of the 20,000 listed edges' net lists,
``beats_c01_data`` in 1,320): 768 bits crossed partition 0 and 512
partition 1 unadded, and c01 and the north cap landed them all. The RTL of
``ac7bf81`` adds them in the channels byte by byte as they pass (the
specification's reduction unit): 288 bits cross each partition, with the
same latency and the same sums. Synthesis gave 53,466 top cells against
55,446, with 712 fewer flip-flops; placement (flow of ``ac7bf81``, 6
threads) ended at WNS −1.5 ps, 58,523 cells, an SLVT share of 0.3%. The
placement repair buffered 8,830 nets (6,906 before), since adders, not
flip-flops, now drive the nets that cross partitions 0 and 1, and the
default 27 um legalization window could not fit their buffers into c01
(DPL-0017); the top's placement now legalizes in the window that its
clock tree uses.

Global route, eight overflow passes, overflow handed on, on P13's final
views:

.. code-block:: text

   run    lead     hold buffers  overflow  M2      M4      M5      M6       M7       setup    hold
   T17    250 ps   9,516         442,869   30,842  38,074  102,891  97,979  123,983  -364.8   -151.1
   T18    250 ps   18,782        634,085   70,261  83,153  106,573  204,806 119,829  -159.7   -143.1
   T18b   140 ps   13,426        549,178   55,483  67,663  98,163   164,608 115,228  -256.4   -163.4
   T18c   115 ps*  11,835        546,278   51,608  65,587  100,213  164,072 115,676  -202.4   -105.3
   T17c   115 ps*  12,213        517,362   39,185  51,997  114,175  131,599 132,906  -609.5   -167.7

(T17 on P13's early views; setup and hold in ps on the global routes'
parasitics; * led from the registers that each partition meets. T17c is
T17's placement, the RTL of ``5f9a167``, given T18c's tree.) The sums did what they were for where they were added: in the
20,000 listed edges, the overflow in c01 fell from 8,353 to 7,905, the
vertical overflow over partition 0 from 6,695 to 3,690, and the partial-sum
nets all but left c01's lists (203 mentions). But the final views brought
more hold buffers, and c12, which now holds the adders and 2,854 hold
buffers (1,176 in T17), rose from 6,884 to 12,792, with the detours over
partitions 1 and 2 that follow. The total is worse than T17's. Neither tree
went to detailed routing: the global route is far from free of overflow,
and the hold buffers are the first thing to take out of the channels
(``top_clock_tree.rst``, T18c).

T18c and T17c compare the two RTLs on the same tree and views. With the sums
added, the overflow is 5.6% higher (546,278 against 517,362): M7 over the
partitions and M5 carry 13% and 12% less, but M6, the channels' upper
east-west layer, 25% more, where c12 now holds the adders (7,231 cells
against 6,037). Setup on the global routes' parasitics is much better
(−202.4 ps against −609.5) and the synthesized top 1,988 cells smaller
(48,740 against 50,728, buffers and ties aside), so the change stays.

Neither RTL brings the channels near their capacity. Three different
attempts have now been made on the top's overflow, each on a traced cause:
branches of their own for the macros' clocks (T16, 526,949), a shorter lead
for the partitions (T17, 442,869 on the early views) and the partial sums
added in the channels (T18, with the leads of T18b and T18c, 546,278 at
best). What limits it is the channels' width: 44 rows give about 560
east-west tracks after derating, against about 1,000 nets at the widest
cut, and the width is capped at 12 um. The top's routing stays open in
``signoff/pending`` with those figures.

T18c's detailed route, stopped
------------------------------

T18c's global route (546,278 of overflow) went into the committed
detailed-route stage with P13's final views, one pass, on 12 threads, so
that the frozen RTL would have a routed top and a GDS. Pin access took
about 3 minutes; the pass reached 70% of its work after 38 minutes with
5,083,510 violations (T16: 3,594,909 at 70%, after 31 minutes) and 80%
after 1 hour 31 minutes, and then ran on one or two threads in the most
crowded windows. It was stopped after 3 hours 44 minutes, still short of
90%, with a peak of 28.7 GB, because its sign-off could no longer finish
in the session; T16 had needed 2 hours 12 minutes for the whole pass. So
the frozen RTL has no routed top yet, and T16 (RTL ``5f9a167``) stays the
top's only routed layout. Its GDS now holds P15b's partition, which has
the same LEF as P13's.

Channel traffic of T18c's global route
--------------------------------------

A read-only probe of T18c's stored global route (its 1,117,671 guides,
with each net's pins; the guide count across a gcell edge equals the
congestion report's usage) measured what fills the channels and which
nets cross them. The probe's scripts are not kept in the repository.

.. code-block:: text

   channel  cells   row use  hold buffers  repair buffers  busiest cut   nets across  tracks
   c01      6,895   53%      1,011         1,954           x = 156.75    1,978        475
   c12      7,453   54%      1,700         1,991           x = 156.75    2,504        482
   c23      3,849   31%        693           758           x = 87.78       460        about 460

(nets across the cut include the overflow that the router spills over the
partition rows beside the channel.) Every partition pin that faces a
channel lies between x = 82.5 and 155.2 um of the 198 um edge, while the
stage logic that meets those pins needs about 150 um of channel, so the
cells fill x = 60 to 160 um at 86 to 99% of the rows and spill past both
ends of the pin groups. Nets that reach back from the spilled cells to
their pins are 1,687 of the 1,977 across c01's busiest cut and 1,468 of
c12's, with 805 more in c12 that exist only between hold buffers. Taking
the hold buffers out of the channels removes 7% of that cut's demand in
c01 and 29% in c12, which still leaves it near four times the capacity.
Besides, 1,287 logic cells stand one partition away from the register that
they feed, because the top's fence assignment gives a cell to the first
register that reaches it.

The fourth attempt that these figures point to is a pin plan for the
partition that spreads each channel-facing group over its own band of the
width (south edge ``db_*`` at 17 to 41 um and ``rv_*`` at 41 to 70 um, north
edge ``pr_*`` at 78 to 85 um, ``pt_*`` at 85 to 161 um and ``sc_*`` at 161 to
173 um), with the fence assignment corrected. On the probe's model, which
places each channel cell over its pin, the busiest cuts fall to 182, 234
and 90 nets against about 475 tracks, at no cost in cells or latency; the
partition's port nets grow by at most 18 mm, and its ``db_*`` and ``rv_*``
paths move 63 to 73 um on average and must be timed again. It needs the
partition and the top to be built again and has not been run.

Partition pins in bands (T19)
-----------------------------

The partition's channel-facing pins now lie in disjoint bands across its
width (``flow/pin_place.py``, anchors ``band``): on the south edge ``db_*``
at 17 to 41 um and ``rv_*`` with ``scan_en`` at 41 to 70 um, on the north edge
``pr_*`` at 76 to 85 um (78 to 85 um held only 44 of its 45 pins between the
supply straps), ``pt_*`` at 85 to 161 um and ``sc_*`` at 161 to 173 um. The
partition's LEF for the top was written from its floorplan, where the pins
are fixed, and the top was timed on P18's final Liberty views, whose pin
names and arcs the new partition shares. In T19 the fences gave each
logic cell to the nearest register that it feeds.

T19 (RTL ``ac7bf81``, flow of ``1b39dd1`` but for the fences and the link
pins, 6 threads)
took 9 minutes to place, 39 minutes for the tree and 18 for the global
route:

.. code-block:: text

   layer   T18c overflow   T19 overflow
   M2           51,608             25
   M3           49,122         54,363
   M4           65,587            409
   M5          100,213         49,646
   M6          164,072          1,072
   M7          115,676         55,926
   total       546,278        161,441

The east-west layers (M2, M4, M6), which are all that the channels offer
across their length, are clear: the congestion report's horizontal
overflow is 995 in the north cap, beside the ``pr_*`` band, and under 300
elsewhere. What is left runs north and south over the partitions, where
the global router counts 3 M7 tracks a gcell edge (about 1,040 across a
partition) against 838 to 1,039 crossing nets in T19, and spills the rest
onto M3 and M5, which the partition obstructs. The tree's database holds
13,506 cells named as hold buffers (T18c: 11,835).

T19 missed setup by 135.7 ps after the tree, in the south cap: the link's
configuration queue (x = 79 to 110 um, beside the link pins) fed the
broadcast's direction registers, which moved to partition 3's ``db_*`` band
(median x = 35 um). With the link pins moved under the ``db_*`` and ``rv_*``
bands (T19b), the queue moved beside the registers but the path still
crossed partition 3 twice: the fan-out rule had put five cells of the
link's shared select logic, which feeds both the queue's count and the
enable of c23's direction register, into c23. The fences now give a cell
to one fence only if every register of its fan-out cone is there, a cell
shared between fences to the fence of its drivers, and the rest to the
nearest assigned cell. T19b was stopped in its tree; T19c starts again
from the floorplan with both changes.

T19c: routed with the pins in bands
-----------------------------------

T19c is the flow of ``1b39dd1`` on RTL ``ac7bf81``, with the partition's
LEF from P19's floorplan and P18's final Liberty views (5 threads to the
global route, 7 for the detailed route). Its fences put 37,310 cells by
their fan-out cone and 903 by their drivers or the nearest cell, 233 of
them shared between fences. The placement met its target (+0.1 ps after
repair), and the tree ended at setup −91.8 ps and hold −26.5 ps at SS, on
the history unit's path from its read word to ``x0_data`` (30 levels of
logic) and on two scan hops, with 13,759 cells named as hold buffers.

.. code-block:: text

   layer   T18c overflow   T19 overflow   T19c overflow
   M2           51,608             25           1,393
   M3           49,122         54,363          55,444
   M4           65,587            409           1,064
   M5          100,213         49,646          29,257
   M6          164,072          1,072           1,336
   M7          115,676         55,926          39,630
   total       546,278        161,441         128,124

The channels now fit their nets. Counted as in the T18c probe (guides
across each vertical gcell boundary), the busiest cuts carry 338 nets in
c01, 232 in c12 and 371 in c23 against about 475 tracks, where T18c's
carried 1,978, 2,504 and 460. Between 682 (partition 3) and 1,036
(partition 1) nets cross each partition on M7. The load has moved into the
south cap instead: its busiest cut, at x = 27 um, carries 3,590 nets
against about 3,800 tracks, because the link, the broadcast unit and the
history all now sit in its west third, under the ``db_*`` and ``rv_*``
bands and the link pins.

The committed detailed-route stage (one pass) took 43 minutes on 7
threads, with a peak of 20.3 GB, and left 286,094 violations, against
T16's 6,162,309 after 2 hours 16 minutes and 31.7 GB. By kind: shorts
106,683 (all layers, M6 the most at 32,685), end-of-line keep-out 82,239
(M7 33,596), metal spacing 23,558 (M7 11,651), cut spacing 44,437 on
V3 to V6, and the rest end-of-line and rechecks. Final stage, mesh and
GDS took 1.3 minutes. T19c is the frozen RTL's first routed top, and its
layout is the build's top (``runs/damselfly_qeq_routed.png``).

Its timing is worse than its routing. The history unit's path from the
macro's read word to ``x0_data`` reads −531.8 ps on the global route
(−91.8 ps after the tree), since the crowded west of the south cap
detours its nets; the flow does not repair at the top's global route.
The next step is to spread the south cap: the link pins need not all stand
under the bands, since only the direction bus meets them there.

T19d: the later passes on T19c's global route
---------------------------------------------

T19d ran the detailed-route stage on T19c's global route with three passes
(``route_iterations 2`` set in a run-time copy of the settings; the
committed settings keep one pass, which the build's top was made with), 7
threads. Its first pass equals T19c's, violation for violation (286,094
in 43.6 minutes). The second, which rips up and routes again, took 45.3
minutes with a peak of 21.5 GB:

.. code-block:: text

   pass    violations   shorts    end-of-line keep-out   cut spacing   metal spacing
   0       286,094      106,683   82,239                 44,437        23,558
   1        75,313       27,920   27,840                  6,645         6,389
   2        72,526

Shorts now lie mostly on M2 and M3 (15,162 of 27,920), which run only in
the caps and channels, rather than on M6 and M7. The third pass (about 37
minutes) took off only 2,787 more, so what remains is local crowding that
the passes which rework the areas around each violation would have to
clear, or a placement that leaves the caps more room. No T19d layout went
to GDS or sign-off.

T20: the history in the east, and M7 counted in full
----------------------------------------------------

T20 is the frozen RTL on a new machine with the flow of ``963bfd7`` to the
clock tree, on early views of P20 (the partition's clock-tree database,
``ABSTRACT_STAGE=4_cts``), 7 threads. It moves the history macro from the
west end of the south cap to 12 um in from its east edge, pins facing
west, so that the history unit's logic leaves the west third to the link
and the broadcast unit. The history meets only the broadcast unit, through
registers at both ends.

.. code-block:: text

   stage          T19c (history west)               T20 (history east)
   placement      +0.1 ps after repair              -3.1 ps (TNS -5.2 ps)
   clock tree     setup -91.8 ps, hold -26.5 ps     setup +2.0 ps, hold -68.7 ps
   global route   128,124 overflow, setup -531.8    138,955 overflow, setup -171.4

The history's read path no longer limits setup, and the tree's hold miss
is on channel c23's ``db_data`` registers into partition 2, whose early
view asks more hold than a final one (its clock reaches the registers
later before routing). The overflow did not fall: the caps and channels
hold about 60 of its 10,283 reported gcells, and the rest lie over the
partitions, on vertical edges with a capacity of 3 (M7) or 0 (M3 and M5,
which the partitions obstruct).

The router's log shows why. M7 starts with 2,296,162 tracks of a gcell
edge, about half of the die's 4.8 million, before any derating. The
global router halves a layer over every macro obstruction on the layer
below it where that layer's default via is wide against its pitch (VIA67's
M7 shape is 0.054 um long on a 0.064 um pitch), so M7 over the partitions,
which obstruct M6, is counted at half. Where M7 ran out in its count, the
router put the crossing nets on M3 and M5 over the partitions, where the
detailed router cannot follow its guides. An earlier probe (above) took
the M6 obstruction off while M7 was still the highest layer, which the
router blocked over the partitions for a reason of its own, so the halving
did not show then.

The same clock-tree database with the partitions on a copy of their master
without the M6 obstruction, and M6 blocked over them by routing
obstructions instead, routed with no overflow in 2 minutes:

.. code-block:: text

   layer   T20 resources   overflow   released resources   overflow   usage
   M2         628,038             1         628,038             0      30.6%
   M3         925,439        62,904         925,439             0      30.9%
   M4         927,026             8         927,026             0      23.3%
   M5         965,232        30,235         965,232             0      12.4%
   M6         793,963           297         796,039             0       8.7%
   M7       1,825,923        45,510       3,736,762             0      31.5%
   total                    138,955                             0

The global-route stage now does this itself (``route_block_release_layer``
in the top's settings, ``flow/global_route.tcl``): the partitions take the
copy while the router runs, with their timing views read again under the
copy's name, and take their own master back, with the obstructions
removed, before the database is saved, so detailed routing and sign-off see
the partitions as they are. The wire length fell from 1,447,174 um to
1,316,239 um, and setup on the global routes from -171.4 ps to -50.3 ps
(hold -79.4 ps at FF, from the tree).

The stage's repair then met setup (+0.0 ps) and hold (+5.0 ps, 710
buffers), but the incremental global route after the buffers were
legalized ran 45 minutes on one thread and stopped with GRT-0232
(congestion too high). The committed top therefore repairs nothing on its
global routes, and its detailed route takes two passes.

T20 then took the global routes with the partitions released (flow of
``3b45668``) to two detailed-route passes (7 threads, 63 minutes, peak
18.6 GB), the final stage and GDS:

.. code-block:: text

   pass    T19c / T19d (congested guides)   T20 (M7 counted in full)
   0       286,094 in 43.6 minutes          25,033 in 30.1 minutes
   1        75,313 in 45.3 minutes           9,075 in 32.8 minutes

After the second pass the shorts are 3,871 (3,194 on M3), end-of-line
keep-outs 2,909, and cut and metal spacing 1,380. Sign-off's routing check
finds 8,829 markers and 2,843 shorts on T20 (T19c: 133,236 and 27,786),
and no open net. Two thirds of the markers (5,907) lie in the north cap,
between x = 60 and 140 um, east of the ingress FIFO's banks, where the
cap's 19,608 cells share 46 um of height; the south cap holds 2,397
and the three channels 525 together. The north cap is the next place to
spread.

T21 and T22: repair on the global routes, and a taller north cap
-----------------------------------------------------------------

Both runs build the tree on P20e's final views and repair on the
global routes with P20v's (the swaps move no port's timing by more than a
few picoseconds), with the global-route stage of ``9ac0d57``: each repair
round is legalized and followed by pin access and a full global route,
which takes about a minute at the top, instead of the incremental route
that stopped with GRT-0232 on T20. T21 keeps T20's floorplan and
placement. T22 runs from the floorplan with the north cap at 61.56 um
(``979b595``). On T20's placement the cap's logic east of the FIFO banks
had filled its rows at about 70% of the area, where the partitions run at
53% to 60%, and the routed layout put two thirds of the markers there.

.. code-block:: text

                                       T21 (cap 46.44 um)     T22 (cap 61.56 um)
   placement setup (SS)                 -3.1 ps (T20's)        +1.1 ps
   tree: setup / hold (FF)              +1.5 / -93.8 ps        +3.2 / -9.7 ps
   global route, first pass             0 overflow             0 overflow
                                        1,313,307 um           1,292,023 um
   repair: hold buffers                 663 (-35.6 to +5.0)    684 (-35.3 to +5.0)
   global route after the repairs       4 overflow             21 overflow
   setup / hold on those routes         -53.8 / -10.5 ps       +0.5 / -21.3 ps
   detailed route, 4 passes (7 threads) 24,509  8,621          20,674  5,559
                                         8,511  2,430           5,156    654
   detailed-route time                                         91 minutes, 19.4 GB

The full global route after each repair round moves a few nets, so the
routes' timing is a little off what the repair met: T21's worst paths are
``reduce_in_data`` inputs into the reduction's ``total_data`` registers
in the north cap. With the taller cap, the detailed router's third and
fourth passes found room to clear what the first two had left: T22 ends
with 654 violations against T21's 2,430 and T20's 9,075 after two.

T22's routed database then ran the final stages of ``552249f``: the ECO
stage passes the routes on, and the threshold-swap stage (``5_4_vt``)
repairs on their extraction. The tree's pads had been set on placement
estimates (clock wires at M5's RC), and on the routed wires the top's
register tree arrived 68 ps earlier (mean 679.4 ps at SS against 747.8 ps)
while the partitions' branches did not: the partitions' clock pins
arrived at 612 to 693 ps, up to 130 ps later than their targets, and hold
failed at the partitions' inputs. The stage sped up 65 of the branches'
buffers (partition 0's whole branch among them), then slowed data stages
for hold:

.. code-block:: text

                             setup (SS)           hold FF / SS        swaps
   routed (extraction)       -69.1 ps (-2,275.3)  -89.7 / -115.8 ps
   data stages to SLVT       -19.2 ps (-36.3)                          116
   block clocks to SLVT                           -77.8 / -56.3 ps      65
   hold stages to RVT                             2,004 endpoints       827
                                                  still under 5 ps

The setup left is ``charge_ready``, an input port, into the egress unit.
Hold is now short of the lead that the tree's pads should have given, and
no threshold swap can give it back: the next tree needs the pads' delay
from routed wires, or an estimate of the register tree that matches
extraction. T22's final stage and GDS took under a minute each.

T31: detailed route with the balanced tree
------------------------------------------

T31 (flow of ``5024f9b``, RTL ``3ace290``, P21's final views) routed its
global-route database in detail on 14 threads. Its first three passes left
19,845, 4,490 and 3,863 violations (T28: 33,079 and 13,599; T27: 21,923,
4,656 and 3,915) and took 48, 84 and 50 minutes; the stage, set to six
passes, was stopped in its fourth by the end of the session, so no routed
database was saved. Of the 3,476 that the second pass's
report places, 2,045 lie in the north cap, 1,400 or so of them along its
north edge at x 60 to 140 um (y 880 to 900 um), where the ``reduce_in``
and ``reduce_out`` pins stand and where T27's last markers were; 1,303 lie
in the south cap's west end (x 20 to 100 um, y 20 to 90 um), where T28's
first pass had found 7,349 alone; 128 lie in the channels and 8 over the
partitions. The legality stand-in (``scripts/legal_placement.py``) passes
on T31's global-route database, and sign-off's legal item, run again on
its placed database with sign-off 1.6d, stops with the same range error
(index 3305 against 671).
