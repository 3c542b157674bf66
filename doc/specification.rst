Damselfly-QEq specification
===========================

Damselfly-QEq is the charge-equilibration solver of one compute tile of the
reactive MD chip. On every MD step it builds the tile's 256 rows of the
tapered shielded-Coulomb matrix H from pair records, solves H·s = −χ and
H·t = −1 together by Jacobi-preconditioned conjugate gradient (CG), and
returns the neutral charges q = s − μ·t with μ = Σs / Σt. Every sum over atoms
is chip-wide, so each dot product leaves the block on the reduction link and
comes back as a chip total.

The block is one top level, ``damselfly_qeq``, holding four identical
hardened partitions, ``qeq_partition``. Partition ``P`` owns the 64 rows whose
``row[1:0]`` equals ``P``. The ports, packet formats, registers and reset
behaviour are given in the interface document, and this document describes
what happens behind them.

The CG loop follows the preconditioned conjugate-gradient algorithm of
"Argus: An Efficient Accelerator Design for Sparse Nonlinear Solver"
(section II.B, Algorithm 1), with a Jacobi preconditioner, and the banked,
conflict-free partial-sum accumulation of its processing element (section
VI.B). Its matrix reformulation is not used.

Solver
------

One MD step runs through five phases. The sequencer in the top steps all four
partitions through them with commands on the scalar bus ``sc_``.

.. list-table::
   :header-rows: 1

   * - phase
     - what happens
     - commands
   * - build
     - records stream in, each becomes one matrix entry in its row's lane;
       the end-of-step record closes the build
     - build, seal
   * - start
     - x0 per atom from the history, exchanged like a direction, then
       q = H·x0, r = b − q, z = r / H(i,i), partials r·z and r·r
     - init
   * - iteration
     - p = z + β·p broadcast, q = H·p, p·q, α, x += α·p, r −= α·q,
       z = r / H(i,i), r·z and r·r, β
     - direction, product, update
   * - finish
     - Σs and Σt, μ, s and t into the history, charges out east
     - sum, history, charge
   * - idle
     - the dealer waits for the next step's records
     -

In more detail the sequencer does the following for each step.

#. Send build, sample the tolerance, iteration limit and halo words, and let
   the dealer deal records until the end-of-step record.
#. Wait until the last record has reached its partition, send seal, and add
   the partitions' drop counts into the step's status.
#. Start phase: the history unit forms x0 for the 256 home atoms. The
   broadcast unit writes the 128 home words into all eight direction copies
   and sends them out on the link, and writes the ``halo_words`` halo words
   that come in from the neighbors.
#. Send init. Its partials go north, and when the totals return a system is
   marked done if its r·r total is below the tolerance. The iteration count
   ``k`` starts at 0 and ``β`` at 0.
#. While a system is not done and ``k`` is below the iteration limit, run an
   iteration:

   a. send direction with β, and exchange the new p as in the start phase;
   b. send product, and on the p·q totals compute α = r·z / p·q for each
      system;
   c. send update with α, and on the r·z and r·r totals mark newly converged
      systems done, compute β = r·z(new) / r·z(old) for each system still not
      done, and add 1 to ``k``.

#. Finish: send sum, and on the totals compute μ = (−Σs) / (−Σt). Send
   history, whose row values the history unit writes into its older slot.
   Send charge, whose row values go east two to a beat. Send the status
   packet, and let the dealer go on.

A system that is done has its α and β forced to 0, so its x and r stop
changing and it never divides zero by zero while the other system goes on.
Its direction then follows the formula with β = 0 and becomes z, and its p·q,
r·z and r·r partials are still computed and returned. No division is made for
a done system, so it never sets ``divisor_error``.

The first direction is broadcast only after the init totals have returned.
Each tile sends its init partials only after its own H·x0 is done, so when any
tile has the init totals, every tile has finished reading its x0 copies, and a
neighbor's first p can't overwrite an x0 value still in use. Later exchanges
are ordered the same way by the α and β totals.

The μ division uses −Σs over −Σt. H is positive definite and H·t = −1, so Σt
is negative, and the negated divisor is positive in every correct solve. The
divide rule then only catches real faults. For example, with two atoms,
H = 2·I and χ = (1, 3), s = (−0.5, −1.5) and t = (−0.5, −0.5), so μ = 2 and
q = (0.5, −0.5), which sums to zero.

