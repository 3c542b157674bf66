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
timing target. Both levels have clock trees (partition run P10, top run T9,
hold met in the flow at the top). Neither level has a detailed-routed
layout yet: the partition's detailed routing of P10 was stopped after three
passes at 20,737 violations and 4 hours 20 minutes. A global route with
each layer derated on its own (P11) left a third fewer violations after the
first detailed pass (30,338 against 46,524), and its detailed routing was
stopped in the second pass. No level has reached GDS or `signoff run` on a layout, so routing,
DRC, LVS, IR drop, power, signed-off timing, flat timing and the scan-shift
and four-state runs on final netlists are still open. Figures below are the
flow's own unless named otherwise; all rest on the SRAMs' typical-only
timing views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| iteration over a full matrix, reduction wait excluded | 3,300 cycles | 2,875 | bench workload run, RTL `5f9a167` |
| up leg, last partial to the north port | 6 cycles | 5 | `scripts/latency_legs.py`, RTL `5f9a167`, run at `096106f` |
| down leg, totals to α or β in use | 24 cycles | 20 (22 for μ) | `scripts/latency_legs.py`, RTL `5f9a167`, run at `096106f` |
| partition placed timing at SS, 5% OCV, 35 ps | WNS ≥ −56 ps | −1.4 ps, TNS −1.4 ps | run P10, RTL `ea477b5`, flow `e97a786` |
| top placed timing at SS | WNS ≥ −56 ps | −9.5 ps, TNS −46.8 ps | run T4, RTL `5f9a167`, flow `e97a786` |
| partition after the clock tree, SS setup and FF hold | 0 | +3.3 ps setup, −2.7 ps hold | run P10, flow `e97a786` |
| partition global route | no overflow | 0 overflow; setup −9.8 ps, hold −17.5 ps after the last reroute | run P11, flow `74279a2` |
| partition detailed route | 0 violations | 20,737 after three passes (P10, flow `3e6ae6b`); 30,338 after the first pass against P10's 46,524 (P11, flow `74279a2`); both stopped (open) | runs P10 and P11 |
| top after the clock tree, SS setup and FF hold | 0 | −4.3 ps setup, +3.0 ps hold | run T9, flow `74279a2` |
| top global route | no overflow | still in overflow passes when stopped (open) | run T9, flow `74279a2` |
| SRAM clock lead over the registers' mean arrival | about 40 ps | 18.9 to 43.6 ps in the partition (P10); 17 to 48 ps late at the top (T9, open) | `4_cts_sram_clocks.txt` |
| partition utilization | 54% at the floorplan | 53.0% at the floorplan, 60.3% after the clock tree | `scripts/targets.py`, run P10 |
| channel width | at most 12 um | 11.88 um | `scripts/targets.py`, run T4 |
| SLVT share | at most 32% of cells | 1.6% partition, 0.5% top | `scripts/targets.py`, runs P10 and T4 |
| partition size, synthesized | 75,000 (1.5 × 50,000) | 49,754 cells | `make partition-synth`, RTL `ea477b5` |
| top size, synthesized, buffers aside | 45,000 (1.5 × 30,000) | 50,736 (open) | `make top-synth`, RTL `5f9a167` |
| coverage, lines and branches | 90% | 98.9% and 98.3% | signoff coverage in CI, RTL `5f9a167` |
| partition coverage, lines and branches | 90% | 99.0% and 98.3% | signoff coverage of `qeq_partition` in CI |
| mutants caught, all and control | 85% and 70% | 96.7% (29 of 30) and 85% (17 of 20) | signoff mutants in CI, RTL `5f9a167` |
| routing, DRC, LVS, IR drop, power, signed-off timing, flat timing, scan shift and four-state on final netlists | as specified | not run: no final layout yet | |

Open items, each in `signoff/pending` where sign-off judges it:

- Detailed routing of both levels, GDS and sign-off, with flat timing,
  scan shift and the four-state run on the final netlists. On this machine
  a partition's detailed routing takes 25 to 29 GB, so the two levels route
  one after the other.
- The top's global route over the partitions has M7 alone, and its channels
  are 11.88 um high; with the layers derated as in the partition it was
  still in overflow passes when stopped.
- The top's taps: the SRAM clocks arrive 17 to 48 ps after its registers
  and the partitions' clock pins up to 88 ps off their target. The stage now
  judges the taps again against the moved mean; it has not run yet.
- `repair_design` crashes on global-route parasitics (signal 11), so slew
  and capacitance are repaired only up to the clock tree.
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
- `make signoff` has not run end to end; its time is not yet known. Measured
  stages: partition placement about 12 minutes on 4 cores, top placement 11
  minutes on 6, the top's clock tree 40 to 45 minutes on 4 to 6, the
  partition's global-route stage 42 to 84 minutes on 6.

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
    make top-place            # the top on its strip
    make top-final            # the top through routing to GDS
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
