Top sign-off
============

``signoff run signoff/damselfly_qeq.toml -j 12 --record`` on run T16's
final database and GDS (one detailed-route pass, 6,162,309 router
violations, P13's partition merged in), both modes, with extracted
parasitics, started at commit ``224253d`` plus the final stage's fix.
It is the top's first sign-off run on a layout. After 23.7 minutes on 12
cores the machine's memory ran out and the kernel stopped the run (its
own process held 14.6 GB, beside a detailed route's worth of layout
checks), before drc and routing had reported and before a verdict; the
routing check alone would have had the router's 6,162,309 violations to
read. What it had judged:

.. code-block:: text

   PASS   lock, bench, design, crossings, coverage, grid, gatesim, power,
          mutants, parasitics, corners, macros, exceptions, constrained, sdc
   OPEN   size        50,728 cells against 45,000 (a pending row)
   OPEN   slack       (a pending row; figures below)
   FAIL   structure   19 unread inputs, pair_data[63:45]
   FAIL   equiv, rtl  8 of 1,361 partition inputs differ from synthesis and
                      from the RTL: u_partition_3/scan_in[0] to [7]
   FAIL   lvs         the GDS's qeq_partition is not drawn as in its
                      library, so the connections were not traced
   FAIL   electrical  3,445 pins over the 0.32 ns slew limit at SS (worst
                      3.15 ns), 21 over their capacitance limits
   FAIL   clocks      port skew 222.4 ps at SS against 55.6 ps (465 of 1,002
                      port registers over)
   FAIL   ir          4.69% drop on VDD and 4.49% on VSS against 2%, at the
                      north cap (estimate: SRAM powers as specified)
   ERROR  placement   check_placement gave no verdict: it stops with a
                      range error on the top's fence regions
   not reported: drc, routing

Timing, with the slow corner's setup and hold at every corner:

.. code-block:: text

   setup  SS  -1399.1 ps  c12 to c01 db_data registers, 779 of 23,724 endpoints
          TT   -581.2 ps  FF  -480.1 ps
   hold   SS   -541.2 ps  u_partition_0/pt_data[3] to the reduction stage,
                          2,562 endpoints; TT -479.1 ps, FF -440.7 ps
                          (4,373 endpoints)
   output hold  -272.1 ps at SS, u_partition_0/scan_out[3] to scan_out[3]

What they say:

- The pair record's bits 63:45 are reserved and ignored by the interface
  specification; the configuration now lists them under ``[[allow]]`` with
  that reason. Sign-off has not run again since.
- The top's scan stitching joins partition 3's ``scan_in`` pins after
  synthesis; the configuration does not yet declare them as inserted.
- LVS could not trace the top: the partition's GDS and its abstract
  disagree, which the next run must take apart.
- The placement check is a tool fault (``signoff/pending``, reason starting
  with 'tool:'). ``scripts/legal_placement.py`` stands in for it, and
  covers only cells on rows, on sites and without overlap: T16's 701,189
  placed cells pass, P13's 462,144 pass, and it fails on P13 with one hold
  buffer moved by a tenth of a site.
- Slew, capacitance and timing follow from the unfinished routing: the
  violations on M6, V6 and M7 are shorts and detours on the nets that
  cross the partitions, and the partitions' outputs reach the top's
  registers up to 541 ps before the hold edge at SS on the final views,
  where the tree was balanced to the early ones.

The project's own checks on T16's final netlists: the scan shift passes
through all 8 chains (6,397 to 6,402 cells each, no SRAM of the 35 enabled
in 6,602 shift cycles, 283 s), the four-state reset run passes (28 passed,
0 failed), and ``scripts/targets.py`` reads 11.88 um for each channel and an
SLVT share of 1.1% (830 of 75,205 cells). The flat timing script has not
run on the signed-off parasitics of both levels yet.