Number formats
--------------

All arithmetic is fixed point and fully specified, so the model and the RTL
agree bit for bit.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - x, r, p, q, z, b, charges
     - 32
     - signed, 20 fraction bits (±2,048)
   * - matrix coefficient
     - 18
     - unsigned, 14 fraction bits (0 to 16)
   * - χ in the table and row state
     - 24
     - signed, 19 fraction bits (±16)
   * - inverse hardness
     - 22
     - unsigned, 22 fraction bits (0 to 1)
   * - α, β, μ
     - 32
     - signed, 24 fraction bits (±128)
   * - partial sums, chip totals, tolerance
     - 64
     - signed, 32 fraction bits
   * - r2
     - 24
     - unsigned, 17 fraction bits (0 to 128 Å²)

We write ``rnd(v, n)`` for ``floor((v + 2^(n−1)) / 2^n)``, rounding half up,
``sat32`` for clamping to the signed 32-bit range, and ``sat64`` likewise.
Products are exact before rounding.

.. list-table::
   :header-rows: 1

   * - operation
     - definition
   * - coefficient
     - ``clamp(floor((base·2^19 + slope·f + 2^32) / 2^33), 0, 2^18−1)``
       with ``f = r2[18:0]``
   * - matrix product term
     - ``sat32(rnd(coef·p, 14))``
   * - accumulation of q
     - ``q = sat32(q + term)``, q cleared at the start of each product
   * - b
     - ``b_s = sat32(−(χ·2))``, ``b_t = −2^20``
   * - residual at init
     - ``r = sat32(b − q)``
   * - preconditioned residual
     - ``z = sat32(rnd(r·inv, 22))``
   * - direction
     - ``p = sat32(z + rnd(β·p, 24))``
   * - solution update
     - ``x = sat32(x + rnd(α·p, 24))``
   * - residual update
     - ``r = sat32(r − rnd(α·q, 24))``
   * - dot-product term
     - ``rnd(a·b, 8)``, added into a 64-bit sum that can't overflow
   * - Σx term
     - ``x·2^12``
   * - channel and cap additions
     - plain 64-bit addition
   * - division ``div(N, D)``
     - 0 and ``divisor_error`` if ``D ≤ 0``; else
       ``clamp(trunc(N·2^24 / D), −2^31, 2^31−1)``, truncated toward zero
   * - negation for μ
     - ``sat64(−v)``
   * - charge
     - ``sat32(x_s − rnd(μ·x_t, 24))``
   * - x0
     - fill 0: 0; fill 1: x(n−1); fill 2: ``sat32(2·x(n−1) − x(n−2))``

The update pass uses the new r in z, r·z and r·r. The direction pass
recomputes z from the stored r, since the row state has no room for z.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress FIFO
     - ``qeq_ingress_fifo``
     - 512 records in two single-port 256x64 banks, written and read
       alternately
   * - dealer
     - ``qeq_dealer``
     - one record a cycle to partition ``row[1:0]``, marks atom records,
       stops at the end-of-step record, pauses for kernel table writes
   * - sequencer
     - ``qeq_sequencer``
     - phases, commands, iteration count, convergence, divider operands,
       status
   * - reduction unit
     - ``qeq_reduction_unit``, ``qeq_channel_stage``
     - gathers the partials through the channel stages, which add them in
       bytes, resolves the sum in the north cap, drives the north link,
       takes the chip totals
   * - dividers
     - ``qeq_divider``
     - two, for systems s and t, radix-4 SRT with a carry-save remainder and
       two digits a cycle, fixed latency of 12 cycles
   * - broadcast unit
     - ``qeq_broadcast_unit``
     - pairs the partitions' row values into words and merges home, halo,
       x0 and table words onto ``db_``
   * - link unit
     - ``qeq_link_unit``
     - credits, packet parsing, configuration registers, halo, x0 and
       status packets out
   * - history unit
     - ``qeq_history_unit``
     - one 256x128 with s and t of the last two steps, fill count, x0
   * - egress unit
     - ``qeq_egress_unit``
     - charge beats to the east port

