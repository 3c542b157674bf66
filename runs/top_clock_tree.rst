Top clock tree
==============

Runs T5 to T9 built the top's clock tree (``make top-cts``) on the T4
placement. The partitions were timed from views written from the P10 clock
tree database (extracted from estimated placement parasitics, not from a
routed layout), so every figure here is an estimate that the final views
will move. Timing is the flow's own, setup at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - flow change
     - setup WNS (ps)
     - hold WNS (ps)
     - mean register arrival, SS (ps)
     - SRAM clock pins from the mean (ps)
     - partition clock pins from the mean (ps, target −337)
   * - T5
     - taps from the estimated buffer delay
     - 0.0
     - −22.4
     - 755.4
     - +34.3, +61.3, +63.3
     - not reported
   * - T6
     - ``scan_en`` buffered at the stage's start; taps moved once measured,
       before the tree is legalized
     - −9.7
     - −63.9
     - 767.9
     - +39.3, +63.1, +81.3
     - not reported
   * - T7
     - taps moved after the tree is legalized; hold repaired in rounds
     - −0.9
     - −27.3
     - 780.7
     - +57.8, +80.8, +81.2
     - −135.4, −229.1, −165.2, −253.8
   * - T8
     - the tree held firm before the hold buffers are legalized
     - −2.1
     - −27.2
     - 782.3
     - +61.1, +79.8, +80.4
     - −139.1, −230.5, −165.9, −252.8
   * - T9
     - tap targets from the mean arrival of the legalized tree
     - −4.3
     - +3.0
     - 790.4
     - +17.3, +47.2, +47.7
     - −261.9, −334.7, −425.0, −358.4

T5 left ``scan_en`` as one net of 11,219 pins. From T6 on the clock-tree
stage buffers it first, with every other net held untouched: 696 buffers in
two nets, legalized inside the fences. A first attempt that let
``repair_design`` work on every net (it runs without parasitics there)
inserted 2,055 buffers in 12,473 nets and was stopped.

The tree has 1,362 buffers, 13 to 14 levels and 1,006 dummy loads, over a
sink region of 126 by 652 um. ``repair_clock_nets`` then finds 84 to 88
wires longer than 151 um and buffers them, and those buffers (BUFx16f, 66
to 104 ps each) fall on some branches and not on others. At FF the T6 tree
clocked ``u_reduction.total_data[143]`` at 595 ps against 469 ps at the
register nearest the mean, and the reduction ports' hold paths to those
registers were the worst (−63.9 ps).

In T6 and T7 the hold repair's first call stopped with RSZ-0064 (−178.7 ps
to −69.1 ps in T6, after 29 buffers). A second call on the same database
went on to +5.0 ps with 3,545 more buffers, so the flow now repairs hold in
rounds while a round still gains.

In T7 each tap was measured after the tree had been legalized, and moved:
partition 2's clock pin, for one, was 176 ps early against its target. Yet
at the end of the stage the mean register arrival was 780.7 ps against
about 855 ps when the taps were set, and the taps were late again. T7's
worst hold path ends in partition 3, whose registers the late tap clocked
83 ps after the top's mean:

.. code-block:: text

   Startpoint: u_channel_c23.sc_data_out[8]$_DFFE_PP_
   Endpoint: u_partition_3 (rising edge-triggered flip-flop clocked by clk)
            -27.35   slack (VIOLATED)

Legalizing T7's 3,545 hold buffers had moved cells by 277,966 um in all
(77.4 um at most), so T8 held every buffer, inverter and clock gate of the
tree firm once the taps were set. Its figures came out as T7's, which ruled
that cause out. The targets were the cause: they counted from the mean
arrival of the tree as CTS built it, before ``repair_clock_nets`` and
legalization, which lies 74 ps after that of the legalized tree. T9 counts
them from the legalized tree's mean (758.1 ps) and moved all seven taps.
One hold round then took hold from −168.5 ps to +5.0 ps, and hold was met
at the end of the stage (+3.0 ps), with setup at −4.3 ps.

