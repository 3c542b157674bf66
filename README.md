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
timing target. The partition has a routed layout and a GDS (run P12), and
`signoff run` has judged it in both modes: it fails. Its detailed routing
stopped after the router's three rip-up-all passes, at 10,964 violations,
and those leave 313 shorts for LVS and 755 DRC markers; signed-off setup is
−52.7 ps and hold −16.7 ps at FF, and 159 pins are over the slew limit.
Structure, equivalence, the RTL check, power, IR drop, the grid, gate-level
simulation, mutants and the constraint checks pass on it
(`runs/partition_signoff.rst`). The scan-shift and four-state runs pass on
its final netlist. The top has its clock tree (T9 stays the best of T9 to
T12) but no global route without overflow: the global router had blocked M7,
the only layer over the partitions, and with that fixed the channels still
need about twice their east-west tracks. The global-route stage now hands
the top's routes on with that overflow (509,138 in run T13, flow
`701e248`), so that the top can go on to a detailed route, a GDS and
sign-off with every violation in view; that run has not gone past global
route. So the top has no layout, no GDS and no sign-off run; flat timing has run only as an estimate, on T9's
clock-tree database. Figures below are the flow's own unless named
otherwise; all rest on the SRAMs' typical-only timing views and are
estimates.

![routed partition](runs/qeq_partition_routed.png)

The routed partition (run P12), M1 to M6 without vias.

| target | limit | measured | source |
|---|---|---|---|
| iteration over a full matrix, reduction wait excluded | 3,300 cycles | 2,875 | bench workload run, RTL `5f9a167` |
| up leg, last partial to the north port | 6 cycles | 5 | `scripts/latency_legs.py`, RTL `5f9a167`, run at `096106f` |
| down leg, totals to α or β in use | 24 cycles | 20 (22 for μ) | `scripts/latency_legs.py`, RTL `5f9a167`, run at `096106f` |
| partition placed timing at SS, 5% OCV, 35 ps | WNS ≥ −56 ps | −1.4 ps, TNS −1.4 ps | run P10, RTL `ea477b5`, flow `e97a786` |
| top placed timing at SS | WNS ≥ −56 ps | −9.5 ps, TNS −46.8 ps | run T4, RTL `5f9a167`, flow `e97a786` |
| partition after the clock tree, SS setup and FF hold | 0 | +3.3 ps setup, −2.7 ps hold | run P10, flow `e97a786` |
| partition global route | no overflow | 0 overflow; setup −9.8 ps, hold −17.5 ps after the last reroute | run P11, flow `74279a2` |
| partition detailed route | 0 violations | 10,964 after the router's three rip-up-all passes (open) | run P12, flow `9e4295b` |
| top after the clock tree, SS setup and FF hold | 0 | −4.3 ps setup, +3.0 ps hold | run T9, flow `74279a2` |
| top global route | no overflow | 509,138 after eight passes, handed on with its overflow (open) | run T13 on T9's tree, flow `701e248`, `runs/top_route.rst` |
| SRAM clock lead over the registers' mean arrival | about 40 ps | 18.9 to 43.6 ps in the partition (P10); 17 to 48 ps late at the top (T9), no better in T10 to T12 (open) | `4_cts_sram_clocks.txt` |
| partition utilization | 54% at the floorplan | 53.0% at the floorplan, 60.6% in the final layout | `scripts/targets.py`, run P12 |
| channel width | at most 12 um | 11.88 um | `scripts/targets.py`, run T4 |
| SLVT share | at most 32% of cells | 1.7% partition (1,085 of 62,211, P12), 0.5% top (T4) | `scripts/targets.py`, runs P12 and T4 |
| partition size, synthesized | 75,000 (1.5 × 50,000) | 49,754 cells | `make partition-synth`, RTL `ea477b5` |
| top size, synthesized, buffers aside | 45,000 (1.5 × 30,000) | 50,736 (open) | `make top-synth`, RTL `5f9a167` |
| coverage, lines and branches | 90% | 98.9% and 98.3% | signoff coverage in CI, RTL `5f9a167` |
| partition coverage, lines and branches | 90% | 99.0% and 98.3% | signoff coverage of `qeq_partition` in CI |
| mutants caught, all and control | 85% and 70% | 96.7% (29 of 30) and 85% (17 of 20) | signoff mutants in CI, RTL `5f9a167` |
| partition sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: failed drc, lvs, electrical; open routing, slack; 22 groups pass | `signoff run` at `f5b5db3`, run P12, `runs/partition_signoff.rst` |
| partition signed-off timing | 0 | setup −52.7 ps at SS (89 endpoints), hold −16.7 ps at FF (51 endpoints) | `signoff run`, run P12 |
| partition power and IR drop | as specified | 57.6 mW; IR drop passes (estimate, SRAM powers as specified) | `signoff run`, run P12 |
| scan shift through every chain, partition | all chains, no SRAM enabled | 8 of 8 chains, 1,249 to 1,250 cells each; no SRAM enabled in 1,450 shift cycles | `scripts/scan_shift.py`, run P12 |
| four-state reset, partition | no control output unknown | 4 passed, 0 failed | `scripts/four_state_reset.py --netlist`, run P12 |
| flat timing, both levels | 0, and each crossing path within its budget | estimate only: setup −54.5 ps, hold −114.0 ps at SS and −167.4 ps at FF; 10 of 16 edges fail hold at SS (open) | `scripts/flat_timing.py` on T9's tree and P12's final partition, placement parasitics, `runs/partition_signoff.rst` |
| top layout, sign-off, scan shift and four-state on the top's final netlist | as specified | not run: no routed top (open) | |

Open items, each in `signoff/pending` where sign-off judges it:

- The partition's routing: the router's later passes, which rework only
  the areas around a violation, have not run on P12's 10,964 violations;
  its shorts are LVS's 313, and its DRC misses and signed-off timing follow
  from the same layout. Slew and capacitance are not repaired after the
  clock tree, because `repair_design` crashes on global-route parasitics
  (signal 11): 159 pins are over the slew limit.
- The top's routing: with M7 opened over the partitions (`route_ceiling_layer`)
  the global route still overflows (509,138 in T13), in the channels, where the channel
  logic, about 1,600 to 2,200 hold buffers each and the buses need about
  twice the 560 east-west tracks. Taps that bring the partitions' clock pins
  to their target, and partition pins placed over the logic they meet, are
  the next steps (`runs/top_route.rst`). T13's global route goes on to a
  first detailed-route pass, GDS and sign-off as it stands, to show every
  class of violation; that has not run yet.
- The top's taps: judging them again on the register tree did not converge
  (T10 to T12, `runs/top_clock_tree.rst`); the macros and partitions need
  clock branches of their own from the root. T9 stays the best tree.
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
- `make signoff` has not run end to end, since the top does not route; its
  time is not yet known. Measured stages: partition placement about 12
  minutes on 4 cores, the partition's global-route stage 42 to 84 minutes
  on 6, its detailed route (three passes) 3 hours 4 minutes on 14 threads
  with 29 to 34 GB of memory, its final stage and GDS 2 minutes, its three
  timing views 4 minutes, and its `signoff run` about 35 minutes on 9 cores;
  top placement 11 minutes on 6, the top's clock tree 40 to 60 minutes on 2
  to 6. On this machine the two levels can only detail-route one after the
  other, because of memory.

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
