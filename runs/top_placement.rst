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

Run T2 repeated T1 with the reset registers of c01 and c23 kept apart in
synthesis (``setattr keep`` on the reset pipeline before ``synth``). The
reset path left the list, but the total barely moved and the worst path got
worse:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - T1
     - −484.5
     - −125,327
     - ``u_ingress_fifo`` pointers, reset across the strip
   * - T2
     - −561.7
     - −122,871
     - ``u_link.link_out_data``, from the output credit count through the
       word select, 1.6 ns with long repeated wires in the south cap

Endpoints below −100 ps in T2 are mostly in the two dividers, the
broadcast unit, the sequencer, the link unit, the history unit and the
partial adders of c01 and c12. Each needs an RTL change (a registered send
decision in the link, the μ negation a cycle earlier, a register between a
partition crossing and its 64-bit add), and none has been made yet.

Run T3 took the top through the same placement flow after RTL changes in
the units that T2 named. The common cause was the fence assignment: a
combinational cell between a channel register and a cap register could be
placed in the channel, so a path crossed a partition twice. The link's
output select was pulled into c23 by the status bits, the FIFO count logic
into c23 and the cap's adder into c01. Registers on arrival in each cap
remove those ties.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - T2 (ps)
     - T3 (ps)
   * - link, broadcast, history
     - send decision from a registered credit count, status bits held in
       the south cap
     - −561.7, −479.5, −326.8
     - +109.0, +5.0, +1.6
   * - channels and north cap
     - no adds in the channels, beats landed and passed north, the four
       beats added in the north cap in two 32-bit halves
     - −328.7 (c01), −326.6 (c12), −150.9 (cap)
     - +332.2, +171.5, +0.7
   * - sequencer
     - south-cap events registered on arrival, μ negation over two cycles
     - −249.6
     - +59.4
   * - dealer
     - enable and pending table word registered on arrival
     - −201.4
     - +86.2
   * - dividers
     - none, they gained once the cap was less crowded
     - −163.0
     - −1.9

.. code-block:: text

   setup_wns_ps -1.9
   setup_tns_ps -1.9
   standard_cells 58488
   slvt_share_pct 0.5
   Endpoint: u_divider_s.remainder_sum[19]$_DFFE_PP_   -1.87   slack (VIOLATED)

Repair started at −427.2 ps with 541 failing endpoints (T2: −884.7 ps and
1,355). The bench stays bit-exact, the up leg is five cycles, the down leg
20 (22 for μ) and an iteration 2,875 cycles. The top's flow check after
placement still failed on the three SRAMs' supplies in T3, which the M6
straps over them now fix (see the grid in ``doc/specification.rst``).

Run T4 placed the same RTL on the flow of ``e97a786``, with channels of 44
rows (11.88 um) and the top's SRAMs joined to M7 by M6 straps. An attempt
on the way, with ``scan_en`` buffered in the placement repair as in the
partition, stopped in legalization (DPL-0017): the buffers of that
10,000-pin net landed over the partitions and the channel fences could not
take them. The top now leaves ``scan_en`` to a stage of its own, which is
not written yet. T4 ends at WNS −9.5 ps and TNS −46.8 ps, all in the s
divider's remainder, within the −56 ps target. Its flow checks after
placement pass in both modes, supplies included.

.. code-block:: text

   setup_wns_ps -9.5
   setup_tns_ps -46.8
   standard_cells 58622
   slvt_share_pct 0.5
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   flow checks passed in mode func
   flow checks passed in mode shift

Top clock tree
--------------

Run T5 built the top's tree on the T4 placement, with the partition's
timing views written from its clock-tree database (P10) with estimated
parasitics, since the routed partition is not ready. The tree spans the
880 um strip in 13 to 14 buffer levels, and its registers' mean arrival is
755 ps at SS and 506 ps at FF. Each partition clock pin hangs on its own
buffer at a tap that precedes the top's registers by the partition's own
latency of 337 ps (partition 2's pin at 305 ps). Two earlier attempts failed
in the flow: the tree's buffers over the partitions could not be legalized
in the default 27 um window (DPL-0036 and DPL-0017). A third, with the
partition's views from its placement and the partition clock pins on the
top's root net, started hold repair at −15.6 ns at a partition input
(``u_partition_0/db_data[8]``) and was stopped; the cause was not traced.

.. code-block:: text

   setup_wns_ps 0.0
   setup_tns_ps 0.0
   hold_wns_ps -22.4
   mean_clock_arrival_ss_ps 755.4
   mean_clock_arrival_ff_ps 505.9
   u_history.u_memory.u_macro/clk                  34.3
   u_ingress_fifo.g_bank[0].u_bank.u_macro/clk     63.3
   u_ingress_fifo.g_bank[1].u_bank.u_macro/clk     61.3

The top's SRAMs came out 34 to 63 ps after the registers, not ahead: the
65 ps allowed for the SRAM buffer and its wire was measured in the
partition and does not hold in the caps. The top's ``scan_en`` is still
unbuffered.

T5's global route, with the layers derated by a quarter as the partition's
first attempt was, had reached its eighth overflow pass after about 40
minutes when these records were written; the partition needed a tenth.