The mean still moved by 32 ps after T9's taps were set (790.4 ps at the
end), and the SRAM clocks stayed 17 to 48 ps late and the partitions' pins
up to 88 ps off their target. The mean is the same under the constraints
read before and after the tree is built (790.4 ps both, on T9's database),
so the constraints are not the cause. The likely cause, not yet measured
tap by tap, is the taps themselves: a moved tap joins a net higher in the
tree and loads it with its buffer and wire, and every register below that
net then arrives later. The stage now judges the taps again against the new
mean, up to three times. The next top clock tree, on the routed partition's
views, is the first to run that loop.

Global route of T9
------------------

T9's clock-tree database went on to global route with the layers derated
as in the partition (0.4 on M2, 0.3 on M3, 0.1 on M4, 0.05 above, M7 the
top layer). Pin access took 20 minutes on 5 threads. The router then ran
its overflow passes for about 1 hour 50 minutes and had reached the 16th of
50 when it was stopped, with no congestion report written. Over the
partitions, whose views obstruct M1 to M6, the top has M7 alone, and its
channels are 11.88 um high, so the next attempt reads the congestion map
by layer before any derating is changed.

T10: the taps judged again
--------------------------

T10 ran the clock-tree stage of ``096106f`` (4 threads, 60 minutes) on T9's
placement and views, with the taps judged again up to three times against
the mean arrival of the legalized tree. The loop did not settle:

.. code-block:: text

   pass   mean arrival (SS)   taps moved   buffers added on clock nets
   1      758.1 ps            6            89
   2      790.4 ps            5            91
   3      814.4 ps            5            93
   end    839.2 ps

Each pass moves the SRAM taps and the partitions' taps to nets nearer the
root, ``repair_clock_nets`` then buffers the long wires that reach them
(about 90 buffers a pass), and every register below those nets arrives
about 30 ps later, so the next pass finds the taps late again. At the end
of the stage the SRAM clocks stood 4 ps before the mean (history) and 31 ps
after it (FIFO banks), against a lead of 40, and the partitions' pins at
−310, −324, −474 and −410 ps against the target of −337. Setup was −5.9 ps
(TNS −10.8 ps); hold, met at +5.0 ps after the second hold round, fell to
−34.6 ps at FF once the last setup repair had removed 104 buffers, on paths
from the ``pair_`` input ports into the ingress FIFO. T9's result (setup
−4.3 ps, hold +3.0 ps) stays the better one.

The taps of the macros and partitions therefore need a branch of their own
from the clock root, sized to their target arrival, rather than a place on
the register tree, which their load moves. The stage's tap report at the end:

.. code-block:: text

   u_history.u_memory.u_macro/clk                                   -4.1
   u_ingress_fifo.g_bank[0].u_bank.u_macro/clk                      30.8
   u_ingress_fifo.g_bank[1].u_bank.u_macro/clk                      30.3
   u_partition_0/clk                                              -310.0
   u_partition_1/clk                                              -324.2
   u_partition_2/clk                                              -473.9
   u_partition_3/clk                                              -410.1

T11 and T12: the tap buffer at the tap
--------------------------------------

Two further runs on T9's placement and views tried a change of
``flow/cts.tcl`` that was not taken into the flow: the tap buffer stood
beside the tree cell whose net it joined, so that the long wire to the
macro lay behind the buffer, and the last setup repair kept its buffers
(``-skip_buffer_removal``). T12 also left ``repair_clock_nets`` out of the
tap passes. Both ran in one build folder at the same time by mistake, so
their logs mixed; the figures below are those that either run wrote alone.

