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

The design is not signed off. The RTL is frozen at `ac7bf81`, with two
changes after the freeze. At `5f9a167` the channels add the partial sums in
bytes as they pass, for the top's routing (reason and figures in the commit
and `runs/top_route.rst`). At `3ace290` the sequencer keeps a stray total
that arrives after the status flit has been formed for the next step's
status; before it, the bench run `test=stray_total` failed (`d9c2e32`),
since such a total showed in neither status flit. The RTL, the bench and the
model agree bit for bit, the latency legs are unchanged, and at `3ace290`
the sign-off function checks pass: the bench's twelve runs, coverage of
99.1% of lines and 98.4% of branches, and the mutant check catching 30 of
30 and 17 of 20.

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
scripts pass on its final netlist. Run P21 rebuilt the partition from
synthesis on another new machine with the flow of `65e5361`, 8 threads,
in 4 hours 15 minutes to its views, and came out as P20v did: the ECO
stage's route at 0 violations, 30 threshold swaps, setup +10.0 ps at SS
and hold +1.5 ps at FF at sign-off, 65,280 cells with 1,169 in SLVT. Its
sign-off (RTL and bench of `3ace290`) passed every group but drc and lvs,
which found no GDS because the stream step had not run; run again on the
streamed GDS, lvs (7 of 7) and drc pass, so every group of its sign-off has passed, though in two runs. The scan-shift (8 of 8 chains),
four-state (4 of 4) and target scripts pass on P21. Run P22 rebuilt
the partition from synthesis again, on the present machine with the flow
of `90378c5`, 8 threads, in 3 hours 42 minutes to its views and GDS. Its
`signoff run` in both modes gives SIGNOFF PASS in one run (28 groups
pass, setup +11.2 ps at SS, hold +3.2 ps at FF, 22 minutes on 7 cores),
and the scan-shift, four-state and target scripts pass on it
(`runs/partition_signoff.rst`). It differs from P21 in its routes and
threshold swaps (27, 5 undone; 1,200 of 65,214 cells in SLVT).

The top's synthesis gates every bank of four or more flip-flops that share
a load enable and have no reset over it (102 gates over 8,305 of the
10,502 flip-flops, test enable on `scan_en`, since `dc70bbd`), and its scan
chains run through the partitions first and then the top's own
flip-flops. It synthesizes to 36,047 cells, and sign-off's size check
passes. The clock-tree stage balances the register groups that the
gates create, orders each chain's own segment along the built tree, and
repairs hold with 5 ps of margin, 15 ps at the partitions' inputs.

The top is not signed off. Its present layout is run T32 (RTL `3ace290`,
flow of `90378c5` with the ECO route of `97328ca`, on P22's views):
global route with no overflow, the ECO stage's repair on the routed
extraction, and its route of every net, taken after the fifth of six
passes at 317 router violations (`runs/top_eco.rst`). On the routes drawn
again, setup read −53.1 ps at SS and hold −32.3 ps at FF; the threshold-swap
stage brought setup to +5.2 ps and left hold at −32.3 ps (461 endpoints
under its 5 ps target) and 1,324 pins over the slew limit at SS. On T32's
final netlist sign-off's logic group passes: size, structure, crossings,
and the equivalence and RTL checks with 6 of 6 items each (`scan_en` at 0).
Its function group's gatesim check passes 24 of 24 (the bench's twelve
runs on the synthesized and on the final netlist), and the scan-shift
script passes 8 of 8 chains on the final database. The timing group
passes but for slack and slew: setup +5.1 ps at SS, hold −20.9 ps at SS,
−28.6 ps at TT and −30.8 ps at FF (366 endpoints), 1,404 pins over the
slew limit at SS; the clocks check passes (port skew 36.0 ps at SS
against 55.6 ps). The static drop passes (1.90% VDD, 1.56% VSS), and lvs
finds 29 shorts, not yet located against the router's violations.
The router left 317 violations, 273 of them in the north cap under the
`reduce_in` and `reduce_out` pins; sign-off's routing check finds 295
markers, 253 of them in the north cap, and drc has not run on T32.
Flat timing across both levels reads setup −72.6 ps at SS on paths that
stay inside one level (every crossing path meets its setup budget, the
miss not yet traced) and hold −32.3 ps and −30.8 ps, with hold over
budget on 3 of 16 crossing edges at each corner. The four-state reset
simulation passes 28 of 28 and the target scripts pass on T32.
The ECO's route takes about 3 hours 50 minutes on 15 threads for its
first five passes, most of it in the three that rip up every net; a last
ECO on the routed database for hold and slew has not been written yet.
Figures below are the flow's own unless named otherwise; all rest on the
SRAMs' typical-only timing views and are estimates. Each figure is that of
the run and commit named beside it.