The partitions produce row values in local row order. Home word ``k`` holds
rows ``2k`` and ``2k+1``, which are local row ``k>>1`` of partitions
``(2k)&3`` and ``(2k+1)&3``. So for each local row ``l`` the broadcast unit
pairs partitions 0 and 1 into word ``2l`` and partitions 2 and 3 into word
``2l+1``. The same pairing gives history words and charge beats.

The north-south buses pass a register in each channel: ``pr_`` and ``sc_``
from the north cap reach partition 0 after one register and partition 3
after four, and ``db_`` from the south cap reaches partition 3 first.
Because the two buses run in opposite directions, the dealer never relies on
their timing. Before a kernel table word it stops dealing for
``TABLE_DRAIN`` = 12 cycles, which is longer than the last record takes to
pass its lookup in partition 3, sends the word, and waits ``TABLE_SETTLE`` =
12 cycles, longer than the word takes to be written in partition 0, before
dealing again. Likewise the sequencer waits ``BUS_SETTLE`` = 8 cycles after
the last word of an exchange has left the broadcast unit before it sends the
next command.

The configuration registers live in the link unit. Enable, tolerance and
iteration limit reach the north cap through the channel registers. The
sequencer samples tolerance and iteration limit when it issues build, and
the broadcast unit samples ``halo_words`` when build passes partition 3.
Seal is sent ``TABLE_DRAIN`` cycles after the end-of-step record has been
taken. The β divisions run after every update, even when the loop then
stops, so they can set ``divisor_error``. Charge carries μ in both halves of
``sc_data``. The status bits gather over one step and are cleared once its
status packet has been sent. The status reaches the link unit's flit 4 cycles
after it leaves the sequencer, and the flit's departure returns to the
sequencer as ``step_finished`` 6 cycles later, so the sequencer keeps a
10-cycle record of stray totals and sets ``unexpected_total`` again from it
when it clears the status. The other bits can't change in that window,
because they are settled before the charge command is sent.

Halo words are written to the copies whenever the copies are not being read.
The broadcast unit closes its halo gate when an exchange completes, and opens
it again on any command other than init or product as seen at partition 3.
The history unit forms one x0 word every five to six cycles, since a fill
count of 2 needs two reads a word, so the start phase takes about 700 cycles
of each step.

The reduction unit gathers the partials on their way north and adds them
as they pass. A cycle that crosses a partition on M7 has no room left for a
64-bit carry chain, so each channel adds in bytes: the partial sum travels
as 32 byte sums with the carry out of each byte beside them (288 bits), and
a stage adds its own partition's byte, the landed byte and the landed carry
out of the byte below in the same 64-bit lane, which keeps every carry
within a byte in the cycle that crosses the next partition. The carry out
of a lane's top byte is dropped, since every sum is taken modulo 2^64 in its
lane. Partition 3 drives its beat from a register at its pins, so channel
c23 passes it straight on as byte sums with no carries, and c12 lands it
after one crossing. The stages in c12 and c01 register their own
partition's beat, land the partial sum from below with no logic in front of
the landing registers, and send the byte-wise sum north. In the north cap
partition 0's beat, the byte sums from c01 and their carries are landed,
compressed to a sum and a carry vector, and added as two 32-bit halves over
two cycles, low half first. An output register drives
``reduce_out_data``. The up leg from the last partial at a ``pt_`` port to the north port is five
cycles at most, against the limit of six.

Each divider captures its operands in the start cycle, normalizes the
divisor and shifts the dividend with it in the next, runs eight cycles of two
radix-4 digits on a carry-save remainder, takes the remainder's sign, and
in the last cycle picks the truncated quotient, restores its sign and clamps.
The result is ready exactly 12 cycles after the start. A start while the
divider is busy is ignored, and a start in the cycle that the result is ready
is taken.

The down leg from ``reduce_in_data`` to α or β in use in partition 3 is an
input register, the operand select, 12 divider cycles, the scalar register,
one register in each channel, the partition's input register and its first
use: 20 cycles against the limit of 24. The convergence test runs beside the
divider. After the finish totals, μ's operands are negated and saturated
over two cycles, 32 bits at a time, so μ reaches partition 3 after 22
cycles.

