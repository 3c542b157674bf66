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

The design is not signed off. The RTL is frozen at `5f9a167`; the RTL, the
bench and the model agree bit for bit, and both levels meet the placement
timing target. Both levels were rebuilt from synthesis on a new machine in
runs P13 (partition, flow `e867a24`) and T14 to T17 (top, flows `e867a24` to
`224253d`).
The partition has a routed layout and a GDS, and `signoff run` has judged
it in both modes. Its best route stays P12 (three detailed-route passes,
10,964 violations, 313 LVS shorts, 755 DRC markers, signed-off setup
−52.7 ps and hold −16.7 ps at FF); P13, which feeds the top, stops after
one pass: 30,639 violations, 964 shorts, 1,276 DRC markers, setup −156.8 ps
on one output (−79.3 ps inside) and hold −7.3 ps at FF, 170 pins over the
slew limit (`runs/partition_signoff.rst`). Structure, equivalence, the RTL
check, power, IR drop, the grid, gate-level simulation, mutants and the
constraint checks pass on both, and the scan-shift and four-state runs pass
on P13's final netlist. The top's macros now take their clocks on branches
of their own from the root, which land every SRAM and partition clock pin
within 26 ps of its target (T16), but the channels still need about twice
their east-west tracks: its global route is handed on with 526,949 of
overflow. That route went through one detailed-route pass (2 hours 16
minutes on 14 threads) to a final layout and a GDS merged with P13's (run
T16): 6,162,309 router violations, over 90% of them on M6, V6 and M7, where
M7 alone crosses the partitions. `signoff run` on that layout, the top's first,
ran out of memory after 23.7 minutes, before drc and routing and before a
verdict: lvs, electrical, clocks, IR drop, structure, equivalence and the
RTL check fail, placement gives no verdict (a tool fault, pending as
'tool:'), and slack is open at −1,399 ps setup and
−541 ps hold at SS (`runs/top_signoff.rst`). Scan shift and the four-state
run pass on the top's final netlists. A shorter lead for the
partitions' clock pins (250 ps for 337, T17, flow `224253d`) then cut the
top's hold buffers from 13,326 to 9,516 and the global route's overflow to
442,869; that tree has not been routed yet. Figures below are the flow's own unless named otherwise;
all rest on the SRAMs' typical-only timing views and are estimates.

![routed partition](runs/qeq_partition_routed.png)

The routed partition (run P12), M1 to M6 without vias.

![routed top](runs/damselfly_qeq_routed.png)

The routed top (run T16, one detailed-route pass), M1 to M6 without vias;
the partitions show as their abstracts.