![routed partition](runs/qeq_partition_routed.png)

The routed partition (run P20e), M1 to M6 without vias.

![routed top](runs/damselfly_qeq_routed.png)

The routed top (run T32, its final layout), M1 to M6 without vias; the
partitions show as their abstracts.

| target | limit | measured | source |
|---|---|---|---|
| iteration over a full matrix, reduction wait excluded | 3,300 cycles | 2,875 | bench workload run in sign-off, RTL `3ace290` (as at `ac7bf81`) |
| up leg, last partial to the north port | 6 cycles | 5 | `scripts/latency_legs.py`, RTL `3ace290` (as at `ac7bf81`) |
| down leg, totals to α or β in use | 24 cycles | 20 (22 for μ) | `scripts/latency_legs.py`, RTL `3ace290` (as at `ac7bf81`) |
| partition placed timing at SS, 5% OCV, 35 ps | WNS ≥ −56 ps | −1.4 ps, TNS −1.4 ps | run P10, RTL `ea477b5`, flow `e97a786` |
| top placed timing at SS | WNS ≥ −56 ps | T28: +0.8 ps (clock gates, RTL `3ace290`); +1.1 ps, TNS 0 (T22, north cap 61.56 um); −3.1 ps, TNS −5.2 ps (T20); −31.5 ps (T19c) | runs T28 (flow `01f4b0d`), T22 (flow `979b595`), T20 (flow `963bfd7`) and T19c (flow `1b39dd1`) |
| partition after the clock tree, SS setup and FF hold | 0 | +3.3 ps setup, +2.7 ps hold, 7,444 hold buffers (P20, as P19); +0.6 ps, +0.8 ps (P18) | runs P20 (flow `6e0e32d`), P19 (flow `1b39dd1`) and P18 (flow `3b3ab3e`) |
| partition global route | no overflow | 0 overflow; setup −1.4 ps, hold +0.2 ps (P20, as P19); setup −4.9 ps, hold −4.3 ps (P18) | runs P20 (flow `6e0e32d`) and P18 (flow `3b3ab3e`) |
| partition detailed route | 0 violations | 0 after the ECO stage's eight passes (P20e: 16,870, 2,533, 1,461, 83, 25, 24, 24, 0; 2 hours 12 minutes on 8 threads); 1,370 after three (P19e) | runs P20e (flow `e213d8a`) and P19e (flow `1b39dd1`), `runs/partition_route.rst` |
| top after the clock tree, SS setup and FF hold | 0 | T28: +1.4 ps setup, −49.7 ps hold on two scan inputs (clock gates as plain leaves); T25: +2.7 ps setup, −20.7 ps hold (strong clock buffers padded); T24: +1.9 ps, +8.9 ps; T22: +3.2 ps, −9.7 ps on P20e's final views; T18c: +2.0 ps, −4.1 ps | runs T28 (flow `01f4b0d`), T25 (flow `0194e6b`), T24 (flow `8319435`), T22 (flow `979b595`), T18c (flow `37168b4`), `runs/top_eco.rst` |
| top global route | no overflow | T28: 0 before and after the repair (setup +0.4 ps and hold −32.8 ps at FF on the final routes; hold −81.0 ps on 1,607 endpoints before 902 hold buffers); T24: 0 before repair, 18 after the repair's last full global route (setup +0.2 ps, hold −20.8 ps on its routes); T25, with the tree's rule kept on its root and the partitions' branches: 3 and 13; T22: 0 and 21; 0 since T20, with the partitions' M6 obstruction released while the router runs (138,955 without); missed by four attempts before: 526,949 (T16), 442,869 (T17), 546,278 (T18c), 128,124 (T19c) | runs T28 (flow `01f4b0d`), T24 (flow `8319435`), T25 (flow `0194e6b`), T22 (flow `979b595`), T20 (flow `fd1038f`), `runs/top_route.rst` |
| SRAM clock lead over the registers' mean arrival | about 40 ps | 28.1 to 57.9 ps in the partition (P20, as P19); 28.2 to 49.3 ps at the top, partition pins 78.3 to 123.1 ps ahead of their registers against a 115 ps lead (T20) | `4_cts_sram_clocks.txt`, runs P20 and T20 |
| partition utilization | 54% at the floorplan | 53.0% at the floorplan, 60.5% in the final layout | `scripts/targets.py`, run P20e |
| channel width | at most 12 um | 11.88 um (c23, c12, c01) | `scripts/targets.py`, run T32 |
| SLVT share | at most 32% of cells | 1.8% partition (1,200 of 65,214, P22), 4.5% top (2,706 of 60,185, T32) | `scripts/targets.py`, runs P22 and T32 |
| partition size, synthesized | 75,000 (1.5 × 50,000) | 49,754 cells | `make partition-synth`, RTL `ea477b5` |
| top size, synthesized, buffers aside | 45,000 (1.5 × 30,000) | 36,047 cells, check passes (48,740 at `ac7bf81` without clock gates) | signoff size check on T28's synthesis, RTL `3ace290`, flow `dc70bbd` |
| coverage, lines and branches | 90% | 99.1% and 98.4% | signoff coverage, RTL `3ace290` |
| partition coverage, lines and branches | 90% | 99.0% and 98.3% | signoff coverage of `qeq_partition` in CI |
| mutants caught, all and control | 85% and 70% | 100% (30 of 30, one more equivalent) and 85% (17 of 20) | signoff mutants, RTL and bench of `3ace290` (as at `ac7bf81` with the bench of `b8c7e1c`) |
| partition sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 groups pass (P22, one run); SIGNOFF PASS, 27 groups pass (P20v); P21, rebuilt: every group passes over two runs (drc and lvs once the GDS was streamed); P20e: SIGNOFF OPEN on slack | `signoff run`, run P22, 22 minutes on 7 cores; `signoff run --record`, run P20v, 33 minutes on 6 cores; `runs/partition_signoff.rst` |
| partition signed-off timing | 0 | P22: setup +11.2 ps at SS, hold +3.2 ps at FF; P20v: setup +10.0 ps at SS, hold +1.5 ps at FF; P20e: setup −15.1 ps at SS (9 endpoints, to the `rv_data` port registers), hold +2.7 ps | `signoff run`, runs P22, P20v and P20e |
| partition power and IR drop | as specified, 1.0% drop | 57.5 mW; 0.65% VDD, 0.58% VSS (estimate, SRAM powers as specified) | `signoff run`, runs P20e and P20v |
| scan shift through every chain, partition | all chains, no SRAM enabled | 8 of 8 chains, 1,249 to 1,250 cells each; no SRAM enabled in 1,450 shift cycles | `scripts/scan_shift.py`, run P20v |
| four-state reset, partition | no control output unknown | 4 passed, 0 failed | `scripts/four_state_reset.py --netlist`, run P20v |
| flat timing, both levels | 0, and each crossing path within its budget | T32 with P22: setup −72.6 ps at SS (TNS −6,166.0 ps; every crossing edge within its setup budget), hold −32.3 ps at SS and −30.8 ps at FF; crossing paths over budget for hold on 3 of 16 edges at SS (partition 0's north and south inputs, partition 2's south inputs) and 3 at FF (partition 0's north and south inputs, partition 3's south outputs into the broadcast FIFO, −16.8 ps) (open); T27: setup −3.9 ps, hold −1.6 ps and −21.7 ps | `scripts/flat_timing.py` on T32's and P22's sign-off parasitics, `runs/top_eco.rst` |
| top detailed route | 0 violations | T32: 317 after the fifth of the ECO route's six passes (21,027, 5,173, 3,768, 471, 317; 3 hours 52 minutes on 15 threads), taken there; its detailed-route stage 19,596 and 4,509 after two passes; T27: 64 after the ECO route's six (open) | run T32 (flow `90378c5`, ECO route of `97328ca`), T27 (flow `f291940`, ECO of `e81054a`), `runs/top_eco.rst` |
| top sign-off, both modes | SIGNOFF PASS | no verdict on T32; group by group, each with its own `--out`: logic passes (size, structure, crossings, equiv 6 of 6, rtl 6 of 6), gatesim 24 of 24, corners, parasitics, sdc, constrained, exceptions and clocks pass (port skew 36.0 ps at SS against 55.6 ps, clock-pin slew 30.3 ps at TT), grid, macros, power and ir pass; open on slack (hold), electrical (slew), routing (295 markers, 253 in the north cap), lvs (29 shorts) and placement's legal item (tool); drc, the function group's bench, coverage and mutants, and the project group not run on T32 | `signoff run --only logic`, `gatesim`, `timing`, `layout` and `lvs` on run T32, `runs/top_eco.rst` |
| top signed-off timing | 0 | T32: setup +5.1 ps at SS; hold −20.9 ps at SS (46 endpoints), −28.6 ps at TT (127), −30.8 ps at FF (366) (open); T27: setup −1.1 ps, hold −1.6, −15.0 and −21.7 ps | `signoff run --only timing`, runs T32 and T27, `runs/top_eco.rst` |
| top static IR drop | 2.0% per rail (the top's share of 3%) | T32: 1.90% VDD, 1.56% VSS (passes; estimate: SRAM powers as specified); T27: 1.99% and 1.53% | `signoff run --only layout`, runs T32 and T27, `runs/top_eco.rst` |
| scan shift through every chain, top | all chains, no SRAM enabled | 8 of 8 chains, 6,309 to 6,314 cells each; none of the 35 SRAMs enabled in 6,514 shift cycles | `scripts/scan_shift.py`, run T32's final database |
| four-state reset, top | no control output unknown | 28 passed, 0 failed on T32's and P22's final netlists (10 ps clock-to-output on the register models; with zero-delay registers T20 failed 12, a simulation race behind the clock tree) | `scripts/four_state_reset.py --netlist`, run T32 |

Open items, each in `signoff/pending` where sign-off judges it:

- The top's sign-off on T32's final layout ran group by group, each with
  its own `--out` (logic, function's gatesim, layout, timing, lvs); the
  whole run in one, the function group's bench, coverage and mutant
  checks on the final database, and the drc deck have not run on T32.
  drc passed every item on T27.
- The top's hold (`runs/top_eco.rst`): on T32, −20.9 ps at SS (46
  endpoints), −28.6 ps at TT (127) and −30.8 ps at FF (366); setup passes
  (+5.1 ps at SS). The ECO stage met hold by its own estimate, and its
  route of every net, drawn again after the repair, took it to −32.3 ps
  at FF, which threshold swaps cannot mend. A last ECO on the routed
  database, with buffers placed and routed in place, is the next step.
- Slew: 1,404 pins over the limit at SS on T32 (T27: 1,718): the ECO
  repairs slew on its extraction (186 pins left by its estimate) and its
  route drawn again breaks it; the threshold-swap stage moves 449 drivers
  to SLVT.
- Routing: T32's ECO route was taken after the fifth of its six passes with
  317 router violations (273 in the north cap, 23 in the south cap), and
  lvs finds 29 shorts, among them VDD to VSS through two signal nets;
  sign-off's routing check finds 295 markers, 108 of them shorts, 253 in
  the north cap (T27, after six passes: 72 markers, 12 lvs shorts). LVS traces the
  partitions to their pins only, P22's passing run standing for their
  insides. The sixth pass, and more repair passes on the north cap, are
  the next step for routing.
- Sign-off's placement check runs OpenROAD's `check_placement` for its
  legal item, which stops with a range error on the top's fence regions,
  as it does in the flow (without the regions, on a scratch copy, it runs
  clean; on T32's final database with sign-off 1.6d it stops the same
  way); that item alone is pending as a tool fault, and the check's own
  placed, inside and taps items pass on T32's final database.
  `scripts/legal_placement.py` stands in for the legal item: every
  instance is placed, and every cell stands on a row, on a site, without
  overlap (T32's final database passes, 848,842 placed cells; it fails on an instance marked
  unplaced and on a cell moved by a tenth of a site). It leaves padding,
  edge spacing, rail alignment and fence membership unchecked.
- The planned sizes in the specification follow the synthesized design
  (about 235,000 cells in all, against the first plan's 115,000).
- Three mutants of the control draw survive that no test at the top's
  ports can reach: a partition's pending-command latch and two lane valid
  flags whose reset the pipeline empties anyway. A fourth, inside the t
  divider's leading-zero count, is now caught by the small divisors that
  `test=divide_zero` ends with.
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
  scan-shift run on it 4 minutes. On the machine of P22 and T32, side by
  side (8 and 7 threads): the partition 3 hours 42 minutes to its views
  and GDS, its `signoff run` 22 minutes on 7 cores; the top's synthesis
  under a minute, floorplan and placement 7 minutes, tree 24, global
  route with repair 32, two detailed-route passes 3 hours 52 minutes, and
  the ECO stage's repair 15 minutes on 14 threads, its route of every
  net 3 hours 52 minutes for five passes on 15 threads, the threshold-swap
  stage 8 minutes, the final stage and GDS 1, and sign-off's groups run
  side by side 3 to 40 minutes each (lvs 11, timing 18, layout 40).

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