Events from the south cap (exchange complete, history written, status
sent) and the configuration registers are registered on arrival in the
north cap, and the dealer sees ``enable`` and a pending table word one cycle
after the link unit. The grant round trip of a table word is then nine
cycles, within ``TABLE_SETTLE``.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - kernel unit
     - ``qeq_kernel_unit``
     - table lookup, interpolation, list entries and the open list words,
       atom records into the row state
   * - pair list
     - four ``qeq_sram_256x128``
     - 4,096 entries, four a word
   * - matrix lane
     - ``qeq_matrix_lane`` (``LANES`` of them)
     - list read, copy read, two multipliers, partial-sum bank
   * - partial-sum bank
     - ``qeq_partial_sum_bank``
     - 32 rows × 2 systems × 32 bits in flip-flops
   * - update unit
     - ``qeq_update_unit``
     - row state, passes, two shared 32 × 32 multipliers, partial sums
   * - control
     - ``qeq_partition_control``
     - decodes commands, sequences the passes, counts entries and drops

Matrix entries
~~~~~~~~~~~~~~

Every record dealt to a partition becomes one 32-bit entry: coefficient in
bits 31:14, column in bits 13:5 and lane row ``l[5:1]`` in bits 4:0. The
entry goes to lane ``l[0]``, so each lane owns the rows of one parity and no
two lanes ever write one partial-sum bank.

The pair list has four macros: lane 0's first and second (L0a, L0b) and lane
1's (L1a, L1b). Entry ``e`` of a lane, counted from 0 in arrival order, is
stored as follows.

.. list-table::
   :header-rows: 1

   * - entry
     - macro
     - word
     - slot
   * - ``e < 1024``
     - own first
     - ``e >> 2``
     - ``e & 3``
   * - ``1024 ≤ e < 2048``
     - own second
     - ``(e − 1024) >> 2``
     - ``e & 3``
   * - ``2048 ≤ e < 3072``
     - other lane's second
     - ``(1023 − (e − 2048)) >> 2``
     - ``(1023 − (e − 2048)) & 3``

Slot ``s`` of a word is bits ``32s+31:32s``. The spill thus fills the other
lane's second macro from the top slot of its top word down, and the two
lanes can't collide while the total stays within 4,096. For example, with
2,049 entries in lane 0 and 2,047 in lane 1, lane 1 fills slots 0 to 2 of
word 255 of L1b and lane 0's last entry takes slot 3 of the same word.

The macros have no write mask, so the kernel unit assembles each word in an
open-word register per lane and writes it when the lane has filled its last
slot in it. Seal writes the open words. When both lanes' open words are the
same word, as in the example, seal writes it once with both parts.

A lane holds at most 3,072 entries, its own two macros and the other lane's
second. A record that would take the total past 4,096, or its lane past
3,072, is dropped and counted. The
record count that the end-of-step record is checked against includes every
record dealt in the step, atom records and dropped records too. The
end-of-step record is not an entry, and its row, column and reserved bits are
ignored. A row without an atom record keeps the x0 that the history gives it,
but it is skipped by every pass.

Lane pipeline
~~~~~~~~~~~~~

A lane reads its entries in order, one a cycle, starting in the same cycle as
the other lane, so the spill reads never meet. If lane 0 holds more than
2,048 entries, lane 1 holds fewer, and it has finished reading its second
macro before lane 0 reaches the spilled words after cycle 2,048. The spill
read crosses the partition, with a register at each end, and the lane's
two-word prefetch covers the extra latency.

The stages are: list address, list read, entry register and 4:1 select, copy
address, copy read, direction register, two multiply stages, and the bank's
read, add and write in one cycle. The bank update takes one cycle so that
consecutive entries of one row need no forwarding. Every macro output is
registered before any logic beyond a small select, and every macro input is
driven by a flip-flop placed at its pins.

Passes of the update unit
~~~~~~~~~~~~~~~~~~~~~~~~~

The row state holds one 256-bit word per row, and a valid flag per row in
flip-flops.