Each call of ``repair_clock_nets`` found 87 to 90 long wires and put 90 to
103 buffers on them, call after call. A clock wire across a partition stays
longer than the repair's limit (151 um) whatever the repair does, since no
buffer can stand over a partition, so every call stacked one more buffer on
the same wires: this, rather than the taps' load, is what moved T10's mean
by about 30 ps a pass. Without those calls in the passes, T12's mean still
rose from 745.5 ps to 799.3 ps after its first seven taps moved, and then
held (795.6 ps after the third pass); its taps' own delays, now including
the unbuffered wire to the macro, ranged from 54 to 270 ps and moved with
the tap. T12 ended at setup −46.0 ps (TNS −659.3 ps), hold −1.0 ps and a
mean of 853.0 ps, with the taps at:

.. code-block:: text

   u_history.u_memory.u_macro/clk                                 -108.6
   u_ingress_fifo.g_bank[0].u_bank.u_macro/clk                     -58.1
   u_ingress_fifo.g_bank[1].u_bank.u_macro/clk                     -29.2
   u_partition_0/clk                                              -293.3
   u_partition_1/clk                                              -402.5
   u_partition_2/clk                                              -294.4
   u_partition_3/clk                                              -392.4

Neither run beat T9, so the flow keeps T9's stage. What the runs settle:
the clock wires that cross a partition are to be buffered once and then
left alone, and a tap chosen on the register tree does not reach a target
300 to 450 ps before the registers' mean to within a quarter of the lead.
The macros and partitions need branches of their own from the root, sized
to their targets, balanced by hand.

T14 to T16: branches of their own from the root
-----------------------------------------------

The top was rebuilt from synthesis on a new machine, with the partition of
run P13. Its placement and tree used early partition views written from
P13's clock tree on estimated wires (``make partition-abstract-early``,
``PARTITION_VIEWS``); the final views replaced them for detailed routing.
Each run starts from the same placed database (setup −9.9 ps, TNS
−51.4 ps at SS, 58,622 cells, flow of ``e867a24``); the clock-tree stage took 15 minutes on 6 threads.

T14 is the committed stage of ``e867a24`` (taps on the register tree,
judged once). T15 kept its taps and moved each one that arrived late to a
net further up the tree, and padded each one that arrived early with
BUFx4 buffers in series before the pin. The taps' wires then loaded the
upper nets of the tree: the mean arrival rose by 69 ps in one round
(791.6 to 860.4 ps) and the pins ended up to 300 ps late; it was not taken.
T16, the flow of ``36ff737``, gives every macro a branch of its own: its
tap buffer moves beside the root buffer (leaving the fence that it was
legalized into, which in a first try took it back to the pin), a BUFx12
stands in each channel the branch crosses, and BUFx4 pads beside the pin
make up the rest, measured again in up to four rounds. The root then
carries one buffer input for each macro and the tree is as built.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM pins against −40 ps
     - partition pins against −337 ps
     - mean at SS (ps)
     - setup, hold (ps)
     - hold buffers
   * - T14
     - +15.9 to +49.0
     - −422.4 to −259.7
     - 791.7
     - +0.6, −9.1
     - 12,874
   * - T15
     - +35.1 to +109.4
     - −358.8 to −33.7
     - 822.3
     - +0.5, +1.4
     - 20,128
   * - T16
     - −55.0 to −37.1
     - −362.6 to −320.3
     - 764.8
     - +0.4, −1.4
     - 13,326

Pins relative to the registers' mean arrival at SS, from
``4_cts_sram_clocks.txt``; hold buffers counted by name in the saved
database.

The taps now land, but the hold buffers did not fall. Traced from each
chain of hold buffers to its source, 6,408 of T16's 13,326 lie on paths
from a partition's outputs, 1,892 behind input ports and 1,811 between the
top's own registers. The partitions' outputs are early at FF only: the
register tree's arrival scales by 0.67 from SS to FF (764.8 to 513.0 ps),
the partition's own tree by 0.57 (338.9 to 193.6 ps, P13) and a chain of
pads by about 0.56, so a partition pin placed for SS lands 57 to 89 ps too
early against the top's registers at FF (partitions 1 to 3; partition 0,
whose branch is mostly wire, lands 19 ps late):

