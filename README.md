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
bit for bit, the latency legs are unchanged, the sign-off mutant check
catches 30 of 30 and 17 of 20, and both levels meet the placement timing
target.

The partition's layout is run P19e (flow of `1b39dd1`): the partition
built again with its channel-facing pins in bands across its width, through
the timing ECO stage. The clock-tree stage moves each leaf buffer beside
its loads and splits a leaf whose loads straddle an SRAM (P18), and the ECO
stage (`flow/eco.tcl`) repairs slew, setup and hold on the routed
extraction and routes the block again, here in three passes to 1,370
violations (P18e: 1,721). Its `signoff run` (both modes, 25 minutes on 6
cores, own `--out`) passes 22 groups, clock slew among them, and fails
slack by a few picoseconds on the paths to the moved port registers (setup
−4.3 ps at SS on 4 endpoints, hold −0.7 ps at FF on 3). It leaves open
routing (998 markers, 112 shorts), drc (57 markers), lvs (58 shorts) and
electrical (5 slew misses, worst 0.3542 ns), each a pending row
(`runs/partition_signoff.rst`, `runs/partition_route.rst`). The scan-shift,
four-state and target scripts pass on its final netlist.

The top's channels fit their nets since the partition's pins lie in bands
(the fourth attempt on the top's routing, `runs/top_route.rst`). Every
channel-facing pin group had stood between x = 82.5 and 155.2 um, while the
stage logic behind them needs about 150 um of channel, so the channels'
busiest cuts carried 1,978 to 2,504 nets against about 475 tracks (T18c).
With the bands, and fences that give a logic cell to the fence that its
fan-out cone reaches, the busiest cuts carry 232 to 371 nets, and the
global route's overflow fell from 546,278 to 128,124 (T19c), most of it M7
over the partitions, where the global router counts 3 tracks a gcell edge
against 8.9. T19c (flow of `1b39dd1`) is the frozen RTL's first routed top: one detailed-route
pass in 43 minutes (20.3 GB) left 286,094 violations, against T16's
6,162,309. Its sign-off of the layout, timing and logic groups (own
`--out`; drc and lvs left out for memory and time) reads setup −881 ps and
hold −248 ps at SS, both worst in the history unit, whose logic the west
of the south cap now crowds (`runs/top_signoff.rst`). The earlier three
attempts, each on a traced cause, had missed: the macros' clocks on
branches of their own (T16, 526,949), a shorter partition lead (T17,
442,869) and the partial sums added in the channels (T18c, 546,278). The
top's supply has an M8 and M9 mesh at a 5 um pitch, added in the final
stage; T19c's static drop is 2.28% (VDD) and 2.33% (VSS) against the top's
2.0%. Figures below are the flow's own unless named otherwise; all rest on
the SRAMs' typical-only timing views and are estimates. Each figure is that
of the run and commit named beside it.

![routed partition](runs/qeq_partition_routed.png)

The routed partition (run P19e), M1 to M6 without vias.

![routed top](runs/damselfly_qeq_routed.png)

The routed top (run T19c, one detailed-route pass), M1 to M6 without vias;
the partitions show as their abstracts.

| target | limit | measured | source |
|---|---|---|---|
| iteration over a full matrix, reduction wait excluded | 3,300 cycles | 2,875 | bench workload run, RTL `ac7bf81` (as at `5f9a167`) |
| up leg, last partial to the north port | 6 cycles | 5 | `scripts/latency_legs.py`, RTL `ac7bf81` (as at `5f9a167`) |
| down leg, totals to α or β in use | 24 cycles | 20 (22 for μ) | `scripts/latency_legs.py`, RTL `ac7bf81` (as at `5f9a167`) |
| partition placed timing at SS, 5% OCV, 35 ps | WNS ≥ −56 ps | −1.4 ps, TNS −1.4 ps | run P10, RTL `ea477b5`, flow `e97a786` |
| top placed timing at SS | WNS ≥ −56 ps | −31.5 ps, TNS −901.3 ps (T19c, pins in bands); −1.5 ps (T18) | runs T19c (flow `1b39dd1`) and T18 (RTL and flow `ac7bf81`) |
| partition after the clock tree, SS setup and FF hold | 0 | +3.3 ps setup, +2.7 ps hold, 7,444 hold buffers (P19); +0.6 ps, +0.8 ps (P18) | runs P19 (flow `1b39dd1`) and P18 (flow `3b3ab3e`) |
| partition global route | no overflow | 0 overflow; setup −1.4 ps, hold +0.2 ps (P19); setup −4.9 ps, hold −4.3 ps (P18) | runs P19 (flow `1b39dd1`) and P18 (flow `3b3ab3e`) |
| partition detailed route | 0 violations | 1,370 after the ECO stage's three passes (P19e); 1,244 after its own three (P19); 1,721 after the ECO stage's three passes in 69 minutes on 7 threads (P18e); 1,827 after three (P18); 2,985 after three (P15b); 10,964 after three (P12), 12,363 after three on P13's placement (P14) (open) | runs P19 and P19e (flow `1b39dd1`), P18 (flow `3b3ab3e`), P15b (flow `2d5b488`), P12 (flow `9e4295b`), P14 |
| top after the clock tree, SS setup and FF hold | 0 | T19c: −91.8 ps setup (the history unit), −26.5 ps hold (scan hops), 13,759 hold buffers, on P18's final views (open); T18c: +2.0 ps setup, −4.1 ps hold, 11,835 hold buffers, on P13's final views; T17: −12.8 ps setup, −31.5 ps hold, 9,516 hold buffers on its early views | runs T19c (flow `1b39dd1`), T18c (flow `37168b4`) and T17 (flow `224253d`), `runs/top_clock_tree.rst`, `runs/top_route.rst` |
| top global route | no overflow | 128,124 with the partition's pins in bands (T19c, the fourth attempt; channels' busiest cuts 232 to 371 nets against about 475 tracks, the rest M7 over the partitions as the router counts it); missed by three attempts before: 526,949 (T16), 442,869 (T17), 546,278 (T18c), each after eight passes (open) | runs T16 to T19c, `runs/top_route.rst` |
| SRAM clock lead over the registers' mean arrival | about 40 ps | 28.1 to 57.9 ps in the partition (P19; 20.1 to 47.5 ps in P18); 33.1 to 48.8 ps at the top, partition pins 91.4 to 122.9 ps ahead of their registers against a 115 ps lead (T19c) | `4_cts_sram_clocks.txt` |
| partition utilization | 54% at the floorplan | 53.0% at the floorplan, 60.1% in the final layout | `scripts/targets.py`, run P19e |
| channel width | at most 12 um | 11.88 um (c23, c12, c01) | `scripts/targets.py`, run T19c |
| SLVT share | at most 32% of cells | 1.8% partition (1,129 of 63,193, P19e), 1.1% top (781 of 71,299, T19c) | `scripts/targets.py`, runs P19e and T19c |
| partition size, synthesized | 75,000 (1.5 × 50,000) | 49,754 cells | `make partition-synth`, RTL `ea477b5` |
| top size, synthesized, buffers aside | 45,000 (1.5 × 30,000) | 48,740 (open; 50,728 at `5f9a167`) | signoff size check on T18's synthesis, RTL `ac7bf81` |
| coverage, lines and branches | 90% | 98.9% and 98.3% | signoff coverage in CI, RTL `ac7bf81` |
| partition coverage, lines and branches | 90% | 99.0% and 98.3% | signoff coverage of `qeq_partition` in CI |
| mutants caught, all and control | 85% and 70% | 100% (30 of 30, one more equivalent) and 85% (17 of 20) | signoff mutants, RTL `ac7bf81`, bench of `b8c7e1c` |
| partition sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL on slack (a pending row); open routing, drc, lvs, electrical (each a pending row); 22 groups pass, clock slew among them | `signoff run --record`, run P19e, 25 minutes on 6 cores, `runs/partition_signoff.rst` |
| partition signed-off timing | 0 | P19e: setup −4.3 ps at SS (4 endpoints), hold −0.7 ps at FF (3) (open); P18e, pins centred: met at every corner, setup +7.6 ps at SS, hold +3.2 ps at FF | `signoff run`, runs P19e and P18e |
| partition power and IR drop | as specified | 57.5 mW; IR drop passes (estimate, SRAM powers as specified) | `signoff run`, run P19e |
| scan shift through every chain, partition | all chains, no SRAM enabled | 8 of 8 chains, 1,249 to 1,250 cells each; no SRAM enabled in 1,450 shift cycles | `scripts/scan_shift.py`, run P19e |
| four-state reset, partition | no control output unknown | 4 passed, 0 failed | `scripts/four_state_reset.py --netlist`, run P19e |
| flat timing, both levels | 0, and each crossing path within its budget | setup −881.4 ps, hold −247.8 ps at SS and −187.5 ps at FF; setup over budget on 6 of 16 edges, hold on 8 at SS and 12 at FF (open; T16 with P13: −1,399.1 ps, 14 edges over) | `scripts/flat_timing.py` on T19c's and P19e's sign-off parasitics, `runs/top_signoff.rst` |
| top detailed route | 0 violations | 286,094 after one pass in 43 minutes, final layout and GDS (open); T16: 6,162,309 | run T19c, flow `1b39dd1`; run T16, flow `36ff737`; `runs/top_route.rst` |
| top sign-off, both modes | SIGNOFF PASS | no verdict: the layout, timing and logic groups only (SIGNOFF PARTIAL), 10 of them pass; open slack, routing, electrical, clocks, ir, size; equiv, rtl and placement are 'tool:' rows; drc and lvs not run (memory and time; lvs grew past 43.5 GB on T16) (open) | `signoff run --only layout,timing,logic` on run T19c, `runs/top_signoff.rst` |
| top signed-off timing | 0 | setup −881 ps at SS (671 endpoints), hold −248 ps at SS and −188 ps at FF (open); T16: −1,399 ps, −541 ps and −441 ps | `signoff run`, runs T19c and T16 |
| top static IR drop | 2.0% per rail (the top's share of 3%) | 2.28% VDD and 2.33% VSS with the M8 and M9 mesh at 5 um (T19c); T16: 2.30% and 2.07% with it, 4.69% and 4.49% without (open, estimate: SRAM powers as specified) | `signoff run` on run T19c, `runs/top_signoff.rst` |
| scan shift through every chain, top | all chains, no SRAM enabled | 8 of 8 chains, 6,308 to 6,313 cells each; none of the 35 SRAMs enabled in 6,513 shift cycles | `scripts/scan_shift.py`, run T19c |
| four-state reset, top | no control output unknown | 28 passed, 0 failed | `scripts/four_state_reset.py --netlist` on T19c's and P19e's final netlists |

Open items, each in `signoff/pending` where sign-off judges it:

- The partition's timing and routing: with the pins in bands, the paths
  to the moved `rv_*` and `db_*` port registers miss sign-off by 4.3 ps of
  setup and 0.7 ps of hold (P19e), after the ECO stage had repaired them to
  0.0 ps and +5.0 ps on its own extraction; the ECO has no setup margin.
  The ECO's three route passes leave 1,370 violations; the router's later
  passes, which rework only the areas around a violation, have not run.
  Its 58 shorts are LVS's, and the 57 DRC markers follow from the same
  layout. Five pins remain over the slew limit (worst 0.3542 ns). The ECO
  routes the whole block again, since the router could not start from the
  routed wires (run E15).
- The top's routing (`runs/top_route.rst`): with the pins in bands the
  channels fit their nets, and T19c's global route is left with 128,124 of
  overflow, mostly M7 over the partitions, where the global router counts
  3 tracks a gcell edge against 8.9. Its one committed detailed-route pass
  leaves 286,094 violations (27,786 shorts in sign-off's routing check);
  two more passes on the same global route (T19d, not signed off) take
  them to 75,313 and 72,526 in 45 and 37 minutes. The load has
  moved into the south cap, whose west third now holds the link, the
  broadcast unit and the history under the bands and the link pins; the
  history unit's read path there misses setup by 881 ps and its SRAM's
  outputs hold by 248 ps (both at SS), and the top's flow repairs nothing
  after the tree. The next step is to spread the south cap.
- The top's sign-off on T19c ran the layout, timing and logic groups
  only: drc alone is about 20 core-hours at the top (356 windows of 3 to 4
  minutes and up to 9 GB each), and LVS on T16, with the partitions drawn
  in, grew past 43.5 GB while tracing on this 47 GB machine. Port skew
  (194 ps at SS against 56 ps), slew (4,118 pins, from the unfinished
  route) and IR drop (2.28% and 2.33% against 2%, with the mesh) fail
  besides. Sign-off's placement check runs OpenROAD's `check_placement`,
  which stops with a range error on the top's fence regions, as it does in
  the flow (without the regions, on a scratch copy, it runs clean); that
  row is pending as a tool fault, and `scripts/legal_placement.py` stands
  in (every placed cell on a row, on a site, without overlap: T19c's
  721,647 placed cells pass; it fails on a cell moved by a tenth of a
  site). The equivalence and RTL checks find partition 3's `scan_in` pins
  joined to the top's own scan segment, where the RTL joins them to the
  `scan_in` ports; `[[inserted]]` takes only ports, so those rows are
  'tool:' rows, with `scripts/scan_shift.py` standing in.
- The top synthesizes to 48,740 logic cells (RTL `ac7bf81`) against the
  45,000 that the size check allows. The planned sizes in the specification
  follow the synthesized design (about 255,000 cells in all, against the
  first plan's 115,000).
- Three mutants of the control draw survive that no test at the top's
  ports can reach: a partition's pending-command latch and two lane valid
  flags whose reset the pipeline empties anyway. A fourth, inside the t
  divider's leading-zero count, is now caught by the small divisors that
  `test=divide_zero` ends with.
- The scan chains of partition 0 end at the top's `scan_out` port, so in
  functional mode the two 600 ps budgets leave the top's wire no time. The
  flat timing script judges those paths by flat slack alone.
- `make signoff` has not run end to end; its time is not yet known. On
  the present machine: the partition from floorplan to its three timing
  views 2 hours 52 minutes on 8 threads (P19: placement 5 minutes, tree and
  global route about 30, three detailed-route passes about 55, the ECO
  stage about 75 with a peak of 28 GB), its `signoff run` 25 minutes on 6
  cores; the top's placement 6 to 10 minutes, its tree 26 to 39 minutes
  and its global route 18 to 20 minutes on 5 to 6 threads, one
  detailed-route pass 43 minutes on 7 (T19c, 20.3 GB), its final stage and
  GDS under 2 minutes, its layout, timing and logic groups of sign-off 30
  minutes on 4 cores, and the project's scan-shift run on it 6 minutes.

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
    make partition-eco        # timing repair on the routed extraction, routed again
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