.. list-table:: Row state word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - x, system s
   * - 63:32
     - x, system t
   * - 95:64
     - r, system s
   * - 127:96
     - r, system t
   * - 159:128
     - p, system s
   * - 191:160
     - p, system t
   * - 213:192
     - inverse hardness
   * - 237:214
     - χ
   * - 255:238
     - zero

An atom record writes the word with x, r and p cleared and sets the row's
valid flag. The init pass reads x0 of its rows from lane 0's direction copy.
The partition has no index strap, so it learns where its home columns lie
from ``db_own``: each copy word it owns sets a two-bit home-slot register to
the word's address bit 0 and the owned half.

.. list-table::
   :header-rows: 1

   * - pass
     - multiplies a row
     - cycles a row
     - cycles
   * - init (after q = H·x0)
     - z, r·z, r·r of both systems
     - 3
     - about 200
   * - direction
     - z, β·p of both systems
     - 2
     - 128
   * - p·q (after q = H·p)
     - p·q of both systems
     - 1
     - 64
   * - update
     - α·p, α·q, z, r·z, r·r of both systems
     - 5
     - 320
   * - sum, history, charge
     - one, none, one
     - 1
     - 64

Every row takes its full time whether valid or not, so the four partitions
run their passes in step and the row values pair up without waiting.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - written by
     - read by
   * - pair list
     - fakeram_256x128
     - 4 a partition
     - kernel unit (build)
     - lanes (product, init)
   * - direction copy
     - fakeram_256x128
     - 2 a partition
     - broadcast (``db_``)
     - one lane each; lane 0's also by the init pass
   * - kernel table
     - fakeram_256x64
     - 1 a partition
     - configuration (``db_``)
     - kernel unit (build)
   * - row state
     - fakeram7_64x256
     - 1 a partition
     - update unit, kernel unit
     - update unit
   * - history
     - fakeram_256x128
     - 1
     - history unit (finish)
     - history unit (start)
   * - ingress FIFO
     - fakeram_256x64
     - 2
     - ingress FIFO
     - ingress FIFO

The direction copy holds word ``k`` at address ``k``: home words 0 to 127 and
halo words 128 to 255. The history holds two slots of 128 words in the copy
word format, slot 0 at addresses 0 to 127 and slot 1 at 128 to 255, and a
pointer to the newer slot. A step's result is written into the older slot,
then the pointer flips and the fill count rises to at most 2. The ingress
FIFO keeps even entries in bank 0 and odd entries in bank 1.

Every SRAM sits behind a wrapper (``qeq_sram_256x128``, ``qeq_sram_256x64``,
``qeq_sram_64x256``) that holds ``ce_in`` low while ``scan_en`` is high, so
that shift never writes an SRAM. No SRAM word is read before it is written in
the same step, apart from the history, guarded by the fill count, and the
kernel table, which configuration loads before the enable bit is set.
fakeram7_64x256 ships no simulation model, so the project keeps its own in
``tb/models``.

Cycle budget
------------

One iteration over a full matrix, 64 entries per row on average, that is
4,096 entries a partition and 2,048 a lane.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - direction pass and broadcast, 256 words into every copy
     - 270
   * - sparse product, 2,048 entries a lane and the pipeline drain
     - 2,070
   * - p·q, 64 rows, then the up leg
     - 80
   * - down leg, divide, α in use
     - 24
   * - update pass, 64 rows
     - 330
   * - up leg, down leg, β in use
     - 30
   * - handshakes between phases
     - 60
   * - lane imbalance within a partition
     - 60
   * - total, reduction wait excluded
     - 2,924

The limit is 3,300 cycles. The wait between a partial leaving the north port
and its total coming back is left out. The testbench measures it at the ports
and subtracts it, and prints ``FIGURE iteration_cycles N`` from its sustained
run.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, at 900 MHz (1.111 ns), an eighth of the 7.2 Gb/s
HBM3 pin rate. ``rst_n`` is synchronized by ``qeq_reset_sync`` in channel c12, beside the
pin (two stages, the only flip-flops off the scan chains), and distributed
north and south as a synchronous reset through pipeline registers, since no
ASAP7 scan flip-flop has an asynchronous reset. Clock gates are integrated clock
gating cells (``ICGx2``) with their test enable on ``scan_en``. In the
partition the RTL places them behind ``qeq_clock_gate``. In the top,
synthesis gates every bank of four or more flip-flops that share a load
enable and have no reset over it, which gives 102 gates over 8,305 of the
top's 10,502 flip-flops. Registers whose reset overrides their enable keep
a feedback multiplexer.

