Mutant baseline on the RTL as Yosys reads it
============================================

Run: ``signoff run signoff/damselfly_qeq.toml --only mutants`` on commit
``a4c9060``. The RTL bench passed all twelve runs, but the mutant check could
not start, because its own reading of the RTL failed the bench with no mutant
on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 93 s
     error run: with no mutant on, run test=workload of damselfly_qeq_tb does
     not pass on the RTL as Yosys reads it: ... MISMATCH run=workload
     file=reduce.hex index=1 expected=...0000045e998d4aea got=...000003602ea6f67a

The first product beat was wrong and the init beat right. In the workload the
first guess is zero, so init never exercises the matrix, which pointed at the
build or the lanes. Each partition unit was then read through Yosys on its
own and put back into the RTL bench. Only the kernel unit failed, and a
differential simulation of it showed slots 1 to 3 of every completed list
word written as zero.

The cause is the statement that drops the new entry into its slot,
``list_write_data[32*slot +: 32] = new_entry``. Yosys turns a variable
part-select on the left-hand side into a shift by a negative amount, and the
Verilog it writes for that shift simulates as zero. Synthesized to gates the
same statement is correct, so only the mutant flow's simulation was affected.
Removing the explicit clock gates, tried first, changed nothing.

The insert now loops over the four constant slot positions.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - mutant baseline, 12 runs
     - workload fails at reduce beat 1
     - all pass
   * - mutants, all modules
     - not run
     - pass (28 of 30)
   * - mutants, control logic
     - not run
     - pass (15 of 20)
   * - coverage, lines and branches
     - pass
     - pass
