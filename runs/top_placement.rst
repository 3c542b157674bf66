Top placement
=============

Run T1 placed ``damselfly_qeq`` on its 197.96 × 880.20 um strip, with the
partitions as abstracts of P3 and every top cell in a cap or channel fence.
It ended at WNS −484.5 ps and TNS −125.3 ns at SS, far from the −56 ps
target, and its placement check failed on the supplies.

.. code-block:: text

   setup_wns_ps -484.5
   setup_tns_ps -125326.9
   standard_cells 59980

The worst paths are structural:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cause
   * - ``u_ingress_fifo`` pointers
     - −484
     - synthesis merged the equal reset registers of channels c01 and c23, so
       one register in c23 drives the north cap's reset across the strip
   * - ``u_link.link_out_data``
     - −428
     - link output assembly in one cycle
   * - ``u_dealer.pr_valid``
     - −377
     - dealer decode
   * - ``u_broadcast`` FIFO counts
     - −337
     - row-value FIFO flow control
   * - ``u_sequencer.divide_s_dividend``
     - −244
     - 64-bit saturating negation for μ in front of the divider register
   * - ``u_reduction.u_adder.sum_data``
     - −224
     - c01's sum crosses partition 0 and is added in the same cycle
   * - ``u_divider_s.remainder_sum``
     - −209
     - two radix-4 digits a cycle
   * - channel adders in c01 and c12
     - −160 to −193
     - 64-bit add after the crossing of a partition

The history macro and both ingress FIFO banks are not reached by the top's
power grid, because their M5 macro grid is not connected up to M7. Adding M7
straps to that macro grid stopped pdngen with PDN-0179.

The top also synthesizes to about 50,400 cells without buffers, against the
45,000 that the size check allows (1.5 times 30,000). The two dividers are
about 7,000 cells each. None of this is fixed yet.