.. list-table::
   :header-rows: 1

   * - mode
     - settings
   * - ``func``
     - ``scan_en`` held at 0, ``clk`` at 1.111 ns
   * - ``shift``
     - ``scan_en`` held at 1, ``clk`` at 10 ns

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and 35 ps of uncertainty,
and hold at SS and FF with 8 ps. Port budgets count from the mean clock
arrival: west and east 450 ps, south 550 ps and north 600 ps. North ports are
registered at the pins with no logic between, since 600 ps leaves only about
440 ps inside after uncertainty and derate.

Each level's clock tree is built by the tree builder from LVT buffers
(BUFx4 to BUFx12), with the wires estimated on M5. The SRAM clock pins are
taken off the clock net before the tree is built, because the builder would
otherwise give them a macro tree of their own with an unrelated arrival.
Once the register tree stands, each SRAM clock pin is hung on the tree net,
among the branches of its twelve nearest ungated leaf buffers, whose arrival
at SS is closest to 40 ps before the registers' mean arrival. At the top
the four partition clock pins hang on the root net, since a partition's own
registers sit a whole tree (about 360 ps at SS) below its pin.

At the top the tree builder takes each clock gate's pin as a leaf beside
the ungated registers, so a gate's flip-flops would arrive the gate's delay
and its subtree's later than the ungated registers. Once the tree stands,
the registers are grouped by the gate above them or, where there is none,
by their leaf, and each group whose mean arrival lies more than 10 ps
before the registers' 90th percentile arrival at SS gets buffers in series
ahead of it (ahead of the gate's clock pin, or between the leaf and its
registers), so that the groups' means lie within about 35 ps of each other
at SS. The top's own segment of each scan chain is then ordered along the
tree: its registers are grouped by the net that clocks them (a leaf's
registers more than 40 places apart along the chain forming groups of
their own), so that a shift path mostly launches and captures on one leaf.
Hold is repaired with 5 ps of margin, and 15 ps at the partitions' inputs,
whose views do not carry the partition's own clock derate.

Floorplan
---------

The die is a north-south strip of about 198 × 900 um. From north to south
it holds the north cap
(reduction output, dividers, sequencer, ingress FIFO and dealer), partition
0, channel c01, partition 1, channel c12, partition 2, channel c23, partition
3, and the south cap (link unit, broadcast unit, history, egress). The
ingress FIFO sits at the west end of the north cap beside the ``pair_`` pins,
and the egress unit at the east end of the south cap beside the ``charge_``
pins. ``clk`` and ``rst_n`` enter on the west edge at channel c12, halfway
along the strip. The north cap is 61.56 um tall, so its
logic east of the FIFO banks fills about 53% of the area, as in the
partitions; at 46.44 um it filled about 70% and held most of the top's
routing violations.

Macros are placed only in the orientations R0, R180, MX and MY, because a
FinFET SRAM can't be turned by 90 degrees. The history macro therefore
stands upright (16.72 × 84 um) in the south cap, which is about 90 um tall.
It stands 12 um in from the cap's east edge with its pins facing west, so
that its unit's logic leaves the west of the cap, under partition 3's
``db_`` and ``rv_`` pins, to the link and broadcast units. It meets only
the broadcast unit, through registers at both ends.

Each partition is 197.96 × 178.20 um, since two stacked 256x128 macros are
168 um tall and the width follows from the 54% starting utilization. The pair-list macros stand in two columns on the west and east
edges, flush with the edge, pins facing in. Each lane's direction copy
stands in an inner column in the south half, pins facing its lane's logic,
so that a lane's path from list read through copy read to its bank stays in
the column of logic between its macros. The kernel table and the row state
sit in the north half of the centre, beside the kernel and update logic and
near the ``pr_``, ``sc_`` and ``pt_`` pins.

