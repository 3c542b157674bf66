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

The partition is signed off: `signoff run` in both modes gives SIGNOFF
PASS on run P20v (`runs/partition_signoff.rst`). P20v is P20e's routed
database (flow of `e213d8a`, rebuilt from synthesis on a new machine, the
timing ECO stage routing the block again to no router violation) through
the threshold-swap stage of `1190ff4`. P20e had missed setup by 15.1 ps at
SS on 9 paths to the `rv_data` port registers, because the ECO stage's
second route drew their last wire longer than the routes it had repaired
on. LVT and SLVT cells share one footprint, so the new stage moves cells to
SLVT on the final wires, with placement and routing untouched: 30 cells,
setup +10.0 ps at SS and hold +1.5 ps at FF at sign-off
(`runs/partition_eco.rst`). The scan-shift, four-state and target
scripts pass on its final netlist.

The top is run T22 (flow of `552249f`, with P20v as its partition), which is not
signed off (`runs/top_route.rst`, `runs/top_signoff.rst`). Its global
route has no overflow since T20, where the global-route stage began to
give the partitions a copy of their master without the M6 obstruction
while the router runs (the router had counted M7 over them at half its
tracks). T22 adds three changes. The north cap is 61.56 um tall instead of
46.44 um, since its logic east of the FIFO banks had filled its rows at
about 70% of the area and held two thirds of T20's routing markers. The
global-route stage repairs again, each round followed by a full global
route, since the incremental route after T20's hold buffers had stopped
with GRT-0232. The threshold-swap stage repairs setup on the final wires,
speeds up the partitions' clock branches for hold at their inputs, and
slows data stages for hold. Four detailed-route passes leave 654
violations (T20 after two: 9,075), and sign-off finds 646 markers and 435
shorts, no open net. On the partition's views as the flow had written
them, sign-off read setup met at every corner and hold −52.9 ps at SS and
−77.5 ps at FF (T20: −60.5 ps and −128 ps). Those views, however, came from
a timing session without wires, which left the partition's inputs about
107 ps short of their real hold requirement; written again with the
extraction read back (`007eb02`), they give setup −77.5 ps and hold
−170.3 ps at SS and −144.6 ps at FF, near flat timing's −120.0, −191.2
and −154.3 ps. The top's tree, its partition lead and its repairs were set
on the wire-less views and have to be set again. The
static drop is 2.36% and 2.11% against 2.0% at two spots of clock-tree
buffers (T20: 1.49% and 1.86%), and port skew is 90.4 ps. The four-state
reset run on T20's final netlist had failed (12 of 28) on a zero-delay race
in the simulation, not in the netlist: the cell models now give registers
a 10 ps clock-to-output delay, and T22 with P20v passes 28 of 28.
The earlier attempts on the top's routing, each on a traced cause, had
missed: the macros' clocks on branches of their own (T16, 526,949 of
overflow), a shorter partition lead (T17, 442,869), the partial sums added
in the channels (T18c, 546,278) and the pins in bands (T19c, 128,124). The
top's supply has an M8 and M9 mesh at a 5 um pitch, added in the final
stage. Figures below are the flow's own unless named otherwise; all rest
on the SRAMs' typical-only timing views and are estimates. Each figure is
that of the run and commit named beside it.

![routed partition](runs/qeq_partition_routed.png)

The routed partition (run P20e), M1 to M6 without vias.

![routed top](runs/damselfly_qeq_routed.png)

The routed top (run T22, four detailed-route passes), M1 to M6 without
vias; the partitions show as their abstracts.