.. code-block:: text

   pin relative to the top's mean     SS        FF      needed at FF
   u_partition_0/clk               -320.3    -174.9     -193.6
   u_partition_1/clk               -331.5    -250.4     -193.6
   u_partition_2/clk               -354.9    -282.2     -193.6
   u_partition_3/clk               -362.6    -267.1     -193.6

No single tap meets both corners while the two trees scale so differently;
the difference grows with the top's insertion delay (765 ps at SS, from a
root in channel c12 to caps 400 um away across partitions that no buffer
may stand on). A shorter top tree, and branches whose delay is wire rather
than pads, are what remain; T16's taps are kept, since its pins sit where
sign-off's setup wants them.

T17: a shorter lead for the partitions
--------------------------------------

T17 ran T16's stage (6 threads) with the partitions' lead over the top's
mean cut from 337 ps, the partition's own mean arrival at SS, to 250 ps
(``block_clock_latency_ps``, flow of ``224253d``), so that the partitions'
outputs launch later at FF. Measured in sessions of one corner each on the
saved database:

.. code-block:: text

   pin relative to the top's mean     SS        FF      needed at FF
   u_partition_0/clk               -254.5    -183.3     -193.6
   u_partition_1/clk               -262.7    -208.6     -193.6
   u_partition_2/clk               -265.0    -227.9     -193.6
   u_partition_3/clk               -265.7    -209.3     -193.6

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers, all
     - in the channels c23, c12, c01
     - from partition outputs
     - setup, hold after the tree (ps)
     - global-route overflow
   * - T16
     - 13,326
     - 776, 3,551, 1,224
     - 6,408
     - +0.4, −1.4
     - 526,949
   * - T17
     - 9,516
     - 132, 1,176, 954
     - 2,193
     - −12.8, −31.5
     - 442,869

The hold repair stopped at −30.6 ps in its second round (RSZ-0064) on a
path from channel c23's control registers to c12's, which the next stage's
repair or an ECO must take. T17 is taken into the flow; its tree has not
been routed yet.

T18 and T18b: the final views
-----------------------------

T18 is the RTL of ``ac7bf81`` (the channels add the partial sums, see
``top_route.rst``) placed and given T17's tree, timed against P13's final
views instead of its early ones. Those views give the partition's outputs
a clock-to-output of 259 ps at SS and 149 ps at FF (median over the
outputs, smallest load), and its inputs a hold requirement of 108 ps at SS
and 65 ps at FF (median; 137 and 83 ps at most), all from the clock pin.
The early views had put the partition's registers 339 ps behind the pin at
SS. With T17's lead of 250 ps the partitions' outputs launched well before
the top's registers took them at FF: hold repair started at −167.1 ps (an
``own_data`` register of channel c12) and inserted 15,061 buffers, 18,782
cells named as hold buffers in all, 7,899 of them in the channels
(c23 1,804, c12 5,177, c01 918).

T18b ran the same stage (7 threads, 17.7 minutes) with a lead of 140 ps.
Repair started at −146.9 ps and inserted 9,439 buffers (13,426 in all;
c23 576, c12 2,854, c01 521); the tree ends at setup −2.7 ps and hold
−2.8 ps. The pad rounds left every partition pin 19 to 32 ps before its
target (598.5 ps against 617.5 for partition 0, 585.3 for partition 3),
with taps still changing in the fourth and last round.

Where the hold buffers come from, traced from each buffer back to the
first cell that is not one:

.. code-block:: text

   region      hold buffers   first sources
   north cap          5,941   reduce_in_data ports 1,601, partition 0 1,260
   south cap          3,534   link_in_data ports 546, partition 3 489
   c12                2,854   partition 2 1,348, partition 1 238
   c23                  576   partition 3 168, partition 2 112
   c01                  521   c01's own db_data registers 195, partition 1 26

