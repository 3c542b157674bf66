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

Since `dc70bbd` the top's synthesis gates every bank of four or more
flip-flops that share a load enable and have no reset over it (102 gates
over 8,305 of the 10,502 flip-flops, test enable on `scan_en`), and the
top's scan chains run through the partitions first and then the top's own
flip-flops. The top then synthesizes to 36,047 cells, and sign-off's size
check passes (48,740 before, against 45,000). Sign-off's equivalence and RTL
checks pass on T28's placed netlist (6 of 6 items each, with `scan_en` at
0), where they had flagged the rewired `scan_in` pins of partition 3 on
every earlier layout; the final netlist has not been checked yet.

Run T31 (RTL `3ace290`, flow of `90378c5`, on P21's final views) laid
out the top to global routing with no overflow, routed it in the
detailed-route stage's two passes and ran the ECO stage, which by its own
estimate left setup +1.2 ps and hold +5.0 ps (`runs/top_clock_tree.rst`,
`runs/top_route.rst`, `runs/top_eco.rst`). On the ECO's netlist, before
its route, sign-off's equivalence and RTL checks pass 6 of 6 items each
(`scan_en` at 0), the scan-shift script passes 8 of 8 chains and the
four-state simulation 28 of 28. The ECO's route of every net was stopped
in its fourth pass when the machine's runs ended, so T31 has no final
layout. Run T32 laid out the top again from synthesis with the same RTL
and flow on a new machine, on P22's views: no overflow at global route,
19,596 and 4,509 violations after the detailed route's two passes, and an
ECO stage that by its own estimate left setup +6.6 ps and hold +5.0 ps.
On T32's ECO netlist, before its route, sign-off's equivalence and RTL
checks pass 6 of 6 items each, its gatesim check (the bench's twelve runs
on the synthesized and on this netlist) 24 of 24, the scan-shift
script 8 of 8 chains and the four-state simulation 28 of 28. The ECO's route, the threshold-swap and final
stages and the final netlist's checks have not run on T32, so the final
netlist of the present design has had none of sign-off's checks. The
clock tree stage balances the register groups that the top's clock
gates create: each gate's registers, or an ungated leaf's, short of the
registers' 90th percentile arrival get buffers ahead of them (group means
865.9 to 899.3 ps at SS on T31, against 579 to 894 ps on T28). Each scan
chain's own segment is then ordered along the built tree, and hold is
repaired with 5 ps of margin, 15 ps at the partitions' inputs. T31 reached
global route with 10,126 hold buffers (T28: 31,575, whose crowding in the
south cap held most of T28's routing violations), setup −3.2 ps on one
endpoint and hold −11.3 ps at FF, and the scan shift check passes on a
netlist written from its tree. The figures of T27 below are those of the
last routed top, with the RTL of `ac7bf81`, no clock gates at the top and
the earlier scan order; they describe that layout, not the present design.

T27, not signed off (`runs/top_eco.rst`),
ran the top from the floorplan with the flow of `f291940`: the top
grid's M2-to-M7 via stacks two cuts across instead of seven (233 of
T25e's 306 routing markers were M3 shorts against their pads), the
tree's rule on the whole clock trunk (`c6d0c11`; on T25e's wires the
trunk nets outside the rule carried 75 to 86% of their capacitance as
coupling), and the supply mesh that leaves out any strap beside the
grid's (`5cb3f61`). Its ECO, threshold-swap and final stages are those
of `e81054a`, whose threshold-swap stage measures the port registers
against the mean clock arrival of all registers, as the SDC's library
and sign-off do. The ECO stage measures each macro's clock pin on the
extracted wires and moves its pads, repairs slew, setup and hold on
those wires, and routes every net again (`f6ab861`). Signed off in part
(layout, timing and logic groups, and drc on their own), T27 reads setup
−1.1 ps at SS on 3 endpoints, hold −1.6 ps at SS, −15.0 ps at TT and
−21.7 ps at FF (T25p: +3.7, −31.1, −47.1 and −55.0 ps), 1,718 pins over
the slew limit at SS (T25p: 1,803), port skew 85.8 ps (T25p: 90.6 ps)
and 3 clock pins over the 60 ps clock slew limit at TT; the static drop
passes, and the layout check passes all four of its items (T25f: 4 M4
markers at the north cap's routing shorts). The ECO's second detailed
route ended at 64 router violations (T25e: 312).
Keeping the unchanged nets' wires in the ECO (T24i) failed: the router,
started from them, found 505,718 violations a tenth of the way into its
first pass.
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

The routed top (run T27, after the ECO stage's six detailed-route
passes), M1 to M6 without vias; the partitions show as their abstracts.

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
| channel width | at most 12 um | 11.88 um (c23, c12, c01) | `scripts/targets.py`, run T27 |
| SLVT share | at most 32% of cells | 1.8% partition (1,169 of 65,280, P20v), 3.7% top (3,139 of 85,047, T27; 5.2% on T25p) | `scripts/targets.py`, runs P20v, T27 and T25p |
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
| flat timing, both levels | 0, and each crossing path within its budget | T27: setup −3.9 ps, hold −1.6 ps at SS and −21.7 ps at FF; crossing paths over budget on 5 of 16 edges for setup at SS (the north outputs of partitions 0 to 2 with 83 to 136 paths, one path each on partition 1's south outputs and partition 3's north inputs), partition 0's south inputs for hold at SS and its north and south inputs at FF (open); T25p: −37.0 ps, −31.1 ps, −55.0 ps; T24: −68.5 ps, −122.1 ps, −136.7 ps | `scripts/flat_timing.py` on T27's, T25p's and P20v's sign-off parasitics, `runs/top_eco.rst` |
| top detailed route | 0 violations | T31: 19,845 and 4,490 after the detailed-route stage's two passes, the ECO's route 19,988, 4,673 and 4,046 after three of its six, stopped (T28: 33,079 and 13,599; T27: 21,923 and 4,656 after two); T27: 64 after the ECO stage's six passes (1 hour 50 minutes on 14 threads; 112 after the detailed-route stage's six); T25e: 312; T26 (seven-cut stacks): 506 before its ECO; T24: 418 (open) | runs T31 (flow `90378c5`), T28 (flow `01f4b0d`), T27 (flow `f291940`, ECO of `e81054a`), T25e (`f6ab861`), T26 (`c6d0c11`), T24 (`8319435`), `runs/top_eco.rst` |
| top sign-off, both modes | SIGNOFF PASS | no verdict: the layout, timing and logic groups (T27: SIGNOFF PARTIAL, 11 groups pass; open on slack, routing (72 markers), electrical (slew), clocks (port skew 85.8 ps, clock-pin slew on 3 pins), size; equiv, rtl and placement are 'tool:' rows), drc (T27: every item passes) and lvs (T27: 12 shorts at routing markers), each run on its own (open) | `signoff run --only layout,timing,logic -j 8` on run T27 (60 minutes beside drc and lvs), `--only drc -j 5` (52 minutes), `--only lvs -j 2` (588 s), `runs/top_eco.rst` |
| top signed-off timing | 0 | T27: setup −1.1 ps at SS (3 endpoints), hold −1.6 ps at SS (1), −15.0 ps at TT (16), −21.7 ps at FF (83) (open); T25p: setup met (+3.7 ps), hold −31.1 ps, −47.1 ps, −55.0 ps; T24: setup met, hold −102.3 ps, −115.0 ps, −126.5 ps | `signoff run --only layout,timing,logic`, runs T27, T25p and T24, `runs/top_eco.rst` |
| top static IR drop | 2.0% per rail (the top's share of 3%) | T27: 1.99% VDD at tap_pad_17 in the north cap (passes, 0.007 points under), 1.53% VSS at sram_clkbuf_3; T25p: 1.46% VDD at wire6525, 1.53% VSS at gain3540; T24e: 2.40% and 2.56%, beside rows of the tree's long-wire buffers side by side in the south cap (estimate: SRAM powers as specified) | `signoff run` on runs T27, T25p and T24e, `runs/top_eco.rst` |
| scan shift through every chain, top | all chains, no SRAM enabled | 8 of 8 chains, 6,308 to 6,313 cells each; none of the 35 SRAMs enabled in 6,513 shift cycles | `scripts/scan_shift.py`, run T27 (as on T25p, T25s, T25e and T24e) |
| four-state reset, top | no control output unknown | 28 passed, 0 failed on T27's and P20v's final netlists, as on T25p's, T25e's, T24e's and T22's, and on T20's final, clock-tree and placed netlists, with 10 ps clock-to-output on the register models; with zero-delay registers T20 failed 12 (a simulation race behind the clock tree) | `scripts/four_state_reset.py --netlist` of `f9066d7`, runs T27, T25p, T25e, T24e, T22 and T20 |

Open items, each in `signoff/pending` where sign-off judges it:

- The top's layout with the present RTL and flow has no final database:
  T31's ECO route was stopped (19,988, 4,673 and 4,046 violations after
  three of six passes), and T32 has reached the end of its ECO stage's
  repair, whose route (about three to four hours on 14 threads) has not
  run. The final netlist's equivalence, RTL and gate-level simulation
  checks, and the rest of the top's sign-off, have not run on the present
  design; they pass on T32's ECO netlist before its route.
  Every figure of the top's timing, routing, slew, port skew and LVS
  below is T27's.
