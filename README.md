# Damselfly-QEq

Damselfly-QEq is the charge-equilibration solver of one compute tile of a
reactive molecular-dynamics chip. On every MD step it builds the tile's 256
rows of the tapered shielded-Coulomb matrix from pair records, solves
H·s = −χ and H·t = −1 by Jacobi-preconditioned conjugate gradient, and
returns neutral charges q = s − μ·t. The block is a top level,
`damselfly_qeq`, with four identical hardened partitions, `qeq_partition`, and
35 SRAM macros, in ASAP7 at 900 MHz.

![placed partition](runs/qeq_partition_placed.png)

The placed partition (run P3): pair-list macros on the west and east edges,
the lanes' direction copies inside them in the south half, the kernel table
and row state at the north edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
test plan in `doc/verification.rst`.

## Status

The design is not signed off. The RTL is frozen at `ac7bf81`, the one
change after the freeze at `5f9a167`: the channels add the partial sums in
bytes as they pass, for the top's routing (reason and figures in the
commit and `runs/top_route.rst`); the RTL, the bench and the model agree
bit for bit, the latency legs are unchanged, and both levels meet the
placement timing target. The partition has a routed layout and a GDS, and
`signoff run` has judged it in both modes (runs P12 and P13, flow
`e867a24`). Its best route stays P12 (three detailed-route passes, 10,964
violations, 313 LVS shorts, 755 DRC markers, signed-off setup −52.7 ps and
hold −16.7 ps at FF); P13, which feeds the top, stops after one pass:
30,639 violations, 964 shorts, 1,276 DRC markers, setup −156.8 ps on one
output (−79.3 ps inside) and hold −7.3 ps at FF, 170 pins over the slew
limit (`runs/partition_signoff.rst`). Structure, equivalence, the RTL
check, power, IR drop, the grid, gate-level simulation, mutants and the
constraint checks pass on it, and the scan-shift and four-state runs pass
on its final netlist.