The registers that a partition meets do not arrive together. Measured on
T18b's database in a session for each corner, over the top's registers that
capture a partition's outputs and those that launch its inputs:

.. code-block:: text

   corner  partition  pin     capture regs  launch regs
   SS      0          598.5   798.1 (962)   756.6 (255)
   SS      1          593.5   714.2 (962)   768.0 (255)
   SS      2          588.3   779.4 (962)   747.0 (255)
   SS      3          585.3   802.1 (1044)  746.4 (255)
   FF      0          378.8   534.6         500.2
   FF      1          355.9   468.1         511.8
   FF      2          335.3   521.6         494.6
   FF      3          353.3   539.0         494.5

Partition 1's outputs are captured 65 ps earlier than partition 2's, which
is why c01 needed 26 buffers for them and c12 1,348. And the pins' branches
scale by 0.57 to 0.63 from SS to FF, their delay being mostly the pads'
cells, where the registers that they meet scale by 0.65 to 0.69: a pin set
for hold at SS lands 40 to 70 ps early at FF. With the views' figures and
the 5% derates, partition 2's pin has a window of 560 to 620 ps at SS and
403 to 416 ps at FF, which no single pin arrival meets on a branch that
scales by 0.57; partition 1's, 603 to 641 ps at SS, it does.

T18c, started from T18b's placement, therefore leads each partition's pin
from the registers that it meets (``block_clock_reference local`` in
``flow/cts.tcl``: the mean of the capture registers' and the launch
registers' arrivals) by 115 ps, the middle of the windows above, and gives
the pads eight rounds to land.

T18c ran so (8 threads, 22.5 minutes). Its records found 322 registers that
capture each partition's outputs (519 for partition 3) and 255 that launch
its inputs; the pins landed within 11 ps of their targets (partition 0 at
654.0 ps against 662.2, partition 3 at 646.3 against 656.5), 36 to 61 ps
later than in T18b. Repair started at −149.2 ps and inserted 7,121 hold
buffers; the tree ends at setup +2.0 ps and hold −4.1 ps:

.. code-block:: text

   run    hold buffers  c23   c12    c01    north cap  south cap
   T18b   13,426        576   2,854    521  5,941      3,534
   T18c   11,835        693   1,700  1,011  5,143      3,288
   T17c   12,213        739   1,837  1,722  4,730      3,185

Partition 2's outputs in c12 now need 793 buffers, not 1,348, and
partition 0's in the north cap 713, not 1,260; c01's grew on its own
``db_data`` registers into partition 0's inputs (428), the other side of
the window. 1,603 of the north cap's buffers serve the ``reduce_in_data``
ports, whose budget allows a minimum of 0, whatever the tree. T17c is
the same stage on T17's placement, that is the RTL of ``5f9a167``, for a
comparison of the two RTLs on one tree (``top_route.rst``). The settings of
the top now take T18c's: ``block_clock_reference local``, a lead of
115 ps and eight pad rounds.

The lead on the wired views (T23, T24)
--------------------------------------

The lead of 115 ps was set on partition views without wires
(``top_signoff.rst``). T22's final database, timed on P20v's views with
their wires and sign-off's extracted parasitics
(one OpenSTA session a corner, the worst slack through each partition's
pins), shows where the partitions' clock pins now stand:

.. code-block:: text

   partition               0        1        2        3
   SS inputs, setup    +605.9   +611.1   +580.5   +511.6
   SS inputs, hold     -149.4   -122.2    -85.3   -170.3
   SS outputs, setup    -36.2    -73.0    -67.2   +315.2
   SS outputs, hold    +224.6    +76.9    +74.0   +144.3
   FF inputs, hold     -144.5   -108.6    -77.8   -144.6
   FF outputs, hold    +108.5     +3.0     +8.9   +101.9

A lead longer by x ps moves the outputs' setup and the inputs' hold by +x
and the inputs' setup and the outputs' hold by −x (about 0.6x at FF, where
the pins' pad branches scale faster than the registers' tree). The inputs
have 500 ps of setup to spare; the outputs' setup binds. 95 ps more puts
every output's setup 22 ps or more clear and leaves the hold misses, on
paths with setup to spare, to the repair: the lead is now 210 ps, and the
top repairs hold with 15 ps of margin, since flat timing reads hold at the
partitions' inputs about 30 ps worse than the views (the derate and clock
pin slew that the views do not carry).