- The top's timing (`runs/top_eco.rst`): on T27, setup −1.1 ps at SS on
  3 endpoints (the reduction unit's carries into its `reduce_out`
  registers) and hold −1.6 ps at SS, −15.0 ps at TT and −21.7 ps at FF (83
  endpoints; the worst are scan inputs of the broadcast FIFO). Flat
  timing reads setup −3.9 ps, with the north outputs of partitions 0 to 2
  over their budget. The ECO's own estimates after its repair read setup
  +5.4 ps and hold +15.0 ps, and the routes drawn again from no wires
  moved them to −131.2 ps and −28.2 ps before the threshold-swap stage
  (T25e: −151.4 ps and −60.9 ps); the ruled trunk halved that loss of
  hold. A last ECO on the routed database for the few misses left is the
  next step.
- Slew: 1,718 pins over at SS on T27 (T25p: 1,803): the ECO repairs slew
  on its extraction and the new routes break it again; the threshold-swap
  stage moves the drivers to SLVT, and most of the rest are already SLVT.
- Port skew: 85.8 ps against 55.6 ps on T27 (120 of 1,004 port registers
  over; T25p 90.6 ps, 278 over). Sign-off counts it from the mean clock
  arrival of all 10,501 registers, which the port registers follow by
  26 ps on average (T25p); threshold swaps of their clock buffers move
  them 10 to 15 ps. Three attempts have missed it: threshold swaps near
  the leaves (T25p), the whole trunk under the tree's rule (T26, T27), and
  swaps measured against sign-off's mean (`e81054a`, T27). Three clock
  pins read 149.4 ps of slew at TT against 60 ps on T27's wires (passed
  on T25p): one leaf buffer at the die's west edge in channel c01 drives a
  register in c12, 180 um to the south, over 234 um of wire.
