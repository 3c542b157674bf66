Partition placement
===================

Runs P1 to P3 took ``qeq_partition`` from synthesis through placement and
repair at SS (``make partition-place``), with the scan flops swapped in and
the eight chains stitched.

P1 stopped in repair with 5,066 failing endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 5066 endpoints with setup violations.
   0* | ... | -1421.065 | -1394516.1 | -3755537.8 | 5066 | u_update.sums\[255\]$_SDFFE_PP0P_/D

The update unit's multiplier added its four chunk products in series in its
second stage, and Yosys mapped every 64-bit addition as a ripple carry. The
multiplier was rewritten with radix-4 Booth partial products and a
carry-save tree, so that its second stage holds one carry-save level and a
single adder, and synthesis now maps carries onto a Han-Carlson prefix
network and Booth-encodes multipliers.

In P2 the partial-sum bank's one-cycle update became the worst path, 32-way
row select in front of the saturating add. The next row is known a cycle
ahead, so the bank now selects it into a register then, with the sum being
written forwarded when the row repeats, and the lane registers the
saturated term ahead of the bank. Repair also needed ``-buffer_gain 0``
(over 30 minutes with gain buffering, under 3 without) and more passes (at
1,000 passes it stopped at −80 ps).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - P1
     - −1,421 (start of repair)
     - −1.39e6
     - update unit partial sums
   * - P2
     - −79.1
     - −23,053
     - partial-sum bank, selected row
   * - P3
     - −12.2
     - −20.5
     - update unit multiplier, addend row to product

P3 meets the target of −56 ps. Its outline is 197.96 × 178.20 um, its
utilization at the floorplan 52.6% on the current netlist (54.0% on the
first), and 1.7% of its cells are SLVT. The floorplan check passes every
item. The figures rest on the SRAMs' typical-only views, so they are
estimates.