The same database showed why sign-off found 3,499 pins over the slew limit
at SS: the scan_en tree, which the clock-tree stage buffers first, had
buffers that each drove 9 to 19 registers over 600 to 980 um (up to
3.16 ns at a register's SE pin), because legalization had moved them from
over the partitions into the channels and nothing repaired their nets
again (``repair_design`` leaves a net under case analysis alone); the rest
were the placement's repair buffers and the hold buffers, moved so too. On
T22's clock-tree database, on placement estimates, 2,267 pins were over.

T23 (flow of ``eedc7e1``, from T22's placement, 8 threads) repaired slew and
capacitance on every net in two rounds after the tree and two after the
hold buffers, each round legalized. It ended the tree stage at setup
−1.1 ps and hold +11.5 ps with 609 pins over, but with 6,682 more buffers
(buffer area 4,763 um² against 2,692) and 2,691 hold buffers against 679;
legalization had added 6% of wirelength a round. Global route then ended
with 102,608 of overflow (M6 70,496, M4 15,398, M2 13,916; wirelength
1,632,291 um against 1,292,023), mostly in channel c12's east half, and
hold before repair read −185.5 ps (T22: −35.3 ps). T23 was stopped there.
A third round in a trial on T22's database had also left more pins over
than the second (363 against 310): each round's buffers, legalized, broke
as many nets as it mended.

T24 (flow of ``8319435``) repairs only the scan_en tree's nets, traced from
the port through its buffers, every other net held untouched, in two
rounds after the tree (182 and 106 buffers in the trial, the tree's worst
slew from 4.79 ns to under 0.32 ns but for 27 pins). Its tree stage took
20 minutes: the pins landed within 10 ps of their targets (partition 0 at
576.6 ps against 567.2, partition 1 at 524.7 against 532.1), setup
+1.9 ps, hold +8.9 ps after 2,727 hold buffers, and 1,734 pins over the
slew limit on placement estimates. Global route had no overflow
(wirelength 1,311,564 um); hold before its repair read −28.2 ps on 1,232
endpoints.

T24's six detailed-route passes took 80 minutes on 8 threads and left
22,771, 6,893, 6,375, 1,256, 648 and 418 violations (T22's four: 654).
The threshold-swap stage, on its own extraction of the routed database,
read setup −124.6 ps and hold −189.1 ps at SS and −161.4 ps at FF before
its swaps, and −31.0 ps, −107.0 ps and −133.6 ps after 1,611 swaps (31 of
them the partitions' clock branch buffers, 583 data stages slowed for
hold); 1,505 endpoints stayed under its 5 ps target with no stage left to
swap. The lead of 210 ps has therefore not closed hold on the routed
wires: T24's final database, GDS and netlist exist, but sign-off and
flat timing have not been run on it yet, and the path-by-path cause of
the routed hold misses is not yet traced.

T24 was then signed off and traced, and its routed database went through
the ECO stage as run T24e (``top_eco.rst``).

T28: clock gates at the top
---------------------------

T28 is the RTL of ``3ace290`` with the top's clock gates from synthesis
(``dc70bbd``: 102 gates over 8,305 of 10,502 flip-flops) and the scan
chains through the partitions first, laid out from synthesis on the
partition's early views (P21's clock-tree database), 7 threads a stage.
Its placement ended at +0.8 ps. The first tree, with the tree builder's
defaults, put the gates on a tree of their own and balanced it against
the ungated registers' tree with 114 delay buffers, 26 of them (680 ps) in
series ahead of the registers' root:

.. code-block:: text

   tree (SS, placement estimates)        gate pins (ps)   flops (ps)      mean
   builder's default (first T28 tree)    724 to 1,710     871 to 1,836    1,343
   -no_insertion_delay                   642 to 994       632 to 1,079      906
     gated / ungated flops mean                           932 / 809

Setup read −621.1 ps on 1,132 endpoints before the repair, and the run was
stopped there. With ``-no_insertion_delay`` (``01f4b0d``) the gates' pins
are leaves of the one tree beside the ungated registers, and the gated
flops arrive a gate and a subtree later, 123 ps on average. T28's tree
stage then read setup −94.0 ps on 116 endpoints before its repair and
+1.5 ps after, and hold −188.5 ps on 9,552 endpoints, repaired to −49.7 ps
on two scan inputs (``u_reduction.u_stage.own_data[88]``) in three rounds
(37 hold buffers and 32 resized cells; RSZ-0064 on the last two). The
legalization after the hold repair moved cells by 175,035 um in all and
added 15% of wirelength, and setup was repaired again to +1.4 ps. The
tree's mean arrival is 741 ps at SS, and the pad rounds left the
partition pins 5.7 to 13.3 ps from their targets (partition 2 at 563.1 ps
against 576.4 ps). Global route then had no overflow before or after its
repair (T27: 16), with setup −47.6 ps before the repair and +0.4 ps on
the final routes, and hold −81.0 ps on 1,607 endpoints before 902 hold
buffers and −32.8 ps at FF on the final routes. The detailed route, on the early
views, whose LEF equals the final partition's, read 33,079 and 13,599
violations after its first two passes (T27: 21,923 and 4,656) and was
stopped in its third by the end of the session. Its first pass's
violations lay mostly in two spots: 7,349 of 11,120 read from the report
in the south cap's west end (x 20 to 40 um, y 30 to 70 um, where cells
covered 84% of the area against 24% over the whole cap) and 3,601 in the
north cap (87% in its densest spot). Of the 1,836 hold buffers in the
first spot, 1,532 fed the link unit's scan inputs: T28 had 31,575 hold
buffers in all, 12,902 of them on chains that end at scan inputs and
16,000 or so on paths into the gated registers, which the section below
traces to the tree.

Two drafts that aimed to cancel the gates' 123 ps ran on the same
placement and were not kept:

- Each gate's pin moved up its own branch, then one net further up or
  down at each pass. Every move loaded the upper nets with long wires,
  and the ungated mean rose by up to 260 ps without settling (gated minus
  ungated: 150, 96, −60, −59, 31 ps over five passes).
- Each gate split by location into gates of at most 16 flip-flops (677
  gates), the gates' tree clustered like the registers' (10 sinks within
  50 um), and the delay buffers ahead of the registers' root taken out
  while the ungated mean stayed more than half a buffer after the gated
  one. Gated and ungated flops then met within 5 ps on average, but the
  mean arrival rose to 1,070 ps, 2,355 clock buffers took the padding,
  setup read −35.0 ps after the repair and hold −107.7 ps, and the
  legalization after the hold repair moved cells by 259,453 um in all
  (+22% wirelength), leaving setup at −306.4 ps.

T29 to T31: register groups balanced and chains ordered along the tree
----------------------------------------------------------------------

On T28's tree at SS, each gate's registers arrived within 17 ps of each
other, but the means of the 400 register groups (a gate's registers, or an
ungated leaf's) spread from 579 to 894 ps: ungated leaves at 579 to 772 ps,
the gates' at 604 to 894 ps. The tree stage of ``cd78bba`` gives each group
whose mean lies more than 10 ps before the registers' 90th percentile
arrival buffers in series ahead of it (BUFx4, planned at 25 ps each,
measured again each round). T29 ran it on T28's placement with P21's final
views, 8 threads: 2,600 buffers in three rounds and one after legalization,
group means 865.9 to 899.3 ps against a target of 875.1 ps, mean arrival
853.5 ps at SS and 554.3 ps at FF. The stage took 28 minutes (T28: 2 hours)
and ended at setup +1.4 ps and hold +9.9 ps, but with 22,679 hold buffers
(T28: 29,333).

With those hold buffers taken out of T29's database, 5,678 endpoints
missed hold at FF with no margin at all: 3,659 scan inputs, about 1,700
data inputs and 239 partition pins. A typical scan path ran between two
neighbouring entries of the broadcast FIFO behind two gates whose pins
hang on two leaves that part at the tree's third level, about 270 ps from
the root at FF; the derates on the 250 ps or so that the two clocks do not
share, and the leaves' own difference, left the path at −12.0 ps after
34.5 ps of common-path credit. Stitched by place before the tree, the
chains changed clock net at 7,576 of their steps.

``5bb1107`` orders each chain's own segment along the built tree: the
segment is traced from partition 0's scan output, its registers grouped
by the net that clocks them, groups in the order of their mean place, and
the scan inputs connected again. On T29's database without its hold
buffers, that left 2,535 endpoints under 0 ps at FF (639 scan inputs) and
1,721 clock changes. The same commit takes the hold margin down to 5 ps:
the 15 ps had been set for the partitions' inputs, whose views lack the
partition's own clock derate, and on every endpoint it put 10,104 of them
under the margin on T29's tree. The partitions' clock pins now take an
18 ps hold uncertainty (the SDC's 8 ps and those 10) while the flow repairs
and swaps for hold, which added exactly 10 ps to a partition pin's hold
requirement in a trial.

T30 ran that commit's tree stage on T28's placement, 7 threads: 8,347 hold
buffers, setup +1.6 ps and hold +2.6 ps, and 571 pins over the slew limit
at SS, scan inputs up to 1.7 ns, where one group per leaf had joined the
chain's two passes past the leaf (down the strip's west half and back up
its east half). Its global route stopped at once: the partitions run
there as released copies of their master (``qeq_partition_released``),
which the hold-uncertainty step did not match. The scan shift check on a
netlist written from T30's tree measured 4,996 to 5,000 cycles on every
chain, the partitions' segments alone: partition 0's scan output net had
kept the name ``scan_out[k]`` when the stitching moved the port to the end
of the top's segment, and the netlist joined the two. Both faults are
mended in ``70dcf8a`` (the stitching renames such a net
``scan_out_k_inner``). ``5024f9b`` cuts a leaf's registers into groups of
their own where they lie more than 40 places apart along a chain; on
T29's database without its hold buffers that read 346 pins over the slew
limit, 2,414 clock changes and 3,147 endpoints under 0 ps at FF (1,177
scan inputs).

T31 ran the flow of ``5024f9b`` from global placement (its placement is
T28's to the cell), 8 threads a stage. Its tree stage took 23 minutes:
2,600 balance buffers as in T29, 7,806 scan inputs moved and 29 buffers
removed (2,414 clock changes along the chains), 4,411 endpoints under the
margin before the hold repair and 9,625 hold buffers after it, setup
+1.5 ps, hold +4.0 ps and 281 pins over the slew limit at SS. The scan
shift check (``scripts/scan_shift.py --odb``) passes on a netlist written
from that database, every chain at its recorded length. Global route then
had no overflow, 1,275,422 um of wire (T28: 1,311,564 um), setup −3.2 ps
(one endpoint) and hold −11.3 ps at FF after its repair, with 10,126 hold
buffers in all (T28: 31,575). Where T28's first detailed pass had found
most violations, cells now cover 74% of the area in the south cap's spot
(T28: 84%) and 71% in the north cap's (87%).