The top routes on M1 to M7 in the caps and channels and only on M7 (vertical)
over the partitions, so every north-south bus runs on M7 over the
partitions and is registered in each channel. M8 and M9 carry only power.
The global router halves M7 over any block that obstructs M6, so while it
runs the partitions take a copy of their abstract without the M6
obstruction and M6 is blocked over them by routing obstructions; the
detailed router and sign-off see the abstract as it is.
The channels are 44 rows (11.88 um) wide, within the 12 um allowed. Every
net that crosses a partition is buffered in a channel or a cap, and at 38
rows channel c12 could not hold those buffers beside its own registers.

Power
-----

The partition grid has M1 rails, M5 vertical and M6 horizontal straps, with
M5 crossing the SRAMs' M4 supply pins, and its supply pins on M6. The top
adds M7 straps over the partitions to pick up their M6 pins (0.544 um
every 10.8 um for each rail), and a mesh of M8 horizontal and M9 vertical
straps, 1.6 um every 5 um for each rail, joined at every crossing; M8 and
M9 carry no signal, so the mesh between the floorplan's 25 um straps is
laid in the final stage. Over the top's three SRAMs, M5 straps
cross the supply pins and M6 straps join them to M7, since M5 and M7 both
run north and south. The chip's supply is modelled as feed
points on the M9 straps at a 50 um pitch. The 3% static drop allowed per rail
is shared out as 2% for the top and 1% for the partition, since the drops of
the two levels add. For the drop analysis the SRAMs are taken at 3.0 mW per
256x128, 2.0 mW per 256x64 and 2.5 mW per 64x256.

Size and area
-------------

The plan started from 25,000 cells a partition and 15,000 at the top, 115,000
in all. The first synthesis of the full design, with ``LANES`` = 2, gave about
twice that, and ``LANES`` = 1 is no way out, since one lane takes about 4,900
cycles an iteration against the limit of 3,300. The planned sizes are
therefore those of the synthesized design (Yosys, LVT at SS, before the scan
swap).

.. list-table::
   :header-rows: 1

   * - level
     - first plan
     - planned now
     - flip-flops
     - cell area (um²)
     - largest parts
   * - partition
     - 25,000
     - 49,800
     - 10,000
     - 7,100
     - update unit with two 32 × 32 multipliers, two lanes with their
       partial-sum banks, kernel unit
   * - top
     - 15,000
     - 36,100 (33,600 without buffers)
     - 10,500
     - 8,400
     - two dividers (about 7,000 cells each), broadcast FIFOs, link queues,
       partial-sum stages in the channels, the north cap's adder
   * - total
     - 115,000
     - 235,300
     -
     -
     -

The flip-flops are about a fifth of the cells. In a partition 4,096 of them
are the partial-sum banks, and most of the others are SRAM input and output
registers, multiplier pipeline registers and port registers. At the top the
broadcast unit's row-value FIFOs, the link's halo and configuration queues
and the partial sums held in the channels take most of them.

Utilization is standard-cell and macro area over core area at the floorplan,
from the synthesized netlist, and starts at 54% in each partition. With
8,130 um² of cells after the scan swap and 10,685 um² of SRAM, the core is
197.96 × 176.04 um inside a partition of 197.96 × 178.20 um, whose height
holds two stacked pair-list macros with margins. The strip is as wide as a
partition, about 198 um.

SRAM inputs need 50 ps of hold, more than a register's clock-to-output at
FF. The SRAM clock pins are hung on an earlier tap of the register tree,
about 40 ps ahead of their input registers, which those short paths can
afford, and the remaining hold buffers are counted in the cell budget.

RTL freeze
----------

The RTL was frozen at commit ``5f9a167``. One change followed, with a
reason from the top's global-route congestion report: the partial sums
travelled north unadded, 768 bits over partition 0 and 512 over partition
1, and their landing registers filled channels c01 and c12, where the
global route overflowed most. The channels now add the partials in bytes as
they pass (above), which leaves 288 bits over every partition, with the
same latency and the same sums. The files under ``rtl/`` are frozen at the
commit that makes that change, as the README names it. A later change to
``rtl/`` needs a reason from a timing or sign-off report, a review finding
or a failing test, named in its commit message, and the coverage and mutant
checks in CI hold it to the same bench.