- The top's sign-off ran the layout, timing and logic groups, drc (every
  item passes) and lvs on T27, each on its own (`--only`), not the whole
  run in one. Its routing check finds 72 markers (T25e: 306): 28 in the
  north cap under the `reduce_in` and `reduce_out` pins, 43 on M6 and M7
  at the partitions' edges and over them, most between the tree's ruled
  nets and a neighbour or a supply strap, and 1 in the south cap.
  LVS traces the partitions to their pins only, P20v's passing run
  standing for their insides: wires, cells, wells, devices, ports and
  opens pass, and its 12 shorts (T25e: 4) all sit at routing markers, one
  of them joining VDD and VSS through a signal net and a clock net shorted
  to supply shapes.
  Sign-off's placement check runs OpenROAD's `check_placement` for its
  legal item, which stops with a range error on the top's fence regions,
  as it does in the flow (without the regions, on a scratch copy, it runs
  clean; tried again with sign-off 1.6d on T32's placed database, it
  stops the same way); that item alone is pending as a tool fault, and
  the check's own placed, inside and taps items pass on T28's and T32's
  placed databases.
  `scripts/legal_placement.py` stands in for the legal item: every
  instance is placed, and every cell stands on a row, on a site, without
  overlap (T28's and T32's placed databases pass; it fails on an instance marked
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
  the ECO stage's repair 15 minutes on 14 threads.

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