The top's routing is the open problem. Its only routed layout, T16 (RTL
`5f9a167`, one detailed-route pass on a global route with 526,949 of
overflow), left 6,162,309 router violations, over 90% on M6, V6 and M7,
and has a GDS merged with P13's. Its two `signoff run`s ran out of this
machine's 47 GB before drc and routing reported, so the top has no verdict;
what they judged is in `runs/top_signoff.rst` (slack −1,399 ps setup and
−541 ps hold at SS; lvs, electrical, clocks, IR drop, equivalence and the
RTL check fail; placement and the scan-pin equivalence items are 'tool:'
rows). With the GDS merge fixed (`flow/merge_gds.py`), LVS passes its cell
comparison on T16 and then needs more than 43.5 GB to trace the top. Flat
timing ran on T16's and P13's sign-off parasitics: setup −1,399.1 ps, hold
−311.1 ps at SS and −291.3 ps at FF. Three attempts on the top's global-route
overflow, each on a traced cause, have missed: the macros' clocks on
branches of their own (T16), a shorter partition lead (T17, 442,869, the
best, on the partition's early views) and the partial sums added in the
channels (T18 to T18c, 546,278 at best on the final views, against 517,362
for the old RTL on the same tree). The channels' 44 rows, capped by the
12 um width, give about 560 east-west tracks against about 1,000 nets at
their widest cut. The top's tree now leads each partition's clock pin from
the registers that it meets (T18c), which cut the hold buffers from
13,426 to 11,835. No top run after T16 has gone to detailed routing.
Figures below are the flow's own unless named otherwise; all rest on the
SRAMs' typical-only timing views and are estimates. Each figure is that
of the run and commit named beside it.

![routed partition](runs/qeq_partition_routed.png)

The routed partition (run P12), M1 to M6 without vias.

![routed top](runs/damselfly_qeq_routed.png)

The routed top (run T16, one detailed-route pass), M1 to M6 without vias;
the partitions show as their abstracts.

| target | limit | measured | source |
|---|---|---|---|
| iteration over a full matrix, reduction wait excluded | 3,300 cycles | 2,875 | bench workload run, RTL `ac7bf81` (as at `5f9a167`) |
| up leg, last partial to the north port | 6 cycles | 5 | `scripts/latency_legs.py`, RTL `ac7bf81` (as at `5f9a167`) |
| down leg, totals to α or β in use | 24 cycles | 20 (22 for μ) | `scripts/latency_legs.py`, RTL `ac7bf81` (as at `5f9a167`) |
| partition placed timing at SS, 5% OCV, 35 ps | WNS ≥ −56 ps | −1.4 ps, TNS −1.4 ps | run P10, RTL `ea477b5`, flow `e97a786` |
| top placed timing at SS | WNS ≥ −56 ps | −1.5 ps, TNS −1.5 ps | run T18, RTL and flow `ac7bf81` |
| partition after the clock tree, SS setup and FF hold | 0 | +3.4 ps setup, +0.7 ps hold | run P13, flow `e867a24` |
| partition global route | no overflow | 0 overflow; setup −9.8 ps, hold −17.5 ps after the last reroute (P11); setup −90.9 ps, hold −0.3 ps (P13) | runs P11 (flow `74279a2`) and P13 (flow `e867a24`) |
| partition detailed route | 0 violations | 10,964 after the router's three rip-up-all passes (P12); 30,639 after one pass in 21 minutes (P13) (open) | runs P12 (flow `9e4295b`) and P13 (flow `e867a24`) |
| top after the clock tree, SS setup and FF hold | 0 | T18c: +2.0 ps setup, −4.1 ps hold, 11,835 hold buffers, on P13's final views (open); T17: −12.8 ps setup, −31.5 ps hold, 9,516 hold buffers on its early views | runs T18c (flow `37168b4`) and T17 (flow `224253d`), `runs/top_clock_tree.rst` |
| top global route | no overflow | missed by three attempts: 526,949 (T16), 442,869 (T17, the best, early views), 546,278 (T18c, sums added, final views; 517,362 for the old RTL on that tree, T17c) after eight passes (open) | runs T16 to T18c, `runs/top_route.rst` |
| SRAM clock lead over the registers' mean arrival | about 40 ps | 18.9 to 43.6 ps in the partition (P13, as P10); 37.1 to 55.0 ps at the top, and partition pins within 26 ps of their targets (T16) | `4_cts_sram_clocks.txt` |
| partition utilization | 54% at the floorplan | 53.0% at the floorplan, 60.6% in the final layout | `scripts/targets.py`, runs P12 and P13 |
| channel width | at most 12 um | 11.88 um (c23, c12, c01) | `scripts/targets.py`, run T16 |
| SLVT share | at most 32% of cells | 1.8% partition (1,123 of 62,391, P13), 1.1% top (830 of 75,205, T16) | `scripts/targets.py`, runs P13 and T16 |
| partition size, synthesized | 75,000 (1.5 × 50,000) | 49,754 cells | `make partition-synth`, RTL `ea477b5` |
| top size, synthesized, buffers aside | 45,000 (1.5 × 30,000) | 48,740 (open; 50,728 at `5f9a167`) | signoff size check on T18's synthesis, RTL `ac7bf81` |
| coverage, lines and branches | 90% | 98.9% and 98.3% | signoff coverage in CI, RTL `ac7bf81` |
| partition coverage, lines and branches | 90% | 99.0% and 98.3% | signoff coverage of `qeq_partition` in CI |
| mutants caught, all and control | 85% and 70% | 96.7% (29 of 30) and 85% (17 of 20) | signoff mutants, RTL `ac7bf81` |
| partition sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN: open routing, drc, lvs, slack, electrical (each a pending row); 22 groups pass | `signoff run` at `e867a24`, run P13, 15.4 minutes on 9 cores, `runs/partition_signoff.rst` |
| partition signed-off timing | 0 | P12: setup −52.7 ps at SS (89 endpoints), hold −16.7 ps at FF (51 endpoints); P13: setup −156.8 ps at SS on output pt_data[6], −79.3 ps inside (110 endpoints), hold −7.3 ps at FF (40 endpoints) | `signoff run`, runs P12 and P13 |
| partition power and IR drop | as specified | 57.6 mW; IR drop passes (estimate, SRAM powers as specified) | `signoff run`, runs P12 and P13 |
| scan shift through every chain, partition | all chains, no SRAM enabled | 8 of 8 chains, 1,249 to 1,250 cells each; no SRAM enabled in 1,450 shift cycles | `scripts/scan_shift.py`, runs P12 and P13 |
| four-state reset, partition | no control output unknown | 4 passed, 0 failed | `scripts/four_state_reset.py --netlist`, runs P12 and P13 |
| flat timing, both levels | 0, and each crossing path within its budget | setup −1,399.1 ps, hold −311.1 ps at SS and −291.3 ps at FF; setup over budget on 14 of 16 edges, hold on 8 (open) | `scripts/flat_timing.py` on T16's and P13's sign-off parasitics, `runs/top_signoff.rst` |
| top detailed route | 0 violations | 6,162,309 after one pass, final layout and GDS (open) | run T16, flow `36ff737`, `runs/top_route.rst` |
| top sign-off, both modes | SIGNOFF PASS | no verdict: both runs ran out of memory before drc and routing reported; fail lvs (tracing needs over 43.5 GB), electrical, clocks, ir; equiv and rtl on partition 3's scan_in pins and placement are 'tool:' rows; open slack, size, routing; 16 groups pass (open) | two `signoff run`s on run T16, `runs/top_signoff.rst` |
| top signed-off timing | 0 | setup −1,399 ps at SS (779 endpoints), hold −541 ps at SS and −441 ps at FF (open) | `signoff run`, run T16 |
| scan shift through every chain, top | all chains, no SRAM enabled | 8 of 8 chains, 6,397 to 6,402 cells each; none of the 35 SRAMs enabled in 6,602 shift cycles | `scripts/scan_shift.py`, run T16 |
| four-state reset, top | no control output unknown | 28 passed, 0 failed | `scripts/four_state_reset.py --netlist` on T16's and P13's final netlists |

Open items, each in `signoff/pending` where sign-off judges it:

- The partition's routing: the router's later passes, which rework only
  the areas around a violation, have not run (P12 stopped at 10,964
  violations after three passes, P13 at 30,639 after one, and P14, three
  passes on P13's global route in 1 hour 9 minutes on 14 threads, at
  12,363, without a final stage); the shorts are
  LVS's, and the DRC misses and signed-off timing follow from the same
  layout. Slew and capacitance are not repaired after the clock tree,
  because `repair_design` crashes on global-route parasitics (signal 11):
  170 pins are over the slew limit in P13.
- The top's routing, missed by three attempts (`runs/top_route.rst`):
  with M7 opened over the partitions (`route_ceiling_layer`) the global
  route still overflows in the channels, whose 44 rows (the 12 um cap) give
  about 560 east-west tracks against about 1,000 nets at the widest cut.
  Macro clocks on branches of their own (T16, 526,949), a shorter partition
  lead (T17, 442,869) and the partial sums added in the channels (T18c,
  546,278 on the final views, against 517,362 for the old RTL on the same
  tree) have not brought it near zero. T16's one detailed-route pass left
  6,162,309 violations, over 90% on M6, V6 and M7. What remains to try is
  fewer cells in the channels: logic moved into the caps or the
  partitions, and partition pins over the logic that they meet.
- The top's hold buffers: 11,835 in T18c. The partition's final views give
  its outputs 149 ps and its inputs 65 ps of hold from the pin at FF, and
  the pins' pad branches scale by 0.57 to 0.63 from SS to FF against the
  registers' 0.65 to 0.69, so one pin arrival seldom serves both corners;
  1,603 more serve the `reduce_in_data` ports (`runs/top_clock_tree.rst`).
- The top's sign-off (T16) ran out of memory twice before drc and
  routing reported: drc alone is about 20 core-hours there (356 windows of
  3 to 4 minutes and up to 9 GB each), and LVS, with the GDS merge fixed so
  that the partition is drawn as its own GDS, grew past 43.5 GB while
  tracing. Port skew (222 ps at SS against 56 ps) and IR drop (4.7%
  against 2%) fail besides the routing's consequences. Sign-off's placement
  check runs OpenROAD's `check_placement`, which stops with a range error
  on the top's fence regions, as it does in the flow; that row is pending
  as a tool fault, and `scripts/legal_placement.py` stands in (every placed
  cell on a row, on a site, without overlap: T16's 701,189 placed cells
  pass; it fails on a cell moved by a tenth of a site). The equivalence
  and RTL checks find partition 3's `scan_in` pins joined to the top's own
  scan segment, where the RTL joins them to the `scan_in` ports;
  `[[inserted]]` takes only ports, so those rows are 'tool:' rows, with
  `scripts/scan_shift.py` standing in.
- The top synthesizes to 48,740 logic cells (RTL `ac7bf81`) against the
  45,000 that the size check allows. The planned sizes in the specification
  follow the synthesized design (about 255,000 cells in all, against the
  first plan's 115,000).
- Three mutants survive that no test at the top's ports can reach: a
  partition's pending-command latch and two lane valid flags whose reset
  the pipeline empties anyway. A fourth, inside a divider's leading-zero
  count, has no test yet.
- The scan chains of partition 0 end at the top's `scan_out` port, so in
  functional mode the two 600 ps budgets leave the top's wire no time. The
  flat timing script judges those paths by flat slack alone.
- `make signoff` has not run end to end; its time is not yet known. On
  the present machine: partition synthesis to placement 5.4 minutes on 8
  threads, its clock tree 2.8, its global-route stage 55 minutes on 8, one
  detailed-route pass 21 minutes on 10 (26 GB), its final stage, GDS and
  three timing views 2.3 minutes, its `signoff run` 15.4 minutes on 9
  cores; top placement 5 minutes on 6, its clock tree 15 minutes on 6, its
  global-route stage 18 to 20 minutes on 5 to 6, one detailed-route pass
  2 hours 16 minutes on 14 threads (31.7 GB), its final stage and GDS under
  a minute, and the project's scan-shift run on it 5 minutes. The two levels
  detail-route one after the other, because of memory.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the row-state SRAM model |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | the testbench's vectors, generated by `model/make_cases.py` |
| `tests/unit/`, `tests/latency/`, `tests/four_state/` | divider unit test and the benches of the own checks |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages and OpenDB scripts |
| `scripts/` | the project's own checks and the CI script |
| `designs/`, `signoff/` | sign-off configuration for each level |
| `runs/` | runs table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Sign-off is the machine's `signoff` command, which the project
requires: only its SIGNOFF PASS counts as signed off.

## Building

    make partition-place      # synthesis to placement of qeq_partition
    make partition-route      # clock tree, global and detailed route
    make partition-final      # filler, final database and GDS
    make partition-abstract   # its LEF, and Liberty at SS, TT and FF, one session each
    make partition-abstract-early  # the same from its clock tree, on estimated wires
    make top-place            # the top on its strip
    make top-final            # the top through routing to GDS
    make pictures-final       # picture of the routed partition
    make check-floorplan      # floorplan and scan targets of the partition
    make early                # signoff --early on both placed levels
    make signoff              # both levels to GDS, signoff and the own checks

`NUM_CORES` (default 4) pins the thread count. A full partition placement
takes about 12 minutes on 4 cores, and the top's repair 15 to 20 minutes.

## Test command

    make ci

It runs the model's self-check, the divider's unit test, `signoff` on the
bench at both levels with coverage at both and mutants at the top, the
latency and four-state scripts, the partition's flow through global
placement with its checks, the floorplan check, and `signoff --early` on
both levels, and ends with a line of the form `N passed, N failed`.
