Partition sign-off
==================

``signoff run signoff/qeq_partition.toml -j 9 --record`` on run P12's final
database and GDS (flow of ``f5b5db3``, three detailed-route passes), both
modes, slow, typical and fast corners, with extracted parasitics. It took
37 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL qeq_partition (not signed off): 22 passed; failed: drc, lvs,
   electrical; open: routing, slack; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

A first run on the same layout before ``f5b5db3`` also failed structure,
equivalence and the RTL check. Synthesis had named the constant-zero net
after the tied-low ``scan_out[0]``, and once the port had moved to its
output buffer's net, the netlist writer gave the port that net as a second
driver. The final stage now renames such a net, and the three checks pass.

What fails, with the figures of the run:

.. code-block:: text

   lvs         313 shorts: clk to clknet_0_clk, VDD to VSS to _00274_ to
               _00371_, ... (the router's unresolved shorts)
   drc         755 markers in 11 judged rules, on 72 of the die's 360
               windows: M4.S.2 249, M5.S.2 116, M4.AUX.3 114,
               V4.S.1-2-3 105, M4.S.1 94, V5.S.1-2-3 39, M6.S.2 20,
               V3.S.2 8, M5.AUX.3 6, V3.S.1 2, V3.W.1 2; a further 33,124
               markers lie in 14 rules that stock blocks break too
   electrical  slew: 159 pins over 0.32 ns at SS, worst 0.761 ns
               (u_update.sums[162] SI); 135 at TT and FF
   slack       setup/func/SS  -52.7 ps, 89 of 21,226 endpoints, TNS -2.10 ns
                              (u_update.sums[165] to u_update.sums[59])
               hold/func/FF   -16.7 ps, 51 endpoints
               hold/func/TT   -11.2 ps, 14 endpoints
               hold/func/SS    -1.5 ps, 1 endpoint
               (shift mode: the same hold figures)
   routing     the router's report: 30 of 34 items fail, as in P12's
               10,964 violations

What passes: size, structure, design, placement, bench, crossings,
coverage, equivalence, grid, parasitics, corners, power (57.6 mW, an
estimate on the SRAMs' stated powers), exceptions, constraints, clocks,
SDC, IR drop (static), macros, gate-level simulation, the RTL check and
mutants. The figures line that ``--record`` wrote is in ``signoff.csv``.

The first DRC markers that the report names lie around (130, 95) um, in
the update unit between the lane columns, and so do several of the
router's. The worst setup path runs between the update unit's partial
sums, and the worst hold paths end on scan inputs of the lane banks. The project's own checks
on the same final netlist:

.. code-block:: text

   scripts/scan_shift.py qeq_partition
   chain expected measured inverting measured  result
       0     1249     1249         1        1  pass
       ... chains 1 to 7 alike, 1,249 or 1,250 cells each
   no SRAM enabled in any of the 1450 shift cycles
   PASS

   scripts/four_state_reset.py --netlist build/qeq_partition/6_final.v
   idle     pt_valid  299 cycles, 0 unknown    pass
   idle     rv_valid  299 cycles, 0 unknown    pass
   traffic  pt_valid  153 cycles, 0 unknown    pass
   traffic  rv_valid  153 cycles, 0 unknown    pass

   scripts/targets.py qeq_partition
   utilization at the floorplan  53.0%   54% +/- 2    pass
   utilization at 6_final        60.6%   none         info
   slvt_share                    1.7% (1085 of 62211 cells)   pass

Flat timing, an estimate
------------------------

``scripts/flat_timing.py --top-odb <T9's clock-tree database>
--partition-odb build/qeq_partition/6_final.odb`` timed the top of run T9
flat with P12's final partition netlist in each of the four places, both
with placement-estimated parasitics, since the top has no routed layout
(6 minutes, FAIL):

.. code-block:: text

   corner check      WNS ps       TNS ps
   SS     setup       -54.5      -2993.8
   SS     hold       -114.0     -84387.2
   FF     hold       -167.4    -246752.3
   mean clock arrival 873.6 ps at SS and 624.9 ps at FF

Setup across the boundaries fits the budgets but on three edges, one path
each (partition 2's ``rst_n``: the top's part 683.4 ps against its 600, at a
flat slack of +54.8 ps). Hold fails on 10 of the 16 edges at SS, up to
−114.0 ps flat (partition 2's south outputs); on partition 0's north inputs
the partition's part of all 115 paths is below 0, down to −62.4 ps. T9's tree was
balanced against the partition's clock-tree views and its taps lie up to
137 ps off their targets, so these hold figures say more about the top's
taps than about the partition; they are the figures the top's tree has to
be built against next, on the routed partition's views.

P13
---

``signoff run signoff/qeq_partition.toml -j 9 --record`` on run P13's final
database and GDS (flow of ``e867a24``, one detailed-route pass), both
modes, with extracted parasitics. It took 15.4 minutes on the new machine
and ended:

.. code-block:: text

   SIGNOFF OPEN qeq_partition (not signed off): 22 passed; open: routing,
   drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Each miss is a row of ``signoff/pending``, so it reads open rather than
failed; the figures:

.. code-block:: text

   lvs         964 shorts (net317 to pt_data[164], pt_data[145] to
               pt_data[212], ...), the router's unresolved shorts
   drc         1,276 markers in 12 judged rules: M4.S.2 494, M4.AUX.3 366,
               M4.S.1 262, M5.S.2 116, M6.S.2 10, M6.AUX.3 8, M5.AUX.3 6,
               V3.S.1 4, M2.S.6 3, M3.S.6 3, M4.W.5 2, M6.S.1 2
   electrical  170 pins over the 0.32 ns slew limit at SS (worst 0.974 ns),
               4 over the 46.08 fF capacitance limit (worst 56.2 fF)
   slack       setup -156.8 ps at SS on output pt_data[6] (2 of 336 outputs),
               -79.3 ps inside (110 of 21,226 endpoints, TNS -2.73 ns);
               hold -7.3 ps at FF (40 endpoints), -1.7 ps at TT, -0.2 ps at SS
   routing     the router's 30,639 violations

Power is 57.6 mW and IR drop passes (estimates: SRAM powers as specified,
typical-only SRAM views). Structure, equivalence, the RTL check, gate-level
simulation, mutants and the constraint checks pass, as on P12. On P13's
final netlist the project's scan-shift run passes (8 of 8 chains) and the
four-state run passes (4 passed, 0 failed); ``scripts/targets.py`` reads
53.0% utilization at the floorplan, 60.6% in the final layout and an SLVT
share of 1.8% (1,123 of 62,391 cells).

P15b
----

``signoff run signoff/qeq_partition.toml -j 6 --record`` on run P15b's
final database and GDS (signoff 1.6d, flow of ``2d5b488`` with P15b's
settings), 19.3 minutes, beside the top's detailed route:

.. code-block:: text

   PASS   lock, size, structure, placement, design, equiv, grid, crossings,
          parasitics, corners, coverage, power (57.6 mW), bench, exceptions,
          constrained, sdc, macros, ir, rtl, gatesim, mutants
   OPEN   routing     2,270 markers (1,382 in lane 1's partial-sum bank)
   OPEN   drc         153 markers in 9 judged rules (M4.S.2 56, V4.S.1-2-3 27,
                      M4.AUX.3 22, M5.S.2 20), all at lane 1's bank
   OPEN   lvs         104 shorts
   OPEN   slack       setup met (+1.4 ps); hold -9.2 ps at FF (33 of 21,226
                      endpoints) and -5.2 ps at TT (5), scan-in paths
                      between rows of lane 1's bank
   OPEN   electrical  77 pins over the 0.32 ns slew limit at SS, worst 0.408 ns
   FAIL   clocks      clock slew 102.8 ps at TT against 60 ps on 374 of 9,996
                      clock pins, the banks' row clocks
   SIGNOFF FAIL qeq_partition: 21 passed; failed: clocks

Against P13 the shorts fell from 964 to 104, the deck's markers from 1,276
to 153, the slew misses from 170 to 77 (worst 0.974 ns to 0.408 ns), and
setup from -156.8 ps to +1.4 ps. The clock slew is new: P15b's tree had
only BUFx4 and BUFx8 leaves for the banks' row clocks (64 flops each over
about 59 x 31 um), where P13 had BUFx12 among them and passed. It is now a
pending row; P16 below put the BUFx12 leaves back and still missed it. The project's own checks on P15b's final netlist pass:
the scan shift through 8 of 8 chains (1,249 and 1,250 cells, no SRAM
enabled in 1,450 shift cycles, 67 s), the four-state reset run (4 passed,
0 failed), and ``scripts/targets.py`` (53.0% at the floorplan, 60.2% in
the final layout, SLVT 1.6%, 1,043 of 63,285 cells).

P16
---

P16 takes P15b's placement through the clock tree again with BUFx12 back
among the leaves (``6e6020c``), 14 threads: tree 3.3 minutes (+0.1 ps
setup, +1.5 ps hold, 5,664 hold buffers against P15b's 8,126), global
route 10 minutes (+0.2 ps, -17.3 ps, 974 more hold buffers), three
detailed-route passes 51 minutes (17,881, 4,232 and 3,560 violations;
peak 31.2 GB). ``signoff run signoff/qeq_partition.toml -j 12`` with its
own ``--out``:

.. code-block:: text

   clocks      slew 225.4 ps at TT on 202 of 9,996 pins (P15b: 102.8 ps on 374)
   slack       setup -3.2 ps at SS (1 endpoint); hold -18.9 ps at FF (102)
   lvs         89 shorts (P15b: 104)
   electrical  42 pins over the slew limit, worst 0.370 ns (P15b: 77)

The BUFx12 leaves did not mend the clock slew: the worst pins lie in lane
1's bank, where row-clock nets are among the router's unresolved shorts,
and its cause is not yet traced. With more routing violations and worse
timing, P16 was not taken; P15b stays the partition of the build.

P18
---

P18 is P15b's placement with the clock leaves pulled beside their loads
(``partition_clock_tree.rst``). ``signoff run signoff/qeq_partition.toml
-j 6`` with its own ``--out``, 20.3 minutes:

.. code-block:: text

   PASS   22 groups, among them clocks' slew at TT (P15b: 102.8 ps on 374 pins)
   OPEN   routing     1,438 markers and 214 shorts (P15b: 2,270 markers)
   OPEN   drc         86 markers in 6 rules (P15b: 153)
   OPEN   lvs         112 shorts (P15b: 104)
   OPEN   slack       setup +5.0 ps at SS; hold -3.5 ps at FF on 14 endpoints,
                      g_row[19].sum[3] to g_row[21].sum[3]/SI in lane 1's bank
   OPEN   electrical  27 pins over the slew limit at SS, worst 0.433 ns (P15b: 77)
   FAIL   clocks      pending/*: nothing fails under the pending row
                      qeq_partition:clocks: remove the row
   SIGNOFF FAIL qeq_partition: 22 passed; failed: clocks

The clock slew passes and the row that carried it is removed. The
remaining markers gather at x = 120 to 125 um in lane 1's bank, beside the
west edge of its direction-copy SRAM, where the row clocks' root nets and
the supply straps meet the bank's signal wires. The scan shift (8 of 8
chains, no SRAM enabled in 1,450 shift cycles), the four-state reset run (4
passed, 0 failed) and ``scripts/targets.py`` (53.0% at the floorplan, 60.2%
in the final layout, SLVT 1.5%, 978 of 63,198 cells) pass on its final
netlist. Its LEF equals P15b's, so it is the build's partition, and T16's
GDS was streamed again with it.

P18e
----

P18e is P18 through the ECO stage (``partition_eco.rst``). ``signoff run
signoff/qeq_partition.toml -j 10`` with its own ``--out``, 16.4 minutes:

.. code-block:: text

   PASS   23 groups, clocks (slew 39.8 ps at most) and all timing among them:
          setup +7.6 ps at SS, hold +3.2 ps at FF, +7.6 ps at TT, +14.4 ps at SS
   OPEN   routing     1,315 markers and 164 shorts
   OPEN   drc         105 markers in 6 rules
   OPEN   lvs         89 shorts
   OPEN   electrical  9 pins over the slew limit at SS, worst 0.3445 ns
   FAIL   slack       pending/*: nothing fails under the pending row
                      qeq_partition:slack: remove the row
   SIGNOFF FAIL qeq_partition: 23 passed; failed: slack

The slack row is removed. The scan shift (8 of 8 chains, no SRAM enabled
in 1,450 shift cycles), the four-state reset run (4 passed, 0 failed) and
``scripts/targets.py`` (53.0% at the floorplan, 60.2% in the final layout,
SLVT 1.6%, 993 of 63,473 cells) pass on its final netlist. Its LEF equals
P15b's, so it is the build's partition, and T16's GDS was streamed again
with it.

P19e
----

P19e is P19 through the ECO stage (``partition_route.rst``), with the pins
in bands. ``signoff run signoff/qeq_partition.toml -j 6 --record`` with its
own ``--out``, 25 minutes beside the top's detailed route:

.. code-block:: text

   PASS   22 groups, clocks among them
   FAIL   slack       setup -4.3 ps at SS on 4 endpoints (u_update.u_multiply_t.product
                      to the rv_data port registers), hold -0.7 ps at FF on 3 (db_data
                      inputs to bus_data), -0.1 ps at TT on 1
   OPEN   routing     998 markers, 112 shorts (P18e: 1,315 and 164)
   OPEN   drc         57 markers in 8 rules (P18e: 105)
   OPEN   lvs         58 shorts (P18e: 89)
   OPEN   electrical  5 pins over the slew limit at SS, worst 0.3542 ns (P18e: 9, 0.3445 ns)
   SIGNOFF FAIL qeq_partition: 22 passed; failed: slack

The pins in bands cost the partition a few picoseconds on the paths that
now cross it to the moved port registers. The ECO repaired setup and hold
to 0.0 ps and +5.0 ps on its own extraction before routing again, and its
second route took back 4.3 ps of setup and 5.7 ps of hold on those paths;
the ECO has no setup margin. The scan shift (8 of 8 chains, no SRAM enabled
in 1,450 shift cycles), the four-state reset run (4 passed, 0 failed) and
``scripts/targets.py`` (53.0% at the floorplan, 60.1% in the final layout,
SLVT 1.8%, 1,129 of 63,193 cells) pass on its final netlist. It is the
build's partition, since its pins are the ones that the top now needs.

P20e
----

P20e (``partition_route.rst``) ran ``signoff run --record`` in both modes
(own ``--out``, 6 threads, 18 minutes):

.. code-block:: text

   PASS   22 groups, among them, for the first time:
          routing     no router marker, no short, no open (P19e: 998 markers, 112 shorts)
          drc         no marker in a judged rule on the sampled windows (P19e: 57)
          lvs         no short (P19e: 58)
          electrical  no slew or capacitance miss, worst 0.3066 ns at FF (P19e: 5 pins)
          (each failed only because its pending row still stood; the rows are removed)
   OPEN   slack       setup -15.1 ps at SS on 9 endpoints, u_multiply_t.product to
                      rv_data; hold met at every corner (+2.7 ps at FF, +4.8 ps at SS)
   PASS   clocks      slew 40.9 ps at TT, port skew 38.8 ps at SS against 55.6 ps
   PASS   ir          0.65% VDD, 0.58% VSS against 1%
   SIGNOFF FAIL qeq_partition (for the four stale rows)

Run again with those rows removed (own ``--out``, 5 threads, 20 minutes):

.. code-block:: text

   SIGNOFF OPEN qeq_partition (not signed off): 27 passed; open: slack

The routing now closes: the ECO's passes after the third took the router to
no violation, and sign-off's own checker, trace, DRC deck and LVS agree.
The setup miss grew from P19e's 4.3 ps to 15.1 ps although the ECO met
+10.1 ps on its own extraction: the ECO repairs on the routes that it is
about to remove, and the block's second route draws the last net of these
paths, from an OA211 to the ``rv_data`` registers that moved west with the
``rv_`` pins, as a 22 fF wire. A margin taken before the reroute cannot
cover that; the fix is a timing ECO on the final routes with sign-off's
parasitics, touching only the nets that it changes. The scan shift (8 of 8
chains of 1,249 and 1,250 cells, no SRAM enabled in 1,450 shift cycles),
the four-state reset run (4 passed, 0 failed) and ``scripts/targets.py``
(53.0% at the floorplan, 60.5% in the final layout, SLVT 1.7%, 1,139 of
65,280 cells) pass on its final netlist. Power is 57.5 mW (estimate: SRAM
powers as specified, typical-only SRAM views).

P20v
----

P20v is P20e with 30 cells moved to SLVT on its final routes by the
threshold-swap stage (``partition_eco.rst``), with placement and wires
unchanged. ``signoff run --record`` in both modes (own ``--out``, 6
threads, 33 minutes, beside two of the top's detailed routes):

.. code-block:: text

   PASS   slack       setup +10.0 ps at SS (P20e: -15.1 ps), hold +1.5 ps at FF,
                      +4.8 ps at SS, +4.0 ps at TT
   PASS   clocks      slew 40.9 ps at TT, port skew 38.8 ps at SS against 55.6 ps
   PASS   electrical  no slew or capacitance miss, worst 0.3066 ns at FF
   PASS   routing, drc, lvs (7 of 7), ir (0.65%), power (57.5 mW), gatesim, rtl, equiv
   SIGNOFF PASS qeq_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The partition is signed off. Hold at FF fell from +2.7 ps to +1.5 ps, from
the earlier launch edge of the eight registers under the swapped leaf
buffer; the stage's own check kept every hold slack through a swapped
cell above its earlier value or 10 ps, on its extraction, which reads
hold at FF 4.2 ps higher than sign-off. The first sign-off of the stage's
output, before the stage saved a fresh copy of the routed database, failed
LVS only (148 wires and vias missing from the GDS) and was stopped.
The scan shift (8 of 8 chains, no SRAM enabled in 1,450 shift cycles), the
four-state reset run (4 passed, 0 failed) and ``scripts/targets.py``
(53.0% at the floorplan, 60.5% in the final layout, SLVT 1.8%, 1,169 of
65,280 cells) pass on its final netlist. Power is 57.5 mW (estimate: SRAM
powers as specified, typical-only SRAM views).

P20v's timing views for the top were written again with the abstract
stage of ``007eb02``, which reads the extraction back before the model is
written (``top_signoff.rst``); the partition's own sign-off does not read
them, so its verdict stands.

P21: the partition rebuilt
--------------------------

P21 is the partition rebuilt from synthesis on a new machine with the flow
of ``65e5361``, 8 threads a stage (4 hours 15 minutes to its three views,
beside the top's T28). It repeats P20v: the ECO stage's detailed route
ends 83, 25, 24, 24 and 0 violations in its last passes, the
threshold-swap stage moves 30 cells and reads setup +10.0 ps at SS, and
the early LEF written from its clock-tree database equals the final one.
``signoff run`` in both modes (own ``--out``, 6 threads, RTL and bench of
``3ace290``, whose partition bench list runs the two reset scenarios as
one run):

.. code-block:: text

   PASS   slack       setup +10.0 ps at SS, hold +1.5 ps at FF
   PASS   bench, coverage, gatesim, equiv, rtl, structure, routing, ir,
          power (57.5 mW), clocks, electrical, record and the rest: 26 passed
   ERROR  drc, lvs    no file build/qeq_partition/6_final.gds
   SIGNOFF FAIL qeq_partition: 26 passed; failed: drc, lvs

The views had been built with ``make partition-abstract``, which stops at
the final database. With the GDS streamed (``make partition-final``),
``--only drc,lvs`` gives lvs 7 of 7 and drc passing. The scan shift (8 of 8
chains, no SRAM enabled in 1,450 shift cycles), the four-state reset run
(4 passed, 0 failed) and ``scripts/targets.py`` (SLVT 1.8%, 1,169 of
65,280 cells) pass on its final netlist.

P22: the partition rebuilt again
--------------------------------

P22 is the partition rebuilt from synthesis on another new machine with
the flow of ``90378c5``, 8
threads a stage, beside the top's T32, in 3 hours 42 minutes to its three
views and GDS. It does not repeat P21 cell for cell: the detailed route
leaves 16,530, 2,301 and 1,330 violations after its three passes, the ECO
stage's route 16,726, 2,289, 1,362, 74, 9, 9 and 0, and the threshold-swap
stage takes setup from -11.2 ps to +11.2 ps at SS with 27 swaps, 5 of them
undone. Its early LEF, written from its clock-tree database, equals the
final one. ``signoff run`` in both modes (own ``--out``, 7 threads, RTL
and bench of ``3ace290``, 21 minutes 49 seconds):

.. code-block:: text

   PASS   slack       setup +11.2 ps at SS, hold +3.2 ps at FF
   PASS   power (57.5 mW), ir (0.65%), drc, lvs (7 of 7), bench, coverage,
          gatesim, equiv, rtl, mutants and the rest: 28 passed
   N/A    frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qeq_partition

The scan shift (8 of 8 chains, 1,249 to 1,250 cells each, no SRAM enabled
in 1,450 shift cycles), the four-state reset run (4 passed, 0 failed) and
``scripts/targets.py`` (utilization 53.0% at the floorplan, SLVT 1.8%,
1,200 of 65,214 cells) pass on its final netlist.