| target | limit | measured | source |
|---|---|---|---|
| iteration over a full matrix, reduction wait excluded | 3,300 cycles | 2,875 | bench workload run, RTL `ac7bf81` (as at `5f9a167`) |
| up leg, last partial to the north port | 6 cycles | 5 | `scripts/latency_legs.py`, RTL `ac7bf81` (as at `5f9a167`) |
| down leg, totals to α or β in use | 24 cycles | 20 (22 for μ) | `scripts/latency_legs.py`, RTL `ac7bf81` (as at `5f9a167`) |
| partition placed timing at SS, 5% OCV, 35 ps | WNS ≥ −56 ps | −1.4 ps, TNS −1.4 ps | run P10, RTL `ea477b5`, flow `e97a786` |
| top placed timing at SS | WNS ≥ −56 ps | +1.1 ps, TNS 0 (T22, north cap 61.56 um); −3.1 ps, TNS −5.2 ps (T20); −31.5 ps (T19c) | runs T22 (flow `979b595`), T20 (flow `963bfd7`) and T19c (flow `1b39dd1`) |
| partition after the clock tree, SS setup and FF hold | 0 | +3.3 ps setup, +2.7 ps hold, 7,444 hold buffers (P20, as P19); +0.6 ps, +0.8 ps (P18) | runs P20 (flow `6e0e32d`), P19 (flow `1b39dd1`) and P18 (flow `3b3ab3e`) |
| partition global route | no overflow | 0 overflow; setup −1.4 ps, hold +0.2 ps (P20, as P19); setup −4.9 ps, hold −4.3 ps (P18) | runs P20 (flow `6e0e32d`) and P18 (flow `3b3ab3e`) |
| partition detailed route | 0 violations | 0 after the ECO stage's eight passes (P20e: 16,870, 2,533, 1,461, 83, 25, 24, 24, 0; 2 hours 12 minutes on 8 threads); 1,370 after three (P19e) | runs P20e (flow `e213d8a`) and P19e (flow `1b39dd1`), `runs/partition_route.rst` |
| top after the clock tree, SS setup and FF hold | 0 | T22: +3.2 ps setup, −9.7 ps hold on P20e's final views; T20: +2.0 ps, −68.7 ps on P20's early views; T18c: +2.0 ps, −4.1 ps | runs T22 (flow `979b595`), T20 (flow `963bfd7`), T18c (flow `37168b4`), `runs/top_route.rst` |
| top global route | no overflow | 0 before repair, 21 after the repair's last full global route (T22; setup +0.5 ps, hold −21.3 ps on its routes); 0 on T20, with the partitions' M6 obstruction released while the router runs (138,955 without); missed by four attempts before: 526,949 (T16), 442,869 (T17), 546,278 (T18c), 128,124 (T19c) | runs T22 (flow `979b595`), T20 (flow `fd1038f`), `runs/top_route.rst` |
| SRAM clock lead over the registers' mean arrival | about 40 ps | 28.1 to 57.9 ps in the partition (P20, as P19); 28.2 to 49.3 ps at the top, partition pins 78.3 to 123.1 ps ahead of their registers against a 115 ps lead (T20) | `4_cts_sram_clocks.txt`, runs P20 and T20 |
| partition utilization | 54% at the floorplan | 53.0% at the floorplan, 60.5% in the final layout | `scripts/targets.py`, run P20e |
| channel width | at most 12 um | 11.88 um (c23, c12, c01) | `scripts/targets.py`, run T22 |
| SLVT share | at most 32% of cells | 1.8% partition (1,169 of 65,280, P20v), 1.2% top (901 of 72,113, T22) | `scripts/targets.py`, runs P20v and T22 |
| partition size, synthesized | 75,000 (1.5 × 50,000) | 49,754 cells | `make partition-synth`, RTL `ea477b5` |
| top size, synthesized, buffers aside | 45,000 (1.5 × 30,000) | 48,740 (open; 50,728 at `5f9a167`) | signoff size check on T18's synthesis, RTL `ac7bf81` |
| coverage, lines and branches | 90% | 98.9% and 98.3% | signoff coverage in CI, RTL `ac7bf81` |
| partition coverage, lines and branches | 90% | 99.0% and 98.3% | signoff coverage of `qeq_partition` in CI |
| mutants caught, all and control | 85% and 70% | 100% (30 of 30, one more equivalent) and 85% (17 of 20) | signoff mutants, RTL `ac7bf81`, bench of `b8c7e1c` |
| partition sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 27 groups pass (P20v); P20e: SIGNOFF OPEN on slack | `signoff run --record`, run P20v, 33 minutes on 6 cores, `runs/partition_signoff.rst` |
| partition signed-off timing | 0 | P20v: setup +10.0 ps at SS, hold +1.5 ps at FF; P20e: setup −15.1 ps at SS (9 endpoints, to the `rv_data` port registers), hold +2.7 ps | `signoff run`, runs P20v and P20e |
| partition power and IR drop | as specified, 1.0% drop | 57.5 mW; 0.65% VDD, 0.58% VSS (estimate, SRAM powers as specified) | `signoff run`, runs P20e and P20v |
| scan shift through every chain, partition | all chains, no SRAM enabled | 8 of 8 chains, 1,249 to 1,250 cells each; no SRAM enabled in 1,450 shift cycles | `scripts/scan_shift.py`, run P20v |
| four-state reset, partition | no control output unknown | 4 passed, 0 failed | `scripts/four_state_reset.py --netlist`, run P20v |
| flat timing, both levels | 0, and each crossing path within its budget | setup −120.0 ps, hold −191.2 ps at SS and −154.3 ps at FF; setup over budget on 4 of 16 edges, hold on 8 at SS and 11 at FF (open; T20 with P20e: −286.1 ps, −166.5 ps, −138.5 ps) | `scripts/flat_timing.py` on T22's and P20v's sign-off parasitics, `runs/top_signoff.rst` |
| top detailed route | 0 violations | 654 after four passes in 91 minutes on 7 threads (20,674, 5,559, 5,156, 654; T22); T21 on T20's floorplan: 2,430; T20 after two: 9,075 (open) | runs T22 and T21 (flow `9ac0d57`), T20 (flow `3b45668`), `runs/top_route.rst` |
| top sign-off, both modes | SIGNOFF PASS | no verdict: the layout, timing and logic groups only; SIGNOFF FAIL on ir, open slack (hold), routing (646 markers, 435 shorts, no open), electrical, clocks (port skew 90.4 ps, one clock pin at 113 ps slew), size; equiv, rtl and placement are 'tool:' rows; drc and lvs not run (memory and time) (open) | `signoff run --only layout,timing,logic` on run T22, `runs/top_signoff.rst` |
| top signed-off timing | 0 | T22 on the partition's views with wires (`007eb02`): setup −77.5 ps at SS (63 endpoints), hold −170.3 ps at SS (1,038), −155.4 ps at TT, −144.6 ps at FF (2,155) (open); on the earlier wire-less views: setup met, hold −52.9 ps and −77.5 ps; T20: setup −107 ps, hold −60.5 ps and −128 ps | `signoff run --only timing` and `--only layout,timing,logic`, runs T22 and T20, `runs/top_signoff.rst` |
| top static IR drop | 2.0% per rail (the top's share of 3%) | 2.36% VDD and 2.11% VSS, 21 cells over at two spots of clock-tree buffers (T22, open); 1.49% and 1.86% (T20) (estimate: SRAM powers as specified) | `signoff run` on runs T22 and T20, `runs/top_signoff.rst` |
| scan shift through every chain, top | all chains, no SRAM enabled | 8 of 8 chains, 6,308 to 6,313 cells each; none of the 35 SRAMs enabled in 6,513 shift cycles | `scripts/scan_shift.py`, run T22 |
| four-state reset, top | no control output unknown | 28 passed, 0 failed on T22's and P20v's final netlists, and on T20's final, clock-tree and placed netlists, with 10 ps clock-to-output on the register models; with zero-delay registers T20 failed 12 (a simulation race behind the clock tree) | `scripts/four_state_reset.py --netlist` of `f9066d7`, runs T22 and T20 |

Open items, each in `signoff/pending` where sign-off judges it:

- The top's routing (`runs/top_route.rst`): four detailed-route passes on
  T22 leave 654 violations; sign-off finds 646 markers and 435 shorts and no
  open net. Most shorts are M3 signal wires against the VDD pads of the
  M2-to-M7 via stacks in the two caps. The next steps are more router
  passes, or the ECO stage's passes after the third, which on the
  partition took the last violations away.
- The top's timing: setup −77.5 ps and hold −170.3 ps at SS, −144.6 ps
  at FF, on the partition's views with wires. The views that the top's
  tree, lead and repairs used had been written without wires, and asked
  80.6 ps of hold at `sc_data[63]` where the wired partition needs
  204.0 ps, so the lead of 115 ps has to be tuned again on the new views
  and the tree rebuilt. Besides, on routed wires the top's register tree
  arrives 68 ps earlier than its placement estimate while the partitions'
  branches do not. The views carry no derate (about 20 ps on a partition's
  input hold) nor the clock pin's slew (about 10 ps), which only flat
  timing covers.
- The top's static drop (2.36% and 2.11% against 2.0%) at two spots of
  the clock tree's long-wire buffers, one in the south cap under partition
  3 and one in channel c12, and its slew misses (3,499 pins at SS, the worst
  on the scan_en tree), which the top does not repair on its routed wires.
  Port skew is 90.4 ps against 55.6 ps (74 of 1,005 port registers over)
  and one clock pin in c23 has 113 ps of slew.
- The top's sign-off ran the layout, timing and logic groups only: drc
  alone is about 20 core-hours at the top (356 windows of 3 to 4 minutes
  and up to 9 GB each), and LVS on T16, with the partitions drawn in, grew
  past 43.5 GB while tracing on this 47 GB machine.
  Sign-off's placement check runs OpenROAD's `check_placement`,
  which stops with a range error on the top's fence regions, as it does in
  the flow (without the regions, on a scratch copy, it runs clean); that
  row is pending as a tool fault, and `scripts/legal_placement.py` stands
  in (every placed cell on a row, on a site, without overlap: T22's
  821,710 placed cells pass; it fails on a cell moved by a tenth of a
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
- Run T24 (flow of `8319435`: partition lead 210 ps on the wired views,
  slew rounds on the scan_en tree, hold margin 15 ps, six route passes)
  routed to 418 violations and reads, in the flow's own threshold-swap
  stage, setup −31.0 ps and hold −107.0 ps at SS and −133.6 ps at FF; it
  has not been signed off, and the figures in the table are still T22's
  (`runs/top_clock_tree.rst`).
- `make signoff` from a clean checkout of `eedc7e1` (6 threads) built the
  partition from synthesis to its three timing views in 4 hours 49
  minutes (synthesis to global route 23 minutes, detailed route 100, the
  ECO stage 2 hours 41 minutes, threshold swap, final stage and views 5)
  and was then in the top's stages when the session's runs ended; its
  full time is not yet known. On
  the present machine: the partition from synthesis to its three timing
  views 3 hours 57 minutes on 8 threads (P20: synthesis, floorplan and
  placement 5 minutes, tree 3, global route 12, three detailed-route
  passes 74, the ECO stage 2 hours 18 minutes with a peak of 28 GB), the
  threshold-swap stage 4 minutes, its `signoff run` 18 to 33 minutes on 6
  cores; the top's floorplan and placement 6 minutes, its tree 21 and its
  global route with repair about 47 on 7 threads, four detailed-route
  passes 91 minutes (T22, 19.4 GB), the threshold-swap stage about 15
  minutes, its final stage and GDS under 2 minutes, its layout, timing and
  logic groups of sign-off about 25 minutes on 4 cores, and the project's
  scan-shift run on it 4 minutes.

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