| target | limit | measured | source |
|---|---|---|---|
| iteration over a full matrix, reduction wait excluded | 3,300 cycles | 2,875 | bench workload run, RTL `5f9a167` |
| up leg, last partial to the north port | 6 cycles | 5 | `scripts/latency_legs.py`, RTL `5f9a167`, run at `096106f` |
| down leg, totals to α or β in use | 24 cycles | 20 (22 for μ) | `scripts/latency_legs.py`, RTL `5f9a167`, run at `096106f` |
| partition placed timing at SS, 5% OCV, 35 ps | WNS ≥ −56 ps | −1.4 ps, TNS −1.4 ps | run P10, RTL `ea477b5`, flow `e97a786` |
| top placed timing at SS | WNS ≥ −56 ps | −9.5 ps, TNS −46.8 ps | run T4, RTL `5f9a167`, flow `e97a786` |
| partition after the clock tree, SS setup and FF hold | 0 | +3.4 ps setup, +0.7 ps hold | run P13, flow `e867a24` |
| partition global route | no overflow | 0 overflow; setup −9.8 ps, hold −17.5 ps after the last reroute (P11); setup −90.9 ps, hold −0.3 ps (P13) | runs P11 (flow `74279a2`) and P13 (flow `e867a24`) |
| partition detailed route | 0 violations | 10,964 after the router's three rip-up-all passes (P12); 30,639 after one pass in 21 minutes (P13) (open) | runs P12 (flow `9e4295b`) and P13 (flow `e867a24`) |
| top after the clock tree, SS setup and FF hold | 0 | T16: +0.4 ps setup, −1.4 ps hold, 13,326 hold buffers; T17: −12.8 ps setup, −31.5 ps hold, 9,516 hold buffers (open) | runs T16 (flow `36ff737`) and T17 (flow `224253d`), `runs/top_clock_tree.rst` |
| top global route | no overflow | 526,949 (T16) and 442,869 (T17) after eight passes, handed on with the overflow (open) | runs T16 and T17, `runs/top_route.rst` |
| SRAM clock lead over the registers' mean arrival | about 40 ps | 18.9 to 43.6 ps in the partition (P13, as P10); 37.1 to 55.0 ps at the top, and partition pins within 26 ps of their targets (T16) | `4_cts_sram_clocks.txt` |
| partition utilization | 54% at the floorplan | 53.0% at the floorplan, 60.6% in the final layout | `scripts/targets.py`, runs P12 and P13 |
| channel width | at most 12 um | 11.88 um (c23, c12, c01) | `scripts/targets.py`, run T16 |
| SLVT share | at most 32% of cells | 1.8% partition (1,123 of 62,391, P13), 1.1% top (830 of 75,205, T16) | `scripts/targets.py`, runs P13 and T16 |
| partition size, synthesized | 75,000 (1.5 × 50,000) | 49,754 cells | `make partition-synth`, RTL `ea477b5` |
| top size, synthesized, buffers aside | 45,000 (1.5 × 30,000) | 50,736 (open) | `make top-synth`, RTL `5f9a167` |
| coverage, lines and branches | 90% | 98.9% and 98.3% | signoff coverage in CI, RTL `5f9a167` |
| partition coverage, lines and branches | 90% | 99.0% and 98.3% | signoff coverage of `qeq_partition` in CI |
| mutants caught, all and control | 85% and 70% | 96.7% (29 of 30) and 85% (17 of 20) | signoff mutants in CI, RTL `5f9a167` |
| partition sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN: open routing, drc, lvs, slack, electrical (each a pending row); 22 groups pass | `signoff run` at `e867a24`, run P13, 15.4 minutes on 9 cores, `runs/partition_signoff.rst` |
| partition signed-off timing | 0 | P12: setup −52.7 ps at SS (89 endpoints), hold −16.7 ps at FF (51 endpoints); P13: setup −156.8 ps at SS on output pt_data[6], −79.3 ps inside (110 endpoints), hold −7.3 ps at FF (40 endpoints) | `signoff run`, runs P12 and P13 |
| partition power and IR drop | as specified | 57.6 mW; IR drop passes (estimate, SRAM powers as specified) | `signoff run`, runs P12 and P13 |
| scan shift through every chain, partition | all chains, no SRAM enabled | 8 of 8 chains, 1,249 to 1,250 cells each; no SRAM enabled in 1,450 shift cycles | `scripts/scan_shift.py`, runs P12 and P13 |
| four-state reset, partition | no control output unknown | 4 passed, 0 failed | `scripts/four_state_reset.py --netlist`, runs P12 and P13 |
| flat timing, both levels | 0, and each crossing path within its budget | estimate only, on T9's tree and P12's partition: setup −54.5 ps, hold −114.0 ps at SS and −167.4 ps at FF; 10 of 16 edges fail hold at SS; not yet run on T16's sign-off parasitics (open) | `scripts/flat_timing.py`, placement parasitics, `runs/partition_signoff.rst` |
| top detailed route | 0 violations | 6,162,309 after one pass, final layout and GDS (open) | run T16, flow `36ff737`, `runs/top_route.rst` |
| top sign-off, both modes | SIGNOFF PASS | no verdict: the run ran out of memory before drc and routing; fail lvs, electrical, clocks, ir, structure, equiv, rtl; no verdict from placement (tool fault; the project's own legality check passes); open slack, size; 15 groups pass (open) | `signoff run` on run T16, `runs/top_signoff.rst` |
| top signed-off timing | 0 | setup −1,399 ps at SS (779 endpoints), hold −541 ps at SS and −441 ps at FF (open) | `signoff run`, run T16 |
| scan shift through every chain, top | all chains, no SRAM enabled | 8 of 8 chains, 6,397 to 6,402 cells each; none of the 35 SRAMs enabled in 6,602 shift cycles | `scripts/scan_shift.py`, run T16 |
| four-state reset, top | no control output unknown | 28 passed, 0 failed | `scripts/four_state_reset.py --netlist` on T16's and P13's final netlists |

Open items, each in `signoff/pending` where sign-off judges it:

- The partition's routing: the router's later passes, which rework only
  the areas around a violation, have not run (P12 stopped at 10,964
  violations after three passes, P13 at 30,639 after one); the shorts are
  LVS's, and the DRC misses and signed-off timing follow from the same
  layout. Slew and capacitance are not repaired after the clock tree,
  because `repair_design` crashes on global-route parasitics (signal 11):
  170 pins are over the slew limit in P13.
- The top's routing: with M7 opened over the partitions (`route_ceiling_layer`)
  the global route still overflows (526,949 in T16), in the channels, where
  the channel logic, its hold buffers and the buses need about twice the 560
  east-west tracks. T16's one detailed-route pass left 6,162,309
  violations, over 90% on M6, V6 and M7 (`runs/top_route.rst`).
- The top's hold buffers: 13,326 in T16, half of them on paths from the
  partitions' outputs. The taps now land (branches of their own from the
  root, T16), but the register tree's arrival scales by 0.67 from SS to FF,
  the partition's tree by 0.57 and a pad chain by 0.56, so a partition
  placed for SS launches 57 to 89 ps early at FF. A shorter top tree and
  branches whose delay is wire, and partition pins placed over the logic
  they meet, are the next steps (`runs/top_clock_tree.rst`,
  `runs/top_route.rst`).
- The top's sign-off (T16) ran out of memory before drc and routing; port
  skew (222 ps at SS against 56 ps) and IR drop (4.7% against 2%) fail
  besides the routing's consequences. Sign-off's placement check runs
  OpenROAD's `check_placement`, which stops
  with a range error on the top's fence regions, as it does in the flow; that
  row is pending as a tool fault, and `scripts/legal_placement.py` stands
  in (every placed cell on a row, on a site, without overlap: T16's 701,189
  placed cells pass; it fails on a cell moved by a tenth of a site). LVS finds the partition's GDS drawn unlike its abstract and traces
  nothing; the structure check finds pair_data[63:45] unread, which the
  interface specification reserves (now allowed, not yet re-run); and the
  equivalence check finds partition 3's `scan_in` pins joined after
  synthesis, which the configuration does not yet declare.
- The top synthesizes to 50,736 logic cells against the 45,000 that the
  size check allows. The planned sizes in the specification follow the
  synthesized design (about 255,000 cells in all, against the first plan's
  115,000).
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
